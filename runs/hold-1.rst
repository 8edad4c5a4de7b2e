Hold buffers 1
==============

Release 1.0 placed 562,350 cells in the whole block, against the
requirements' estimate of about 460,000, and its hold buffers made the
difference: 6,548 in each tile and 5,488 in the top. Its hold slack ended far
past zero (tile +17.6 ps at FF, top +16.6 ps), on top of the 8 ps hold
uncertainty. This record breaks those buffers down by the repair step that
put them in and by the class of path they delay, and follows the changes
that removed most of them, judged on trial layouts before release 1.1.

Breakdown of release 1.0
------------------------

Both levels were rebuilt from ``45edf7f`` on this machine with the release's
settings. The rebuilt tile has the release's 34,291 placed cells and the top
its 13,710 (with the 16 tiles), and the sign-off's power on the same layouts
is the recorded 29.948 mW a tile, 8.311 mW for the top's own cells.
``make tile-hold-breakdown`` and ``make top-hold-breakdown`` took each
instance named ``hold*`` and gave it the first step whose database holds it
(tree: ``4_cts``; global route: ``5_1_grt``, the stock repair and the
project's own; routed: the repair on extracted wires), and the class of the
earliest path through it at TT in func (shift for buffers that func leaves
untimed). Delay is the buffer's own on that path at TT, power the sign-off's
``power/instances.tsv`` (workload, TT).

Tile, release 1.0:

=========================  ====  ============  ======  =====  ========  ========
Class                      Tree  Global route  Routed  All    Delay ps  Power mW
=========================  ====  ============  ======  =====  ========  ========
scan shift, same leaf      0     1,065         0       1,065  17,828    0.415
scan shift, across leaves  1,547 1,265         0       2,812  46,423    1.241
scan ports                 6     3             0       9      128       0.002
lane and slot inputs       282   276           0       558    8,824     0.280
other inputs               286   131           0       417    5,778     0.065
outputs                    0     0             0       0      0         0.000
other internal paths       327   1,360         0       1,687  25,926    0.810
all                        2,448 4,100         0       6,548  104,907   2.813
=========================  ====  ============  ======  =====  ========  ========

Top, release 1.0 (its own cells; the tiles count in the tile's table):

=========================  ====  ============  ======  =====  ========  ========
Class                      Tree  Global route  Routed  All    Delay ps  Power mW
=========================  ====  ============  ======  =====  ========  ========
scan shift, across leaves  14    15            28      57     1,261     0.013
scan ports                 28    53            17      98     1,761     0.000
eq_data inputs             2,895 1,072         184     4,151  78,760    1.872
other top inputs           15    22            4       41     866       0.001
into tiles                 0     0             0       0      0         0.000
out of tiles               295   776           46      1,117  21,875    0.462
outputs                    0     24            0       24     549       0.020
all                        3,247 1,962         279     5,488  105,072   2.367
=========================  ====  ============  ======  =====  ========  ========

"Other inputs" of the tile are ``cfg_level`` (277), ``sym_data`` (138) and
``sym_valid`` (2). "Out of tiles" at the top are the tiles' ``dec_data``
into the output slices' registers (1,019) and the tiles' ``scan_out`` into
top flops (98). The hold buffers draw 9.4 % of a tile's power and 28 % of the
top's own.

Causes
------

Margins. The tile's hold repair aimed 10 ps past zero on the tree and 20 ps
on the global route, the top's 10 ps on the tree and on the routed top.
Endpoint slacks at FF on the three stages of release 1.0's tile show what the
later steps take (``scripts/hold_slack.tcl``):

==================================  =======  ===========  ======
Change in an end's hold slack       Median   1 in 100     Worst
==================================  =======  ===========  ======
tree to global route                -0.9 ps  -6.7 ps      -17 ps
global route to routed (extracted)  +0.1 ps  -2.4 ps      -5.4 ps
==================================  =======  ===========  ======

So the 20 ps margin bought about 15 ps that no later step took, and nearly
every end of the tile sat at 17.6 to 25 ps. Neighbours on the same leaf of
the tree, 0.7 ps apart, needed a buffer only for that margin (1,065).

Scan order. The chains were stitched by location after global placement,
before any tree existed, and 2,812 scan paths crossed between leaves up to
38 ps apart.

Tile input delays. The lanes and slots took a minimum input delay of 20 ps,
the symbols and configuration 0. The top's hold slack at each tile pin less
the tile's own slack from that input showed the earliest real changes on
release 1.0 at FF (specification, Budgets, Earliest changes at the tile's
inputs): lanes 82.2 ps after the reference, slots 54.7, symbols 19.0,
configuration 48.2.

``eq_data``. The inputs' earliest change is the mean arrival of the port
registers' clock. The top's timer takes the reference register's early
arrival (derated 0.95) and the capturing register's late one (1.05) through
the same 270 ps of tree without reconvergence credit::

     252.4 ^ g_input[6].u_slice.u_data.q[0]$_DFF_P_/CLK   (reference, early)
       0.0   input external delay
     349.3 v g_input[7].u_slice.u_data.q[10]$_DFF_P_/D     (7 buffers)
     286.8 ^ g_input[7].u_slice.u_data.q[10]$_DFF_P_/CLK   (late)
       8.0   clock uncertainty, 6.6 library hold time
      48.0   slack (MET), at FF

Each of the 576 bits needed about 50 ps at FF (117 to 157 ps at TT), which
took five to nine of the smallest buffers, because the platform bars every
cell with ``xp`` in its name, the kit's delay cells ``HB1xp67`` to
``HB4xp67`` among them.

Trials
------

Each trial rebuilt the tile from synthesis in a copy of the working tree
(first three at four threads, the rest at eight) and was judged on the
routed layout; the top followed on the trial tile's views.

======  ============================================  ======  =====  ==============================
Trial   Change                                        Cells   Hold   Judged
======  ============================================  ======  =====  ==============================
e1      margins: 0 on the tree, 3 on the global       29,853  2,122  router: setup -4.2, hold +5.1
        route, repair on the routed tile to +2
e2      e1 and chains stitched again along the tree   29,156  1,417  sign-off slack PASS
e3      e2 and the tile's hold repair may take HB     29,338  1,530  more cells than e2; not kept
        cells
c2      e2 and the derived minimum input delays       28,524  773    sign-off slack PASS: setup
                                                                     +6.5, hold +4.5 ps; electrical
                                                                     FAIL (below)
c3      c2 and one buffer on each plain feedthrough   28,500  737    electrical FAIL again
c4      c2 and two buffers on each feedthrough        28,489  756    electrical, routing, placement
                                                                     PASS
======  ============================================  ======  =====  ==============================

With e2's tile, the top's margins at 0 before routing and 2 ps after, and the
HB cells free, the top came to 11,213 cells and 2,959 hold buffers (c1); on
c2's tile 11,003 and 3,410, with sign-off setup +5.0 ps and hold +4.5 ps at
FF; on c4's tile 11,395 and 3,030. The ``eq_data`` bits then take two to five
delay cells each.

Slots 0 and 1 cross the tile as plain wires from ``west_slot_in`` to
``east_slot_out``. On release 1.0 hold repair had put buffers on them, and
the sign-off's port check passed by that chance. With a 35 ps slot input
delay none were needed, and the check failed:
``fail port_buffers: 4 ports meet logic with no buffer or pad between:
east_slot_out[0], east_slot_out[1], west_slot_in[0], west_slot_in[1]``. A
single buffer between the two pins still failed, so each feedthrough now has
a buffer at each pin, kept from later repair.

c4's files went into commits ``a10389c`` to ``58c0b66``. The first release
try of those commits (release-4) rebuilt the same tile, identical in DEF and
views, but the tile's sign-off failed eight checks on one fault. The second
buffer of each feedthrough was named ``feedthrough_1_out``, as was the net
that it drives, and the netlist writer then drove the port through
``assign east_slot_out[0] = feedthrough_1_out;``. Yosys stopped on it
(``Failed to detect width for identifier \feedthrough_1_out``), which failed
gatesim, equiv, rtl, structure, crossings and power, and the extraction left
that net without parasitics. The quick checks of c4 had not included those
groups. The nets are now named ``*_middle`` and ``*_output``, apart from the
buffers, and each buffer stands 2 um inside the core from its pin.

Release 1.1
-----------

The release run release-6 (clean clone of ``7d68b78``) gave SIGNOFF PASS at
both levels, and its layouts were broken down the same way, with the
sign-off's power of those layouts.

Tile, release 1.1:

=========================  ====  ============  ======  =====  ========  ========
Class                      Tree  Global route  Routed  All    Delay ps  Power mW
=========================  ====  ============  ======  =====  ========  ========
scan shift, same leaf      0     0             0       0      0         0.000
scan shift, across leaves  73    69            0       142    2,483     0.055
scan ports                 4     2             0       6      101       0.002
lane and slot inputs       30    91            0       121    1,946     0.059
other inputs               72    2             0       74     976       0.027
outputs                    0     0             0       0      0         0.000
other internal paths       137   430           0       567    8,075     0.221
all                        316   594           0       910    13,581    0.364
=========================  ====  ============  ======  =====  ========  ========

Top, release 1.1:

=========================  ====  ============  ======  =====  ========  ========
Class                      Tree  Global route  Routed  All    Delay ps  Power mW
=========================  ====  ============  ======  =====  ========  ========
scan shift, across leaves  15    15            0       30     678       0.004
scan ports                 17    52            0       69     1,532     0.000
eq_data inputs             1,161 1,133         0       2,294  64,939    0.472
other top inputs           3     16            0       19     475       0.000
into tiles                 0     3             0       3      64        0.001
out of tiles               125   630           0       755    16,776    0.131
outputs                    16    49            0       65     1,111     0.012
other internal paths       0     1             0       1      21        0.000
all                        1,337 1,899         0       3,236  85,597    0.620
=========================  ====  ============  ======  =====  ========  ========

Before and after:

==============================  ===========  ===========
Figure                          Release 1.0  Release 1.1
==============================  ===========  ===========
tile hold buffers               6,548        910
tile placed cells               34,291       28,672
top hold buffers                5,488        3,236
top placed cells (own)          13,694       10,669
whole block placed cells        562,350      469,421
tile power (TT, workload)       29.9 mW      28.0 mW
block power (TT, workload)      487.5 mW     454.5 mW
tile setup at SS, hold at FF    +3.6, +17.6  +7.7, +5.4
top setup at SS, hold at FF     +10.1, +16.6 +40.0, +9.4
==============================  ===========  ===========

The hold buffers' power fell from 2.81 to 0.36 mW a tile and from 2.37 to
0.62 mW in the top. The tile's other cells draw 0.50 mW more than in release
1.0 (27.64 against 27.14 mW), which was not traced to a cause, so a tile saves
1.95 mW in all and the block 33 mW. The routed repairs added no hold buffer at either level, so the
3 ps margin on the tile's global route was enough. Of the top's ``eq_data``
buffers, 2,294 are now mostly delay cells, which draw a quarter of what the
small buffers drew. The tile's routed layout with its units and the hold
buffers marked, before and after, is in ``doc/images/mlse_tile_units_1_0.png``
and ``doc/images/mlse_tile_units.png`` (``make tile-unit-picture``; the
legend's counts are in the CSV beside each).

Flat timing
-----------

The flat check (``make flat-timing``) got worse. On trial c4 the tile's model
was optimistic by up to 9.4 ps on ``scan_in[0]`` (hold, func SS) and 10.1 ps
on ``scan_en`` (hold, shift SS); on the release layouts by up to 10.2 ps on a
lane (setup at SS, tile 13's ``west_lane_out[297]`` into tile 11, flat slack
136.2 ps), against release 1.0's 7.0 ps. For ``scan_in[0]`` a session of the
trial tile alone at SS, with the clock pin at 20 ps of slew and the data at
10 ps, timed the hold check directly at 135.1 ps after the clock edge, where
the model's table gives 129.8 ps; the setup arc agreed within 0.5 ps. This is
the model writer's error found on a lane in run tile-models-1, and which pins
carry the largest share moves with each layout. It was not fixed here, and
the pending item carries the new figures.

Not done, and why
-----------------

No lockup latch: a crossing between leaves needs at most two buffers at FF.
The tile keeps its hold repair to BUFx2 and BUFx4, because trial e3 with the
delay cells free gave more cells. The lane inputs into the root's operand
registers keep their buffers (176 in c2) in every tile, although only tile 7
uses those registers. The tile's reg-to-reg class (407 in c2) comes from the
skew between gated and free branches of its tree, which this job did not
change.
