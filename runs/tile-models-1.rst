Tile models 1
=============

This record follows the tile's timing models against flat timing class by
class, after run top-route-3 left the comparison at 33.2 ps at SS and 19.5 ps
at FF against the specification's 10 ps, with the shift mode timed only flat.
It covers three questions: whether the 5 % derates count once, why tile to
tile paths came out pessimistic in the models, and how the models cover
shift. The experiments ran on the routed tile of run tile-route-3 (flow
``293c494``) with its routed parasitics, at SS, in sessions of the router's
timer and of the sign-off's timer, at commit ``6ddb4f8`` and later.

Derates
-------

The tile's constraints set the 5 % early and late derates on cells and nets,
and the views are written under them. The top derates the models' arcs again.
Two models of position 0 were written in one session, one under the derates
and one after setting all four to 1.0:

==================================  ===============  ================
Arc group                           Alike            Differ
==================================  ===============  ================
combinational (pass-through)        all              none
``rising_edge`` (clock to output)   152 of 152       none
``setup_rising``                    none             255 of 255
``hold_rising``                     none             255 of 255
``minimum_period``, pulse width     none             2 of 2
==================================  ===============  ================

So the model writer leaves the derates out of every delay arc and keeps them
in every check arc (setup of ``cfg_we`` -26.84 ps with derates, -34.19 ps
without). A small netlist with one tile instance then showed what the top
does with them. Under ``set_timing_derate -late 1.05 -cell_delay`` the arc
``west_lane_in[335]`` to ``east_lane_out[335]`` grew from 62.270 to 65.384 ps
(5.0 %), while the library setup time of ``cfg_we`` stayed 25.670 ps. The top
derates cell and net delays only, never checks. Each derate therefore counts
exactly once: the delay arcs are derated by the top, the check arcs by the
tile's own session. No change to the views followed.

Tied side inputs
----------------

The lanes and slots between neighbouring tiles came out 15.1 ps (lanes) and
17.0 ps (slots) pessimistic in the models at SS. The worst lane path, from
tile 0 through ``east_lane_out[110]`` into a node register of tile 1, side by
side (ps):

===================================  =========  =========
Part                                 Model      Flat
===================================  =========  =========
tile 0, clock pin to lane pin        377.4      370.3
tile 1, lane pin to register         270.9      260.6
(setup arc, or data less clock
plus setup)
slack                                182.4      197.4
===================================  =========  =========

In tile 1, the path's first gate after the input buffer is an ``AO221x2``,
whose other inputs are lane bits that the top ties (``west_lane_in[112]`` and
up, listed in the top's constant-input case analysis). A session of tile 1
alone reported the same path twice, before and after holding those inputs as
the top holds them::

    without the top's constants:  63.74  536.91 v _31368_/Y (AO221x2_ASAP7_75t_L)
    with the top's constants:     55.66  528.83 v _31368_/Y (AO221x2_ASAP7_75t_L)
    flat, in the top:             55.70  712.64 v g_tile[1].u_tile/_31368_/Y

The kit's Liberty gives these gates state-dependent arcs, one for each state
of the side inputs. With the side inputs held, the timer takes the arc of the
held state, and without, the slowest. That 8 ps, with a smaller share at the
next gates, is the difference. The position models are now written with the
inputs that the top holds at that position held too (from the same generated
case analysis), so that each position's model takes the same arcs as flat
timing. An earlier trial of models with tied inputs (run top-route-3) came
out optimistic on lanes by 11.7 ps and was not kept; its cause was not found
then. The result of this trial is in the table at the end.

Scan loop
---------

Each tile's ``scan_out[0]`` went through the top straight into its own
``scan_in[1]`` (33.2 ps at SS, 19.5 ps at FF). Flat timing removes 63 ps of
clock pessimism common to the launching and the capturing flop, both inside
the tile, while the model can remove it only up to the tile's clock pin. The
top's share of each chain now stands between the tile's two chains (design
review S8), so no scan path leaves a tile and comes back into it.

Shift
-----

The views were written in func only, with ``scan_en`` held at 0, so 1,584
tile pins a check were timed only flat in shift. The position models are now
written in both modes. With the top's constants held, the two modes differ in
472 timing groups at SS: lanes into registers whose clock gates never open in
func at that position (``scan_en`` is every gate's test enable), and arcs
where ``scan_en`` held low picks a faster state. ``scripts/liberty_modes.py``
puts the two into one view, arcs that only shift has under ``scan_en`` and
arcs that only func has under ``!scan_en``. It then checks, for every
position, that ``scan_en`` low selects exactly the func model's arcs and
``scan_en`` high exactly the shift model's. The first version matched arcs
without their position conditions; that check failed on it
(``east_lane_in[447]`` at position 0), and the fixed version passes at every
corner.

The top's flow leaves ``scan_en`` free so that shift paths get hold repair.
With the combined view it then timed the shift-only arcs at the func period
(a lane from tile 11 through ten tiles into tile 0, -320.8 ps), and the first
layout with it missed setup by 56.4 ps on the configuration broadcast, which
repair had left. The flow now reads the func views, and the sign-off and the
flat comparison read the combined view.

Results
-------

The routed top of run top-route-4 (scan chains restitched, flow reading the
func views) was compared with ``make flat-timing`` at commit ``61ddbe8``,
which also counts the flat view's port budgets from the register that the
model view's constraints chose. Without that, the tiles' registers joined the
mean clock arrival in the flat view only, moved the reference by some 40 ps,
and paths from and to the top's scan ports differed by up to 58.8 ps (hold at
SS, ``scan_out[1]`` of tile 12) for that reason alone. Largest difference of
each class, flat slack less model slack (ps; positive where the model is
pessimistic), before (run top-route-3) and after:

=====================  =======  ==============  ==============  =============
Class                  Check    SS before       SS after        FF after
=====================  =======  ==============  ==============  =============
scan loop into the     setup    +33.2           gone            gone
same tile              hold     +33.2           gone            gone
lanes, tile to tile    setup    +15.1           -6.0 to +3.3    -2.5 to +3.3
                       hold     +14.0           -2.1 to +0.6    -2.1 to +0.6
slots, tile to tile    setup    +17.0           -3.1 to +0.3    -1.8 to +0.4
and from the top       hold     -4.4            -4.4 to +0.4    -2.9 to +0.4
scan ports to and      setup    (in the loop)   -2.8 to +1.9    -1.4 to +0.5
from the tiles         hold                     -3.0 to +2.0    -1.4 to +0.4
lanes in shift         setup    1,584 pins      -6.0 to +7.7    -2.5 to +8.7
                       hold     flat only       -5.1 to +1.7    -5.8 to +1.5
``scan_en`` in shift   setup    flat only       +3.5 to +7.3    +0.4 to +2.9
                       hold                     -7.8 to -5.8    -3.5 to -0.9
=====================  =======  ==============  ==============  =============

Configuration, reset and symbol inputs and the decisions agree within 0.4 ps.
Every tile pin is now timed in both views in both modes (0 pins in one view
only), and every class is within 10 ps. The worst members, model slack beside
flat slack (ps):

======================================================  =======  =======  ======
Path                                                    Model    Flat     Check
======================================================  =======  =======  ======
tile 11 ``west_lane_out[354]`` to tile 0, shift FF      4378.0   4386.7   setup
tile 1 ``west_lane_out[64]`` to tile 0, func SS         130.3    124.3    setup
``end_state[1]`` to tile 13 ``west_slot_in[33]``, SS      449.3    444.9    hold
``scan_en`` to tile 8, shift SS                         509.9    502.1    hold
``scan_in[14]`` to tile 14 ``scan_in[0]``, func SS      107.5    104.6    hold
tile 1 ``scan_out[1]`` to ``scan_out[1]``, func SS        57.6     54.9    setup
======================================================  =======  =======  ======

The model is still the optimistic side on a few hundred pins a check, by up to
7.8 ps. For the lane path of tile 0 above, a session of the tile alone at
position 0 with the top's constants held and the input and clock slews of the
flat path (27.74 and 14.81 ps) gives 542.63 ps of data, 181.78 ps of clock and
23.90 ps of setup, a setup of 384.75 ps at the pin, which is flat timing's
384.8 ps. The model written in the same session gives 378.7 ps for the same
slews. Turning off clock reconvergence pessimism removal, or giving the lane
inputs a delay without the reference register, left every arc of that model
unchanged, and the cause of the 6 ps inside the model writer was not found.
``scripts/flat_timing.py`` now fails a model that is optimistic by more than
0.5 ps, and the item stays open in the pending list with these figures.

On the release layout (run release-3), whose top has a fourth pair of straps
in every channel and was placed again, the same check gave lanes, slots and
scan ports within 8.6 ps, ``scan_en`` into tile 14 in shift 11.4 ps apart at FF
(setup, the model pessimistic), and the model optimistic by up to 7.0 ps
(``scan_en`` hold into tile 14 in shift at SS), 6.0 ps on lanes and 4.4 ps on
slots. The ``scan_en`` class thus misses the 10 ps target there as well.

Commands::

    make tile-top-views          # 96 position models, merged and combined
    make layout-top
    make flat-timing
