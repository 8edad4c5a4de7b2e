Release 8
=========

This is the release run of release 1.3: ``make signoff`` from a clean clone
of commit ``75c5499`` with an empty build folder and
``SIGNOFF_ARGS=--record``::

    git clone <repository> release && cd release
    SIGNOFF_ARGS=--record make signoff

Release 1.3 is release 1.2's tile and functional ECO 1 on release 1.2's
routed top (specification, Functional ECO 1). The run builds the tile,
release 1.2's top and the ECO's top, checks that the two frozen DEFs are
release 1.2's, signs off all three configurations, and runs the own checks
and the hand-off views of both tops. It started at 23:36:39 on a new machine
of 15 cores, with nothing beside it but the writing of these records, and
took 236 minutes (14,141 s), slower than release-7's 98 minutes for the
same steps of the tile and frozen top on the earlier machine (layout-tile
932 s against 714 s). For its last 65 minutes the rebuild of the release
bars below ran beside it, and for its last 25 minutes the flat timing
checks of the section below. Every step passed but the two flat timing checks, the items
that stand in the pending list.

====================  ======  =======  ================================================
Step                  Result  Time     Notes
====================  ======  =======  ================================================
layout-tile           pass    932 s    DEF ``e1226f89``, identical to release 1.2's
signoff-tile          PASS    1,192 s  26 checks; setup +7.7 ps SS, hold +5.4 ps FF
layout-top            pass    132 s    DEF ``5dbb58b0``, identical to release 1.2's
layout-top-eco1       pass    117 s    DEF ``d1e11156``, identical to the ECO's trial
                                       ``eco1-c`` (run eco1-1); 298 cone cells,
                                       3 leaf-buffer copies, repair
frozen-defs           pass    0 s      both frozen DEFs match release 1.2's checksums
signoff-top           PASS    3,574 s  28 checks; setup +57.6 ps SS, hold +6.1 ps FF
                                       (release 1.2's figures)
signoff-top-eco1      PASS    3,839 s  29 checks; setup +33.2 ps SS, hold +7.8 ps FF;
                                       399 cells added
equivalence-top-eco1  pass    4 s      the ECO's final netlist equals the patched RTL
reset-check           pass    1 s
eco1-reset-check      pass    1 s      four-state reset of the patched RTL
constants-check       pass    96 s
tile-check            pass    2 s      the placed tile
tile-check-routed     pass    3 s      the routed tile
input-arrivals        pass    10 s     79.7, 54.3, 21.0, 38.9 ps against 50, 35, 10,
                                       30 ps
eco1-input-arrivals   pass    7 s      79.7, 54.0, 20.3, 39.2 ps
tile-clock            pass    13 s     180.5 to 223.2 ps, skew 42.7 ps at SS
top-clock             pass    12 s     451.6 ps, skew 87.8 ps at SS
eco1-top-clock        pass    9 s      452.7 ps, skew 88.3 ps at SS (TT 346.7 ps,
                                       65.4 ps; FF 289.2 ps, 53.3 ps); all 20 new
                                       flops timed
slvt-share            pass    1 s      tile 17.4 %, top 0.9 % (92 of 10,569)
eco1-slvt-share       pass    1 s      top 0.9 % (95 of 10,968)
scan-sim-tile         pass    83 s     2 chains of 2,232
scan-sim-top          pass    505 s    16 chains of 4,523 and 4,524
eco1-scan-sim         pass    598 s    16 chains: 4,523 inverted (0, 2, 4, 6, 9, 11,
                                       13), 4,524 true (1, 3, 5, 10, 12, 14, 15),
                                       4,526 true (7), 4,542 true (8)
flat-timing           FAIL    428 s    nine classes miss, as in release-7 (pending
                                       item flat_timing)
eco1-flat-timing      FAIL    413 s    thirteen classes miss: the nine of the frozen
                                       top and four on the scan ports at SS, a fault
                                       of the check (below)
views                 pass    508 s    31 views in build/views
views-check           pass    913 s    every view read; worst slacks within 0.0005 ps
                                       of the sign-off's
eco1-views            pass    308 s    12 views of the ECO's top in
                                       build/views-mlse_top_eco1
eco1-views-check      pass    440 s    every view read with the tile's; worst slacks
                                       within 0.0005 ps of the sign-off's
====================  ======  =======  ================================================

The three sign-off runs wrote their figures into ``runs/signoff.csv``,
committed alone as ``6f32571``; the tile's and the frozen top's figures came
out as release 1.2's, and the ECO's top got its first rows. The ECO's
sign-off reported, among others::

    PASS  frozen       5 of 5 items passed, 81 s
    PASS  equiv        6 of 6 items passed, 111 s
    PASS  slack        42 of 42 items passed, 134 s
    PASS  bench        14 of 14 items passed, 353 s
    PASS  gatesim      22 of 22 items passed, 362 s
    PASS  ir           2 of 2 items passed, 682 s
    PASS  lvs          7 of 7 items passed, 815 s
    PASS  mutants      2 of 2 items passed, 2068 s
    PASS  drc          3 of 3 items passed, 3828 s
    PASS  goals        6 of 6 items passed, 0 s
    figures: bench_throughput_gbd=106.37 bench_latency_cycles=20
    synth_cells=3030 cell_area_um2=1147.2 power_mw=454.59 period_ns=0.889
    setup_slack_ns=0.033233 hold_slack_ns=0.007756
    SIGNOFF PASS mlse_top_eco1: 29 passed; not applicable: lock, antenna,
    rebuilt, faults, record

Its frozen check found no change to ports, pins, pin order, outline or
placement, and counted 399 cells added, none removed, resized or moved, and
878 nets rerouted. Its goals: ``cells_added`` 399 (at most 500), power
454.59 mW (449.8 to 458.9 mW, release 1.2's 454.4 mW within 1 %). The ECO's
mutants scored 90 % (all) and 85 % (control), as release 1.2's top; the six
survivors lie in the frozen logic (slot delay line, node decision, input
slice valid and gate enable, the tile's valid reset), none in the new logic.
The clone sat beside no lock folder, so the lock check was not applicable in
all three runs.

Before and after
----------------

==========================  ======================  ======================
Figure                      Release 1.2 (frozen)    Release 1.3 (ECO)
==========================  ======================  ======================
setup, func SS / TT / FF    +57.6 / +181.6 /        +33.2 / +178.7 /
                            +245.1 ps               +242.7 ps
hold, func FF / TT / SS     +6.1 / +21.0 / +40.5    +7.8 / +22.7 / +38.6
                            ps                      ps
setup, shift SS / FF        +872.1 / +877.8 ps      +871.6 / +877.6 ps
clock at SS (own script)    451.6 ps, skew 87.8 ps  452.7 ps, skew 88.3 ps
IR drop VDD / VSS           2.06 % / 2.23 %         2.12 % / 2.29 %
SLVT share                  0.9 %                   0.9 %
power at TT, workload       454.38 mW               454.59 mW
top's placed cells          10,569                  10,968
synthesized cells           2,745                   3,030
wire length                 235,269 um              242,195 um
scan chains                 4,523 and 4,524         4,523 to 4,542
DRC markers judged          0 (284 windows)         0 (284 windows)
==========================  ======================  ======================

Flat timing
-----------

The ECO's flat timing check missed in thirteen classes, where the pending
row written during the trials of run eco1-1 had listed the nine of the
frozen top; that trial check's log was not kept, and which trial layout it
timed is not recorded. The four new classes were
all paths between the top's scan ports and the tiles' scan pins at SS, the
model view off by a nearly constant 19.8 ps (``scan_in[14]`` into tile 14:
model 152.2 ps, flat 172.0 ps; the frozen top's model view gives 171.1 ps,
flat 172.6 ps). The flat views of both tops agree with each other, so the
model view had moved. The check's model view read the top's constraints
before the parasitics, so the constraints chose the register that the port
budgets count from on unloaded clock wires; the check then chose the
register again, with the parasitics, and handed that one to the flat view.
Timed with the parasitics, the constraints' choice on the ECO's top
(``g_input[8].u_slice.sym_valid``, on the valid pipeline's leaf) arrives at
445.2 ps, the register handed to the flat view (``g_input[10].u_slice.u_data.q[5]``)
at 426.2 ps, the mean at 426.2 ps; on the frozen top the two choices lie
1.3 ps apart (426.1 and 424.8 ps). The check now reads the parasitics first
and stops if the two choices differ (``aff6117``, review row E7); with the
old order it stops on the ECO's top with both register names.

Run again with the correction on this run's layouts, both tops miss the same
nine classes with the same worst figures and the same pin counts:

==========================  ============================================
Class                       Both tops, flat minus model
==========================  ============================================
func SS setup optimism      1 pin, -3.1 ps (slot 33 into tile 7)
func SS hold optimism       425 pins, -4.2 ps
func FF setup optimism      4 pins, -1.8 ps
func FF hold optimism       457 pins, -3.1 ps
shift SS setup optimism     375 pins, -3.1 ps
shift SS hold optimism      571 pins, -6.5 ps (lane 343 into tile 0)
shift FF setup              +10.1 ps against 10 ps (the model pessimistic)
shift FF setup optimism     26 pins, -1.8 ps
shift FF hold optimism      579 pins, -6.4 ps
==========================  ============================================

Release-7's check gave the frozen top 17 to 594 pins a check with the same
worst figures; the pending rows ``flat_timing`` and ``flat_timing_eco1``
carry these figures.

Release bars
------------

From a clean clone of ``6f32571`` (the record commit, release 1.3) the
three layouts were built again (``make layout-tile``, 1,671 s; ``make
layout-top``, 189 s; ``make layout-top-eco1``, 141 s; the tile's build ran
beside the end of the release run), to DEFs identical to this run's
(``e1226f89``, ``5dbb58b0``, ``d1e11156``), and ``signoff run --release``
ran at each level, one after the other. Two CI runs of later commits ran
beside the top's:

=============  ===============================================================
Level          Verdict
=============  ===============================================================
mlse_tile      SIGNOFF PASS, 27 passed, 1,511 s (record compared and passed)
mlse_top       SIGNOFF PASS, 29 passed, 3,829 s (record compared and passed)
mlse_top_eco1  SIGNOFF PASS, 30 passed, 3,819 s (record compared and passed)
=============  ===============================================================
