Top route 2
===========

This run took the top from a new synthesis (RTL of commit ``776b935``, which
drives slots -1 and 15 into both boundary buses at every tile) through scan,
clock tree, global and detailed routing, fill and a GDS merged with the
tile's. The tiles are the views that ``make tile-top-views`` made from the tile
run of 18:37, whose whole sign-off passed on the same GDS (37.152 x 180.900
um). Their Liberty models carry ``when`` conditions on ``tile_pos`` for every
lane and slot arc. The scripts are those of commit ``7ce417d``. The commands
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

The router ran on 8 threads. The flow took 113 s to place, 86 s for the tree,
40 s for global routing, 47 s for detailed routing with its repair, and 45 s
to finish, in at most 1.8 GB. The layouts of the attempts below are kept in
``build/mlse_top/``, the final one in ``build/mlse_top/flow/``.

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
wire between top flops      8,910 um over the 16 shares
``scan_en``                 224 repeaters to 1,006 pins, 35 levels deep, with
                            828.9 ps of shift slack at SS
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
run the top's tree came to 354 to 364 ps and took three delay buffers. Tiles
0, 3, 11 and 15 get their clock one BUFx4 (28 ps) later than the others: 3 and
11 read the level 2 lanes, which cross a whole tile, and 0 and 15 take the
level broadcast at the row ends. No wire of the top's tree runs over 80 um:
without that bound one leaf net ran 185 um from a channel to clock gates in
both bands, and on one layout routing put the output slices of tile 15 60 ps
after the tree step's estimate (skew 114.5 ps, port skew 47.0 ps against
44.45 ps).

``scripts/top_clock_report.tcl`` measures the routed top on extracted wires,
every top flop at its pin and each tile's registers at its pin plus the
model's insertion:

====================  ==============  ==============  ===========
Corner                Insertion (ps)  Skew (ps)       Limit
====================  ==============  ==============  ===========
SS                    462.0           76.3            595 / 100
FF                    292.1           42.0            595 / 100
====================  ==============  ==============  ===========

At SS the tile pins sit at 200 to 206 ps, the four late ones at 229 to 232
ps, and the top's flops at 433 to 462 ps. Each tile's registers span 37 to 38
ps by its model. The report fails, as it should, on an unrouted tree
(``4_cts.odb``: "clock nets without wires"), on a tile model without
``max_clock_tree_path`` and on a skew limit of 40 ps, which an earlier layout
missed at 68.9 ps.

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
placement  -81.6         -1,679.9    +829.0        -6.8       -6.8
tree       -52.7         -850.3      +830.8        +21.8      +9.7
global     -53.5         -870.7      +836.5        +39.0      +12.6
routed     -56.9         -892.3      +828.9        +40.1      +13.9
=========  ============  ==========  ============  =========  ==========

==========================================  =========  =========  =========
Paths, func SS                              Placement  Tree       Routed
==========================================  =========  =========  =========
level 3 east lane, tile 3 to the root       +281.7     +203.2     +206.1
level 3 west lane, tile 11 to the root      +276.7     +188.0     +191.9
root matrix into the state-metric update    -5.1       +8.0       -5.7
state-metric loop                           +79.6      +82.5      +97.2
==========================================  =========  =========  =========

By this timer 42 of the 45 failing ends at the routed stage are level 2 lanes
into tiles 3 and 11, made of the tiles' model arcs and 0.2 ps of top wire. The
other three are the two scan inputs of tiles 0 and 1 in func (-23.3 ps) and
one bit of the root matrix into the state-metric registers (-5.7 ps). The
router's timer reads the lane arcs about 35 ps slower than sign-off's timer
does, so these figures are not sign-off's. At placement the ideal clock takes
the model's ``min_clock_tree_path`` off every capture at a tile, so that the
level broadcast read up to -82 ps there and met after the tree.

======================  =============================================
Item                    Routed top
======================  =============================================
cells of the top        12,884 without taps, ties and fill, 1,327 um2
SLVT                    117 of 12,884 (0.9 %)
hold buffers            4,406
utilization             79.3 % of the core (cells, taps, tiles)
global route            6 gcell edges over by 6 tracks, all with free
                        tracks beside them
router violations       0
antennas                0 (the kit's LEF has no antenna rules)
wire                    247,458 um, 105,156 vias, M2 to M7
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
and across rows. That gives 28 pads a rail, and 76 points on VDD and 74 on VSS
with the final grid, written to ``signoff/mlse_top.power.toml``, which the
top's configuration includes. The script fails, as it should, on the tile's
DEF, which has no M9.

First whole sign-off
--------------------

The first whole run (``signoff run signoff/mlse_top.toml --out
build/signoff-top/full -j 8``, 83 minutes, on the layout of the last timing
run above) gave SIGNOFF FAIL. It passed lock, design, bench, coverage,
mutants, gatesim, size, equiv, rtl, structure, placement, macros, grid,
routing, power (468.2 mW, 459.8 mW of it the tiles' own runs), drc (0
violations on 284 of 1,420 windows), lvs, corners, parasitics, clocks,
electrical, sdc, exceptions, levels (the tile's whole run says PASS on the
same GDS) and goals. It failed these:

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

The reset pin clears both synchronizer stages directly, which the sign-off
takes as the reset scheme, so the two entries now name it, and crossings
passed on the next run.

Power grid
----------

The tiles draw 460 mW through the top's grid, about 3.3 W/mm2, more than twice
the 1.5 W/mm2 that the top's share of the drop was planned for. The drop
followed two faults of the first grid. Its M8 and M9 straps (1.6 um at 7.2 um)
left the tile pins 14 to 20 mV down, and the rows of a channel were fed only
from the bands, through one pair of 0.09 um M3 straps 90 um long, so that the
rows in the middle of the busy 7/8 channel sat 100 mV down. The straps now
take the upper layers' widest width (2.0 um at 6.0 um) and each channel holds
pairs of 0.378 um M3 straps. The lanes' M4 and M6 tracks across the channels
stay free, because M3 meets the rails through V2 alone.

========================================  =========  =========  ==========
Grid, ``--only power,ir`` runs            VDD (%)    VSS (%)    Worst at
========================================  =========  =========  ==========
M8/M9 1.6 at 7.2 um, one M3 pair          14.30      13.30      7/8 channel
M8/M9 2.0 at 6.0 um, two M3 pairs         2.78       2.92       7/8 channel
the same, three M3 pairs                  2.34       2.54       7/8 channel
three M3 pairs, final layout              2.22       2.38       7/8 channel
========================================  =========  =========  ==========

Beside the 7/8 channel every point stays within 11.5 mV (1.6 %).

Final layout and second whole sign-off
--------------------------------------

Two more layouts came from the same scripts as the grid changed. The first,
with three M3 pairs, lost 60 ps on the clock of the output slices of tile 15
after routing, described above, so the top's tree wires are now held to 80 um.
The next also routed the scan inputs on M6 and M7. It missed shift setup on
``scan_en`` by 160 ps and the VSS drop by 0.14 %, where the layout without
them passed both, so that setting was taken back. The final layout is the one
before it, and the second whole run (``--out build/signoff-top/full``, the
tile's whole run passing on the same GDS) read:

.. code-block:: text

    FAIL  clocks       10 of 11 items passed
            fail pending/*: nothing fails under the pending row mlse_top:clocks: remove the row
    OPEN  slack        41 of 42 items passed
            fail setup/func/SS: -0.022369 ns (at least 0), scan_in[1] to g_tile[1].u_tile/scan_in[0];
            6 of 6678 endpoints miss, by 0.06694 ns in all
    OPEN  constrained  17 of 19 items passed
            fail endpoints/func: 2338 endpoints are unconstrained: g_tile[10].u_tile/east_slot_in[12], ...
    FAIL  ir           2 of 3 items passed
            fail pending/*: nothing fails under the pending row mlse_top:ir: remove the row

It passed the other 25 checks: lock, design, bench (106.37 GBd, latency 20),
coverage, mutants, gatesim, size, equiv, rtl, structure, crossings,
placement (79.2 % utilization), macros, grid, routing (0 violations), power,
drc (0 violations on 284 of 1,420 windows, 370,134 markers in rules that
stock blocks break too), lvs, corners, parasitics, electrical, sdc,
exceptions, levels and goals. Record stays open until the top passes.

========================  ================  ================  ================
Sign-off figure           First whole run   Second whole run  Limit
========================  ================  ================  ================
setup func SS (ps)        -15.6             -22.4             0
failing ends              5                 6
hold (ps)                 +14.7             +13.1             0
clock latency, SS (ps)    442.7             447.6
static drop VDD / VSS     14.30 / 13.30 %   2.22 / 2.38 %     2.5 %
power (mW)                468.2             467.9
crossings                 fail              pass
port buffers              pass              pass
unconstrained ends        2,338             2,338             0
========================  ================  ================  ================

The clocks and ir items fail only on rows of the pending list that no longer
match a miss (``mlse_top:clocks`` and ``mlse_top:ir``). The six ends that miss
setup are the scan inputs of tiles 1 and 0 in func (-22.4 and -6.9 ps) and the
level 2 lanes into tiles 11 and 3 (-16.4, -15.4 and -3.2 ps). The scan inputs
take a func budget of 400 ps only to stay constrained. Their input delay
counts from a port register at 480 ps of late clock, and the tile pin that
captures them is clocked at about 200 ps early, so 5 % derates on both
take about 34 ps, and nine repeaters carry the bit 300 um from the middle pins
to tile 1. ``eq_valid``, the first run's worst end, now meets.

Open
----

- The scan inputs of the two west tiles miss func setup by up to 22 ps at
  sign-off, and ``eq_valid`` into the row-end slices misses by up to 16 ps on
  some layouts. These pins are in the middle, and the ports' budgets, planned
  for a register under the pin, leave about 460 ps for 330 um of wire under
  the derates of a 460 ps clock.
- The level 2 lanes miss by up to 16 ps at sign-off on the tile's models, with
  tiles 3 and 11 already clocked 28 ps late. The tile meets its own lane
  budgets, which do not add up for a lane that crosses a whole tile. Flat
  timing was not run here.
- 2,338 tile inputs are unconstrained under the conditional models.
- The router's timer and the sign-off timer read the tile's lane arcs about
  35 ps apart, so the flow repairs against figures that sign-off does not see.
- The rows ``mlse_top:clocks`` and ``mlse_top:ir`` of the pending list no
  longer match a miss.
- Flop placement and the clock tree change from one layout to the next when a
  setting changes, and the port paths above move by 10 to 20 ps with them.
