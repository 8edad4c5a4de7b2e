Release 7
=========

This is the release run of release 1.2: ``make signoff`` from a clean clone
of commit ``0d628ea`` with an empty build folder and
``SIGNOFF_ARGS=--record``::

    git clone <repository> release && cd release
    SIGNOFF_ARGS=--record make signoff

Release 1.2 keeps release 1.1's design and writes the tile's timing models
with their setup and hold arcs raised to the tile's direct timing (run
tile-models-2, design review S11). The run started at 19:03:35 on 15 cores
and took 98 minutes; for the first half a trial top sign-off and a trial
flat check ran beside it. Every step passed but the flat timing check, the
item that stands in the pending list.

==================  ======  =======  ================================================
Step                Result  Time     Notes
==================  ======  =======  ================================================
layout-tile         pass    714 s    DEF identical to release 1.1's (run release-6);
                                     99 view sessions each raised the model's checks
signoff-tile        PASS    880 s    26 checks; setup +7.7 ps SS, hold +5.4 ps FF
layout-top          pass    115 s    DEF identical to the trial top built on the same
                                     views before the run
signoff-top         PASS    2,710 s  28 checks; setup +57.6 ps SS, hold +6.1 ps FF
reset-check         pass    0 s
constants-check     pass    64 s
tile-check          pass    1 s      the placed tile
tile-check-routed   pass    2 s      the routed tile, chains stitched along the tree
input-arrivals      pass    5 s      earliest changes 79.7, 54.3, 21.0, 38.9 ps
                                     against 50, 35, 10, 30 ps
tile-clock          pass    8 s      180.5 to 223.2 ps, skew 42.7 ps at SS
top-clock           pass    9 s      451.6 ps, skew 87.8 ps at SS (TT 345.9 ps,
                                     65.0 ps; FF 288.5 ps, 52.8 ps)
slvt-share          pass    1 s      tile 17.4 %, top 0.9 %
scan-sim-tile       pass    53 s     2 chains of 2,232
scan-sim-top        pass    338 s    16 chains of 4,523 and 4,524
flat-timing         FAIL    212 s    within 10 ps but one lane's setup at FF in
                                     shift (10.1 ps, the model pessimistic); the
                                     model optimistic by up to 6.5 ps (pending item)
views               pass    281 s    31 views in build/views
views-check         pass    491 s    every view read; worst slacks within 0.0005 ps
                                     of the sign-off's figures
==================  ======  =======  ================================================

Both sign-off runs wrote their figures into ``runs/signoff.csv``, committed as
``99b5f7a``; only the top's figures changed. The top's sign-off reported,
among others::

    PASS  slack        42 of 42 items passed, 237 s
    PASS  ir           2 of 2 items passed, 614 s
    PASS  lvs          7 of 7 items passed, 636 s
    figures: power_mw=454.38 period_ns=0.889 setup_slack_ns=0.057618
    hold_slack_ns=0.006088
    SIGNOFF PASS mlse_top: 28 passed; not applicable: lock, frozen, antenna,
    rebuilt, faults, record

The top places 10,569 cells (release 1.1: 10,669), so the block places
469,321. Its drop was 2.06 % on VDD and 2.23 % on VSS (limit 2.5 %), the
tile's 0.39 % and 0.30 %. The top's setup and hold slack at each corner, func
(shift): SS +57.6 / +40.5 ps (+872.1 / +40.5), TT +181.6 / +21.0 ps, FF
+245.1 / +6.1 ps (+877.8 / +6.1); the worst hold is on ``eq_data[200]``. The
top's DRC deck ran on 284 of 1,420 windows and judged no marker; 398,697
markers lie in 18 rules that stock blocks break too. The clone sat beside
the repository, so no lock folder was found, and the lock check was not
applicable in both runs.

``make top-hold-breakdown`` on this run's top counted 3,157 hold buffers
(release 1.1: 3,236), 82.8 ns of delay and 0.60 mW at TT: 1,977 on
``eq_data`` (2,294), 737 out of the tiles (755), 235 into the tiles (3),
67 on scan ports, 59 on outputs, 53 on scan shift across leaves and 29 on
other top inputs. The buffers into the tiles follow the models' raised hold
arcs. The tile's are release 1.1's 910.

Release bars
------------

From a clean clone of ``99b5f7a``, both levels were built again
(``make layout-tile``, 730 s; ``make layout-top``, 102 s), to DEFs
identical to this run's, and ``signoff run --release`` ran on each, one after
the other; a CI run (11 minutes) ran beside the end of the tile's and the start of the top's:

==========  ===============================================================
Level       Verdict
==========  ===============================================================
mlse_tile   SIGNOFF PASS, 27 passed, 767 s (record compared and passed)
mlse_top    SIGNOFF PASS, 29 passed, 1,895 s (record compared and passed)
==========  ===============================================================
