RTL timing fixes after the first tile synthesis
================================================

The first synthesis of the tile at segment length 6 (RTL of commit
``dc4bb0d``, synthesis at high effort with the balanced goal, LVT cells at SS)
missed the 889 ps clock by 243 ps with ideal clocks. These runs found the
causes in the paths and fixed them in the RTL before any placement, as the
plan asks while such changes are cheap. Each run synthesized the tile alone
with the tile's constraints into a scratch folder, with the project's synthesis
script.

Node product
------------

The worst path ran from a lane input (input delay 320 ps) through the operand
select into the tree node's product and ended at the node register at 1,088
ps against 845 ps required::

    east_lane_in[210] (port)                 322 ps
    AO22, OR2, INV, OR2                       438 ps   operand select
    FAx1 chain, five cells                    704 ps   sum of two 7-bit terms
    MAJ, XNOR, INV                            830 ps   first comparison
    AO22, INV, AO22, AO221, OA21, XNOR, INV  1057 ps   second comparison, select
    u_node.u_node_stage.q[130]/D             1088 ps   slack -243 ps

Each product entry summed its four candidates in ripple adders and then
compared the sums in a two-level tournament, so two carry chains stood in
series. The min-plus unit now compares every pair of candidates straight from
the four terms, as the sign of one 7-bit sum of four operands, and picks the
winner with one AND level. The sums are formed alongside and only selected.
The ordering stays exact, since any two candidates differ by less than 64.

Resolve and slots
-----------------

With the faster product the worst path moved to a boundary slot that enters
the tile in the same cycle as the resolve: 560 ps of input delay, the slot
select, then three dependent 16:1 argmin lookups, ending 222 ps late. The
resolve now traces all sixteen pairs of start and end states from the held
argmins, which are stable for a whole stage, so the late slots only select one
of sixteen results.

Synthesis goal
--------------

The synthesis estimate still built ripple comparisons at the balanced goal.
The speed goal, which the synthesis tool itself proposed for a miss of this
size, took the remaining miss down by a factor of six for about the same cell
count. The project's synthesis script runs at high effort, at which the tool
rates the goals against each other and keeps the speed build, and it times
with ideal clocks (see the first synthesis record).

Root operands
-------------

The estimate then showed about 120 ps from a node register to a lane pin, 60
ps through a tile and 560 ps from a lane pin through the product. The level 3
lanes cross three tiles, so the path into the root product would have taken
120 + 180 + 560 ps plus about 20 ps of channels, 880 ps against 862 ps. The
root now registers its two operands at stage 9 and forms its product at stage
10, and the latency rose from 19 to 20 cycles (design review row S5).

Figures
-------

=============================================  ==========  ===========
Tile netlist                                   Cells       Slack (ps)
=============================================  ==========  ===========
first RTL, balanced goal                       21,612      -243
pairwise comparisons, balanced goal            23,473      -222
pairwise comparisons, speed goal               23,402      -35
and the resolve for all sixteen pairs          25,118      -20
and root operand registers (first synthesis)   25,290      -39 (1)
=============================================  ==========  ===========

(1) The last row is the first synthesis record's figure, an estimate of the
placed design with port buffers and wires, where the rows above are ideal
clocks and wires by fan-out. The remaining paths on it were the lane and slot
pass-through, whose budget was then widened, and the branch metrics, whose
squared error no longer forms a magnitude first.

What was not run
----------------

These were synthesis estimates only. The placed and routed figures are in the
tile's placement and routing records.
