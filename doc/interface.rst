Interface
=========

This page gives everything that can be seen at the ports of ``mlse_top`` and
``mlse_tile``, cycle by cycle, so that you can verify the design from it.
Edges are the rising edges of ``clk``. Edge numbers in the tables count from
the edge named in each section.

Top ports
---------

==============  =====  =====  ================================================
Port            Dir    Width  Function
==============  =====  =====  ================================================
clk             in     1      core clock, 1.125 GHz
rst_n           in     1      asynchronous reset, active low
scan_en         in     1      scan shift enable; 0 in functional mode
scan_in         in     16     scan chain inputs, one for each tile (12 at
                              segment length 8)
scan_out        out    16     scan chain outputs
eq_valid        in     1      a block of 96 symbols is on eq_data
eq_cfg          in     1      a configuration packet is on eq_data
eq_data         in     576    symbol i in bits 6i+5 to 6i, two's complement
fec_valid       out    1      a block of 96 decisions is on fec_data
fec_data        out    192    decision i in bits 2i+1 to 2i
==============  =====  =====  ================================================

There is no back-pressure. The top accepts one block or one packet in every
cycle in which it is out of reset.

Blocks
~~~~~~

A block presented with ``eq_valid`` high at edge ``i`` leaves with
``fec_valid`` high after edge ``i+20``, when no reset intervenes. Decision ``i``
is the state after symbol ``i``. It is coded as a level index, 0 to 3 for the
levels -3, -1, +1 and +3, or from release 1.3 on in Gray code when an output
mapping packet selects it (see below):

=====  ===========  =========
Level  Level index  Gray code
=====  ===========  =========
-3     00           00
-1     01           01
+1     10           11
+3     11           10
=====  ===========  =========

In Gray code bit ``2i+1`` is the index's high bit and bit ``2i`` is the XOR of
the index's two bits. The code of a block is the one in force at the edge at
which the block was accepted.
Decisions leave in the order of their blocks, one block a cycle, and the
pattern of idle cycles at the output is that at the input.

``fec_data`` changes only after an edge at which ``fec_valid`` is set. While
``fec_valid`` is low it holds the decisions of the last block delivered, across
resets too, and it is unknown until the first block after power-up.

Configuration packets
~~~~~~~~~~~~~~~~~~~~~

A packet is presented with ``eq_cfg`` high and ``eq_valid`` low. When
``eq_valid`` is high, ``eq_cfg`` is ignored and the cycle carries a block. The
fields sit in symbol slots of ``eq_data`` (slot ``s`` in bits 6s+5 to 6s):

=========  ==============================================================
Slots      Field
=========  ==============================================================
0 to 35    ignored
36 to 51   target level t[a][b] in slot 36 + 4a + b, two's complement
52         packet type, 6'b100101 for target levels
53         check: the XOR of the sixteen level fields
54 to 59   reserved, must be zero
60 to 95   ignored
=========  ==============================================================

Release 1.3 adds, at both segment lengths, a second packet type, the output
mapping packet, which selects the code of ``fec_data``:

=========  ==============================================================
Slots      Field
=========  ==============================================================
0 to 35    ignored
36         mapping code: 0 for level indices, 1 for Gray code
37 to 51   reserved, must be zero
52         packet type, 6'b100110 for output mapping
53         check: the XOR of the sixteen fields in slots 36 to 51, which
           equals slot 36
54 to 59   reserved, must be zero
60 to 95   ignored
=========  ==============================================================

Slot 36 holds the whole 6-bit value 0 or 1. An output mapping packet with any
other value there, a nonzero reserved slot or a wrong check is malformed and
is dropped without effect, as is a packet of any other type. In release 1.2 the
type 6'b100110 is malformed too.

In ``t[a][b]`` the first index ``a`` is the previous symbol (the state) and the
second index ``b`` is the current symbol, so ``t[a][b]`` is the expected sample
when symbol ``b`` follows symbol ``a``. A packet whose type, check or reserved
slots differ from the table is malformed and is dropped without effect.

A well-formed packet accepted at edge ``p`` is decoded at edge ``p+1`` and
written into every tile at edge ``p+2``. Every block accepted at edge ``p+1``
or later uses the new levels, and every block accepted before ``p`` uses the
old ones. A block accepted at edge ``i`` computes its branch metrics from the
levels in force after edge ``i+1``.

An output mapping packet follows the same rule. A well-formed one accepted at
edge ``p`` sets the code of every block accepted at edge ``p+1`` or later, and
every block accepted before ``p`` leaves in the code that was in force when it
was accepted. The levels and the code are independent: a packet of one type
leaves the other unchanged. Packets in consecutive cycles, of either type,
take effect in their order. Reset selects level indices.

Default levels
~~~~~~~~~~~~~~

Reset loads ``t[a][b] = 5 L(b) + 2 L(a)``, with ``L`` = (-3, -1, +1, +3), which
is a main cursor of 5 and a postcursor of 2 per level step:

======  =====  =====  =====  =====
a \\ b  0      1      2      3
======  =====  =====  =====  =====
0       -21    -11    -1     9
1       -17    -7     3      13
2       -13    -3     7      17
3       -9     1      11     21
======  =====  =====  =====  =====

Requests on one resource
~~~~~~~~~~~~~~~~~~~~~~~~

=====================================  ======================================
Case                                   Outcome
=====================================  ======================================
eq_valid and eq_cfg high together      a block; the packet fields are ignored
block at p-1, packet at p              the block uses the old levels
packet at p, block at p+1              the block uses the new levels
packets at p and p+1                   both are written, the second wins for
                                       blocks from p+2 on
malformed packet                       dropped; blocks keep the levels before it
packet, then reset at p+1 or p+2       the packet is lost; defaults load
eq_valid or eq_cfg during reset        ignored
idle slot between blocks               e(n) looks past it to the next block
two idle slots after a block           e(n) = argmin SM_n
tied state metrics or candidates       the lower state wins
=====================================  ======================================

Release 1.3 adds these cases for the output mapping packet:

=====================================  ======================================
Case                                   Outcome
=====================================  ======================================
block at p-1, mapping packet at p      the block leaves in the old code
mapping packet at p, blocks at p+1     both leave in the new code, in either
and p+2                                direction of change
mapping packet at p, levels packet     both take effect; blocks from p+2 on
at p+1, or the other order             use the new levels and the new code
mapping packets at p and p+1           the second wins for blocks from p+2 on
mapping packet with a wrong check,     dropped; blocks keep the code before
type, code value or nonzero reserved   it
slot
mapping packet, then reset at p+1 or   the packet is lost; blocks after the
p+2                                    reset leave as level indices
Gray selected, then reset with no      the first block accepted after the
packet during it                       reset leaves as level indices
mapping packet with eq_valid high      a block; the packet fields are ignored
=====================================  ======================================

Reset
~~~~~

``rst_n`` is asynchronous. It clears the two synchronizer stages at once, and
the internal reset register follows at the next edge. Let ``rst_n`` fall
between edges ``j-1`` and ``j``:

=============  =============================================================
Edge           Effect
=============  =============================================================
j              the last edge with normal operation; a block presented here
               is accepted but never delivered
j+1 onwards    internal reset: inputs ignored, fec_valid 0, all blocks and
               packets in flight dropped, state metrics and boundary
               registers cleared, default levels loaded, level indices
               selected (release 1.3)
=============  =============================================================

Let ``rst_n`` rise between edges ``r-1`` and ``r``, meeting the
synchronizer's setup time at edge ``r``:

=============  =============================================================
Edge           Effect
=============  =============================================================
r, r+1, r+2    still in reset; eq_valid and eq_cfg are ignored
r+3            the first edge that accepts a block or a packet
=============  =============================================================

A release within the setup window of edge ``r`` can move the first accepted
edge to ``r+4``. The first block delivered after a reset starts from
``surv_n[argmin SM_n]`` of its own update, with all state metrics zero before
it. There is one clock domain and one reset: nothing in the design is reset
alone.

Scan
~~~~

In shift mode (``scan_en`` high) chain ``i`` runs from ``scan_in[i]`` through the
first chain of tile ``i``, a share of the top's flops and the tile's second
chain to ``scan_out[i]``.
Chains invert on each scan flop, so a flush pattern leaves inverted where the
chain holds an odd number of flops. The synchronizer stages are not on a
chain. In functional mode ``scan_out`` carries the last flop of each chain.
After scan shift or capture, assert ``rst_n`` before functional traffic: every
flop holds pattern data, the internal reset register, the valid pipeline and
the state metrics included, so ``fec_valid`` and ``fec_data`` are undefined
until that reset acts (edge ``j+1`` under Reset).

Tile ports
----------

==================  =====  =====  ==========================================
Port                Dir    Width  Function
==================  =====  =====  ==========================================
clk                 in     1      core clock, north edge middle
rst_n               in     1      synchronous reset from the top, low active
scan_en             in     1      scan shift enable, test enable of gates
scan_in, scan_out   in,    2      two scan chains
                    out
tile_pos            in     4      position code, tied at the top to k
sym_valid           in     1      block valid, from the top's input register
sym_data            in     36     symbols 6k to 6k+5, 6 bits each
cfg_we              in     1      write the target levels
cfg_level           in     96     t[a][b] in bits 6(4a+b)+5 to 6(4a+b)
dec_data            out    12     decisions 6k to 6k+5, 2 bits each
west_lane_in        in     336    eastbound lanes entering the west edge
west_lane_out       out    448    westbound lanes leaving the west edge
east_lane_out       out    336    eastbound lanes leaving the east edge
east_lane_in        in     448    westbound lanes entering the east edge
west_slot_in        in     34     eastbound boundary bus, west edge
west_slot_out       out    34     westbound boundary bus, west edge
east_slot_out       out    34     eastbound boundary bus, east edge
east_slot_in        in     34     westbound boundary bus, east edge
==================  =====  =====  ==========================================

The eastbound lane ports hold ``level1_east``, ``level2_east`` and
``level3_east`` from the low bits up, 112 bits each. The westbound lane ports
hold ``leaf``, ``level1_west``, ``level2_west`` and ``level3_west``. Bit ``i`` of a
west port stands at the same height as bit ``i`` of its east twin. At
``SEGMENT_LENGTH`` 8 the symbol and decision ports are 48 and 16 bits wide.

Tile timing
~~~~~~~~~~~

All tile inputs are sampled at rising edges. The tile's stage ``s`` register of
a block loads at the edge ``s`` cycles after the top captured the block, which
is ``s-1`` edges after ``sym_valid`` was high at the tile. ``dec_data`` of a
block is launched at stage 19. The lane outputs of a node at level ``l`` are
launched at stage ``5+l`` (the root at stage 10) and its slot outputs at stage
``19-l``. The leaf lane is launched at stage 5. ``cfg_we`` high at an edge
writes ``cfg_level`` into the target bank at that edge. ``rst_n`` low at an
edge clears the valid bits and loads the default levels; it has priority over
``cfg_we``.
