Tile placement 1
================

This run took the tile from the first synthesis (segment length 6, RTL of
commit ``e5998dc``, 25,290 cells, 4,464 flops, 34 clock gates) through
floorplan, scan swap, pins, power grid, global placement, scan stitch, repair
and detailed placement, and then on through the clock tree, global route and
detailed route. The scripts are those of commit ``c0069a0`` and the make
include of commit ``e4e6492``::

    make -f tools/pnr.mk tile-place tile-check
    make -f tools/pnr.mk tile-cts tile-grt tile-route
    make -f tools/pnr.mk tile-timing TILE_STAGE=3_place
    make -f tools/pnr.mk tile-timing TILE_STAGE=5_route TILE_CORNER=ss   # and tt, ff
    make -f tools/pnr.mk tile-views TILE_VIEW_STAGE=5_route

The router ran on 8 threads and every stage took under a minute. Timing is the
project's tile constraints, read in one session a corner with only that
corner's Liberty, with 5 % derates and 27 ps setup uncertainty. The placed
stage is timed with ideal clocks and placement estimates, the tree stage with
propagated clocks and estimates, and the routed stage with parasitics
extracted by the platform's rules, which are not sign-off's.

Floorplan
---------

========================  =============================================
Item                      Result
========================  =============================================
die                       37.584 x 183.060 um, aspect 4.87
core                      36.504 x 181.980 um, 674 rows
starting utilization      56.8 % (3,774.5 um2 with scan flops)
placed utilization        61.4 % with taps, repair and port buffers
taps and end caps         1,686
north edge                145 pins on M5, clk 0.012 um from the middle
south edge                12 pins on M5
side edges                852 twin pairs on M4 and M6, 45.8 to 137.3 um
scan chains               2 of 2,232 flops, from and to the north edge
========================  =============================================

``tile-check`` passed all 14 of its checks on the placed DEF. It was also
run on a copy of that DEF in ``/tmp`` in which ``east_lane_out[5]`` was moved
up by 0.192 um and one flop's SI connection was deleted. It then failed the
twin alignment, scan chain 0, scan coverage and scan balance, printed
``10 passed, 4 failed`` and exited with 1. The sign-off command's early run on
the placed DEF gave SIGNOFF PARTIAL with lock, placement (taps), exceptions,
constrained and sdc passing.

Timing
------

==========  =====  ======  ========  ===========  ==========  =========
Stage       Mode   Corner  WNS (ps)  TNS (ps)     Violating   Hold (ps)
==========  =====  ======  ========  ===========  ==========  =========
placed      func   SS      -14.4     -10,513.8    869
placed      shift  SS      +644.8    0            0
tree        func   SS      -49.1     -41,443.2    999         +12.6
tree        func   FF      -1.5      -197.6       359         +3.4
tree        shift  SS      +644.2    0            0
routed      func   SS      -26.5     -19,542.5    852         -1.7
routed      func   TT      -1.8      -237.7       327         -5.4
routed      func   FF      +12.9     0            0           -6.4
routed      shift  SS      +932.9    0            0
==========  =====  ======  ========  ===========  ==========  =========

Hold is left out of the placed rows, whose clocks are ideal, and out of the
shift rows. The placed tile reaches -14.4 ps at SS. Repair moved 14.1 % of the cells to
SLVT at placement and 13.3 % remain so after routing, against the limit of
25 %. The worst placed paths, by kind, are these:

===================================  =========================================  =========
Kind                                 Worst path                                 Slack
===================================  =========================================  =========
lane pin to lane pin                 ``west_lane_in[213]`` to                   -14.4
                                     ``east_lane_out[213]``
slot pin to slot pin                 ``west_slot_in[27]`` to                    -14.4
                                     ``east_slot_out[27]``
slot pin to resolve register         ``west_slot_in[15]`` to                    -12.4
                                     ``u_resolve.u_decision_stage.q[9]``
lane pin to node product register    ``west_lane_in[56]`` to                    -6.6
                                     ``u_node.u_node_stage.q[109]``
register to register                 ``u_targets.levels[18]`` to                +56.1
                                     ``u_front.u_metric_stage.q[417]``
register to lane pin                 ``u_node.u_node_stage.q[128]`` to          +141.4
                                     ``west_lane_out[320]``
===================================  =========================================  =========

After routing only the pass-through paths fail. The 852 failing endpoints are
exactly the 784 lane and 68 slot outputs, while the lane inputs reach the node product with
+30.2 ps, the slot inputs reach the resolve with +15.8 ps and register paths
have +119.7 ps. The worst pass-through path at SS, routed::

     141.0  clock network delay (propagated)
     320.0  461.0 v input external delay
       1.0  462.0 v east_lane_in[189] (in)
      17.6  479.5 v input198/Y (BUFx3_ASAP7_75t_SL)
      26.1  505.7 v _27994_/Y (AO22x1_ASAP7_75t_SL)
      20.0  525.7 v output1475/Y (BUFx6f_ASAP7_75t_SL)
     117.2 1006.2   clock network delay (propagated)
    -480.0  499.2   output external delay
     -26.5   slack (VIOLATED)

The three SLVT cells take 64.7 ps against the 62 ps that the lane budget
leaves between two pins. The other 23.8 ps are clock derate: the input and
the output delay count from the mean arrival through two different reference
registers, so the late launch branch (141.0 ps) and the early capture branch
(117.2 ps) share no credit, although no clock of the tile lies on the path.
Placed, with ideal clocks, the same path fails by 14.4 ps. The port buffers
that sign-off requires leave no room for a faster cell. The budget split or
the way that the constraints reference the pass-through needs a decision
before the next pass; placement cannot close it.

Clock tree
----------

The stock tree with a skew bound of 60 ps drove 4,464 sinks through 316
buffers. The tree builder reported a latency of 184.7 to 206.3 ps and 21.6 ps
of skew at SS on placement estimates. Once routed and extracted, with the
derates, the register clock pins see:

======  ====================  ==========
Corner  Latency (ps)          Skew (ps)
======  ====================  ==========
SS      107.7 to 156.2        48.5
TT      81.7 to 115.8         34.1
FF      67.1 to 93.7          26.5
======  ====================  ==========

Skew is inside the 80 ps target. The insertion delay is not: at SS it lies
below the 170 to 230 ps window after routing, although the estimate put it
inside. The designed M5 trunk down the centre, which the power grid already
leaves free, has to supply the missing 50 to 60 ps.

Routing
-------

Global routing ended with 3 tracks of overflow on M3 and, after repair, two
gcell edges over the adjusted capacity by 2 tracks with free tracks left. The
total wire length is 223,288 um, and the tightest area sits at (28.5, 84.4)
um, at 96 % of what detailed routing can fill. Detailed routing finished with
0 violations on M1 to M6. Placed cell area was 4,032.2 um2 and routed cell
area 4,376.4 um2, taps and fill left out.

Hold repair added 3,116 buffers after the tree and 457 more after global
routing, mostly on scan paths between neighbouring flops on different gated
branches and on lane inputs into the root operand registers, whose minimum
input delay is 0. After routing, hold still misses by 6.4 ps at FF on scan
paths such as ``u_lines.g_stage[11].u_stage.q[66]`` to
``u_decision.g_line[4].u_stage.q[29]``, because the flow repairs no hold
after detailed routing.

Views
-----

``build/mlse_tile/views`` holds ``mlse_tile.lef`` and ``mlse_tile_ss.lib``,
``mlse_tile_tt.lib`` and ``mlse_tile_ff.lib``, each written from the routed
tile in a session of its own corner, from the func constraints without
driving cells and with no source latency. Their timing rests on the
platform's extraction, and their clock latency on the tree above.

Earlier netlists
----------------

The same scripts ran on two earlier netlists while synthesis was still
changing. They show where the placed slack came from:

=======  ============================  ======================  ========  =========
Try      Netlist                       Settings                WNS (ps)  TNS (ps)
=======  ============================  ======================  ========  =========
1        21,612 cells, first mapping   LVT only                -184.2    -58,321.9
2        24,300 cells, higher effort   LVT only                -34.4     -28,613.2
3        24,300 cells, higher effort   SLVT in repair, paths   -13.9     -10,484.4
                                       within reach closed
=======  ============================  ======================  ========  =========

In try 1 the lane inputs needed about 690 ps of logic to the node product
register against a budget of 542 ps, so the RTL and synthesis changes that
followed did more than any placement setting.

Open and not checked
--------------------

- The pass-through lanes and slots miss by 26.5 ps routed, as above.
- The insertion delay is 20 to 60 ps short of its window after routing.
- Hold misses by 6.4 ps at FF after routing.
- Static IR drop, DRC by the kit's deck, LVS, power and the sign-off
  command's full run were not run on this tile.
