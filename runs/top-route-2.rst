Top route 2
===========

This run took the top from a new synthesis (RTL of commit ``776b935``, which
drives slots -1 and 15 into both boundary buses at every tile) through scan,
clock tree, global and detailed routing, fill and a GDS merged with the
tile's. The tiles are the views that ``make tile-top-views`` made from the tile
run that finished at 17:59 (37.152 x 180.900 um), whose Liberty models carry
``when`` conditions on ``tile_pos`` for every lane and slot arc. The scripts
are those of commits ``fc6bfea``, ``ba6cfcd`` and ``e83aff0``. The commands
were::

    make synth-top tile-top-views
    make top-place top-cts top-grt top-route top-finish
    make top-timing TOP_STAGE=6_final TOP_CORNER=ss     (and ff, and each stage)
    make top-clock TOP_CLOCK_CORNERS="ss ff"
    make top-routed-picture
    python3 scripts/bump_sources.py
    signoff run signoff/mlse_top.toml --only slack,electrical,clocks,sdc,constrained,exceptions \
      --out build/signoff-top/timing -j 8
    signoff run signoff/mlse_top.toml --out build/signoff-top/full -j 8

The router ran on 8 threads. The flow took 82 s to place, 43 s for the tree,
27 s for global routing, 26 s for detailed routing with its repair, and 31 s
to finish, in at most 1.6 GB. The stage databases are kept in
``build/mlse_top/saved/``.

Floorplan and scan
------------------

The die is 706.726 x 198.370 um (aspect 3.56) with a tile pitch of 44.064 um
and channels of 6.912 um. All 1,860 tile pin shapes of the new tile land on
the top's tracks. The 953 plain flops of the top became SDFHx1 after the
floorplan and kept their band regions. The two stages of the reset
synchronizer stay DFFASRHQNx1 and are on no chain.

==========================  ==================================================
Item                        Result
==========================  ==================================================
chains                      16: ``scan_in[i]``, tile i's chains 0 and 1, then
                            59 or 60 of the top's flops, then ``scan_out[i]``
top share of a chain        the flops cut west to east in equal counts, each
                            share ordered back from its port so that the
                            chain ends at the flop nearest it
chain ends                  input or state-metric registers, never the
                            register behind the synchronizer
wire between top flops      9,050 um over the 16 shares
``scan_en``                 224 repeaters to 1,006 pins, 35 levels deep, with
                            824.6 ps of shift slack at SS
port buffers                BUFx12f on ``eq_valid``, ``eq_cfg``, ``rst_n`` and
                            the 16 ``scan_in`` ports, which meet gates or tile
                            pins rather than registers
==========================  ==================================================

Clock tree
----------

The tree builder, left to itself, balanced the tile pins against the top's
flops through their models' insertion and left the tile pins 37 ps apart, which
cost the lane paths between tiles as much. The tiles now take their clock from
a tree of their own, built before the tree step from the clock port: one
BUFx12f in the middle of each run of tiles, halving down to pairs, with a
repeater on each 176 um branch, so that every tile pin sees the same wire and
cells. The tree builder then builds the top's tree alone, and delay buffers at
the port bring the middle of the top's flop arrivals to the middle of the
tiles' register arrivals (the pin latency plus the model's
``min_clock_tree_path`` to ``max_clock_tree_path`` at the pin's slew). In this
run the top's tree came to 346 to 359 ps and took three delay buffers. Tiles
0, 3, 11 and 15 get their clock one BUFx4 (28 ps) later than the others: 3 and
11 read the level 2 lanes, which cross a whole tile, and 0 and 15 take the
level broadcast at the row ends.

``scripts/top_clock_report.tcl`` measures the routed top on extracted wires,
every top flop at its pin and each tile's registers at its pin plus the
model's insertion:

====================  ==============  ==============  ===========
Corner                Insertion (ps)  Skew (ps)       Limit
====================  ==============  ==============  ===========
SS                    447.7           68.9            595 / 100
FF                    287.1           41.2            595 / 100
====================  ==============  ==============  ===========

At SS the tile pins sit at 193 to 199 ps, the four late ones at 222 to 225
ps, and the top's flops at 417 to 442 ps. The report fails, as it should, on an unrouted tree
(``4_cts.odb``: "clock nets without wires"), on a tile model without
``max_clock_tree_path`` and on a skew limit of 40 ps (68.9 ps over it).

An earlier tree with the builder's own choice of cells reached the top's flops
at 500 ps. With that insertion every equalizer input needed about 80 ps of
hold delay under the 5 % derates, and the port paths lost as much to the
derates on their clock. With LVT buffers only the top's own tree takes about
350 ps.

Timing by stage
---------------

Figures from ``make top-timing``, which times one corner with the tile's model
of it in the router's own timer: placement estimates before global routing,
global-route estimates at it, extraction after it. The clock is ideal at
placement.

=========  ============  ==========  ============  =========  ==========
Stage      Func SS WNS   TNS (ps)    Shift SS WNS  Hold SS    Hold FF
           (ps)                      (ps)          (ps)       (ps)
=========  ============  ==========  ============  =========  ==========
placement  -60.2         -707.5      +825.4        -6.9       -6.8
tree       -51.6         -759.7      +825.9        +32.1      +10.7
global     -52.0         -767.9      +830.0        +41.2      +10.9
routed     -53.6         -810.8      +824.6        +41.0      +12.8
=========  ============  ==========  ============  =========  ==========

==========================================  =========  =========  =========
Paths, func SS                              Placement  Tree       Routed
==========================================  =========  =========  =========
level 3 east lane, tile 3 to the root       +282.3     +202.0     +207.0
level 3 west lane, tile 11 to the root      +277.4     +189.1     +191.2
root matrix into the state-metric update    +20.3      +4.7       +6.0
state-metric loop                           +93.9      +120.9     +60.7
==========================================  =========  =========  =========

By this timer every failing end at the routed stage but two is a level 2 lane
into tile 3 or 11 (37 of 39), made of the tiles' model arcs and 0.2 ps of top
wire. The router's timer reads those arcs about 35 ps slower than sign-off's
timer does, so the figures above are not sign-off's. At placement the ideal clock takes the
model's ``min_clock_tree_path`` off every capture at a tile, which is why the
level broadcast read -60 ps there and met after the tree.

======================  =============================================
Item                    Routed top
======================  =============================================
cells of the top        13,489 without taps and fill, 1,437 um2
SLVT                    115 of 13,489 (0.9 %)
hold buffers            5,345
utilization             79.3 % of the core (cells, taps, tiles)
global route            2 gcell edges over by 2 tracks, all with free
                        tracks beside them
router violations       0
antennas                0 (the kit's LEF has no antenna rules)
wire                    245,763 um, 102,199 vias, M2 to M7
======================  =============================================

The hold buffers are mostly on the 576 ``eq_data`` inputs, whose earliest
change is 0 ps after the mean clock arrival, against a tree of about 420 ps
under 5 % derates.

Sign-off timing
---------------

The first timing run on the routed top (before port buffers and late tiles)
read:

.. code-block:: text

    FAIL  electrical   12 of 13 items passed
            fail port_buffers: 3 ports meet logic with no buffer or pad between: eq_cfg, eq_valid, rst_n
    FAIL  slack        41 of 42 items passed
            fail setup/func/SS: -0.010811 ns (at least 0), eq_valid to g_input[0].u_slice.sym_valid$_SDFF_PP0_/D;
            5 of 6678 endpoints miss, by 0.04138 ns in all
    FAIL  constrained  17 of 19 items passed
            fail endpoints/func: 2338 endpoints are unconstrained: g_tile[10].u_tile/east_slot_in[12], ...

``DONT_BUFFER_PORTS`` had left every port bare, and three of them feed gates.
The floorplan step now puts a buffer that repairs may not remove behind those
ports, and, once ``scan_in[8]`` failed the same item, behind the scan inputs,
which feed tile pins. The tile views changed between the second and the third
run (the tile is now 180.9 um tall and its lane arcs slower), and the level 2
lanes failed by 11 to 14 ps with an even tree. Clocking tiles 3 and 11 one
buffer later, and then tiles 0 and 15 for the level broadcast, brought the
last run to:

.. code-block:: text

    PASS  electrical   13 of 13 items passed
    FAIL  slack        41 of 42 items passed
            fail setup/func/SS: -0.01563 ns (at least 0), eq_valid to g_input[15].u_slice.sym_valid$_SDFF_PP0_/D;
            5 of 6678 endpoints miss, by 0.05691 ns in all
    PASS  clocks       10 of 10 items passed
    PASS  exceptions   3 of 3 items passed
    FAIL  constrained  17 of 19 items passed
            fail endpoints/func: 2338 endpoints are unconstrained: g_tile[10].u_tile/east_slot_in[12], ...
    PASS  sdc          20 of 20 items passed

=====================  =========  ============  ============  ============
Sign-off timing        1: first   2: three      3: new tile,  4: scan port
                                  port buffers  3, 11 late    buffers, 0,
                                                              15 late
=====================  =========  ============  ============  ============
setup func SS (ps)     -10.8      -11.8         -14.3         -15.6
failing ends           5          7             8             5
total (ps)             -41.4      -46.0         -45.0         -56.9
hold (ps)              +14.0      +14.0         +13.8         +14.7
port buffers           3 ports    pass          1 port        pass
unconstrained ends     2,338      2,338         2,338         2,338
=====================  =========  ============  ============  ============

The five ends that miss are ``eq_valid`` into the ``sym_valid`` registers of
slices 14 and 15 (-15.6 ps) and the level 2 west lanes from tile 5 into tile 3
and from tile 13 into tile 11 (-14.0, -11.0 and -0.6 ps). ``eq_valid`` enters
at the middle of the north edge with 355 ps of input delay, and 16 registers
across the row take it, 330 um away at the ends. Placement noise moves these
two ends between -6 and -19 ps from run to run; upper layers for the flag and
the larger port buffer did not hold them. The lane paths are the tile's model
arcs: 461 ps from the clock pin of tile 5 to its ``west_lane_out[308]``, 59 ps
through tile 4 and 370 ps of setup at ``east_lane_in[308]`` of tile 3. The tile
meets each of its lane budgets (362 ps out, 122 ps through, 622 ps in, counted
from its registers), but these do not add up within the 862 ps that the period
leaves a lane that crosses a whole tile. One more delay buffer for tiles 3 and
11 would take the clock skew over 95 ps.

The 2,338 unconstrained ends are tile inputs whose setup arcs the tile's model
conditions away for the position code that the top ties (the first is a
westbound slot bit that tile 10 does not read). The signals still reach them
from the neighbouring tile, so the sign-off counts them as ends without a
check. The top cannot constrain them. A remedy is either in the model (a check
kept on each unread input) or a false path to those pins with the position
decoder's proof behind it.

Power sources
-------------

``scripts/bump_sources.py`` reads the M9 straps of the final DEF and puts a
feed point on every strap of a rail whose centre line runs under a pad of that
rail. The specification gives the pitch, the row distance and the pad size but
not where the array stands against the top. The script takes one VDD bump
half a pitch off the die's centre in x and y, and alternates the rails along
and across rows. That gives 28 pads and 64 points a rail, written to
``signoff/mlse_top.power.toml``, which the top's configuration now includes.
The script fails, as it should, on the tile's DEF, which has no M9.

Whole sign-off
--------------

The first whole run (``signoff run signoff/mlse_top.toml --out
build/signoff-top/full -j 8``) gave SIGNOFF FAIL. It passed lock, design,
bench, coverage, mutants, gatesim, size, equiv, rtl, structure, placement,
macros, grid, routing, power, drc (0 violations), lvs, corners, parasitics,
clocks, electrical, sdc, exceptions, levels (the tile's whole run says PASS)
and goals. It failed these:

=============  ===========================================================
Check          Report line
=============  ===========================================================
slack          setup/func/SS: -0.01563 ns, eq_valid to
               g_input[15].u_slice.sym_valid; 5 of 6678 endpoints miss
ir             drop/VDD: 14.295 % (at most 2.5), 100 mV at a buffer in the
               channel between tiles 7 and 8; VSS 13.296 %
constrained    endpoints/func: 2338 endpoints are unconstrained, tile lane
               and slot inputs such as g_tile[10].u_tile/east_slot_in[12]
crossings      2 crossings with no [[crossing]] entry: rst_n to the
               synchronizer; the entries named the synchroniser scheme
record         runs/signoff.csv has no row for mlse_top
=============  ===========================================================

The crossings entries now use the reset scheme, and the grid was reworked
(``flow/mlse_top/pdn.tcl``, more feed points from ``scripts/bump_sources.py``).
A second run of the affected checks (``--out build/signoff-top/ir``) then
passed crossings and gave a static drop of 2.338 % on VDD and 2.537 % on VSS
against 2.5 %. On that layout setup missed by 14.7 ps on a level 2 lane from
tile 13 into tile 11, and the port skew of 12 of the 791 port registers, at
the output slices of tile 15, was 47.0 ps against 44.45 ps. The 2,338
unconstrained tile inputs remain: they carry the row-end ties and the root cut
through pass-through arcs, and the tile's model has no function to carry a
constant.

Open
----

- ``eq_valid`` into the row-end slices misses by up to 16 ps at sign-off. Its
  pin is in the middle and its registers span the row, which the input budget
  of 355 ps, planned for a register under the pin, does not allow for.
- The level 2 lanes miss by up to 14 ps at sign-off on the tile's models, with
  tiles 3 and 11 already clocked 28 ps late. Flat timing was not run.
- 2,338 tile inputs are unconstrained under the conditional models.
- The router's timer and the sign-off timer read the tile's lane arcs about
  35 ps apart, so the flow repairs against figures that sign-off does not see.
