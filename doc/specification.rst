Szeged-MLSE specification
=========================

Szeged-MLSE is the maximum-likelihood sequence estimator of one 200G PAM4
lane. Every clock cycle it accepts a block of 96 equalized symbols, runs a
four-state Viterbi search over the block and returns 96 hard decisions, with a
fixed latency of 20 cycles. It runs in ASAP7 at 1.125 GHz (889 ps), which gives
108 GBd against the 106.25 GBd line. The idle cycles that this leaves carry
configuration packets that write the 16 branch target levels.

The search is cut into sixteen segments of six symbols. Each segment is reduced
to a 4x4 min-plus matrix in its own tile (``mlse_tile``), and a binary tree of
min-plus products, with one node in each tile, joins the sixteen matrices into
one block matrix. The top (``mlse_top``) keeps the running state metrics,
decides the states at the block boundaries and sends them back down the tree.
Each tile then resolves its own six symbols. The method is that of the paper
on parallel Viterbi decoding by matrix operations, sections 2.1 to 2.3 (the
min-plus product, its associativity, and the tree that replaces the path
memory).

The ports, registers and the cycle-by-cycle behaviour seen at the ports are on
the Interface page of this documentation. The bit-exact reference is the
Python model in ``model/``.

Trellis
-------

The trellis models one postcursor, so the state is the previous symbol and a
decision is the state itself. Symbol codes 0 to 3 stand for the levels -3, -1,
+1 and +3. The branch from state ``a`` to state ``b`` has the target level
``t[a][b]``, one of sixteen. Its metric is the squared error saturated to 5
bits::

    bm(y, a, b) = min((y - t[a][b])^2, 31)

The received symbol ``y`` and the targets are 6-bit two's complement values
(-32 to 31).

Min-plus matrices
~~~~~~~~~~~~~~~~~

A matrix entry ``M[a][c]`` is the smallest path metric from state ``a`` before
the first symbol of a span to state ``c`` after its last symbol. The product
``C = A (x) B`` is::

    C[a][c] = min over b of A[a][b] + B[b][c]

and its argmin ``b`` is the state between the two spans. Of equal candidates
the lower ``b`` wins.

The spans are joined in a fixed order, because another order can resolve ties
differently:

=================  ===============================================
Span               Product
=================  ===============================================
symbol pair        ``P = B0 (x) B1`` with ``Bi[a][b] = bm(yi, a, b)``
segment of six     ``S = (P1 (x) P2) (x) P3``
segment of eight   ``S = (P1 (x) P2) (x) (P3 (x) P4)``
block              the tree below
=================  ===============================================

Number formats
~~~~~~~~~~~~~~

==================  =======  ==========================================
Quantity            Bits     Format
==================  =======  ==========================================
symbol, target      6        two's complement
branch metric       5        unsigned, saturated at 31
pair matrix entry   6        unsigned, 0 to 62
other matrix entry  7        modulo 128
state metric        7        modulo 128
state, decision     2        symbol code
==================  =======  ==========================================

Two candidates that one comparison meets differ by at most 62. A row of a
matrix spreads by at most 31, because only the last branch differs between two
entries of a row, and a column by at most 31 for the first branch. The
difference of two 7-bit modulo values is therefore read as a signed 7-bit
number, and its sign orders the two candidates exactly. Because every
comparison is a true order, the argmin of a product does not depend on the
shape of its comparator tree. The state metrics spread by at most 31 for the
same reason.

The min-plus identity ``I`` has 0 on its diagonal and 32 elsewhere. Against
any matrix whose rows or columns spread by at most 31 the diagonal candidate
wins by 1 to 63, so ``A (x) I = A``, ``I (x) A = A`` and the argmin of
``A (x) I`` is the column index.

Tree
----

Tiles are numbered 0 to 15 from west to east, and tile ``k`` owns symbols
``6k`` to ``6k+5`` of the block. The node of tile ``k`` sits at level
``l = 1 + tz(k+1)``, where ``tz`` counts trailing zero bits. It joins leaves
``k - 2^(l-1) + 1`` to ``k`` (its west operand ``W``) with leaves ``k+1`` to
``k + 2^(l-1)`` (its east operand ``E``). The node of tile 15 would be at
level 5 and is not used.

=====  ========================  ======================================
Level  Tiles                     Operands
=====  ========================  ======================================
1      0, 2, 4, ..., 14          own segment matrix, leaf of tile k+1
2      1, 5, 9, 13               level 1 results of tiles k-1 and k+1
3      3, 11                     level 2 results of tiles k-2 and k+2
4      7 (root)                  level 3 results of tiles 3 and 11
=====  ========================  ======================================

In the downward pass the node of tile ``k`` decides ``s_k``, the state after
segment ``k``, as ``argmin_k[s_lo][s_hi]`` with ``lo = k - 2^(l-1)`` and
``hi = k + 2^(l-1)``. The block's start state is ``s_-1`` and its end state
``s_15``, both from the top. Every tile then resolves its own segment between
``s_(k-1)`` and ``s_k``. For a segment of six with start ``a`` and end ``c``,
with ``d_i`` the state after symbol ``i`` of the segment::

    d5 = c
    d3 = argmin_S[a][c]
    d1 = argmin_P12[a][d3]
    d0 = argmin_P1[a][d1]
    d2 = argmin_P2[d1][d3]
    d4 = argmin_P3[d3][c]

For a segment of eight, ``d3 = argmin_S[a][c]``, ``d1 = argmin_P12[a][d3]``,
``d5 = argmin_P34[d3][c]``, then the four pair argmins as above, and
``d7 = c``.

Lanes
~~~~~

Seven matrix lanes of 112 bits (16 entries of 7 bits, entry ``4a+c`` in bits
``7(4a+c)+6`` to ``7(4a+c)``) and two boundary buses of 34 bits cross every tile
between its west and east edges. In each tile a lane passes straight through,
or is driven by the tile's own register, as its position code says.

==============  ==========  ========================  ================
Lane            Direction   Driven by                 Read by
==============  ==========  ========================  ================
leaf            westbound   odd tiles (segment)       even tiles
level1_east     eastbound   tiles 4i                  tiles 4i+1
level1_west     westbound   tiles 4i+2                tiles 4i+1
level2_east     eastbound   tiles 8i+1                tiles 8i+3
level2_west     westbound   tiles 8i+5                tiles 8i+3
level3_east     eastbound   tile 3, root in tile 7    tile 7, the top
level3_west     westbound   tile 11                   tile 7
==============  ==========  ========================  ================

The root matrix leaves tile 7 on its east ``level3_east`` pins, and the top
takes it from the channel between tiles 7 and 8. The top ties every lane input
that it leaves open to the identity: the eastbound inputs of tile 0, the
westbound inputs of tile 15 and the ``level3_east`` input of tile 8.

Each boundary bus holds 17 slots of 2 bits, slot ``j`` (``j`` from -1 to 15)
in bits ``2(j+1)+1`` to ``2(j+1)``. Tiles 0 to 14 drive slot ``k`` on both buses
with their node decision. The top drives slots -1 and 15 into both buses at
every tile, from its boundary registers in the middle of the north band,
because passed along the row they would cross up to eight tiles in one cycle. A tile reads a slot from the bus that comes
from the slot's source: slots of tiles west of it from the eastbound bus, of
tiles east of it from the westbound bus, and slots -1 and 15 from the westbound
bus in tiles 0 to 7 and from the eastbound bus in tiles 8 to 15. The top ties
the open bus inputs at the row ends to 0.

Each tile reads three slots: the two boundaries of its node and slot ``k-1``
for its resolve. It delays them inside to the cycle of its level, as the
pipeline below sets. The position code ``tile_pos`` (the tile's number) is tied
at the top and decoded in the tile into the level, the operand lanes, the
output lane, the slot indices, the bus choice and the delay taps.

Twelve tiles
~~~~~~~~~~~~

With ``SEGMENT_LENGTH`` 8 there are twelve tiles and the same mapping is used
with leaves 12 to 15 absent. Tile 11 is then a level 3 node whose east operand
is the identity from the row end, so it passes its west operand through to the
root and decides ``s_11 = s_15``. The configuration fields stay in symbol slots
36 to 59.

Block boundaries
----------------

The top updates the state metrics once for each valid block ``n``::

    SM_n[c] = min over a of SM_p[a] + T_n[a][c]

where ``p`` is the previous valid block and ``T_n`` the block matrix. It keeps
the argmin ``a`` as the survivor ``surv_n[c]``. A slot without a block leaves
the metrics unchanged. Reset sets every state metric to zero.

The end state ``e(n)`` of a valid block ``n`` is decided with one block of
look-ahead, from the first valid block ``m`` in the two slots that follow it:

=====================  ==========================  ========================
Slot n+1               Slot n+2                    e(n)
=====================  ==========================  ========================
valid block m = n+1    any                         ``surv_m[argmin SM_m]``
idle                   valid block m = n+2         ``surv_m[argmin SM_m]``
idle                   idle                        ``argmin SM_n``
=====================  ==========================  ========================

A configuration packet therefore does not cost the block before it its
look-ahead. Argmins of the state metrics give ties to the lower state. The
start state of a valid block is the end state decided for the previous valid
block, so consecutive blocks share their boundary and the decisions form one
trellis path. The first valid block after reset has no predecessor. Its start
state is ``surv_n[argmin SM_n]`` from its own update, which is the same rule
taken one block early.

Configuration
-------------

A configuration packet arrives in an idle slot, with ``eq_cfg`` high and
``eq_valid`` low. Its fields sit in symbol slots 36 to 59 of ``eq_data``, above
tiles 6 to 9, next to the decoder in the middle of the top's north band. The
format, the check and the default levels are on the Interface page. A well-formed
packet writes all sixteen targets in every tile in the same cycle, and every
block that arrives after the packet uses them. A malformed packet is dropped.

Pipeline and latency
--------------------

Every stage is one register stage. Cycle 0 is the clock edge that captures a
block in the top's input register.

=====  ===================  ==============================================
Stage  Place                Work
=====  ===================  ==============================================
0      top, north band      input register; packet fields
1      tile                 symbol register; decoded packet (top)
2      tile                 branch metrics
3      tile                 pair products
4, 5   tile                 segment reduction
6-8    tiles                tree levels 1 to 3
9      tile 7               root operands registered
10     tile 7               root product
11     top, north band      state-metric update of block n
12     top, north band      best state and its survivor
13     top, north band      best state delayed
14     top, north band      e(n) and the start state of block n
15-18  tiles                node decisions, root down to level 1
19     tile                 segment resolve, decision register
20     top, south band      output register
=====  ===================  ==============================================

Latency is counted from the edge that captures a block in the input register to
the edge that launches its decisions from the output register. It is 20 cycles
for every symbol, against the limit of 28. Two cycles over the first plan's 18
pay for the look-ahead across a packet and for the root's operand registers.

The root registers its two operands before its product, because the level 3
lanes cross three tiles and the first synthesis left them no time for a
product in the same cycle (see the lane budget below). A node at level ``l``
registers its product at stage ``5+l`` (the root at stage 10) and its decision
at stage ``19-l``. A slot decided at level ``m`` (level 5 for slots -1 and 15)
is read by a node at level ``l`` after ``m-l-1`` cycles of delay, and by the
resolve after ``m-1`` cycles. Argmins are held in gated registers from their
stage to their use, about 3,000 flops a tile. A node's argmin line is as long
as level 1 needs, and its level picks the tap.

Stages in the tile and the top sit behind their own clock gates. A gate's
enable is the valid bit of the data that its registers capture, ORed with the
internal reset where a register behind it has a reset value. Valid bits run in
ungated flops, and so do the short 2-bit slot delay lines.

Clocks, resets and modes
------------------------

There is one clock, ``clk``, from the lane clock. The modes are ``func`` (889
ps) and ``shift`` (scan shift at 200 MHz, 5 ns). Every flop but the two
stages of the reset synchronizer and the spare flops (Spare cells) is on a
chain. The synchronizer needs an asynchronous clear that no ASAP7 scan flop
has, and the spare flops are on no clock net. ``scan_en`` is held at 0 in ``func`` and timed
as an input in ``shift``. The test enable of every clock gate is ``scan_en``.

The top has one scan chain for each tile. Chain ``i`` runs from ``scan_in[i]``
through the first chain of tile ``i``, then through the top's share of its own
flops, about 60, then through the tile's second chain to ``scan_out[i]``. With
the top's share between the tile's chains, every scan path that leaves a tile
ends in a top flop, so the tile's timing model times it as flat timing does.

``rst_n`` is asserted asynchronously at the top pin and released through the
two-stage synchronizer. A scan flop after the synchronizer is the internal
reset. It resets the top's logic synchronously and drives ``rst_n`` of every
tile, which is therefore a synchronous input of the tile. While the internal
reset is asserted, ``eq_valid`` and ``eq_cfg`` are ignored, ``fec_valid`` is 0,
the blocks and packets in flight are dropped, the state metrics are zero, the
boundary registers are cleared and the targets return to their defaults. The
exact cycles are on the Interface page.

Size
----

The requirements estimate about 28,000 cells for a tile, 12,000 for the top's
own logic and 460,000 placed cells for the whole block. The frozen RTL gives
these counts (release 1.2, run release-7; release 1.0, run release-3, in
brackets). Release 1.2 has release 1.1's tile; its top was laid out again and
places 100 cells fewer than release 1.1's (10,669):

==================  =============  ===========  =================  ========================
Level               Estimate       Synthesized  Placed             Placed, with fill,
                                                                   taps and decaps
==================  =============  ===========  =================  ========================
tile                about 28,000   24,587       28,672 (34,291)    56,407 (61,024)
top's own logic     about 12,000   2,745        10,569 (13,694)    with 16 tiles 138,513
                                                                   (141,253)
whole block         about 460,000  396,137      469,321 (562,350)
==================  =============  ===========  =================  ========================

Placement adds about 17 % to the tile: repair, port buffers, the clock tree
and 910 hold buffers, where release 1.0 had 6,548. The top's own logic is much
smaller than planned. Its units (input and output registers, the state-metric
update, the boundary states and the configuration decoder) synthesize to
about 2,800 cells, and the rest of its placed cells are repeaters for the
broadcasts across the 706 um row, 3,157 hold buffers, most of them delay cells
on the ``eq_data`` inputs, and the clock tree. The planned size of the top's
own logic is therefore about 2,800 cells synthesized and 11,000 placed, and
the whole block about 400,000 cells synthesized and 470,000 placed. The
sign-off's size check holds each synthesized netlist to its locked plan
(56,000 cells for the tile and 24,000 for the top), which both meet.

Floorplan
---------

Tile
~~~~

The tile is sized from its synthesized area at 57 % starting utilization and an
aspect of about 5:1. Data flows from north to south. The symbol and target
registers and the branch metrics sit at the top, then the pair and segment
products, the tree node at mid-height with the lane pins spread over the middle
half of the east and west edges, and the argmin delay lines running south to
the resolve logic and the decision pins on the south edge. Lane pins stand
pin-for-pin at the same height on both edges, so that tiles abut through plain
channels. The clock pin sits in the middle of the north edge and feeds a trunk
down the tile's centre on M5. The tile routes signals on M1 to M6. Its grid has
M1 and M2 rails with M5 and M6 straps, and the M6 straps, which run edge to
edge, are its power pins.

The tile's synthesis at six symbols gives 3,363 um2 of cells, and the scan
flops add about 325 um2. At 57 % that asks for a core of about 6,470 um2, which
at 5:1 is about 36 x 180 um. Widths step by 0.432 um (whole sites and M5
tracks) and heights by whole rows of 0.270 um, with a 0.540 um margin. The
tile's outline is fixed at 37.152 x 181.440 um (6,741 um2, 668 rows), an aspect
of 4.88, derived once from the frozen netlist. The frozen netlist covers 57.0 %
of that core at the start (3,707 um2 with scan flops over 6,506 um2). The
floorplan script sets these numbers, and the floorplan check fails on any
other outline, so that every route drops into the lane floorplan unchanged.
Placement, the clock tree, repair and hold buffers take it to about 71 %.

Top
~~~

The top is a strip of about 3.5:1. The sixteen tiles stand in one row with
plain channels of about 7 um, which hold only wires, repeaters, taps and fill. A
north band holds the input registers, each above its tile, the clock spine and
the configuration broadcast. The middle of the band, above tiles 7 and 8 and
under the clock, reset and test pins, holds the state-metric update, the
configuration decoder and the reset and scan control. The test pins,
``scan_en`` and each chain's scan input and output, stand at the middle of the
north edge beside the clock, as the requirements ask (Targets, Top outline):
the pins of chains 0 to 7 west of the clock and those of chains 8 to 15 east
of it, the chains of the tiles nearest the middle innermost. A south band
holds the output registers. The top routes signals on M1 to M7 (M7 also
crosses the tiles) and carries power on M8 and M9, reaching the tiles' M6 pins
through M7 straps.

Sixteen tiles of 37.152 um at a pitch of 44.064 um leave channels of 6.912 um,
under the limit of 8 um, and a row of 705.1 um. End strips of 3 um and a 1 um
margin give a width of 706.726 um. The tiles' 181.440 um, a south band of 5 um
and a north band of 10 um on whole rows and the margins give a height of
198.910 um. The top's outline is fixed at 706.726 x 198.910 um (140,575 um2),
an aspect of 3.55:1. The floorplan script derives the outline from the tiles,
channels and bands and stops on any other result.

Power sources
~~~~~~~~~~~~~

The top is fed from the chip's bump array. VDD and VSS bumps alternate along
rows on a 50 um pitch, with rows 50 um apart, and each bump is a 16 um square
pad over the M9 straps. The top's sign-off feeds each rail at the points where
its M9 straps pass under that rail's pads. The static IR-drop limit of 3 % per
rail is shared between the levels, since their drops add: 0.5 % in the tile and
2.5 % in the top.

Budgets
-------

Timing is signed off at SS, 0.63 V, 100 C with 5 % OCV, and hold also at FF.
Setup uncertainty is 27 ps and hold uncertainty 8 ps in both modes.

Top ports
~~~~~~~~~

=============  ==========  =================================================
Ports          Mode        Budget
=============  ==========  =================================================
eq_*           func        input delay 0 to 355 ps, driven by BUFx4
fec_*          func        output delay 0 to 400 ps, 4 fF load
scan_*         shift       input and output delay 0 to 2 ns
scan_*         func        input and output delay 0 to 1 ps
clk, rst_n     both        driven by BUFx4; rst_n is asynchronous
=============  ==========  =================================================

In ``func`` the scan ports are in no use: ``scan_en`` held low keeps
``scan_in`` from every register, and ``scan_out`` shows the last flop of its
chain, which the chip does not read. The constraints give them 1 ps outside
the top there, the least budget above 0 that sign-off takes, which keeps every
port constrained and asks nothing of the chip.

The port delays count from the mean clock arrival at the top's port registers,
not from the ``clk`` pin. The top's clock reaches those registers at most 595
ps after the pin. The equalizer's launching registers and the FEC's capturing
registers must therefore be balanced to that arrival by the chip's clock tree,
as for any hardened block. The integration notes give the measured arrival.

Lanes
~~~~~

The period less setup uncertainty leaves 862 ps for a lane path. A lane path
leaves a node register in one tile, passes through the tiles between, and ends
in the reading node's product (levels 1 to 3) or in the root's operand
registers (the level 3 lanes). The tile's constraints give each arc a budget:

==========================  =======  =====================================
Arc                         Budget   Held by, in the tile's constraints
==========================  =======  =====================================
register to lane pin        180 ps   max delay from the register's clock
                                     pin, within the output delay's 362 ps
lane pin to lane pin        122 ps   both delays on a passing lane
lane pin to register        622 ps   input delay 240 ps on lane inputs
==========================  =======  =====================================

The output and input delays alone do not add up for a level 2 lane, which
leaves a node register, passes one whole tile and ends in a node product.
They must leave room for the pass-through arcs, which share the lane pins, so
a plain output delay cannot hold the launch much below 362 ps. The routed tile
took 270 ps from a node register's clock pin to its lane pin, 59 ps through a
tile and 370 ps of setup into the product, and with the clock's derates the
level 2 lanes into tiles 3 and 11 missed by up to 16 ps at sign-off. A max
delay of 180 ps from the registers' clock pins to the lane pins, counted
without the clock's latency, holds the launch on its own and leaves the pass
arcs their share.

The first synthesis of the tile estimated about 120 ps out, 60 ps through and
560 ps into a node product. The level 3 lanes cross three tiles but end in the
root's operand registers: 120 + 3 x 60 + 60 ps and about 20 ps for the
channels make 380 ps. With the root's product in the same cycle, as the first
plan had it, the level 3 path would have been 120 + 180 + 560 + 20 = 880 ps,
over the 862 ps.
The top's timing with the tile's Liberty models judges the real composed
paths. The boundary buses use
an input delay of 450 ps and an output delay of 290 ps, which leaves 122 ps
for a passing slot and 412 ps from a pin to a register. A slot read without
delay crosses at most three tiles (slot 7 into tile 3), about 100 + 3 x 60 +
150 ps and 20 ps of channels, 450 ps. The tile's other inputs
come from registers in the top's bands: symbols and valid with 150 ps, the
configuration broadcast and reset with 400 ps, and the decisions leave with an
output delay of 150 ps. ``tile_pos`` is tied at the top and is not timed.

Earliest changes at the tile's inputs
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A tile's minimum input delays tell its hold repair how soon after the mean
clock arrival of the tile's registers an input can change. Every input below
comes from a register of a neighbouring tile or of the top's bands, so it
changes no earlier than that register's clock edge, its clock to output and
the wire in between. The top matches the tiles' clock pins to the middle of
its own flops within 5 ps, and tiles 0, 3, 11 and 15 get their clock one
buffer later than the rest, so a neighbour's data can come a buffer early.

The earliest change of each class was measured on the routed top of release
1.0 at FF. At each tile pin, the top's hold slack exceeds the tile's own hold
slack from that input by exactly the time by which the data come later than
the tile's input delay, so the earliest change is that input delay plus the
difference. Each minimum input delay of release 1.1 stays 9 to 32 ps below
the worst tile's earliest change, which leaves room for later layouts:

=====================  ============================  ===========  ===========
Inputs                 Earliest change, release 1.0  Release 1.0  Release 1.1
=====================  ============================  ===========  ===========
lane inputs            82.2 ps (tile 0)              20 ps        50 ps
slot inputs            54.7 ps (tile 11)             20 ps        35 ps
sym_data, sym_valid    19.0 ps (tile 11)             0 ps         10 ps
cfg_level, cfg_we      48.2 ps (tile 8)              0 ps         30 ps
=====================  ============================  ===========  ===========

``rst_n``, ``scan_in`` and ``scan_en`` keep a minimum input delay of 0.
``make input-arrivals`` measures the earliest changes again on the current
layouts and fails where a minimum input delay lies later than the earliest
change of its class in any tile. On the layouts of release 1.2 it measured
79.7, 54.3, 21.0 and 38.9 ps for the four classes (run release-7; release 1.1:
79.7, 54.8, 17.1 and 39.9 ps). The tile's own slack is taken with the
position code free, which can only lower it, so the measure can read a pin
late where a position's model has fewer paths than the free tile. The top's
sign-off times every tile pin against that position's model and fails such a
pin. The lane inputs that feed the root's operand registers keep their hold
buffers in every tile, although only tile 7 uses those registers.

Other budgets
~~~~~~~~~~~~~

==================  ==========================  =================  ============================
Item                Target                      Plan               Measured (release run)
==================  ==========================  =================  ============================
tile clock          insertion 170 to 230 ps,    M5 trunk, about    180.5 to 223.2 ps, skew
                    skew 80 ps                  200 ps             42.7 ps
top clock           insertion at most 595 ps,   top tree to tile   451.6 ps, skew 87.8 ps
                    skew 100 ps to every flop   pins about 200 ps
SLVT                at most 25 % of cells,      LVT is the base    tile 17.4 %, top 0.9 %
                    each level                  flavour
static IR drop      3 % per rail                tile 0.5 %, top    tile 0.39 % VDD, 0.30 % VSS;
                                                2.5 %              top 2.06 % VDD, 2.23 % VSS
latency             at most 28 cycles           20                 20 for every block
==================  ==========================  =================  ============================

The measured figures come from the release run (release-7): the clocks at SS
from the own clock scripts, the rest from the sign-off.

Functional ECO 1
----------------

Release 1.3 lets the equalizer's configuration stream choose the code of
``fec_data``: level indices, as in release 1.2, or Gray code, as IEEE 802.3
maps PAM4 (bit 1 the index's bit 1, bit 0 the XOR of its two bits). The
output mapping packet and its rules are on the Interface page. The change is
made as an ECO on the routed top that the same checkout builds without it:
release 1.2's top in releases 1.3 and 1.4, and from release 1.5 the top with
its test pins at the middle of the north edge (Floorplan, Top). The frozen RTL
stays as it is, and the tile, its layout and its views are not touched.

Logic
~~~~~

The configuration decoder holds the code in one register with a load mux and
a synchronous reset to level indices. It loads when a well-formed mapping
packet is accepted, checking the type, the zero fields and the check directly
on the packet's fields. A code bit travels with each block in 19 stages beside
the valid pipeline. Stage 1 loads the code register at every edge, so a block
accepted at edge ``p+1`` takes the code of a packet accepted at ``p``. Stage
19 reaches all sixteen output slices in the same cycle as the ``deliver``
enable, and each slice maps its twelve decisions in front of its output
register, so ``fec_data`` still comes straight from flops and holds between
blocks. The code register and the stages are clocked from the ungated clock,
as the valid bits are, and the stages need no reset, because each block loads
its own code at stage 1. The RTL, model, vector and testbench changes are
patches that ``make eco1-src`` applies to a copy of the sources.

Stages
~~~~~~

The ECO runs as scripted stages on the frozen routed top (``make
layout-top-eco1``):

#. Synthesis of the patched RTL, with the tiles as black boxes.
#. The cone list. The changed registers are the new ones and those whose
   fan-in cone starts from other registers, tile pins or ports than in the
   frozen synthesis. Their cones are copied from the patched netlist.
#. Insertion. Fillers are removed and every start cell is locked. The cones
   are built in the routed top, and each cone input is taken at its source,
   or behind the hold buffers where an existing register already reads it
   through repeaters. Each new cell goes to the mean place of its pins and is
   legalized into free sites. The new flops are clocked from copies of their
   nearest ungated leaf buffers, stitched into a chain ahead of the nearest
   top scan flop, and the changed nets are routed again.
#. Repair of setup, hold, slew and capacitance on extracted wires, with every
   start cell held, then fillers.
#. The final report, GDS and DEF, as for the frozen top.

Figures
~~~~~~~

From the release run (release-8), against release 1.2's top (release-7):

==========================  ======================  ======================
Figure                      Release 1.2             Release 1.3
==========================  ======================  ======================
cells added                 none                    399, target 500
cells removed, moved,       none                    none
resized
nets rerouted               none                    878
top's own placed cells      10,569                  10,968
setup, func SS              +57.6 ps                +33.2 ps
hold, func FF               +6.1 ps                 +7.8 ps
setup, shift SS             +872.1 ps               +871.6 ps
clock, SS                   451.6 ps, skew 87.8 ps  452.7 ps, skew 88.3 ps
power at TT                 454.4 mW                454.6 mW
==========================  ======================  ======================

Of the 399 cells, 298 are the cones (20 flops, 96 XOR and 96 AND gates of the
map, 48 gates of decode and 38 inverters), three are the copied leaf buffers,
91 are repeaters that repair added on the new and tapped nets, and 7 are hold
buffers. The map's gates stand in the south band beside their output
registers. The code register, the decode and stages 1 to 15 stand in the north
band beside the decoder and the valid pipeline. Stages 16 to 19 stand in the
south band above the middle of the row, and stage 19 drives the sixteen slices
through repeaters along the band.

The worst setup path is the internal reset into tile 0. The code register's
reset reads the internal reset register's output directly and slows it by
about 23 ps, and the leaf copies load the clock branch above it by 9 ps, so
that path has +33.2 ps where the frozen top has +73.1 ps.

On release 1.5's top, with the test pins at the middle of the north edge, the
same stages add 414 cells (target 500), move, remove or resize none and route
1,251 nets again; the ECO's top then has +23.4 ps of setup at SS, on the
configuration broadcast into tile 15 as the top without the ECO, and +9.4 ps
of hold at FF (run release-10).

Spare cells
-----------

Release 1.4 adds spare cells to release 1.2's routed tile and release 1.3's
routed top, so that a fix found after the base masks are cut can be made in
metal only. They are added as a base-layer change on each routed database. No
logic, port, pin, clock or scan connection changes. From release 1.5 the spare
top is built on the ECO's top of release 1.5, and the spare tile is release
1.4's layout.

Clusters
~~~~~~~~

A cluster holds 15 LVT cells of 1.37 um2 in all:

====================  ==========================  =====  ====================
Function              Cell                        Count  Instance names
====================  ==========================  =====  ====================
inverter              ``INVx1_ASAP7_75t_L``       2      ``inv_1``, ``inv_2``
buffer                ``BUFx4_ASAP7_75t_L``       1      ``buf_1``
hold delay            ``HB1xp67_ASAP7_75t_L``     1      ``dly_1``
NAND2                 ``NAND2xp5_ASAP7_75t_L``    2      ``nand2_1``, ``nand2_2``
NOR2                  ``NOR2xp33_ASAP7_75t_L``    2      ``nor2_1``, ``nor2_2``
AOI22                 ``AOI22xp5_ASAP7_75t_L``    1      ``aoi22_1``
OAI22                 ``OAI22xp5_ASAP7_75t_L``    1      ``oai22_1``
XOR2                  ``XOR2xp5_ASAP7_75t_L``     1      ``xor2_1``
AO22 (a mux with an   ``AO22x1_ASAP7_75t_L``      1      ``ao22_1``
inverter)
scan flop             ``SDFHx1_ASAP7_75t_L``      1      ``flop_1``
tie-low               ``TIELOx1_ASAP7_75t_L``     1      ``tielo_1``
tie-high              ``TIEHIx1_ASAP7_75t_L``     1      ``tiehi_1``
====================  ==========================  =====  ====================

An instance is named ``spare_cNN_`` followed by the name in the table, with
``NN`` the cluster's number. Every input of a cluster, the flop's ``D``,
``SI``, ``SE`` and ``CLK`` included, is on the net ``spare_cNN_tielo``, which
the cluster's tie-low cell drives. Every output is left open, and the tie-high
cell is a spare constant. The flop is on no chain and no clock net. Every
spare cell and tie net is dont_touch.

The tile has 24 clusters (360 cells) in two columns a quarter of the core's
width in from each edge (x = 9.6 and 27.6 um, clear of the clock trunk in the
middle) and twelve rows 15.0 um apart, numbered row by row from the bottom
left. Every cell of the tile then lies within 19 um (Manhattan) of a cluster's
centre. The top has 36 clusters (540 cells): ``c00`` to ``c15`` in the north
band above the centres of tiles 0 to 15, ``c16`` to ``c19`` in the north band
around the configuration decoder and the state-metric update above tiles 7
and 8, and ``c20`` to ``c35`` in the south band below the centres of tiles 0 to
15. Every top cell in a band lies within 40 um of a cluster in the same band,
and the channels hold no spare.

Stages
~~~~~~

The spares go in as scripted stages on each routed database (``make
spares-tile`` and ``make spares-top``):

#. The fill is removed.
#. Each cell of a cluster takes the free site nearest its grid point from
   which the router can reach every input pin. A site is passed over where an
   M2 wire runs over a pin's only access tracks, or within line-end spacing of
   the cell's own M2. A cell that finds no such site within 3 um looks up to
   6 um away.
#. The cells are created, every input is tied, and the cells and tie nets are
   set dont_touch. Every start cell stays where it is.
#. The tie nets are routed on M2 and M3 above their M1 pins in a scratch
   session of the router. Every other net is held there as special wiring, so
   it is an obstacle only, because a routing run on a routed layout moves
   neighbouring wires and clock trunks even when they are fixed. Where the
   router leaves a violation, the placement runs again with the spares kept
   off that place, for up to six rounds.
#. The tie routes are spliced into the layout's DEF, which is read back, and
   the fill is placed again.
#. The final report and GDS, as for the level itself. The spare top is laid
   out with the spare tile's views.

Figures
~~~~~~~

From the release run of release 1.4 (run release-9):

==================================  ======================  ======================
Figure                              Tile                    Top
==================================  ======================  ======================
clusters, cells                     24, 360                 36, 540
spare area                          32.89 um2               49.34 um2
share of the level's placed cells   1.24 % of 29,032        4.69 % of 11,508
farthest cell from its grid point   7.70 um                 2.86 um
worst reach to a cluster's centre   16.93 um (limit 19)     north 27.00 um, south
                                                            24.28 um (limit 40)
tie nets, all rerouted nets         24                      36
cells added, frozen check           336 (spare flops        504 (the same)
                                    excepted)
power                               28.003 mW (+0.007 %)    454.62 mW (+0.007 %)
setup SS, hold FF                   +7.7 ps, +5.4 ps        +33.2 ps, +7.8 ps
clock insertion, skew at SS         180.5 to 223.2 ps,      452.7 ps, 88.3 ps
                                    42.7 ps
==================================  ======================  ======================

Every timing and clock figure is within 1 ps of release 1.3's at the same
level. The spare tile's models differ from release 1.2's by at most
0.67 ps on any arc.

RTL freeze
----------

The RTL is frozen at commit ``2ff5d2a``. The tile signs off with it, every
testbench case passes at both segment lengths, and the testbench reaches every
line and branch. From here on an RTL change needs a reason from a sign-off
report, a review or a failing test, and the change is recorded with it.

Verification
------------

The Python model is the bit-exact reference. Its generator writes the vector
files of every testbench run into ``tests/cases``. The self-checking testbench
drives the top with them and compares ``fec_valid`` and ``fec_data`` in every
cycle. The tile is tested where it stands, in every copy, by the top's
testbench. The workload run prints ``FIGURE throughput_gbd``, the delivered
decisions per ns at the signed-off period with configuration packets in the
idle cycles, and ``FIGURE latency_cycles``.
