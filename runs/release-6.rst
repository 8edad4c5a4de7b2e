Release 6
=========

This is the release run of release 1.1: ``make signoff`` from a clean clone
of commit ``7d68b78`` with an empty build folder and
``SIGNOFF_ARGS=--record``::

    git clone <repository> release && cd release
    SIGNOFF_ARGS=--record make signoff

It started at 15:39:13 on 15 cores and took 91 minutes. Every step passed but
the flat timing check, the item that stands in the pending list.

==================  ======  =======  ================================================
Step                Result  Time     Notes
==================  ======  =======  ================================================
layout-tile         pass    558 s    DEF identical to the one of run release-5
signoff-tile        PASS    795 s    26 checks; setup +7.7 ps SS, hold +5.4 ps FF
layout-top          pass    96 s     DEF identical to trial t3's (run release-5)
signoff-top         PASS    2,506 s  28 checks; setup +40.0 ps SS, hold +9.4 ps FF
reset-check         pass    3 s
constants-check     pass    59 s
tile-check          pass    1 s      the placed tile
tile-check-routed   pass    2 s      the routed tile, chains stitched along the tree
input-arrivals      pass    5 s      earliest changes 79.7, 54.8, 17.1, 39.9 ps
                                     against 50, 35, 10, 30 ps
tile-clock          pass    8 s      180.5 to 223.2 ps, skew 42.7 ps at SS
top-clock           pass    9 s      450.8 ps, skew 84.8 ps at SS
slvt-share          pass    1 s      tile 17.4 %, top 2.5 %
scan-sim-tile       pass    51 s     2 chains of 2,232
scan-sim-top        pass    303 s    16 chains of 4,523 and 4,524
flat-timing         FAIL    193 s    lanes' setup at SS 10.2 ps apart, the model
                                     optimistic by up to 10.2 ps (pending item)
views               pass    274 s    31 views in build/views
views-check         pass    596 s    every view read; stand-alone SDCs and sign-off
                                     slacks within 0.001 ps
==================  ======  =======  ================================================

Both sign-off runs wrote their figures into ``runs/signoff.csv``, committed as
``4f67789``. The top's sign-off reported, among others::

    PASS  slack        42 of 42 items passed, 102 s
    PASS  ir           2 of 2 items passed, 488 s
    PASS  lvs          7 of 7 items passed, 546 s
    figures: setup_slack_ns=0.04 hold_slack_ns=0.009363 power_mw=454.51
    SIGNOFF PASS mlse_top: 28 passed; not applicable: lock, frozen, antenna,
    rebuilt, faults, record

The top's drop was 1.96 % on VDD and 2.12 % on VSS, the tile's 0.39 % and
0.30 %. The top's DRC deck ran on 284 of 1,420 windows and judged no marker;
398,232 markers lie in 18 rules that stock blocks break too. The clone sat
beside the repository, so no lock folder was found, and the lock check was
not applicable in both runs.

Release bars
------------

From a clean clone of ``4f67789``, both levels were built again
(``make layout-tile``, 550 s; ``make layout-top``, 102 s), to DEFs identical
to this run's, and ``signoff run --release`` ran on each, one after the
other:

==========  ===============================================================
Level       Verdict
==========  ===============================================================
mlse_tile   SIGNOFF PASS, 27 passed, 855 s (record compared and passed)
mlse_top    SIGNOFF PASS, 29 passed, 2,824 s (record compared and passed)
==========  ===============================================================
