Integration notes
=================

Szeged-MLSE reaches the chip as one hardened top, ``mlse_top``, which holds
sixteen copies of one hardened tile, ``mlse_tile``. The chip places the top
once for each lane, between the lane's feed-forward equalizer to the north and
its FEC decoder to the south. These notes tell you what you need to place,
clock, power and test it. The ports and their cycle-by-cycle behaviour are on
the Interface page.

Hand-off views
--------------

``make views`` builds every view from this checkout into ``build/views/``:

============================  ==================================================
View                          Contents
============================  ==================================================
``mlse_tile.gds``, ``.lef``   the tile's layout and abstract
``mlse_tile_{ss,tt,ff}.lib``  the tile's timing models, one corner each
``mlse_top.gds``              the top, with the tile's layout merged in
``mlse_top.v``                the top's routed netlist, tiles as instances
``mlse_tile.v``               the tile's routed netlist
``*.spef``                    parasitics of each level at each corner
``mlse_top.sdc``              the top's constraints, both modes
``mlse_top_constants.sdc``    the case analysis of the tile inputs that the
                              top's ties hold constant, which ``mlse_top.sdc``
                              reads from its own folder
============================  ==================================================

The tile's timing models are merged from sixteen models, one for each value
of the tile's position code ``tile_pos``, each written with the code tied. An
arc whose delay differs between positions appears once for each set of
positions with its own tables, under a condition on ``tile_pos``, and an arc
that a position does not have is absent there. A tile whose ``tile_pos`` is
tied to a constant, as the top ties it to the tile's number, therefore sees
exactly its own position's arcs and delays. The models have no arcs from
``tile_pos`` itself. If you time a tile with ``tile_pos`` left open, every arc
of every position is enabled and the lanes chain tiles that the netlist never
chains.

Placement
---------

Place the top in R0 or MX only. Its clock, reset, scan enable and
stream-control pins sit at the middle of its north edge, each ``eq_data`` bit
above the tile that uses it and each ``fec_data`` bit below the tile that makes
it, so the equalizer's and the FEC's outputs should be placed in the same
order. ``scan_in[i]`` and ``scan_out[i]`` sit on the north edge above tile
``i``, whose chains they carry. The top
routes signals on M1 to M7 and carries power on M8 and M9. Keep chip-level
signal routing off the top's area below M8.

The tile drops into the lane floorplan unchanged. Its lane and slot pins stand
pin-for-pin at the same height on its east and west edges, so tiles abut
through plain channels of at most 8 um. Do not mirror a tile.

Clock
-----

There is one clock, ``clk``, at 1.125 GHz (889 ps) in functional mode and
200 MHz in scan shift. The top's tree reaches every flop, those inside the
tiles included, at most 595 ps after the ``clk`` pin and within 100 ps of each
other.

The port budgets of ``eq_*`` (355 ps of input delay) and ``fec_*`` (400 ps of
output delay) count from the mean clock arrival at the top's port registers,
not from the ``clk`` pin. The chip's clock tree must therefore balance the
equalizer's launching registers and the FEC's capturing registers to that
arrival, which the clock report of the routed top gives. A neighbour whose
registers are clocked earlier than that arrival loses the difference from its
budget.

Reset
-----

``rst_n`` is asynchronous and low active. Hold it low for at least one clock
edge. After its release the top accepts its first block or packet on the third
rising edge, or the fourth when the release falls within the synchronizer's
setup window. Everything in flight when reset is asserted is dropped.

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

The top is fed from the chip's bump array over its M9 straps. VDD and VSS bumps
alternate along rows on a 50 um pitch, with rows 50 um apart, each a 16 um
square pad. The top's static IR drop is held to 2.5 % per rail with its feed
points at that bump map, and each tile's own grid to 0.5 %, so that together
they stay within the 3 % of the specification.

Test
----

Scan shifts at 200 MHz with ``scan_en`` high. Chain ``i`` runs from
``scan_in[i]`` through both chains of tile ``i`` and a share of the top's flops
to ``scan_out[i]``. The ASAP7 scan flop has only an inverting output, so each
chain inverts at every flop. The two stages of the reset synchronizer are on
no chain. Every clock gate opens while ``scan_en`` is high.
