Release run 1
=============

This run built every level from a clean clone of commit ``19d545a`` with an
empty build folder and ran ``make signoff``, to show that the repository
rebuilds its results from committed files alone. The router ran on 4 threads
(``PNR_THREADS=4``), side by side with other work on the machine::

    git clone <repository> && cd <clone>
    PNR_THREADS=4 python3 scripts/signoff_all.py

It took 2 hours 50 minutes, most of it in the top's whole sign-off (107
minutes under load).

==============  =======  ========  ==============================================
Step            Result   Seconds   Note
==============  =======  ========  ==============================================
layout-tile     pass     247       synthesis to GDS and views
signoff-tile    pass     1,577     SIGNOFF PASS, 26 passed
layout-top      pass     351       synthesis to GDS
signoff-top     see      6,407     SIGNOFF OPEN: slack, constrained and record
                note               open under pending rows, 26 passed
reset-check     pass     1
tile-check      pass     2
tile-clock      pass     6
top-clock       pass     6
slvt-share      pass     2
scan-sim-tile   pass     86
scan-sim-top    pass     431       35 passed, every chain shifted through
flat-timing     fail               up to 204.8 ps against 10 ps (old views)
views           pass     1
==============  =======  ========  ==============================================

The rebuilt tile came out identical to the one built stage by stage in the
session before (30,559 cells, the same slacks), so the flow repeats exactly
at a fixed thread count. The script counted the top's sign-off step as
passed, because the command exits with 0 when every failure stands under a
pending row (SIGNOFF OPEN). Commit ``a5dd1fa`` makes such a step fail unless
its verdict reads SIGNOFF PASS.

This run is of the design before run top-route-3. No release run has been
made of the commits after it.
