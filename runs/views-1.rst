Hand-off views 1
================

This run built the hand-off views of both levels with ``make handoff-views``
at commit ``8cbc974`` and read each of them back with ``make views-check``,
as chip integration would, at commit ``c0ffe9e``. The views come from the tile's layout of
2026-12-21 01:18 UTC (``6_final.odb``), signed off at 01:24, and the top's
layout of 01:30, signed off at 01:53 (both sign-offs SIGNOFF PASS). The tile's
timing models are the per-mode merges written at 04:36 to 04:39 from the same
tile layout, which hold the inputs that the top ties at each position.

The twelve constraint sessions took 9 minutes and the check's 24 timing
sessions 17 minutes, two sessions at a time on 4 threads each. The figures
below are copied from ``build/views-check/report.txt`` of 06:09 UTC. When the
layouts are built and signed off again, run ``make handoff-views`` and then
``make views-check``, and replace the tables with the report's, which gives
the commit, the date of every layout database and every view first.

Views
-----

``make handoff-views`` fills ``build/views`` with exactly these files and
removes any other. It runs in a make of its own that knows no rule for its
inputs, so it never rebuilds a layout or a model. It stops on a missing input,
and on a sign-off export or tile view that is older than its layout's DEF or
GDS, naming each one.

=================================  ============================================  ==================================
View                               Contents                                      Taken from
=================================  ============================================  ==================================
``mlse_tile.gds``, ``.lef``        tile layout and abstract                      the tile's views for the top
``mlse_tile_{func,shift}_C.lib``   tile models for each mode at SS, TT, FF       the merged position models
``mlse_tile.v``                    tile routed netlist                           the tile's sign-off export
``mlse_tile.pg.v``                 tile netlist with VDD and VSS, every cell     written from the sign-off's database
``mlse_tile_C.spef``               tile parasitics at each corner                the tile's sign-off extraction
``mlse_top.gds``                   top layout with the tile's layout merged in   the top flow's final GDS
``mlse_top.v``                     top routed netlist, tiles as instances        the top's sign-off export
``mlse_top.pg.v``                  top netlist with VDD and VSS, every cell      written from the sign-off's database
``mlse_top_C.spef``                top parasitics at each corner                 the top's sign-off extraction
``LEVEL_MODE_C.sdc``               stand-alone constraints, 12 files             one timing session each
=================================  ============================================  ==================================

The netlists with supplies keep the fill, tap and decoupling cells, because
the GDS holds their devices, while the routed netlists leave them out as the
sign-off's export does. The kit has one set of extraction rules, so the three
SPEF files of a level are identical.

Stand-alone constraints
-----------------------

The project's constraints count the port budgets from the mean clock arrival
through ``at_mean_arrival``, which the sign-off's SDC procedures resolve to a
``-reference_pin`` on the register nearest the mean. Each stand-alone file is
written in one session of the sign-off's timer for one level, mode and corner,
on the sign-off's database of the routed layout with its parasitics. The
session reads the project's SDC as the sign-off does, takes the reference
register's early and late clock arrival, and replays the SDC as text with
every delay folded into a number against the ideal clock edge. The top's
file carries the constant-input case analysis and the comments of the
project's files.

These conventions were found by timing and hold in the sign-off's timer:

========================================  ==============================================
Constraint with a reference pin           Stand-alone number
========================================  ==============================================
input delay ``-max``                      delay + late arrival of the reference
input delay ``-min``                      delay + early arrival
output delay ``-max``                     delay - late arrival
output delay ``-min``                     delay - early arrival
``set_max_delay -ignore_clock_latency``   bound - late arrival at a folded output that
                                          it ends at, + late arrival at a folded input
                                          that it starts at
========================================  ==============================================

The timer credits no clock pessimism between the reference and the launching
or capturing register, so one number per port reproduces it. The reference
registers and their arrivals (ps):

=========  ======  ================================================  ========  ========
Level      Corner  Reference register                                Early     Late
=========  ======  ================================================  ========  ========
mlse_tile  SS      ``u_lines.g_stage[15].u_stage.q[150]``            185.0109  222.0234
mlse_tile  TT      ``u_front.g_six.u_segment_stage.q[213]``          146.2066  170.8898
mlse_tile  FF      ``u_lines.g_stage[12].u_stage.q[107]``            124.1288  144.6619
mlse_top   SS      ``u_boundary.u_stage12.q[2]``                     405.9963  466.4788
mlse_top   TT      ``g_output[14].u_slice.u_data.q[7]``              305.9808  350.7645
mlse_top   FF      ``g_input[11].u_slice.u_data.q[2]``               247.7715  285.0114
=========  ======  ================================================  ========  ========

The top's ``eq_*`` input budget of 355 ps, for example, becomes
``set_input_delay -max 821.4788`` at SS.

Two faults of the first versions were found by comparing the two readings
at every pin, and fixed before the figures below. The bounds with ``-ignore_clock_latency`` count an
output's own delay without the reference arrival. With only the output
delays folded, the tile's worst setup path at SS (``west_lane_out[443]``
under the 680 ps launch bound) had a required time of 402.0 ps against the
sign-off's 180.0 ps, and the stand-alone worst slack came out 11.24 ps
against 3.57 ps. The generator now moves such a bound by the folded
arrival. The ``tile_pos`` bound names no ``-to``, and it reaches the lane and
slot outputs too, where the slack at ``tile_pos[1]`` then differed by
123.8 ps at TT and 144.7 ps at FF. The generator now repeats such a bound
with ``-to`` at the folded outputs that it reaches (1633.3381 ps at FF in
place of 1778 ps).

The router's timer was tried first for these sessions and was not used. On
the tile at SS it picked another reference register (late arrival 221.36 ps
against 222.02 ps) and timed an output delay from the reference's early
arrival with pessimism removal credited: the required time at
``dec_data[0]`` came out 916.71 ps against the sign-off's 934.02 ps.

Read-back
---------

``make views-check`` read every view once and wrote
``build/views-check/report.txt``:

- the two GDS files in KLayout: top cell, extent, layer count, and the tile
  cell inside the top;
- the tile's LEF with the kit's technology and cell LEFs into the top's
  floorplan (the sign-off's DEF of the top) in OpenROAD: every tile placed,
  every DEF connection found on an abstract pin, and the abstract's signal
  pins against the ports of ``mlse_tile.v``;
- the two netlists with supplies, parsed: instance count against the
  layout's components, and both supplies on every instance;
- each level's routed netlist, SPEF and models (the top with the tile's model
  of the same mode and corner) in the sign-off's timer at SS, TT and FF in
  both modes, once with the stand-alone SDC and once with the project's SDC,
  read as the sign-off reads it. The slack at every port and register input
  (15,253 pins in the tile, 19,207 and 19,223 in the top) and the worst
  slacks are compared, and each tile's ``tile_pos`` is read back as the
  tile's number.

=====================  ===================================================================
Read                   Result
=====================  ===================================================================
``mlse_tile.gds``      top cell mlse_tile, 37.152 x 181.440 um, 36 layers, 144 cells below
``mlse_top.gds``       top cell mlse_top, 706.726 x 198.910 um, 45 layers; holds mlse_tile
                       16 times, the same extent and 144 cells as ``mlse_tile.gds``
``mlse_tile.lef``      class BLOCK, 37.152 x 181.440 um, 1,861 signal pins, all with shapes,
                       exactly the ports of ``mlse_tile.v``
top floorplan          16 tiles placed (FIRM, R0), 1,861 pins connected on each, as in the
                       DEF's nets
``mlse_tile.pg.v``     61,024 instances, all on VDD and VSS, as the layout's components
``mlse_top.pg.v``      140,983 instances, all on VDD and VSS, as the layout's components
=====================  ===================================================================

Worst slack (ps) with the stand-alone SDC, with the project's SDC, and the
sign-off's figure:

=========  =====  ======  =======  =======  ========  ======  =======  ========  ==========
Level      Mode   Corner  Setup    Project  Sign-off  Hold    Project  Sign-off  Worst pin
                                                                                 difference
=========  =====  ======  =======  =======  ========  ======  =======  ========  ==========
mlse_tile  func   SS      3.572    3.572    3.572     28.015  28.015   28.015    0.0001
mlse_tile  func   TT      49.463   49.463   49.463    23.201  23.201   23.201    0.0002
mlse_tile  func   FF      69.620   69.620   69.620    17.598  17.598   17.598    0.0001
mlse_tile  shift  SS      3.572    3.572    3.572     28.015  28.015   28.015    0.0005
mlse_tile  shift  TT      49.463   49.463   49.463    23.201  23.201   23.201    0.0005
mlse_tile  shift  FF      74.349   74.349   74.349    17.598  17.598   17.598    0.0005
mlse_top   func   SS      1.176    1.176    1.176     31.780  31.780   31.780    0.0001
mlse_top   func   TT      133.369  133.369  133.369   18.521  18.521   18.521    0.0001
mlse_top   func   FF      200.653  200.653  200.653   12.828  12.828   12.828    0.0001
mlse_top   shift  SS      871.444  871.444  871.444   31.780  31.780   31.780    0.0005
mlse_top   shift  TT      876.311  876.311  876.311   18.521  18.521   18.521    0.0010
mlse_top   shift  FF      878.469  878.469  878.469   12.828  12.828   12.828    0.0005
=========  =====  ======  =======  =======  ========  ======  =======  ========  ==========

The stand-alone SDCs give the project's slack within 0.0010 ps at every pin,
which is the rounding of the folded numbers to 0.0001 ps. Every worst slack is
within 0.0005 ps of the sign-off's figure, which ``report.json`` gives to
0.001 ps. The top's figures
hold with the per-mode tile models of 04:36 to 04:39, although its sign-off
of 01:53 timed the earlier merge of the functional models.

Failing on a bad input
----------------------

The check was run on two copies of the views, each with one bad file, at SS
only. Each copy was made with ``cp -al build/views build/views-bad-X``, its
bad file written anew, and the check run as
``make views-check VIEWS=build/views-bad-X VIEWS_CHECK=build/views-check-bad-X VIEWS_CHECK_CORNERS=ss``.

In the first copy, one number of ``mlse_top_func_ss.sdc`` was changed: the
``eq_*`` input delay ``-max`` from 821.4788 to 826.4788 ps. The worst slack
stayed 1.176 ps, because the worst path is internal, but the comparison at
every pin caught it (``build/views-check-bad-sdc/report.txt``)::

    mlse_top  func  ss   1.176   1.176   1.176   31.780  31.780  31.780  19207   5.0000 eq_data[42] setup
    FAILED: 1 problems
      mlse_top func ss: slack at eq_data[42] setup differs by 5.0000 ps between the two SDCs

A comparison of the worst slacks alone would have passed this file.

In the second copy, ``mlse_tile.lef`` was cut after 7,571 of its 15,142
lines. The floorplan session and the four timing sessions of the top stopped
on it, and the check exited 2 through make
(``build/views-check-bad-lef/report.txt``)::

    [ERROR ODB-0292] LEF data from build/views-bad-lef/mlse_tile.lef is discarded due to errors
    FAILED: 5 problems
      floorplan session failed (exit 1), log build/views-check-bad-lef/floorplan.log:
      mlse_top_func_ss_standalone: timing session failed (exit 1), ...

What was not read
-----------------

- The GDS files and the netlists with supplies went through no DRC or LVS
  here. The netlists were parsed, not compared with a layout.
- The Liberty files were read only by the timer, with ``tile_pos`` tied. The
  tile was not timed at the top with ``tile_pos`` left open.
- The timing read-back uses the sign-off's timer. No other timer read the
  stand-alone SDCs.
- The router's own databases (``6_final.odb``) were not read, because the
  sign-off's timer cannot read them. The views come from the sign-off's
  export of the same layouts, whose names match the routed netlists and the
  SPEF files.

``make handoff-views`` first ran at 04:43 on consistent inputs and built
every view. It took the tile's GDS, LEF and netlist and the top's GDS and
netlist as up to date, because the copies that the earlier ``views`` rule had
made of the same files at 03:24 were newer than their sources. The top's GDS
in ``build/views`` is that copy of the 01:31 final GDS (68,909,818 bytes).
The two generator faults above were fixed after that run, and the twelve
SDCs were written again by their own targets at 05:24 to 05:33, because by
then ``make handoff-views`` as a whole stopped on this tree. Another run was
building the top's layout again, and its DEF and GDS of 04:59 are newer than
the top's sign-off export of 01:53::

    views: build/signoff/mlse_top/layout/final.odb is older than build/mlse_top/flow/final.def, so the top's sign-off is not of its layout
    views: build/signoff/mlse_top/layout/final.odb is older than build/mlse_top/flow/final.gds, so the top's sign-off is not of its GDS
    views: FAILED, inputs of different layouts

Once the top is signed off again, ``make handoff-views`` takes the new layout,
and ``make views-check`` must be run again.
