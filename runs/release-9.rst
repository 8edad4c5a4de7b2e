Release 9
=========

This is the release run of release 1.4, the spare tile and the spare top
(specification, Spare cells): ``make signoff`` from a clean clone of commit
``045e536`` with an empty build folder and ``SIGNOFF_ARGS=--record``::

    git clone <repository> release && cd release
    SIGNOFF_ARGS=--record make signoff

The clone sat beside the lock, so the lock check ran in every sign-off. The
run builds the tile, release 1.2's top, ECO 1's top, the spare tile with its
views and the spare top, checks the earlier DEFs against their checksums,
signs off all five configurations and runs the own checks and hand-off views
of every top. Its steps form a graph (``scripts/signoff_all.py``): each runs
once what it needs has run, within the machine's 15 cores and 42 GB (90 % of
its memory), and a top's sign-off counts 30 GB until its mutant check has
ended, so that no two tops prepare mutant proofs at once.

It started at 09:35:31 with nothing beside it and took 9,318 s (155
minutes), against release-8's 236 minutes for three configurations one
after the other. The used memory, written every 30 s, peaked at 44.3 GB at
1,830 s, when the spare top's sign-off (in its mutant check), both tile
sign-offs and the scan simulations ran together; no process was killed (the
kernel log has no out-of-memory entry). 42 steps passed and 4 failed: the
three flat timing checks, which stand in the pending list, and the spare
top's sign-off (SP8 below).

Steps
-----

Times are each step's own; the sign-offs ran side by side, so the run's
time is far below their sum. The critical path was the tile (531 s), the
spare tile and its views (385 s), the spare top (101 s) and its sign-off
(3,643 s), then its views and their check (603 s); the two other tops'
sign-offs ran beside it, each started once the one before it had ended its
mutant check.

======================  ======  =======  ===============================================
Step                    Result  Time     Notes
======================  ======  =======  ===============================================
layout-tile             pass    531 s    DEF ``e1226f89``, release 1.2's
layout-top              pass    86 s     DEF ``5dbb58b0``, release 1.2's
layout-top-eco1         pass    60 s     DEF ``d1e11156``, release 1.3's
frozen-defs             pass    0 s      all three match their checksums
spares-tile             pass    78 s     DEF ``7158a7ad``; four rounds (21, 8, 1, 0
                                         router violations), farthest cell 7.70 um
                                         from its grid point
spares-tile-views       pass    307 s    spare tile's views, six Liberty models
spares-models           pass    34 s     108 model pairs within 1 ps of release
                                         1.2's, largest 0.670 ps
spares-top              pass    101 s    DEF ``87a9bbf1``; two rounds (4, 0)
signoff-tile            PASS    1,031 s  27 passed; setup +7.7 ps SS, hold +5.4 ps FF
signoff-tile-spares     PASS    1,083 s  28 passed; as the tile's, frozen 19 of 19
signoff-top             PASS    3,548 s  29 passed; setup +57.6 ps, hold +6.1 ps
signoff-top-eco1        PASS    3,575 s  30 passed; setup +33.2 ps, hold +7.8 ps
signoff-top-spares      FAIL    3,643 s  28 passed; levels and goals failed (SP8)
equivalence-top-eco1    pass    3 s
reset-check             pass    0 s
eco1-reset-check        pass    0 s
constants-check         pass    43 s
tile-check              pass    1 s
tile-check-routed       pass    2 s
spares-tile-check       pass    2 s      4,464 of 4,464 flops, spares on a line of
                                         their own
input-arrivals          pass    3 s
eco1-input-arrivals     pass    5 s
spares-input-arrivals   pass    4 s
tile-clock              pass    7 s      180.5 to 223.2 ps, skew 42.7 ps at SS
spares-tile-clock       pass    7 s      the same
top-clock               pass    6 s
eco1-top-clock          pass    7 s      452.7 ps, skew 88.3 ps at SS
spares-top-clock        pass    8 s      the same
slvt-share              pass    1 s
eco1-slvt-share         pass    1 s
spares-slvt-share       pass    1 s      tile 17.2 % (17.4), top 0.8 % (0.9)
spares-check            pass    4 s      tile worst 16.93 of 19 um, top 27.00 of
                                         40 um
scan-sim-tile           pass    37 s
scan-sim-top            pass    272 s
eco1-scan-sim           pass    280 s
spares-scan-sim-tile    pass    43 s     2 chains of 2,232; 24 spare flops apart
spares-scan-sim-top     pass    266 s    release 1.3's chain table
flat-timing             FAIL    157 s    the nine pending classes (flat_timing)
eco1-flat-timing        FAIL    161 s    the same nine (flat_timing_eco1)
spares-flat-timing      FAIL    172 s    the same nine (flat_timing_spares)
views                   pass    242 s
views-check             pass    379 s
eco1-views              pass    120 s
eco1-views-check        pass    214 s
spares-views            pass    199 s    build/views-spares, spare lists included
spares-views-check      pass    404 s    every view read, spare lists read back
======================  ======  =======  ===============================================

The spare top's sign-off
------------------------

Its levels check looks for the tile's own sign-off under the tile's cell
name, ``mlse_tile``, and found release 1.2's tile run, which judged another
GDS::

    FAIL  levels       0 of 1 items passed, 0 s
            fail mlse_tile: no run of its own has judged this GDS
    FAIL  goals        7 of 8 items passed, 0 s
            fail power_mw/min: 6.5736 (at least 450.05)

Without that run the tiles' power was left out of the top's. Every other
check passed, DRC and LVS included. Commit ``d46fd45`` names the spare
tile's own report in the spare top's configuration. The spare top's
sign-off then ran again with ``--record`` on that commit, in a clean clone
beside the lock whose build folder was this run's (layouts and the spare
tile's sign-off unchanged), from 11:43 for 42 minutes::

    PASS  frozen       19 of 19 items passed, 57 s
            note: clock_tree: frozen.except allows 36 changes
    PASS  levels       1 of 1 items passed
    PASS  goals        8 of 8 items passed
    SIGNOFF PASS mlse_top_spares: 30 passed; not applicable: antenna, rebuilt,
    faults, record

Its power is 454.62 mW. The record commit ``359d8e8`` takes the spare
tile's figures from this run and the spare top's from that second run:
release 1.4.

Before and after
----------------

Release 1.3 is the tile (``mlse_tile``) and ECO 1's top (``mlse_top_eco1``)
of this run; release 1.4 the spare tile and the spare top.

==============================  ============  ============  ============  ============
Figure                          Tile 1.3      Tile 1.4      Top 1.3       Top 1.4
==============================  ============  ============  ============  ============
setup, func SS                  +7.7 ps       +7.7 ps       +33.2 ps      +33.2 ps
hold, func FF                   +5.4 ps       +5.4 ps       +7.8 ps       +7.8 ps
setup, shift SS                 +7.7 ps       +7.7 ps       +871.6 ps     +871.6 ps
hold, shift FF                  +5.4 ps       +5.4 ps       +7.8 ps       +7.8 ps
hold, shift SS                  +19.8 ps      +18.9 ps      +38.6 ps      +38.6 ps
clock latency (sign-off)        206.10 ps     206.11 ps     431.66 ps     431.67 ps
clock skew (sign-off)           40.64 ps      40.63 ps      32.25 ps      32.25 ps
power                           28.001 mW     28.003 mW     454.594 mW    454.625 mW
leakage                         80.80 uW      81.04 uW      5.19 uW       5.56 uW
placed cells                    28,672        29,032        10,968        11,508
cell area                       4,132.6 um2   4,165.5 um2   1,147.2 um2   1,196.6 um2
utilisation                     64.27 %       64.77 %       79.09 %       79.12 %
wire length                     177,491 um    177,708 um    242,195 um    242,398 um
IR drop                         0.393 %       0.393 %       2.289 %       2.288 %
DRC, router violations          0, 0          0, 0          0, 0          0, 0
mutants, all / control          90 / 75 %     90 / 75 %     90 / 85 %     90 / 85 %
throughput, latency             106.37 GBd,   106.37 GBd,   106.37 GBd,   106.37 GBd,
                                20            20            20            20
cells_added, nets_rerouted      (none)        336, 24       399, 878      504, 36
SLVT share (own check)          17.4 %        17.2 %        0.9 %         0.8 %
==============================  ============  ============  ============  ============

Every timing figure stays within 1 ps of release 1.3's but the tile's shift
hold at SS (0.9 ps less, still +18.9 ps, and not the worst hold), and power
rises by 0.007 % and 0.007 %. The frozen check counted 336 and 504 cells
added (the spare flops, 24 and 36, excepted from the clock tree item and so
from the count; SP6), none removed, resized or moved, and 24 and 36 nets
rerouted, the tie nets.

The --release runs
------------------

From a clean clone of ``359d8e8`` beside the lock, the layouts were built
again (layout-tile 605 s, spares-tile 83 s, layout-top 105 s,
layout-top-eco1 74 s, spares-tile-views 321 s, spares-top 105 s) to DEFs
identical to this run's (``e1226f89``, ``5dbb58b0``, ``d1e11156``,
``7158a7ad``, ``87a9bbf1``). Then ``signoff run --release`` started at both
spare levels side by side:

================  ================================================================
Level             Verdict
================  ================================================================
mlse_tile_spares  SIGNOFF PASS, 29 passed, 1,020 s (record compared and passed)
mlse_top_spares   SIGNOFF FAIL, 26 passed, 3,540 s: power, IR and levels stopped
                  at 292 s on ``macro.report: there is no file
                  build/signoff/mlse_tile_spares/report.json``, since the
                  tile's run had not yet written it; goals and record then
                  missed the power figure
================  ================================================================

Every other check of the spare top passed, DRC (3,535 s), LVS and mutants
included. The fault is the order of the two runs, not the design: the top
needs the tile's finished run. The five checks run again on the same build
once the tile's run had ended (``--only power,ir,levels,goals,record``, not
a release run) gave power 454.62 mW, IR and levels PASS and the record's
compared figures PASS; goals lacked the figures of the checks left out.

The --release runs again, in order
----------------------------------

From another clean clone of ``359d8e8`` beside the lock, with an empty build
folder, the layouts were built again (layout-tile 545 s; then layout-top and
layout-top-eco1 beside spares-tile and spares-tile-views; spares-top ended
1,074 s after the start) to the same five DEFs (``e1226f89``, ``5dbb58b0``,
``d1e11156``, ``7158a7ad``, ``87a9bbf1``). Then ``signoff run --release -j
4`` ran at the spare tile and, once it had ended, at the spare top:

================  ================================================================
Level             Verdict
================  ================================================================
mlse_tile_spares  SIGNOFF PASS, 29 passed, 1,216 s (record compared and passed)
mlse_top_spares   SIGNOFF PASS, 31 passed, 3,722 s (power 3 of 3 at 360 s, IR
                  at 673 s, mutants at 1,996 s, DRC at 3,717 s on 284 of
                  1,420 windows, levels 1 of 1, goals 8 of 8, record 18 of
                  18)
================  ================================================================

The spare top's last lines::

    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        8 of 8 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       18 of 18 items passed, 0 s
    figures: ... power_mw=454.62 period_ns=0.889 setup_slack_ns=0.033197
      hold_slack_ns=0.007756 timed_endpoints=16388 ...
    SIGNOFF PASS mlse_top_spares: 31 passed; not applicable: antenna, rebuilt, faults

The spare tile's::

    figures: ... power_mw=28.003 period_ns=0.889 setup_slack_ns=0.007716
      hold_slack_ns=0.005359 timed_endpoints=24229 ...
    SIGNOFF PASS mlse_tile_spares: 29 passed; not applicable: macros, antenna,
      rebuilt, levels, faults

Release 1.4 passes ``--release`` at both spare levels. The first pair's
failure stays recorded above; its cause was the order of the runs.
