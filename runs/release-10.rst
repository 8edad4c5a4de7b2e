Release 10
==========

This is the release run of release 1.5, the top laid out again with its test
pins at the middle of the north edge (run top-route-5): ``make signoff`` from
a clean clone of commit ``f1db0a7`` with an empty build folder and
``SIGNOFF_ARGS=--record``::

    git clone <repository> release && cd release
    SIGNOFF_ARGS=--record make signoff

The clone sat beside the lock, so the lock check ran in every sign-off. The
run builds the tile, the top, ECO 1's top, the spare tile with its views and
the spare top, checks the tile's, the top's and the ECO's top's DEFs against
their checksums, signs off all five configurations and runs the own checks
and hand-off views of every top. Its steps form a graph
(``scripts/signoff_all.py``) within the machine's 15 cores and 42 GB (90 % of
its memory). From this release each top's sign-off step needs its tile's
sign-off step, and a top's sign-off counts 30 GB until its mutant check has
ended.

It started at 00:24:00 with nothing beside it and took 9,503 s (158
minutes), against release-9's 155 minutes. The used memory, written every
30 s, peaked at 38.9 GB at 6,330 s, when the ECO top's sign-off was in its
mutant check beside the spare top's sign-off. 48 steps passed and 3
failed: the three flat timing checks, which stand in the pending list.

Order of the sign-offs
----------------------

The start of each sign-off is the time its log was made, the end the time of
its last line:

=====================  ========  ========  ===================================
Sign-off               Start     End       Waited for
=====================  ========  ========  ===================================
signoff-tile           00:32:27  00:51:16  the tile's layout
signoff-tile-spares    00:43:03  01:00:19  the spare tile
signoff-top            00:51:20  01:50:31  the top and the tile's sign-off
signoff-top-spares     01:22:37  02:21:15  the spare top, the spare tile's
                                           sign-off and the top's mutant check
signoff-top-eco1       01:59:51  02:57:09  the ECO's top, the tile's sign-off
                                           and the spare top's mutant check
=====================  ========  ========  ===================================

Every top's sign-off started after its tile's had ended, so each top's
levels, power and IR checks read the finished tile report (design review T2).

Steps
-----

Times are each step's own; the sign-offs ran side by side.

======================  ======  =======  ===============================================
Step                    Result  Time     Notes
======================  ======  =======  ===============================================
layout-tile             pass    507 s    DEF ``e1226f89``, release 1.2's
layout-top              pass    102 s    DEF ``c44afe47``, test pins in the middle
layout-top-eco1         pass    54 s     DEF ``4e778576``
frozen-defs             pass    0 s      all three match their checksums
spares-tile             pass    76 s     DEF ``7158a7ad``, release 1.4's
spares-tile-views       pass    290 s    spare tile's views
spares-models           pass    41 s     model pairs within 1 ps of release 1.2's
spares-top              pass    113 s    DEF ``e75c0519``
signoff-tile            PASS    1,133 s  27 passed; setup +7.7 ps SS, hold +5.4 ps FF
signoff-tile-spares     PASS    1,041 s  28 passed; as the tile's, frozen 19 of 19
signoff-top             PASS    3,554 s  29 passed; setup +23.9 ps, hold +9.5 ps
signoff-top-eco1        PASS    3,442 s  30 passed; setup +23.4 ps, hold +9.4 ps
signoff-top-spares      PASS    3,521 s  30 passed; setup +23.4 ps, hold +9.4 ps
equivalence-top-eco1    pass    2 s
reset-check             pass    0 s
eco1-reset-check        pass    0 s
constants-check         pass    40 s
tile-check              pass    1 s
tile-check-routed       pass    3 s
spares-tile-check       pass    2 s
top-check               pass    2 s      34 clock and test pins from 349.932 to
                                         356.844 um
eco1-top-check          pass    2 s      the same
spares-top-check        pass    2 s      the same
top-check-fault         pass    2 s      the copy with ``scan_in[0]`` at 9.228 um
                                         failed the check, as it must
input-arrivals          pass    3 s      configuration 64.8 ps against 30 ps
eco1-input-arrivals     pass    3 s      configuration 65.3 ps
spares-input-arrivals   pass    4 s      configuration 65.3 ps
tile-clock              pass    8 s
top-clock               pass    6 s      SS 466.8 ps, skew 83.7 ps
eco1-top-clock          pass    6 s      SS 467.2 ps, skew 83.6 ps
spares-tile-clock       pass    6 s
spares-top-clock        pass    8 s      SS 467.2 ps, skew 83.6 ps
slvt-share              pass    1 s      1.9 %
eco1-slvt-share         pass    1 s
spares-slvt-share       pass    1 s      1.7 %
spares-check            pass    6 s
merged-tile-check       pass    18 s
scan-sim-tile           pass    38 s
scan-sim-top            pass    245 s    chains as release 1.2's top
eco1-scan-sim           pass    244 s    chain 7 4,527 and chain 8 4,541, both
                                         inverted
spares-scan-sim-tile    pass    38 s
spares-scan-sim-top     pass    252 s    as the ECO's top
flat-timing             FAIL    155 s    the pending item ``flat_timing``
eco1-flat-timing        FAIL    140 s    the pending item ``flat_timing_eco1``
spares-flat-timing      FAIL    139 s    the pending item ``flat_timing_spares``
views                   pass    195 s
views-check             pass    362 s
eco1-views              pass    112 s
eco1-views-check        pass    199 s
spares-views            pass    191 s
spares-views-check      pass    367 s
======================  ======  =======  ===============================================

Sign-off figures
----------------

==============================  ==============  ==============  ==============
Figure                          Top             ECO's top       Spare top
==============================  ==============  ==============  ==============
checks passed                   29              30              30
setup, func SS                  +23.9 ps        +23.4 ps        +23.4 ps
setup, func FF                  +225.8 ps       +225.9 ps       +225.9 ps
hold, func FF                   +9.5 ps         +9.4 ps         +9.4 ps
hold, func SS                   +41.7 ps        +45.6 ps        +45.6 ps
setup, shift SS                 +825.4 ps       +825.5 ps       +825.5 ps
power at TT, with the tiles     454.42 mW       454.63 mW       454.66 mW
IR drop VDD, VSS                2.09 %, 2.24 %  2.14 %, 2.29 %  2.14 %, 2.29 %
placed cells of the top         11,221          11,635          12,175
cells added, nets rerouted                      414, 1,251      504, 36
DRC, LVS                        pass            pass            pass
==============================  ==============  ==============  ==============

The tile and the spare tile sign off with release 1.4's figures: setup +7.7 ps
at SS, hold +5.4 ps at FF, 28.001 and 28.003 mW, IR drop 0.39 % VDD and 0.30 %
VSS. Against release 1.4 (run release-9) the top's setup at SS falls from
+57.6 to +23.9 ps and the spare top's from +33.2 to +23.4 ps; the worst path
is the configuration broadcast from the middle of the north band into tile 15.
Hold at FF rises from +6.1 and +7.8 ps to +9.5 and +9.4 ps. The top places
652 more cells than release 1.2's top (11,221 against 10,569), mostly the hold
buffers of the configuration broadcast's margin (run top-route-5).
The ECO's top's IR drop and the spare top's drop lie in the channel between
tiles 7 and 8, about 125 um from the south edge, as before.

The layout pictures in ``doc/images`` (``mlse_top.png``, ``mlse_top_eco1.png``,
``mlse_top_spares.png``) were drawn from layouts built from ``f1db0a7`` in the
working checkout, with the same DEFs as this run's (``make top-routed-picture
eco1-picture spares-picture``); the spare tile's picture came out unchanged.

The release bars
----------------

``signoff run --release`` of the hand-off levels ran from another clean clone
of the record commit ``01fc513`` beside the lock, with an empty build folder.
The layouts were built there first (``make layout-tile layout-top
layout-top-eco1 spares-tile spares-tile-views spares-top``, 1,315 s) and came
out as the five DEFs above. Then, one after the other:

=====================  ======  =======  ========================================
Configuration          Result  Time     Notes
=====================  ======  =======  ========================================
mlse_tile_spares       PASS    1,126 s  29 passed; record 18 of 18
mlse_top_spares        PASS    4,058 s  31 passed, started after the tile's had
                                        ended; levels, goals 8 of 8, record 18
                                        of 18
=====================  ======  =======  ========================================
