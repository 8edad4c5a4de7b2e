Design review
=============

The architecture plan was reviewed before any design work. Three independent
readings, by readers who had no part in the plan, each hunted one class of
failure through the whole design: ordinary operation, limits and mode changes,
and the budgets. Their findings are R1 to R18 below. A second reading of the
plan and the requirements later added the four cases S1 to S4. Nothing in that
second reading was run. The first synthesis of the tile and the first placed
top then showed the cases S5 and S6, which changed the pipeline and the
boundary buses, and each change was checked in the same way. The top's second
sign-off showed S7, which changed a budget of the tile, and flat timing of the
routed top showed S8, which changed the order of the scan chains. The hold
buffers of release 1.0 showed S9 and S10, which changed the chains' order in
the tile and the tile's minimum input delays. The flat timing of release 1.1
showed S11, which changed how the tile's timing models are written.
Functional ECO 1, the output mapping packet of release 1.3, was reviewed in the
same way before its RTL was written, which gave E1 to E5, its first layout
showed E6, and its release run showed E7, a fault of the project's own flat
timing check. The spare cells of release 1.4 were reviewed in the same way
before their stages were written, which gave SP1 to SP4, and the development
run of the spare stages (spares-1) showed SP5 to SP7, and the release run of
release 1.4 showed SP8. Reading release 1.4 against the requirements and its
release run then gave T1 and T2, which release 1.5 mends.

Findings
--------

Each row gives the failing case, its severity, the fix or the reason for none,
and the test or run that covers it. Where a fix is written into the
specification or the interface description, the row names the section, so that
you can read the rule as it now stands. The testbench cases compare every
decision of every block with the reference model.

.. list-table::
   :header-rows: 1
   :widths: 5 36 8 30 21

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Block n ends with ``SM_n`` = [9, 16, 31, 31], the next slot is idle,
       and the block after it starts with ``y = t[1][2]``. The plan ended
       block n in state 0 but started the next block in state 1, so the
       decisions were not one trellis path, and the gated registers gave two
       further answers.
     - serious
     - A block starts from the end state decided for the previous valid
       block. Boundary registers advance only on valid slots. The rule for
       ``e(n)`` was widened later by S1 (specification, Block boundaries).
     - Cases idle, random1 and random2.
   * - R2
     - Tile 7 resolves symbols 42 to 47 between ``s_6`` and ``s_7``, but read
       only slots -1 and 15. The 48 decisions of the odd tiles had no start
       state.
     - serious
     - Every tile also reads slot k-1 for its resolve (specification, Lanes).
     - Every case. Case boundary sends a distinct path through each segment
       boundary.
   * - R3
     - At ``SEGMENT_LENGTH`` 8 the level 3 node of tile 11 read a lane tied
       low. The product with a zero matrix copies each row's minimum into
       every column, so all state metrics were equal and ``argmin SM`` was
       always 0. Four pairs in another association also resolve ties
       differently.
     - serious
     - Open lane inputs carry the min-plus identity. Tile 11 passes its west
       operand through and decides ``s_11 = e(n)``. Four pairs join as
       ``(P1 (x) P2) (x) (P3 (x) P4)`` (specification, Twelve tiles).
     - The ``SEGMENT_LENGTH`` 8 build runs every case against the model's
       8-symbol vectors, case ties among them.
   * - R4
     - Tile 1 read slot -1 from the eastbound bus, which is tied to 0 at the
       row end, and tile 14 read slot 15 from tile 15.
     - minor
     - A tile reads a slot from the bus that comes from the slot's source.
       The top drives slots -1 and 15 into both buses between tiles 7 and 8
       (at every tile since S6), and tile 15 drives no slot (specification,
       Lanes).
     - Every case, and case boundary.
   * - R5
     - The plan stated a latency of 19 cycles, while its stage table gave 18.
     - minor
     - The latency was set to 18 cycles, from the edge that captures a block
       to the edge that launches its decisions. The fixes of S1 and S5 have
       since raised it to 20.
     - The testbench's latency assertion on every block, and
       ``FIGURE latency_cycles`` of case workload, which reads 20.
   * - R6
     - A stage gated by its own valid bit misses the block after every idle
       slot.
     - minor
     - A gate's enable is the valid bit of the data that its registers
       capture.
     - Case idle, with gaps of one to five slots.
   * - R7
     - The packet fields were to sit above tiles 7 and 8, which carry 72 bits
       of ``eq_data``, fewer than the 96 bits of sixteen targets.
     - minor
     - The fields sit in symbol slots 36 to 59, above tiles 6 to 9. S4 gives
       their format.
     - Cases workload and packets, which write every target through packets.
   * - R8
     - ``rst_n`` is low for 10 cycles in mid-traffic. No valid bit is set, so
       every stage gate and the target bank's gate stay shut, and the state
       metrics and targets keep their old values (X after power-up).
     - serious
     - Every gate enable that guards a register with a reset value is ORed
       with the internal reset.
     - Case reset, with resets of 10, 1 and 3 cycles in mid-traffic after a
       non-default packet.
   * - R9
     - A block arrives in cycle 10 and a packet in cycle 11. The input
       registers loaded on ``eq_valid`` only, so the decoder checked the
       symbols of the old block.
     - serious
     - Input registers that carry packet fields load on ``eq_valid`` or
       ``eq_cfg``.
     - Case packets, with a packet right after a block and back-to-back
       packets.
   * - R10
     - Reset ends and the first block arrives in the first accepted cycle.
       The plan's two rules gave different start states, and the pipeline
       computed neither.
     - serious
     - The first valid block after reset starts from ``surv_n[argmin SM_n]``
       of its own update. Reset clears the boundary registers (specification,
       Block boundaries).
     - Case reset, with a block in the first accepted cycle after each reset
       and an idle slot right after one of them.
   * - R11
     - The ``level3_east`` input of tile 8, which no tile drives, was left
       floating in the top.
     - minor
     - The top ties every open lane input to the identity and every open bus
       input to 0 (specification, Lanes).
     - The sign-off's structure check of the top netlist (runs top-route-2
       and top-route-3), and every case.
   * - R12
     - With twelve tiles the scan chains came out unequal, and the central
       column of top logic no longer stood at the middle of the row.
     - minor
     - The top has one chain for each tile. The top logic moved into the
       middle of the north band (see R14).
     - Scan shift simulation through every chain at both levels (runs
       tile-route-3 and top-route-3).
   * - R13
     - The first accepted cycle after an asynchronous release of ``rst_n``
       is uncertain by one cycle, so a test cannot know when to send.
     - minor
     - The first accepted edge is r+3 for a release that meets the
       synchronizer's setup time, and can be r+4 inside that window
       (interface description, Reset). The testbench releases ``rst_n`` away
       from the clock edge.
     - Cases reset, random1 and random2.
   * - R14
     - The level 3 west lane from tile 11 to tile 7 crossed the 40 um central
       column, 198 um in all. Clock-to-output 74 ps, wire 244 ps and product
       450 ps, with 5 % derate, setup and about 50 ps of clock derate, come to
       about 884 ps against 862 ps.
     - serious
     - There is no central column. The top logic sits in the middle of the
       north band, every channel is plain and about 7 um, and the lane is
       about 172 um. The lane budget is restated with every term
       (specification, Budgets). SLVT goes first to the lane muxes and the
       node product. Registering every node's operands, at four more cycles
       of latency, is the fallback.
     - Placed timing of the level 3 lane to root paths at the slow corner,
       run records top-placement-1 and top-route-2, and the whole sign-off
       of run top-route-3. Flat against hierarchical timing (run
       top-route-3).
   * - R15
     - The top draws about 200 mW (1.5 W/mm2). Its M8 and M9 grid fed from
       bumps drops 1.3 to 2.7 %, and a hardened tile's own grid about 0.2 %,
       so a 1 % limit for the top could not close.
     - serious
     - The 3 % limit is split into 0.5 % in the tile and 2.5 % in the top.
       The specification states the bump map that feeds the top
       (specification, Power sources).
     - Static IR drop at each level in the whole sign-off (runs
       tile-route-2, top-route-2 and top-route-3).
   * - R16
     - The top's units add up to about 5,300 cells, 8,000 to 8,500 after
       buffering, not the 12,000 planned.
     - minor
     - The plan states the unit sum, and the first synthesis sets the planned
       size, without padding.
     - First synthesis cell counts (run record first_synthesis).
   * - R17
     - With the clock pin on the north edge the farthest flops are 196 um
       away, and a stock tree gives about 220 to 230 ps against the 230 ps
       ceiling of the tile's window.
     - minor
     - A designed M5 trunk with a non-default rule runs down the tile's
       centre, aiming at 200 ps. The top's tree reaches the tile pins in about
       200 ps.
     - Clock insertion and skew script at each level (runs tile-route-2,
       tile-route-3 and top-route-3).
   * - R18
     - Twelve tiles of 41 x 204 um in one row give a top of about 2.6:1, not
       3.5:1.
     - minor
     - The floorplan is for sixteen tiles. Eight symbols a tile is chosen only
       if six misses the planned size by far.
     - First synthesis cell counts for both sizes (run record
       first_synthesis).
   * - S1
     - A configuration packet between two blocks counted as an idle slot, so
       ``e(n)`` fell back to ``argmin SM_n`` and lost its look-ahead. With
       ``t[a][b]`` = (-15, -5, 5, 15)[b] + (-6, -2, 2, 6)[a], block n ends
       with symbols 1 and 2, its last sample is -2, and states 1 and 2 tie at
       25. The tie goes to state 1, although the next block's first sample of
       -3 (symbol 1) points to state 2, which back-to-back blocks decide
       right.
     - serious
     - Fixed. ``e(n)`` is decided from the first valid block in the next two
       slots, and is ``argmin SM_n`` only when both are idle (specification,
       Block boundaries). The latency rose from 18 to 19 cycles.
     - Case idle, which replays this example once with a packet and once
       with an idle slot between the blocks.
   * - S2
     - One Liberty model of the tile, without conditions, cannot match flat
       timing for sixteen position codes, because it holds the lane
       pass-through arcs for every position. The level 1 west lane from tile
       14 would be timed through tile 10 down to tile 1, about 1,109 ps
       against 862 ps.
     - serious
     - The tile's model is written once for each ``tile_pos`` value with the
       code tied, and the sixteen models are merged with conditions on
       ``tile_pos``, so that the tied code enables only the real arcs with
       their own delays (integration notes, Hand-off views). The top's
       timing honours the conditions. A first version that conditioned only
       the worst arc of all positions left up to 221 ps against flat timing
       and hid one structural path.
     - Flat against hierarchical timing (run top-route-3).
   * - S3
     - The port delays named no clock reference. Counted from the ``clk``
       pin, the ``fec_*`` outputs fail. Their 400 ps of output delay, about
       400 ps of clock insertion and the clock-to-output exceed the 862 ps
       left of the period.
     - serious
     - Fixed in the specification (Budgets, Top ports). The budgets count from
       the mean clock arrival at the top's port registers, and the chip's
       clock tree must balance the equalizer's and the FEC's registers to
       that arrival. The integration notes give the measured arrival.
     - The sign-off's timing and port skew checks on the top's constraints
       (runs top-route-2 and top-route-3).
   * - S4
     - The packet format and default levels were undefined. Field ``t[a][b]``
       could sit at 4a+b or 4b+a, so an equalizer and a decoder that chose
       differently would load transposed targets unnoticed. There was no
       check, no default and no outcome for ``eq_valid`` with ``eq_cfg``.
     - serious
     - Fixed in the interface description (Configuration packets, Default
       levels). ``t[a][b]`` sits in slot 36+4a+b with ``a`` the previous
       symbol, the type in slot 52, an XOR check in 53, and slots 54 to 59 are
       reserved. The defaults are ``t[a][b] = 5 L(b) + 2 L(a)``. ``eq_cfg``
       is ignored while ``eq_valid`` is high.
     - Case packets (malformed type, check and reserved slots, ``eq_valid``
       with ``eq_cfg``, back-to-back packets) and case workload.
   * - S5
     - The tile's first synthesis estimated 120 ps from a node register to a
       lane pin, 60 ps through a tile and 560 ps from a lane pin through the
       node product to its register. The level 3 lanes cross three tiles, so
       the path into the root product came to 120 + 180 + 560 ps and about
       20 ps of channels, 880 ps against 862 ps, before any derate.
     - serious
     - The root registers its two operands at stage 9 and forms its product
       at stage 10. Everything after the root moves one stage, and the
       latency is 20. The lane budgets are restated (specification, Pipeline
       and latency, and Budgets). This costs 224 flops in every tile, which
       only tile 7 uses, in place of the plan's fallback of operand registers
       at every level and four cycles.
     - Every case, against the model with the new stages. Timing of the
       level 3 lane paths on the placed and routed top (runs top-route-2
       and top-route-3).
   * - S6
     - With the tile's timing model made conditional on its position code,
       the placed top still failed by 113 ps on slot 15. It left the top's
       boundary register, entered the bus between tiles 7 and 8 and passed
       tiles 8 to 14 (about 55 ps each) into the delay line of tile 15, in
       one cycle.
     - serious
     - The top drives slots -1 and 15 into both buses at every tile, from
       its boundary registers, over its own buffered wires (specification,
       Lanes). The tiles are unchanged. Tile 15, which has no node, no longer
       reads slot -1 through its decoder's default.
     - Every case. Timing of the top with the tile's conditional models
       (runs top-placement-1, top-route-2 and top-route-3).
   * - S7
     - At the top's second sign-off the level 2 lanes into tiles 3 and 11
       missed by up to 16.4 ps. The tile's lane budgets, 362 ps out, 122 ps
       through and 622 ps in, add up to more than the 862 ps of a path that
       leaves a node register, passes one whole tile and ends in a node
       product. The routed tile took 270 ps to the lane pin, 59 ps through
       and 370 ps of setup into the product, and the clock's derates came on
       top.
     - serious
     - The tile holds every path from a register to a lane pin to 180 ps from
       the register's clock pin (specification, Budgets, Lanes). The slow
       model's clock to ``west_lane_out[308]`` fell from 465 to 351 ps.
     - The top's whole sign-off (run top-route-3).
   * - S8
     - Flat timing of the routed top differed from the tile models by 33.2 ps
       at SS and 19.5 ps at FF on each tile's ``scan_out[0]``, which the top
       wired straight back into the same tile's ``scan_in[1]``. Flat timing
       removes 63 ps of clock pessimism common to both flops inside the
       tile. A Liberty model can only remove it up to the tile's ``clk`` pin
       (30 ps), so such a path always differs from flat timing.
     - minor
     - The top's share of each chain now sits between the tile's two chains,
       so every scan path that leaves a tile ends in a top flop, and every
       path into a tile starts at one (specification, Clocks, resets and
       modes). The chains keep their lengths.
     - Flat against hierarchical timing in both modes, and the scan shift
       simulation of the top (runs top-route-4 and release-3).
   * - S9
     - The tile's chains were stitched by location after global placement,
       before the clock tree existed. On release 1.0, 2,812 of the tile's
       6,548 hold buffers sat between scan neighbours on different leaves of
       the tree, up to 38 ps apart, and 1,065 more between neighbours on the
       same leaf, padded to the 20 ps margin of the global route.
     - minor
     - After the tree is built and balanced, the tile's chains are stitched
       again leaf by leaf, still down and up the same four columns, so a
       chain changes leaf 310 times in 4,464 flops. Hold repair pads those
       crossings with about 110 buffers. No lockup latch is used, because a
       crossing needs at most two buffers at FF. The chains keep their lengths
       and ends (integration notes, Scan).
     - The floorplan and scan check on the routed tile, the scan shift
       simulation of both levels, and the hold-buffer breakdown (run hold-1).
   * - S10
     - The tile's minimum input delays (20 ps on lanes and slots, 0 on the
       symbols and the configuration) were guesses. On release 1.0 the top's
       data came at least 82, 55, 19 and 48 ps after the tiles' reference,
       so 975 of each tile's hold buffers delayed inputs that could not
       change that early.
     - minor
     - The minimum input delays follow the earliest changes measured in the
       top, less a share for later layouts (specification, Budgets, Earliest
       changes at the tile's inputs).
     - ``make input-arrivals`` on each new pair of layouts, and the top's
       sign-off, which times every tile pin against its position's model
       (run hold-1).
   * - S11
     - The model writer does not take every arc of the kit's full adder from
       ``CON`` to ``SN`` (six of seven are conditional), and its data-slew
       term comes out low. On release 1.1 some lane inputs' setup arcs were
       up to 10.3 ps below the same checks timed directly, hold arcs up to
       8 ps, and ``scan_en``'s setup up to 4.2 ps, so the top's timing with
       the models was optimistic by up to 10.2 ps against flat timing.
     - major
     - Each session of the view writer times every data input's setup and
       hold checks on the model's slew grid, with and without those arcs,
       and raises each model value below that timing; it stops on any gap
       that the two causes do not explain (integration notes, What is not
       signed off).
     - Flat against hierarchical timing on the release layouts, and the
       check's own failure on a changed timing table (runs tile-models-2 and
       release-7).

   * - E1
     - The ECO's plan hung the new flops on existing clock-gate leaves. With
       the code register behind the decoder's gate (enable
       ``packet_valid``), a Gray packet at edge 100 and a reset from edge 200
       to 260 with no packet during it, the register is never clocked in
       reset and keeps Gray, so the first block after reset (edge 263) leaves
       Gray where reset must give level indices. The valid stages have no top
       gate either.
     - serious
     - The code register (load mux and synchronous reset) and every code
       stage are clocked from the ungated clock, as the valid bits are. The
       ECO hangs each new flop on the clock net of the nearest flop whose
       clock passes no gate (Interface, Reset).
     - Testbench case ``mapping_reset``, the four-state reset check of the
       patched RTL, and the ECO's equivalence (sign-off and the equivalence
       checker on the final netlist).
   * - E2
     - "One register copy for each slice" added a pipeline stage. With a
       packet at p, block p+1 is captured at edge p+21 from a copy that took
       slot p's code at edge p+20, so it leaves as level indices, and with
       copies on the far slices only it leaves half mapped.
     - serious
     - A copy must be a second stage 19 fed from stage 18, or none. The code
       travels with ``deliver``, and the last stage feeds all sixteen slices
       in the same cycle through repeaters.
     - Testbench case ``mapping``: a mapping packet at p with blocks at p-1,
       p+1 and p+2, in both directions of change, every decision checked.
   * - E3
     - The ECO's cell estimate was low. The map is two cells a decision
       (192), with about 20 code flops, 30 decode gates for the zero fields
       and 20 repeaters, so about 300 cells, not 150.
     - minor
     - The plan states about 300. The target of at most 500 added cells
       stands.
     - ``cells_added`` of the ECO's sign-off.
   * - E4
     - Scan chain lengths and output polarity change. A chip test built from
       release 1.2's chain table (4,523 inverted, 4,524 true) sees the wrong
       length or polarity on the chains that take the new flops.
     - minor
     - The integration notes give the chain table of release 1.3.
     - The scan shift simulation of every chain on the ECO's layout.
   * - E5
     - Test vectors are locked. Vectors with mapping packets in the frozen
       case folder break the lock, and run on the frozen RTL they fail its
       testbench, whose decoder drops type 6'b100110.
     - minor
     - The RTL, model, vector and testbench changes are patches applied to a
       copy of the sources, and the vectors of the copy are written there by
       the patched model.
     - The lock check, and the frozen top's testbench passing beside the
       ECO's in the same sign-off run.
   * - E6
     - The routed top delays the tile outputs into their output registers
       with hold buffers. A cone that reads a decision at the tile pin loses
       that delay. In a trial of the ECO that
       took every cone input at its source, the first extraction gave
       -274 ps of setup and the repair added 476 cells, 775 in all.
     - major
     - A cone input that an existing register already reads through
       repeaters is taken where the nearest such register reads it, behind
       the hold buffers. The ECO then adds 421 cells.
     - ``cells_added`` and hold slack of the ECO's sign-off (run eco1-1).
   * - E7
     - The flat timing check read the top's constraints before its
       parasitics in the model view, so the constraints chose the register
       that the port budgets count from on unloaded clock wires, while the
       flat view was handed the register chosen with them. On the ECO's top
       the two lay 19 ps apart, and the release run's check showed four
       false misses on the scan ports at SS (up to 19.9 ps); on the frozen
       top they lay 1.3 ps apart.
     - minor
     - The check reads the parasitics first and stops if the model view's
       constraints count from another register than the one handed to the
       flat view (seen to stop with the old order on the ECO's top).
     - The flat timing check of both tops on release 1.3's layouts (run
       release-8).
   * - SP1
     - Spare flops fail the project's own scan and clock checks. With 24
       spare scan flops a tile on no chain and their scan enable and clock
       tied low, the scan shift simulation counts 4,464 of 4,488 scan flops
       on chains, the floorplan check fails scan coverage and scan enable,
       the clock reports find a clock pin with no rising arrival and stop,
       and the frozen check's clock tree item may count the added flops.
     - serious
     - Every spare's name begins with ``spare_``. The scan shift simulation,
       the floorplan check and both clock reports leave the spares out of
       their counts, print them on a line of their own and fail if a spare
       input is off its cluster's tie net. The scan target now reads: every
       flop but the reset synchronizer and the spares is on a chain
       (specification, Design for test). The spare flops are listed under
       ``except`` of the frozen check with the reason.
     - The four scripts on the spare layouts, and each once on a copy with
       one spare input cut from its tie net, where each failed (run
       spares-1); the frozen check of both spare sign-offs, which failed on
       its clock tree item before the flops were excepted (run spares-1).
   * - SP2
     - Routing the tie nets can move the clock trunk and neighbouring wires,
       and no planned check sees wires. The router's change mode on a
       routed tile moves neighbours and clock trunks; one such reroute moved
       slack by up to 7 ps, against a tile hold slack of +5.4 ps at FF and
       an insertion of up to 223.2 of 230 ps.
     - serious
     - Only the tie nets are routed: every other net is held as special
       wiring in a scratch session, and the tie wiring, on M1 to M3 inside
       each cluster, is spliced into the layout (specification, Spare
       cells). The frozen check keeps every layer from M4 up with its vias,
       and a goal holds nets_rerouted at most at the tie nets. A script
       compares every arc of the spare tile's models with release 1.2's
       within 1 ps.
     - The frozen check and goals of both spare sign-offs, and ``make
       spares-models`` (108 model pairs, largest difference 0.67 ps; a copy
       with one hold value moved by 2 ps fails), run spares-1 and the
       release run.
   * - SP3
     - A spare flop stitched into a tile chain in metal can miss hold in
       shift. The tile's chains change clock leaf about 310 times, and at
       FF about 29 ps of clock to output against about 3 ps of hold and
       8 ps of uncertainty fail where the capture leaf is about 18 ps later.
     - minor
     - Each cluster has a hold delay cell. The spare list gives each
       cluster's nearest chain hop whose two flops share a clock leaf, and
       the integration notes say to stitch a used spare flop there or behind
       the delay cell.
     - The spare list views of both levels and their read-back in the views
       check, which fails on a list with a wrong location or a hop reversed.
   * - SP4
     - Signing off five configurations one after the other takes about six
       hours, and leaving the earlier releases out of ``make signoff`` would
       drop the ECO top's sign-off.
     - minor
     - ``make signoff`` keeps all five configurations and runs its steps as
       a graph within the machine's cores and memory, sign-offs side by
       side where they share no files, one top at a time through its
       mutant check, whose proofs take about 28 GB.
     - The release run's record with each step's time (release-9).
   * - SP5
     - The rule that copies the tile's abstract and GDS into the top-use
       views named release 1.2's tile folder, so the spare top's GDS merged
       release 1.2's tile and not the spare tile.
     - serious
     - The rule copies from the level's own tile folder.
     - ``make merged-tile-check``, a step of ``make signoff``: the tile cell
       in each top's GDS has the instances and shapes of the tile's own
       GDS. It passes on all three tops and fails on release 1.2's top
       against the spare tile (``make merged-tile-check-fault``).
   * - SP6
     - The frozen check leaves the cells under ``except`` out of
       ``cells_added``, so with the 24 tile and 36 top spare flops excepted
       the count is 336 and 504, not the spare lists' 360 and 540.
     - minor
     - The goals ask for 336 and 504, with the reason in the
       configurations; the spare check counts all 360 and 540 spares.
     - The frozen check and goals of both spare sign-offs (run spares-1).
   * - SP7
     - A spare placed in the nearest free site can have an input pin that
       the router cannot reach: an M2 wire of a routed net over the pin's
       only access tracks, or the line-end spacing to the cell's own M2.
       The first placement of the tile left 21 such routing violations.
     - minor
     - The placement passes over such sites and looks up to 6 um away, and
       where the router still leaves a violation, the placement runs again
       with the spares kept off that place, for up to six rounds
       (specification, Spare cells).
     - The spare stages' rounds (tile 21, 8, 1, 0 violations; top 4, 0) and
       DRC of both spare sign-offs (run spares-1).
   * - SP8
     - The top's levels check finds a hardened block's own sign-off under the
       block's cell name. The spare tile's cell is ``mlse_tile``, so the
       spare top's check found release 1.2's tile run, which judged another
       GDS, failed, and left the tiles' power out of the top's (6.57 mW
       against the goal's 450.05 to 459.15 mW).
     - serious
     - The spare top's configuration names the spare tile's own sign-off
       report with the tile's views.
     - The spare top's sign-off: levels and power failed in the release run
       (release-9) and passed run again with the report named (454.63 mW);
       ``--release`` from a clean clone of the release commit, run after the
       spare tile's had ended, passed with 31 checks (release-9).
   * - T1
     - The top's ``scan_in`` and ``scan_out`` pins stood above their tiles
       along the whole north edge, where the requirements (Targets, Top
       outline) put the clock and test pins at the middle of the north edge.
       They had been moved there because ``scan_in`` missed a func budget of
       400 ps that the project's own constraints gave the scan ports; the
       specification times them in shift only.
     - serious
     - The test pins stand at the middle of the north edge beside ``clk``
       and ``scan_en`` (specification, Floorplan, Top), and in func the scan
       ports take 1 ps (Timing, Top ports). The top, the ECO's top and the
       spare top are laid out again. The new placement let two
       ``cfg_level`` pins change before the tile's 30 ps, so the flow keeps
       35 ps of hold margin at the tile ``cfg_level`` pins.
     - The top's pin check (``make top-check``, ``eco1-top-check``,
       ``spares-top-check``, steps of ``make signoff``) fails on release
       1.4's top, 28 of 34 pins away (run top-route-5), and on a copy with
       ``scan_in[0]`` moved back (``make top-check-fault``); it passes on all
       three tops of release 1.5, and ``make input-arrivals`` passes on them
       (release-10).
   * - T2
     - ``make signoff`` could start a top's sign-off before its tile's had
       ended, and the top's levels, power and IR checks then found no tile
       report; on more cores than release-9's this would fail the frozen
       and the ECO's top too.
     - serious
     - Each top's sign-off step needs its tile's sign-off step.
     - The order of the sign-off steps in the release run (release-10):
       each top's sign-off started after its tile's had ended, and all
       three passed their levels, power and IR checks.

Status of the covers
--------------------

The nine testbench cases exist as vectors that the reference model writes, for
both segment lengths, and the testbench passes all of them on the RTL at both
lengths. Every cover above has run, and the run records in runs/ hold their
figures. Both levels pass their whole sign-off in the release run
(release-7, release 1.2; release-6 for release 1.1, release-3 for release
1.0). Flat against hierarchical timing (S2, R14, S8, S11) agrees within
10 ps in both modes at SS and FF but on one lane's setup at FF in shift
(10.1 ps, the model pessimistic), and the tile's model is the optimistic side
by up to 6.5 ps on some paths (7.0 ps on release 1.0, 10.2 ps on release
1.1), so that cover still misses and stands in the pending list. The covers
of S9 and S10 passed on the release 1.1 and 1.2 layouts: the floorplan and
scan check of the routed tile, the scan shift simulation of both levels, and
``make input-arrivals`` (run hold-1).

The covers of E1 to E7 ran on the ECO's layouts (run eco1-1) and in the
release run of release 1.3 (release-8): the testbench cases ``mapping`` and
``mapping_reset`` on the patched RTL and on its netlists, the four-state reset
check of the patched RTL, the ECO's equivalence in the sign-off and in the
equivalence checker, its ``cells_added`` goal, the scan shift simulation of
its layout and the lock check beside the frozen top's testbench. E7's cover,
the flat timing check run again with the correction on release 1.3's layouts,
gives the same nine misses on both tops (the pending items).

The covers of SP1 to SP8 ran on the spare layouts in the development run
(spares-1) and in the release run of release 1.4 (release-9): the scan shift
simulation of both spare levels, the floorplan check of the spare tile, the
clock reports of both, the spare check, the model comparison, the spare list
views with their read-back, the merged tile check, and the frozen check and
goals of both spare sign-offs. The faulty copies of SP1's and the spare
check's covers were run in the development run; the merged tile check's
faulty case on release-9's layouts.

The covers of T1 and T2 ran on the layouts of release 1.5 in the
development run (top-route-5) and in its release run (release-10): the
top's pin check on release 1.4's top, on a faulty copy and on all three tops
of release 1.5, ``make input-arrivals`` on all three tops, the five
sign-offs, and the order in which the release run started them.
