Integration notes
=================

Szeged-MLSE reaches the chip as one hardened top, ``mlse_top``, which holds
sixteen copies of one hardened tile, ``mlse_tile``, in a row. You place the top
once for each lane, between the lane's feed-forward equalizer to the north and
its FEC decoder to the south. The ports and their cycle-by-cycle behaviour are
on the Interface page. The measured figures in these notes come from the
routed layouts of the release run of release 1.1 (release-6), those of
release 1.3's output mapping from its release run (release-8), and the top's
pin places, the ECO's chain table and the IR drop from the release run of
release 1.5 (release-10).

Hand-off views
--------------

``make views`` builds every view from the signed-off layouts into
``build/views/``, and ``make views-check`` reads them back as you would:

=======================================  =======================================
View                                     Contents
=======================================  =======================================
``mlse_tile.gds``, ``mlse_tile.lef``     the tile's layout and abstract
``mlse_tile_func_{ss,tt,ff}.lib``        the tile's timing models in functional
                                         mode, one corner each
``mlse_tile_shift_{ss,tt,ff}.lib``       the tile's timing models in scan shift
``mlse_tile.v``, ``mlse_tile.pg.v``      the tile's routed netlist, without and
                                         with supply connections
``mlse_top.gds``                         the top, with the tile's layout merged
``mlse_top.v``, ``mlse_top.pg.v``        the top's routed netlist with the tiles
                                         as instances, without and with supply
                                         connections (for the chip's LVS)
``mlse_tile_{ss,tt,ff}.spef``,           parasitics of each level at each
``mlse_top_{ss,tt,ff}.spef``             corner, from the sign-off's extraction
``<level>_<mode>_<corner>.sdc``          stand-alone constraints of each level,
                                         mode and corner, with the clock
                                         reference resolved to numbers and the
                                         top's constant tile inputs included
=======================================  =======================================

Outline and placement
---------------------

Both outlines are fixed. Every route of the tile keeps the tile's outline, so
that it drops into the top's row unchanged.

==========  ====================  ======  ====================================
Level       Die (um)              Aspect  Routing layers
==========  ====================  ======  ====================================
mlse_tile   37.152 x 181.440      4.88    signals M2 to M6, power pins on M6
mlse_top    706.726 x 198.910     3.55    signals M2 to M7, power on M8 and M9
==========  ====================  ======  ====================================

The tiles stand at a pitch of 44.064 um, with tile ``k`` at x = 4.320 +
44.064 k um and y = 6.210 um, in R0. The channels between them are 6.912 um
wide, under the limit of 8 um. The south band (1.08 to 6.21 um) holds the
output registers, and the north band (187.65 to 197.83 um) holds the input
registers, the clock spine and, above tiles 7 and 8, the state-metric update,
the configuration decoder and the reset and scan control.

Place the top in R0, the orientation in which it was routed, timed and
analysed for IR drop. MX and R180 would put the equalizer's pins on the south
edge, and the rotations by 90 degrees turn the layers across their preferred
directions, so none of these can be used. MY keeps every pin on its edge but
reverses the order of the buses along the row and moves the M9 straps against
the bump map, so the top's IR drop must be analysed again before it is used.
The top uses every layer from M1 to M9, so route no chip signals across it.

Top pins
~~~~~~~~

All signal pins are on M5, on the north and south edges. Positions are pin
centres, measured from the top's west edge.

=============  ===============================================================
Edge           Pins, from west to east
=============  ===============================================================
north, middle  ``rst_n``, ``eq_cfg``, ``clk``, ``eq_valid`` and ``scan_en``,
               from 353.004 to 353.772 um
north, middle  the scan pins of chains 0 to 7 west of ``rst_n``:
               ``scan_out[i]`` at 349.932 + 0.384 i um and ``scan_in[i]`` at
               350.124 + 0.384 i um, so chain 7's pair stands innermost
north, middle  the scan pins of chains 8 to 15 east of ``scan_en``:
               ``scan_in[i]`` at 353.964 + 0.384 (i - 8) um and
               ``scan_out[i]`` at 354.156 + 0.384 (i - 8) um, so chain 8's
               pair stands innermost
north          ``eq_data[575:0]``, each bit above the tile pin that it feeds,
               bits 36k to 36k+35 above tile k, from bit 0 at 5.724 um to
               bit 575 at 700.908 um
south, middle  ``fec_valid`` at 353.388 um
south          ``fec_data[191:0]``, each bit below the tile pin that makes
               it, bits 12k to 12k+11 below tile k, from bit 0 at 5.532 um to
               bit 191 at 701.100 um
whole die      ``VDD`` and ``VSS``, on the M9 straps
=============  ===============================================================

Place the equalizer's outputs and the FEC's inputs in the same order, so that
every bit crosses the boundary straight. The clock and test pins stand
together at the middle of the north edge, from 349.932 to 356.844 um, over the
channel between tiles 7 and 8, so the chip's clock and test wiring reaches one
group.

Tile pins
~~~~~~~~~

The tile's pins come from its abstract. Positions on the north and south edges
are measured from the tile's west edge, and on the side edges from its south
edge.

=============  ======  ========================================================
Edge           Layer   Pins
=============  ======  ========================================================
north, middle  M5      ``clk`` at 18.588 um
north, west    M5      from the corner towards ``clk``, ``cfg_level[47:0]``
                       interleaved with ``sym_data[17:0]``, low bits first,
                       with ``scan_in[0]`` at 4.908 um and ``scan_out[0]`` at
                       12.972 um, then ``sym_valid``, ``rst_n`` and
                       ``tile_pos[1:0]``
north, east    M5      from ``clk`` towards the corner, ``tile_pos[3:2]``,
                       ``scan_en`` and ``cfg_we``, then ``sym_data[35:18]``
                       interleaved with ``cfg_level[95:48]``, with
                       ``scan_in[1]`` at 23.964 um and ``scan_out[1]`` at
                       31.980 um
south          M5      ``dec_data[11:0]``, evenly from bit 0 at 1.212 um to
                       bit 11 at 35.820 um
west           M4, M6  ``west_lane_*`` and ``west_slot_*``, from 45.372 to
                       136.044 um, the middle half of the edge
east           M4, M6  ``east_lane_*`` and ``east_slot_*``, each at the
                       height and on the layer of its west twin
west to east   M6      ``VDD`` and ``VSS`` straps, 0.288 um wide at a 5.4 um
                       pitch
=============  ======  ========================================================

Each side edge holds 852 pins, placed from the north down on M4 and M6 in
turn. For every bit from 111 down to 0, the four westbound lanes come first
(``west_lane_out[i]`` on the west edge with ``east_lane_in[i]`` at its height
on the east edge) and then the three eastbound lanes (``west_lane_in[i]`` with
``east_lane_out[i]``). The boundary buses follow, bits 33 down to 0, at the
south end of the band.

The tile in the lane floorplan
------------------------------

Every copy of the tile is the same layout, placed in R0 at the same height.
Bit ``i`` of each west lane or slot pin stands at the height and on the layer
of its east twin, so the pins of neighbouring tiles face each other across a
channel and each bit crosses it in one straight wire on M4 or M6. The
channels hold only these wires, repeaters, taps, fill and four pairs of M3
power straps. A mirrored tile would put its outputs against its neighbour's
outputs, so the tile has no other orientation. The top ties each tile's
position code ``tile_pos`` to the tile's number, 0 at the west end.

Clock
-----

There is one clock, ``clk``, at 1.125 GHz (889 ps) in functional mode and 200
MHz (5 ns) in scan shift. The constraints drive it from a BUFx4. The top's tree
drives the top's flops and the ``clk`` pin of each tile, and each tile carries
its own tree from an M5 trunk down its centre.

The port budgets of ``eq_*`` (input delay 0 to 355 ps) and ``fec_*`` (output
delay 0 to 400 ps) count from the mean clock arrival at the top's port
registers, not from the ``clk`` pin. The constraints take this reference with
``at_mean_arrival``, which picks the register of the top whose arrival is
nearest the mean of the top's own 955 flops. Your clock tree must balance the
equalizer's launching registers and the FEC's capturing registers to that
arrival. Every picosecond between their clock and the reference comes out of a
setup or a hold budget on one side of the boundary.

The clock figures were measured on the routed layouts of the release run
release-6, one corner in each timing session, by the clock reports of
``make tile-clock`` and ``make top-clock``. Arrivals are counted from the
``clk`` pin, on parasitics extracted from the routed layout. Apart from the
reference register's early and late arrivals, every figure is taken midway
between the early and the late arrival under the 5 % derates.

================  ==========  ===================  ========  ========  ======
Top, corner       Port        Reference register   Earliest  Latest    Skew
                  registers   (early / mid /       register  register  (ps)
                  (mean, ps)  late, ps)            (ps)      (ps)
================  ==========  ===================  ========  ========  ======
SS, 0.63 V, 100C  429.1       398.3 / 429.3 /      366.0     450.8     84.8
                              460.3
TT                325.3       303.0 / 325.5 /      283.4     345.9     62.5
                              348.1
FF                265.9       247.9 / 266.1 /      238.2     288.8     50.6
                              284.2
================  ==========  ===================  ========  ========  ======

The port registers are the 787 registers that ``eq_*`` feed and that drive
``fec_*``. The earliest and latest registers range over every flop of the top
and every register inside the tiles, which are counted at the tile's ``clk``
pin plus the insertion that the tile's model gives at that pin's slew. The
earliest registers are in tile 14. The latest are in tile 11, one of the four
tiles (0, 3, 11 and 15) whose clock comes one buffer later than the others'
to give their lane and broadcast inputs more time. The top's targets, insertion
at most 595 ps and skew at most 100 ps to every flop, are stated at SS.

================  ==========  ===================  ========  ========  ======
Tile, corner      Port        Reference register   Earliest  Latest    Skew
                  registers   (early / mid /       register  register  (ps)
                  (mean, ps)  late, ps)            (ps)      (ps)
================  ==========  ===================  ========  ========  ======
SS, 0.63 V, 100C  206.3       188.0 / 206.2 /      180.5     223.2     42.7
                              224.3
TT                159.4       147.5 / 160.0 /      140.2     171.9     31.7
                              172.5
FF                133.7       124.1 / 135.0 /      118.7     144.7     26.0
                              146.0
================  ==========  ===================  ========  ========  ======

In the tile, the port registers are the 652 registers one stage from a data
port, and the reference is the register nearest the mean of all 4,464. The
tile's targets, insertion between 170 and 230 ps and skew at most 80 ps, are
stated at SS.

Timing models
-------------

Time the top with the tile's models, which hold the tile's own parasitics.
Use the functional views (``mlse_tile_func_<corner>.lib``) in functional mode
and the shift views (``mlse_tile_shift_<corner>.lib``) in scan shift, where
``scan_en`` and the chains through the tile are timed.

Tie the position code ``tile_pos`` of tile ``i`` to ``i``, as the top's
netlist does with tie cells, and make sure that your timer sees the constant.
Each model is merged from sixteen models, one for each value of ``tile_pos``,
each written with the code tied. An arc whose delay differs between positions
appears once for each set of positions with its own tables, under a condition
on ``tile_pos``. An arc that a position does not have is absent at that
position. The tied code therefore enables exactly its own position's arcs and
delays. Each position's model is also written with the tile inputs that the
top's ties hold constant at that position held, as the stand-alone
constraints hold them, so that gates with state-dependent arcs take the same
arcs as in flat timing. Every setup and hold arc of the models is at least
the tile's own timing of that check at the table's slews: the model writer
leaves some arcs of the kit's full adder out and its data-slew term low, so
the view writer times every data input's checks and raises the tables
where they lay below (up to 10.3 ps on lanes in release 1.1's models). The models have no arcs from ``tile_pos`` itself. With ``tile_pos``
left open, every arc of every position is enabled, and the lanes chain tiles
that the netlist never chains.

The sign-off's constraints find the clock reference in the timing session
itself, with a procedure of the project's sign-off command that your tools do not
have. Use the stand-alone SDCs instead. Each holds, for its level, mode and
corner, the clock arrivals that the reference resolved to on the routed
layout. The maximum input and output delays count from the reference
register's late arrival and the minimum delays from its early arrival, which
the tables above give for this layout. The SDCs must be generated again with
every new layout.

Reset
-----

``rst_n`` is asynchronous and active low, and the constraints drive it from a
BUFx4. It clears the two stages of the reset synchronizer at once, and its
release passes through them. A scan flop after them, the internal reset
register, resets the top's logic synchronously and drives ``rst_n`` of every
tile. The constraints hold the path from ``rst_n`` into the synchronizer to
one functional period, and time no hold or removal from ``rst_n``. Drive
``rst_n`` glitch-free and hold it low for at least one clock edge. Its
assertion and release need no timing against ``clk``.

With ``rst_n`` falling between edges ``j-1`` and ``j``, and rising between
edges ``r-1`` and ``r``, the chip sees the following:

==============  ==========================================================
Edge            Effect at the ports
==============  ==========================================================
j               the last edge of normal operation, at which a block is
                still accepted but never delivered
j+1 onwards     inputs ignored, ``fec_valid`` low, blocks and packets in
                flight dropped, default target levels loaded
r to r+2        still in reset
r+3             the first edge that accepts a block or a packet, or r+4
                when the release falls within the synchronizer's setup
                window
==============  ==========================================================

``fec_data`` keeps the last delivered decisions through a reset. There is one
clock domain and one reset, and nothing in the design is reset alone.

Stream
------

The equalizer sends one block of 96 symbols or one configuration packet in
every cycle it has one, and nothing in the others. There is no back-pressure.
The top runs at 108 GBd against the 106.25 GBd line, so about 1.6 % of the
cycles are idle, and packets use them. A packet writes all sixteen target
levels in every tile. Blocks keep their order and their pattern of idle cycles
through the 20 cycles of latency.

Power
-----

The top is fed from the chip's bump array over its M9 straps. Its grid carries
the supply down to the tiles' M6 strap pins:

=======  ==========  ===============================================
Layer    Direction   Straps
=======  ==========  ===============================================
M9       vertical    2.0 um wide, 6 um pitch for each rail, VDD and
                     VSS alternating, over the whole top
M8       horizontal  the same widths and pitch
M7       vertical    three pairs of 0.544 um across each tile, which
                     take the tile's M6 strap pins
M3       vertical    four pairs of 0.378 um in each channel
M1, M2   horizontal  rails along the rows of the bands and channels
=======  ==========  ===============================================

The top's IR-drop sign-off assumes a bump map of 16 um square pads on a 50 um
pitch, in rows 50 um apart, with VDD and VSS alternating along and across the
rows and one VDD pad centred at (328.363, 74.185) um from the top's origin.
Every pad lies over two or three M9 straps of its own rail. The analysis feeds
each rail where an M9 strap's centre line runs under a pad of that rail, at 76
points for VDD and 74 for VSS. If your bump map differs, the feed points must
be derived from it and the top's drop analysed again.

The specification's static IR-drop limit of 3 % per rail is shared between
the levels, because their drops add:

========  ========  ===============  ===============
Level     Limit     VDD              VSS
========  ========  ===============  ===============
tile      0.5 %     0.39 %           0.30 %
top       2.5 %     2.14 % (15.0     2.29 % (16.0
                    mV)              mV)
together  3 %       2.53 %           2.59 %
========  ========  ===============  ===============

The figures are those of the hand-off layouts, the spare tile and the spare
top of release 1.5, from its release run (release-10). The top's worst drop on
both rails lies in the channel between tiles 7 and 8, about 125 um from the
south edge, whose rows four pairs of M3 straps feed from the bands. The
workload draws 454.7 mW in the top with its tiles at TT, 28.0 mW in each
tile.

Scan
----

Every flop is a scan flop except the two stages of the reset synchronizer.
The top has sixteen chains, one for each tile, and each tile has two chains of
2,232 flops. Chain ``i`` runs as follows:

=====  ===============================================  ==========
Step   Segment                                          Flops
=====  ===============================================  ==========
1      ``scan_in[i]`` into tile i's ``scan_in[0]``,     2,232
       down the westmost of four columns and up the
       next, out of its ``scan_out[0]``
2      the top's share, ordered from the tile's         59 or 60
       ``scan_out[0]`` to the nearest flop each time
3      tile i's ``scan_in[1]``, down the third column   2,232
       and up the eastmost, out of its
       ``scan_out[1]`` to ``scan_out[i]``
=====  ===============================================  ==========

Inside a tile, each column is stitched after the clock tree is built, one
leaf of the tree after another, so that neighbours on a chain share a leaf
buffer or clock gate wherever they can. A tile's chains change leaf 310 times,
and no lockup latch sits on them. The top's 953 scan flops are cut from west
to east into sixteen shares.
Between the two chains of a tile, no scan path leaves the tile and comes back
into it, so the tile's model times every scan path as flat timing does.

To shift, hold ``scan_en`` high and clock ``clk`` at 200 MHz. ``scan_en`` is
the test enable of every clock gate, so every flop shifts. The constraints give
``scan_in``, ``scan_out`` and ``scan_en`` 2 ns of input and output delay from
the clock reference in shift, with a BUFx4 driver and a 4 fF load. Capture
with ``scan_en`` low. Hold ``scan_en`` low in functional operation, where it
is timed as a constant. There ``scan_in`` and ``scan_out`` are in no use and
take 1 ps of input and output delay.

The ASAP7 scan flop (SDFH) has only an inverting output, so every flop on a
chain inverts and a chain of ``L`` flops inverts ``L`` times. No other inverter
sits on a chain, which the scan shift simulation checks. A bit applied before
edge ``t`` leaves on ``scan_out`` after edge ``t+L-1``, inverted when ``L`` is
odd:

=================================  =========  ======  ==================
Chain                              Top flops  Length  Inversions, output
=================================  =========  ======  ==================
tile chains 0 and 1                none       2,232   2,232, true
top 0, 2, 4, 6, 9, 11, 13          59         4,523   4,523, inverted
top 1, 3, 5, 7, 8, 10, 12, 14, 15  60         4,524   4,524, true
=================================  =========  ======  ==================

The lengths and inversions are those that the scan shift simulation measured
on the top of the release run (release-6), with the top's share between each
tile's two chains.

Shifting does not depend on ``rst_n``, because no flop on a chain has an
asynchronous reset. Hold ``rst_n`` high throughout test, so that the two
synchronizer stages, which are on no chain, hold the released state at every
capture. A pattern can then assert the internal reset through the value that
it loads into the internal reset register. With ``rst_n`` low the synchronizer
is cleared, and the internal reset register captures an asserted reset.
After scan shift or capture, assert ``rst_n`` before functional traffic. Until
that reset acts, every flop holds pattern data, the internal reset register
and the valid pipeline included, and ``fec_valid`` and ``fec_data`` are
undefined.

Release 1.3: output mapping
---------------------------

Release 1.3 is functional ECO 1 on release 1.2's routed top. It adds one
configuration packet, the output mapping packet, which selects whether
``fec_data`` carries level indices, as before, or Gray code. The packet's
format, its timing and the cases in which packets meet are on the Interface
page (Configuration packets). Reset selects level indices, so a FEC decoder
that never sends the packet sees exactly release 1.2's function. No port, pin,
outline or tile changes, and the tile's views are release 1.2's.

The hand-off top of release 1.3 is the ECO's:

=======================================  =======================================
View                                     Contents
=======================================  =======================================
``build/views-mlse_top_eco1/``           the ECO's top: GDS, routed netlists
                                         with and without supplies, SPEF at
                                         each corner and stand-alone
                                         constraints, named as for the frozen
                                         top
``build/views/``                         the tile's views, and the top
                                         without the ECO
=======================================  =======================================

``make signoff`` builds both tops, so either can be taken, but only the ECO's
decodes the mapping packet. Use the ECO's netlist for the chip's LVS and
simulation with the ECO's GDS.

The ECO adds 20 flops to the top's share of the chains: the code register and
19 code stages. Each goes in ahead of the nearest top scan flop, and all go
into the shares of chains 7 and 8, in the middle of the row. On the top of
release 1.5, with the test pins at the middle of the north edge, chain 7 takes
3 of them and chain 8 takes 17, so both chains' outputs are inverted. The
chain table of the ECO's top of release 1.5, as the scan shift simulation
measured it on the layout of the release run (release-10), which the spare top
keeps:

=================================  =========  ======  ==================
Chain                              Top flops  Length  Inversions, output
=================================  =========  ======  ==================
tile chains 0 and 1                none       2,232   2,232, true
top 0, 2, 4, 6, 9, 11, 13          59         4,523   4,523, inverted
top 1, 3, 5, 10, 12, 14, 15        60         4,524   4,524, true
top 7                              63         4,527   4,527, inverted
top 8                              77         4,541   4,541, inverted
=================================  =========  ======  ==================

Chains 7 and 8 are 3 and 17 flops longer than in the top without the ECO, and
their outputs inverted, so test patterns for that top must be generated again
for them. Every new flop is clocked from the ungated clock, as the valid
pipeline is, so shifting and capture need nothing new.

Release 1.4: spare cells
------------------------

Release 1.4 adds spare cells to release 1.2's tile and to release 1.3's top,
so that you can make a small fix in metal only after the base masks are cut.
No logic, port, pin, clock or scan connection changes.

The spares stand in clusters of 15 LVT cells. ``NN`` is the cluster's
two-digit number:

=====================================  ========================  ==============
Instance                               Cell                      Inputs
=====================================  ========================  ==============
``spare_cNN_inv_1``, ``_2``            ``INVx1_ASAP7_75t_L``     A
``spare_cNN_buf_1``                    ``BUFx4_ASAP7_75t_L``     A
``spare_cNN_dly_1``                    ``HB1xp67_ASAP7_75t_L``   A
``spare_cNN_nand2_1``, ``_2``          ``NAND2xp5_ASAP7_75t_L``  A, B
``spare_cNN_nor2_1``, ``_2``           ``NOR2xp33_ASAP7_75t_L``  A, B
``spare_cNN_aoi22_1``                  ``AOI22xp5_ASAP7_75t_L``  A1, A2, B1, B2
``spare_cNN_oai22_1``                  ``OAI22xp5_ASAP7_75t_L``  A1, A2, B1, B2
``spare_cNN_xor2_1``                   ``XOR2xp5_ASAP7_75t_L``   A, B
``spare_cNN_ao22_1``                   ``AO22x1_ASAP7_75t_L``    A1, A2, B1, B2
``spare_cNN_flop_1``                   ``SDFHx1_ASAP7_75t_L``    D, SI, SE, CLK
``spare_cNN_tielo_1``                  ``TIELOx1_ASAP7_75t_L``   none
``spare_cNN_tiehi_1``                  ``TIEHIx1_ASAP7_75t_L``   none
=====================================  ========================  ==============

Every input of a cluster is on its tie net ``spare_cNN_tielo``, which the
tie-low cell drives, and every other output is open. The flop is the design's
scan flop and is on no chain and no clock net. Every spare is dont_touch.

=========  ==========  ========================================================
Level      Clusters    Placement
=========  ==========  ========================================================
mlse_tile  c00 to c23  two columns at x = 9.6 and 27.6 um, clear of the clock
                       trunk, in twelve rows 15.0 um apart, with c00 at the
                       bottom left and the even numbers in the west column
mlse_top   c00 to c15  the north band, one above each tile
mlse_top   c16 to c19  the north band, around the configuration decoder above
                       tiles 7 and 8
mlse_top   c20 to c35  the south band, one below each tile
=========  ==========  ========================================================

The clusters are placed so that every cell of the tile lies within 19 um
(Manhattan) of a cluster's centre, and every cell in a band of the top within
40 um of a cluster in the same band. The channels between the tiles hold no
spares.

The hand-off views of release 1.4 are in ``build/views-spares/``: the spare
tile's and the spare top's views, named as in ``build/views/``, and the two
spare lists below. Releases 1.2 and 1.3 still build, and ``make signoff``
writes their views as before.

Finding a spare
~~~~~~~~~~~~~~~

Each level's spare list is a hand-off view, ``mlse_tile_spares.tsv`` and
``mlse_top_spares.tsv``. It holds one row for each spare cell:

===================  ==========================================================
Column               Contents
===================  ==========================================================
``instance``         the spare's instance name
``cell``             its cell
``x_um``, ``y_um``   the lower-left corner of the placed cell
``orientation``      its orientation in the DEF
``cluster``          the cluster, ``c00`` onwards
``hop_launch``       the launching flop of the cluster's nearest chain hop
                     whose two flops share a clock leaf
``hop_capture``      the capturing flop of that hop
``hop_clock_leaf``   the clock leaf net of both flops
``hop_distance_um``  the Manhattan distance from the cluster's centre to the
                     farther flop of the hop
===================  ==========================================================

Every row of a cluster gives the same hop. The centre of a cluster is the
mean of its 15 cells' centres. In the top, the hops are between the top's own
flops, because the tiles are blocks there.
``make views-check`` reads each list back against its level's layout.

Making a change
~~~~~~~~~~~~~~~

A metal-only change may use every metal and via layer that the level routes
on:

=========  ============  ==========
Level      Metal layers  Via layers
=========  ============  ==========
mlse_tile  M1 to M6      V1 to V5
mlse_top   M1 to M7      V1 to V6
=========  ============  ==========

The base layers, from the wells up to V0, never change, so the cells of the
change must all be spares that already stand in the layout. Take the spares
from the cluster nearest the logic that you change.

Before you use an input of a spare, cut it from the cluster's tie net. Leave
every input that the change does not use on the tie net. The tie net is a
constant zero, and the tie-high cell is a spare constant one, whose output
``H`` drives nothing until a change needs it.

Spare flops
~~~~~~~~~~~

Clock a used spare flop from the nearest leaf net of the clock that it needs.
The leaf net of a flop is the net on its ``CLK`` pin, and every cluster's row
gives one leaf in ``hop_clock_leaf``. Connect its ``SE`` pin to the scan
enable net of the flops around it, or it will not shift.

Stitch a used spare flop into its chain between two flops on its own leaf.
The cluster's listed hop is such a place. Cut the capturing flop's ``SI`` from
its net, connect that net to the spare flop's ``SI``, and connect the spare
flop's ``QN`` to the capturing flop's ``SI``. Where the spare flop cannot
share a leaf with both of its neighbours, feed its ``SI`` through the
cluster's delay cell ``spare_cNN_dly_1``. The tile's chains often change leaf,
and a hop across a leaf change has little hold margin in shift, so a spare
flop stitched across leaves without the delay cell can fail hold. Time hold
in shift at FF after every such change.

The spare flop adds one flop and one inversion to its chain, so the chain's
length and output polarity change, and test patterns for that chain must be
generated again.

Changes in the tile
~~~~~~~~~~~~~~~~~~~

The sixteen tiles of the top are one layout. A change in the tile therefore
applies to all sixteen copies, and to every tile that the chip places. A fix
that only some positions need must depend on the position code ``tile_pos``.
After a change in the tile, generate the tile's models and parasitics again
and time the top with them.

Release 1.5: test pins at the middle
------------------------------------

Release 1.5 lays the top out again with ``scan_in`` and ``scan_out`` at the
middle of the north edge, beside ``clk`` and ``scan_en`` (Top pins), and builds
the ECO's top and the spare top on it as before. The tile and the spare tile
are release 1.2's and release 1.4's layouts, and no logic, port or other pin
changes. Route the sixteen chains' test nets to that one group, so that they
need not cross the equalizer's data wires along the edge. Chains 7 and 8 of the ECO's
top change length and output polarity (table above). In functional mode
``scan_in`` and ``scan_out`` take 1 ps of input and output delay. The top's
views change with its layout, and the hand-off views are the spare tile's and
the spare top's (``make spares-views``), as in release 1.4.

What is not signed off
----------------------

The tile, the top, the ECO's top, the spare tile and the spare top of release
1.5 give SIGNOFF PASS in its release run (release-10). One target of the
project's own checks is missed, with the same worst figures at all three tops.
The tile's models agree with flat timing within 10 ps in both modes at SS and
FF, except one lane's setup at FF in shift, where the model is pessimistic by
10.1 ps. On a few hundred pins a check the model is the optimistic side, by
up to 6.5 ps on a lane that passes ten tiles (hold in shift), 4.3 ps on slots
(hold) and 2.8 ps in setup. The gap comes from the tile's boundary nets, which
a Liberty model can only start at the pin: the top times each boundary net to
the pin with the pin's capacitance lumped, and flat timing times the top's
wire and the tile's inner wire as one net. Allow that much margin where your
own timing of the top relies on the models. Each top's DRC deck ran on 284 of
its 1,420 windows, a sample that the sign-off draws, and no marker outside the
rules that stock blocks break too was found there.
