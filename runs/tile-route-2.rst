Tile route 2
============

This run took the tile from a new synthesis to GDS and its views, with a
designed clock trunk, and ran the whole sign-off on it. The netlist is
synthesized from the RTL and constraints of commit ``2ff5d2a``. The layout
scripts are those of commit ``6990e29``, the clock report that of commit
``3b8c3bb`` and the make include that of commit ``39f761f``::

    make -f tools/tools.mk synth-tile
    make -f tools/pnr.mk tile-place tile-check
    make -f tools/pnr.mk tile-cts tile-grt tile-route tile-finish tile-views
    make -f tools/pnr.mk tile-timing TILE_STAGE=6_final TILE_CORNER=ss   # and tt, ff
    make -f tools/pnr.mk tile-clock
    signoff run signoff/mlse_tile.toml --only slack,electrical,clocks --out build/signoff-tile/timing
    signoff run signoff/mlse_tile.toml --out build/signoff-tile/full -j 8

The router ran on 8 threads. From the tree to GDS the flow takes about a
minute and a half, and the whole sign-off 25 minutes. The flow's own timing
reads one corner a session, with the routed stages extracted by the
platform's rules and read back through SPEF.

Netlist and floorplan
---------------------

========================  =============================================
Item                      Result
========================  =============================================
netlist                   24,287 cells, 4,464 flops, 34 clock gates,
                          3,362.7 um2, +21.5 ps with ideal clocks
die                       37.152 x 180.900 um, aspect 4.87
core                      36.072 x 179.820 um, 666 rows
starting utilization      56.9 % with scan flops
M5 straps                 pairs every 2.7 um, centre column free
routing layers            M2 to M6
final utilization         67.7 %, 4,342.4 um2 of cells
========================  =============================================

The die is 0.27 um lower than in the first pass, because the netlist is
smaller, so the views for the top change size too. ``tile-check`` passed all
14 of its checks on the placed DEF.

Clock trunk
-----------

The clock pin feeds a root buffer under it, which drives the M5 column in
the middle of the tile down to a buffer at mid-height. That buffer drives
four taps, one at the centre of each 45 um band, on the same column. The
trunk's nets have double spacing, its six buffers are SLVT and fixed in
place, and the repairs leave them alone. Each of the 34 stage gates is
copied into the bands that hold its flops, so that every band has its own
gate for each stage (27 copies). The tree builder then builds the gated
trees, and after them each tap's tree, which sees the delay behind its gates
and balances gated against plain flops. Bands 1 and 2, whose trees were
24 to 33 ps shallower, each got a delay buffer in front of their tap.

The clock report (``scripts/clock_report.tcl``) on the routed tile gives:

======  ===========  ===========  ===========  =========  =======
Corner  Min (ps)     Mean (ps)    Max (ps)     Skew (ps)  Window
======  ===========  ===========  ===========  =========  =======
SS      194.7        208.4        219.3        24.6       met
TT      151.2        161.4        170.4        19.1       missed
FF      128.1        136.0        144.0        15.9       missed
======  ===========  ===========  ===========  =========  =======

The sign-off's clock check agrees: mean arrival 208.9, 162.3 and 137.2 ps,
24.5 ps of skew, 23.1 ps of clock slew at TT, and every register on a port
path within 14 ps of the mean. The same script run in OpenROAD on the DEF
gave 195.0 / 208.9 / 219.5 ps at SS.

The window holds at SS, the corner at which the targets are stated. It
cannot hold at TT and FF as well, because the insertion delay is almost
all cell delay, and cells at FF are 1.53 times as fast as at SS. A flop at
170 ps at FF would sit near 260 ps at SS. The script checks all three
corners, so ``make tile-clock`` fails on TT and FF with the figures above.
It also failed on two bad inputs. On the tree stage before routing it
printed ``CLOCK: FAIL, 417 clock nets have no wires, so nothing can be
extracted`` and on the routed tile with a window of 170 to 200 ps it printed
``CLOCK: FAIL, ss insertion 189.6 to 220.4 ps, outside 170 to 200``.

With the trunk in LVT the flops reached 209.4 to 233.2 ps at SS, 3 ps over
the window. SLVT trunk buffers moved every flop about 14 ps earlier.

Timing by stage
---------------

=============  ==========  ========  ========  =========  ========  =======
Stage          Parasitics  SS func   SS TNS    SS shift   FF hold   SLVT
=============  ==========  ========  ========  =========  ========  =======
placed         estimate    +38.4     0         +584.5               14.0 %
tree           estimate    +2.4      0         +570.7     +4.9      13.7 %
global route   estimate    -1.6      -1.6      +532.5     +10.2     14.7 %
routed         extracted   +5.6      0         +526.2     +8.7      14.7 %
sign-off       extracted   +19.8     0         +552.1     +8.4
=============  ==========  ========  ========  =========  ========  =======

Slacks are in ps. The placed stage has ideal clocks. At TT the routed tile
has +39.3 ps of setup and +12.1 ps of hold. SLVT is the share of cells
without fill and taps (4,497 of 30,559 routed), against the limit of 25 %.
The worst sign-off paths are ``east_slot_in[32]`` into the decision stage
register at SS and a scan path inside ``u_node.u_node_stage`` for hold at
FF. The lane pass-through now has +45.1 ps at SS.

The repairs aimed 10 ps past zero for setup and for hold. They added 2,590
hold buffers after the tree and 693 after global routing, mostly on scan
paths. Hold needed no step after routing. Global routing ended with 2 gcell
edges over their adjusted capacity by 2 tracks. Detailed routing ended with
0 violations, 172,071 um of wire and 261,883 vias. The kit has no antenna
rules and check_antennas found no violation. Fill cells were placed after
routing, and the GDS was merged from the final DEF by KLayout.

``scan_en`` has no delay in func, so no repair saw its hold check, which
shift times from 0 ps. On the first routed layout the shift mode missed hold
by 1.7 ps at FF from ``scan_en`` to the pair stage. The tree step now gives
``scan_en`` the shift mode's earliest arrival before it repairs.

Sign-off
--------

The timing run (slack, electrical and clocks) passed on the first complete
layout, with +14.1 ps of setup at SS and +7.2 ps of hold at FF. Its SPEF
reader warned ``pin u_lines.g_stage\[8\].u_stage.u_gate.u_cell_band3:19 not
found`` a thousand times, because each gate copy's clock net had the copy's
own name. The nets now end in ``_clock``, and the parasitics check passed in
both full runs.

The first full run, on the netlist of commit ``993c399`` and with M5 straps
every 5.4 um, failed four checks::

    FAIL  rtl   fail registers: 4 of 4464 registers' next states differ from the RTL:
                u_decision.u_left_delay.line[1][0], u_decision.u_left_delay.line[1][1], ...
    FAIL  ir    fail drop/VDD: 0.685 % (at most 0.5), 4.79 mV at
                clkbuf_0_u_lines_g_stage_15__u_stage_u_gate_u_cell_band2_clock (34.992, 110.97)
                fail drop/VSS: 0.71729 % (at most 0.5), 5.02 mV at ... (34.992, 110.7)
    FAIL  drc   fail rule/V0.M1.AUX.3: 1 of 'V0 must exactly be the same width as M1 along
                the direction perpendicular to the M1 length' at (24.49, 54.13) in mlse_tile
    ERROR record  error run: runs/signoff.csv has no row for mlse_tile

The RTL had changed after the synthesis (commits ``776b935`` and
``2ff5d2a`` rewrote the node decision's slot reads), so the tile was
synthesized again and laid out anew. The worst drop sat near the east edge,
where the M1 and M2 rails ran 5 um past the last M5 strap pair. Straps every
2.7 um leave at most 2.7 um of rail beyond a strap. The DRC marker lay on a
router wire on M1 (net ``_04816_``) that jogged over a cell's pin, and stock
blocks, which route from M2, show none. Signals now start on M2, and the
floorplan check takes M2 as the lowest layer within the limit of M1 to M6.

=====================  ===============  ===============
Item                   First full run   Second full run
=====================  ===============  ===============
rtl                    4 registers off  passed
static drop VDD        0.685 %          0.288 %
static drop VSS        0.717 %          0.263 %
DRC markers            1                0
setup at SS (ps)       +17.9            +19.8
hold at FF (ps)        +8.1             +8.4
power (mW)             27.6             28.7
=====================  ===============  ===============

The second full run passed 26 checks and failed ``record`` alone, with the
same line as above. Seven checks had nothing to judge (frozen, macros,
antenna, rebuilt, levels, goals, faults). The DRC deck ran on 36 of the 76
windows of the die. A second draw (``--only drc --seed 2``) also found no
marker.

Views
-----

``build/mlse_tile/views`` holds ``mlse_tile.lef``, ``mlse_tile_ss.lib``,
``mlse_tile_tt.lib``, ``mlse_tile_ff.lib`` and ``mlse_tile.gds``, written
from the routed tile, one corner a session, from the func constraints
without driving cells and with the extraction read through SPEF. The SS
view gives a clock tree path of 181 to 218 ps at the smallest input slew.

Earlier figures
---------------

The router's ``extract_parasitics`` does not hand its result to the timer.
The timing and view scripts of the first pass extracted and then timed, so
their routed figures, the routed clock latency of 108 to 156 ps among them,
and the first views had no wire parasitics at all. With the extraction
read back, the first trunk layout showed a latency of 190 to 221 ps at SS,
where the same script without it had shown 132 to 164 ps.

Open and not checked
--------------------

- The insertion window is missed at TT (151 to 170 ps) and FF (128 to
  144 ps), as explained above.
- ``record`` fails until a run with ``--record`` puts the tile's row into
  ``runs/signoff.csv``.
- The DRC deck judged two random draws of 36 windows each, not the whole
  die.
