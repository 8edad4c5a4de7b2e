Top route 5
===========

This run laid the top out again with its test pins at the middle of the north
edge, as the requirements ask (Targets, Top outline), and with them the ECO's
top and the spare top, which are built on it. The tile and the spare tile are
not laid out again: their DEFs came out as release 1.2's and release 1.4's
(``e1226f89``, ``7158a7ad``). Each top took about five minutes from the
netlist to GDS on 8 threads::

    make layout-tile
    make layout-top
    make top-timing TOP_STAGE=6_final TOP_CORNER=ss
    make top-timing TOP_STAGE=6_final TOP_CORNER=ff
    make input-arrivals
    make layout-top-eco1 spares-tile spares-tile-views spares-top
    python3 scripts/signoff_all.py --only top-check eco1-top-check spares-top-check \
      top-check-fault spares-check input-arrivals eco1-input-arrivals \
      spares-input-arrivals merged-tile-check frozen-defs
    signoff run signoff/mlse_top.toml --early build/mlse_top/synth/mlse_top.v -j 2 --out build/ci/top-early

What was built before
---------------------

Release 1.4's top, built again from commit ``37dd3f9`` beside this run, came
out as release 1.4's DEF (``5dbb58b0``). The top's pin check
(``scripts/check_floorplan.py --level top``, new in this run) fails on it::

    PASS  clock and test pins: 34 of clk, scan_en, scan_in and scan_out against 34
    FAIL  clock and test pins at the middle of the north edge: 34 pins from x 9.228
          to 697.260 um; 28 away, farthest: scan_in[0] at x 9.228 um, 303.540 um
          outside; scan_out[15] at x 697.260 um, 303.276 um outside; ...

The middle is the span of tiles 7 and 8, 312.768 to 393.984 um, which the plan
puts under the clock and test pins.

Layouts
-------

=====  =============================================  ===========================================
Run    Change                                         Result
=====  =============================================  ===========================================
t1     ``scan_in`` and ``scan_out`` at the middle     pins placed from 349.932 to 356.844 um;
       of the north edge, each chain's pair on its    the scan stitch stopped: it followed a
       tile's side; the scan ports' func budget 0     scan output through at most ten repeaters
       ps in place of 400 ps                          to its port, and placement's repair had
                                                      strung more from tile 0 to the middle
t2     the stitch follows up to 40 repeaters          router 0 violations; flow's func setup
                                                      +15.3 ps at SS (release 1.4's top in the
                                                      same report: +36.5 ps), hold +5.4 ps at
                                                      FF (+5.0 ps); ``make input-arrivals``
                                                      failed: two ``cfg_level`` pins changed
                                                      before the tile's 30 ps (below)
t3     35 ps of hold margin at every tile             router 0 violations; flow's func setup
       ``cfg_level`` pin in the flow; the scan        +15.8 ps at SS, hold +8.2 ps at FF; the
       ports' func budget 1 ps                        configuration broadcast changes 64.8 ps
                                                      after the reference at the earliest
=====  =============================================  ===========================================

In t2 the configuration broadcast into tile 7's ``cfg_level[26]`` changed 28.3
ps after the reference and into tile 8's ``cfg_level[91]`` 29.9 ps after it,
where the tile's constraints assume 30 ps. Both are fed from registers in the
middle of the north band right above them, one inverter (and for the second
one buffer) from the pin; the routed hold repair aims 2 ps past each check and
does not see the tile's assumption. The ECO's and the spare top built on t2
measured 28.4 and 28.5 ps. The routed tile keeps at most 31.7 ps of its own
hold slack at a ``cfg_level`` pin at FF, so a top hold slack of 35 ps keeps
every change at least 3 ps after 30 ps. t3 sets that margin in the flow after
the clock tree, as a minimum delay to the 1,536 tile ``cfg_level`` pins, which
adds its value to the hold requirement there (checked on one pin: the required
time rose by exactly the minimum delay). Sign-off reads the constraints as
written. The hold repair after the clock tree, on placement estimates, padded
more pins than the extracted layout needs: the flow's final report counts
7,282 timing repair buffers in t3 against 6,494 in t2 and 6,625 in release
1.4's top. The broadcast changes only with a configuration packet, so the
buffers draw leakage alone.

t1 also set the scan ports' func budget to 0 ps. The sign-off's early run of
the top fails a budget of 0 (``[0, 0] ns as written at SS (max above 0)``),
and a run without a port entry or without the ports' delays in func fails for
want of a budget, driver and load, so t3 takes 1 ps, the least budget above 0;
the early run then passes the constraints with 20 of 20 items.

Results of t3
-------------

========================  ==============  ==============  ==============
Check                     Top             ECO's top       Spare top
========================  ==============  ==============  ==============
DEF                       ``c44afe47``    ``4e778576``    ``e75c0519``
pin check                 pass            pass            pass
earliest cfg change       64.8 ps         65.3 ps         65.3 ps
timing repair buffers     7,282           7,395           7,395
========================  ==============  ==============  ==============

The clock and test pins stand from 349.932 to 356.844 um: ``scan_out[0]`` at
349.932 um to ``scan_in[7]`` at 352.812 um west of ``rst_n``, ``clk`` at 353.388
um, and ``scan_in[8]`` at 353.964 um to ``scan_out[15]`` at 356.844 um east of
``scan_en``. The ``eq_data`` and ``fec_data`` pins stand where they stood
(bit 0 at 5.724 and 5.532 um, the last bits at 700.908 and 701.100 um). The
scan stitch cut the top's 953 flops into shares of 59 and 60, as before. The
ECO's router timing after its repair is +17.1 ps setup and +5.7 ps hold. The
copy with ``scan_in[0]`` moved back above tile 0 fails the pin check
(``make top-check-fault``). The sign-off of every level is in run release-10.
