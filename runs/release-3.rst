Release 3
=========

This is the release run of release 1.0: ``make signoff`` from a clean clone of
commit ``45edf7f`` with an empty build folder, with ``SIGNOFF_ARGS=--record``
so that both whole sign-off runs renewed ``runs/signoff.csv``::

    git clone <repository> release && cd release
    ln -s <empty folder> build
    SIGNOFF_ARGS=--record make signoff

It started at 07:34:22 on 15 cores and ended at 10:04:25, 150 minutes in all,
with 14 steps passed and one failed. The ``--release`` runs of both levels
(below) ran beside it in the working checkout, on layouts identical to the
release run's (the DEFs of both levels have the same checksums), so for most
of the run the machine carried two sign-offs at a time and the times are
longer than alone.

Steps
-----

=================  ======  =======  =============================================
Step               Result  Time     Notes
=================  ======  =======  =============================================
layout-tile        pass    1,215 s  96 position models; DEF identical to run
                                    tile-route-3's
signoff-tile       PASS    1,268 s  27 checks, recorded
layout-top         pass    213 s    DEF identical to the working checkout's
signoff-top        PASS    4,057 s  29 checks, recorded; drc ended last
reset-check        pass    1 s      four-state reset simulation
constants-check    pass    82 s     constant tile inputs match the RTL
tile-check         pass    2 s      floorplan and scan rules, fixed outline
tile-clock         pass    14 s     186.8 to 225.6 ps, skew 38.8 ps at SS
top-clock          pass    14 s     466.2 ps, skew 88.3 ps at SS
slvt-share         pass    2 s      tile 13.0 %, top 0.8 %
scan-sim-tile      pass    74 s     2 chains of 2,232
scan-sim-top       pass    403 s    16 chains of 4,523 and 4,524
flat-timing        FAIL    391 s    17 passed, 9 failed (the pending item)
views              pass    388 s    31 hand-off views
views-check        pass    879 s    every view read back (below)
=================  ======  =======  =============================================

Figures against the README
--------------------------

Every figure that the README gives for the release comes from this run.
The tile's figures equal those of run tile-route-3, whose layout it rebuilt
byte for byte. The top's equal those of the timing and drop checks of run
top-route-5 (``runs/runs.csv``) on the same layout: setup +10.1 ps at SS,
hold +16.6 ps at FF, drop 2.07 % on VDD and 2.23 % on VSS. New in this run
are the top's whole-run figures: power 487.5 mW with the tiles at TT, 79.3 %
of the core with the tiles, DRC passing on 284 of the 1,420 windows that the
sign-off draws (399,317 markers in 18 rules that stock blocks break too, not
judged), LVS passing, mutants 90 % and 85 % of the control mutants, line and
branch coverage 100 %.

Flat timing failed as the pending list says, with the release layout's
figures: lanes, slots and scan ports within 8.6 ps, ``scan_en`` into tile 14
in shift 11.4 ps apart at FF (the model pessimistic), and the model optimistic
by up to 7.0 ps on 156 to 713 pins a check (run tile-models-1).

Release bars
------------

``signoff run --release`` ran on both levels in the working checkout at
``45edf7f``, with outputs of their own (``build/signoff-release-tile`` and
``build/signoff-release-top``):

=======  ==================================================================
Level    Verdict
=======  ==================================================================
tile     SIGNOFF PASS mlse_tile: 28 passed (record included)
top      SIGNOFF FAIL mlse_top: 29 passed; failed: record
=======  ==================================================================

The top's only failure was the record check::

    FAIL  record       16 of 18 items passed, 0 s
            fail cell_area_um2: 1462.7, recorded as 1421.4 (within 28.4)
            fail timed_endpoints: 16288, recorded as 14816 (within 296)

That run compared the release layout with ``runs/signoff.csv`` as it stood
before the release run recorded its figures, which were those of run
top-route-3. The release run's ``--record`` wrote the new figures, which the
repository now holds, and the ``--release`` run of the top was not repeated
against them.

Views read back
---------------

``make views-check`` read every view that the run had just built
(``build/views-check/report.txt``): both GDS files in KLayout, the tile's
abstract (1,861 signal pins, exactly the ports of its netlist) into the top's
floorplan with all 16 tiles placed and every pin connected as in the DEF's
nets, the netlists with supplies (61,024 and 141,253 instances, every one on
VDD and VSS), and timing of each level in both modes at SS, TT and FF with
the stand-alone constraints against the project's. The largest difference
between the two constraints was 0.0005 ps on any of 15,253 (tile) and 19,223
(top) pins, and no worst slack differed from the sign-off's by more than
0.0004 ps (setup at SS: tile +3.572 ps, top +10.090 ps; hold at FF: tile
+17.598 ps, top +16.645 ps). ``tile_pos`` read as each tile's own number in all
12 sessions of the top.
