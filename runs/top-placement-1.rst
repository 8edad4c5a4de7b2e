Top placement 1
===============

This run took the top from its first synthesized netlist (RTL of commit
``e5998dc``, 2,751 cells, 955 flops, 37 clock gates, the tiles as black boxes)
through floorplan, tile placement, pins, rows and taps, power grid, global
placement, repair and detailed placement. The tiles are the abstract and the
slow Liberty model that tile placement 1 wrote from its routed tile
(37.584 x 183.060 um). The constraints are those of commit ``c65c503``, the
scripts those of commit ``aa133e6`` and the make include that of commit
``912cf57``. The commands were::

    make top-place top-timing
    make top-picture tile-picture

The router ran on 8 threads, and ``top-place`` took about a minute. Timing is
the top's constraints at SS with the tile's SS model, ideal clocks and
placement estimates, read in one session per mode. The pictures of the placed
top and tile are in ``doc/images``.

Floorplan
---------

==========================  ==================================================
Item                        Result
==========================  ==================================================
die                         713.638 x 200.530 um, aspect 3.56
tile row                    16 tiles, R0, y 6.210 um, first x 4.320 um
tile pitch and channel      44.496 um and 6.912 um (limit 8 um)
south band                  5.130 um, 19 rows, one of them kept clear of the
                            tiles' edge
north band                  10.260 um, 38 rows, one of them kept clear
end strips                  3.294 um west, 3.294 um east
tracks                      M4 and M6 moved to offsets of 0.030 and 0.018 um;
                            all 1,860 tile pin shapes on track
north pins                  37 at the middle (clk, rst_n, scan_en, eq_valid,
                            eq_cfg, scan_in, scan_out), 576 symbol bits each
                            over the tile pin that its register feeds
south pins                  fec_valid at the middle, 192 decision bits each
                            under the tile pin that feeds its register
taps and end caps           24,056, at least one in every row
==========================  ==================================================

The tile pitch is a multiple of 0.432 um, so that every tile's north and south
pins sit on the top's M5 tracks and its rows on the site grid. The symbol and
decision pins were placed by following each port through its register to the
tile pin, and all 768 reached one. The two bands are regions during global
placement only. The south band holds the output registers and every cell in
their fan-in. The middle of the north band, above tiles 7 and 8, holds the
state-metric update, boundary states, configuration decoder, reset and valid
registers with their fan-in, and the input slices of tiles 7 and 8 (1,221
cells, 21 % of the region). Soft blockages keep logic out of the channels and
end strips.

The power grid has M1 and M2 rails, a pair of M3 straps in every channel and
end strip, three pairs of 0.544 um M7 straps over each tile, and a mesh of
1.6 um straps at a 7.2 um pitch on M8 and M9. The M7 straps reach the tiles' M6
strap pins through V6 arrays at an 80 nm cut pitch, and the M8 to M9 cuts stand
at 114 nm. ``check_power_grid`` found every shape of VDD and VSS connected.
Static IR drop was not analysed.

Position codes
--------------

The tile's timing model keeps both arcs of every lane and slot bit, the
pass-through and the clock-to-output, and a setup arc on every lane and slot
input. The tile's position code, which the top ties, selects one of them in
each tile, but the model cannot know it. Timed as constrained, the lanes then
chain tiles that the netlist never chains:

.. code-block:: text

    Startpoint: g_tile[0].u_tile    Endpoint: g_tile[15].u_tile
      g_tile[0].u_tile/clk -> east_lane_out[119]          277.3
      g_tile[1..14].u_tile/east_lane_out[119]   14 x       60.4
      g_tile[15].u_tile/west_lane_in[119]   setup         364.4
                                                        -591.7   slack (VIOLATED)

On the first placements, with a model written in a scratch folder from an
earlier tile placement, these paths steered timing-driven placement and
repair, which strung chains of buffers along the lane and slot nets and around
the state-metric update. The flow therefore disables, in each tile, the arcs that its
position code rules out: the pass-through where the tile drives a lane or its
own slot, the clock-to-output where it passes one, and the setup arcs of the
lane and slot inputs that its node and resolve do not read. The rules follow
the tile's position decoder, and the slot rules were compared with its table
for all sixteen positions. They disable 2,636 pass-through, 10,996
clock-to-output and 11,088 input arcs. The sign-off constraints do not carry
them yet, so sign-off will see the as-constrained figures until they do.

Timing
------

====================  =====  ========  =============  ==========  =========
Reading               Mode   WNS (ps)  TNS (ps)       Violating   Hold (ps)
====================  =====  ========  =============  ==========  =========
as constrained        func   -591.7    -1,406,659.8   5,796       -20.5
position codes        func   +72.4     0              0           -20.5
as constrained        shift  +898.3    0              0           -20.5
====================  =====  ========  =============  ==========  =========

With the position codes applied the worst slack is +72.4 ps against the
run's aim of -45 ps or better. Hold is with ideal clocks and is left to the
clock tree step; its worst case is an ``eq_data`` input with a minimum input
delay of 0. The top's 6,001 cells without taps take 677.1 um2, and 670 of
them (11.2 %) are SLVT.

============================================  ============  =========
Paths, position codes applied                 Worst (ps)    Failing
============================================  ============  =========
into the top's registers                      +78.7         0
into the top's outputs                        +72.4         0
into the tiles' inputs                        +73.1         0
level 3 east lane, tile 3 to the root         +407.4        0
level 3 west lane, tile 11 to the root        +405.8        0
root matrix into the state-metric update      +87.5         0
state-metric loop                             +124.7        0
boundary states into the tree                 +73.1         0
input registers into the tiles                +222.1        0
tiles into the output registers               +288.4        0
============================================  ============  =========

The tile model gives the level 3 lanes 305 ps from the clock pin of tile 3 to
its ``east_lane_out``, 57 ps through each of tiles 4, 5 and 6, and a setup of
about -1 ps at tile 7's ``west_lane_in``, whose root operand registers sit
right behind the pins. The top's wires add under 1 ps. The model also carries the
tile's clock insertion as clock-tree arcs of 107 to 141 ps, which the ideal
clock takes off the tiles' launch and capture. The root matrix reaches the
state-metric registers with 87.5 ps to spare: 267 ps out of tile 7, of which
141 ps are the tile's clock insertion, 44 ps through one buffer up the 7/8
channel, and 575 ps of add, compare and select.

Cells by band
-------------

================  =========  =====  ========  ====  ======
Zone              Register   Logic  Repeater  Tie   Tap
================  =========  =====  ========  ====  ======
north band        782        670    2,880     66    654
south band        210        2      172       0     350
channels          0          0      254       112   20,340
end strips        0          0      1         852   2,712
================  =========  =====  ========  ====  ======

The channels hold repeaters, the ties of tile 8's level 3 east input and taps
only. The end strips hold the ties of the row ends' lane and slot inputs.
Global placement finished at an overflow of 0.098.

Before and after
----------------

===============================================  ===============  ============
Placement                                        WNS (ps),        Logic in
                                                 position codes   channels
===============================================  ===============  ============
scratch model, no cuts in the flow               -1,288.4 (1)     not counted
scratch model, all cuts, regions by name only    -847.9           6
scratch model, regions with their fan-in         -386.9           0
scratch model, with repair after placement       -277.1 (2)       not counted
project views, regions kept through repair       +67.8            1
project views, regions dropped after placement   +78.5            0
project views, one row kept clear of the tiles   +63.3            0
project views, V6 stack cuts at 80 nm            +72.4            0
===============================================  ===============  ============

(1) As constrained, since no cuts existed yet. (2) Every path left short was
made of that earlier tile's model arcs alone. With the middle region taking
its cells by name only, global placement left the unnamed add and compare
gates of the state-metric update at the root lane's pins, in the 7/8 channel,
where the legalizer kept them; the region now takes each named register's
fan-in as well. The scratch model was written
in a scratch folder and is not kept. Regions kept through repair made the
legalizer push the repair's new cells out of the middle region into the mouth
of the 7/8 channel, a logic gate among them, so the regions are dropped once
global placement is done. The row kept clear above and below the tiles
cleared the power grid's warnings that the rails at the tiles' edges lay on
the tiles' obstructions. The last two rows differ by placement noise.

Sign-off's early run
--------------------

``signoff run signoff/mlse_top.toml --early`` on the placed DEF passed lock,
placement (taps), exceptions and constrained, and failed sdc on reading the
constraints in both modes:

.. code-block:: text

    fail read/func: constraints/mlse_top.sdc:37 from constraints/mlse_top.sdc:32:
      pin 'g_tile[16].u_tile/east_slot_in[0]' not found

The constraints count the tiles as ``[llength [get_cells g_tile*]]``, and on
the placed top that pattern also matches the 1,028 tie cells that the flow
names after the tile pins they hold (such as ``g_tile[0].u_tile_1``). The loop over
the tied slot pins then runs past tile 15. The pins of tiles 1 to 14 are still
held, so the timing above is unchanged, but the read fails until the count
takes only the tiles.

Open
----

- The top's 955 flops are plain flops: scan swap and the stitching of the top's
  share of each chain are not done, so register paths will lose about 18 ps
  when they become scan flops.
- The position-code cuts live in the flow and in the report script. Sign-off
  reads the constraints alone and will report the as-constrained chains.
- The constraints' tile count (see the early run) needs to exclude the tie
  cells.
- The tile picture shows the tile's latest placed DEF (37.152 x 181.170 um),
  which is newer than the views that this run used.
- Clock tree, routing, IR drop, and flat timing against the model were not run.
