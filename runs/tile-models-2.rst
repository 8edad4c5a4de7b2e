Tile models 2
=============

Release 1.1 left the flat timing item open and worse than release 1.0: on
the release layouts the tile's model was the optimistic side by up to
10.2 ps (a lane into tile 11, setup at SS, against 7.0 ps in release 1.0).
Runs tile-models-1 and hold-1 had found check arcs 5 to 6 ps below the same
path timed directly in the session that wrote the model, without a cause.
This record finds two causes in the model writer, mends the check arcs
with a scripted step of the view writer, and gives the flat check before
and after on the release 1.1 top. The experiments ran on the routed tile of
release 1.1 (clean clone of ``4f67789``, run release-6) in sessions of the
router's timer at SS, at commit ``33082bc`` and later.

Method
------

A model's check arc is the model's value of ``setup = period - slack`` and
``hold = -slack`` for a data input launched at zero from the clock's edge,
with no clock uncertainty, at a given clock slew and data slew. The same
values were timed directly in the session that wrote the model, by setting
the port slews to the table's index and reading the port's setup and hold
slack with the paths to outputs cut. For six inputs at three slew points
each, the model and the direct timing agreed within 0.04 ps on every input
but two (ps, clock slew 20, data slew 10):

=======================  ==========  =======  =======  ======
Input, check             Endpoint    Direct   Model    Model
                                                       less
=======================  ==========  =======  =======  ======
``east_lane_in[297]``    node stage  300.10   289.76   -10.34
setup, rising            ``q[78]``
``east_lane_in[297]``    node stage  288.19   285.73   -2.46
setup, falling           ``q[78]``
``west_lane_in[5]``      node stage  243.15   242.95   -0.20
setup, rising            ``q[37]``
=======================  ==========  =======  =======  ======

The gap of ``east_lane_in[297]`` is the same 10.34 ps at all three slew
points, so the model writer takes another path, not another slew. The
direct path runs from the lane's input buffer through an ``AO221x2`` into
the ``B`` pin of a full adder (``FAx1``), out of its ``CON`` pin and from
``CON`` on to its ``SN`` pin. The kit's Liberty gives ``SN`` seven arcs from
``CON``, six of them conditional (``combinational_rise`` and
``combinational_fall`` with a ``when``). With every ``CON`` to ``SN`` arc
disabled (``set_disable_timing -from CON -to SN`` on the kit's ``FAx1`` and
``HAxp5``, the only cells with arcs between two outputs), the same check
timed 289.82 ps, the model's value within 0.06 ps. On other inputs the model
lies between the timing without those arcs and the timing with them
(``east_lane_in[318]`` hold, rising: 30.59 without, 31.87 in the model, 37.49
with), so the writer takes some of the seven arcs and not others. On the
release tile, 2,324 of the cells are ``FAx1``.

The smaller gap of ``west_lane_in[5]`` and others is the second cause: at
zero data slew the model and the direct timing agree, and from 10 ps of
data slew on the model is low by a nearly constant amount, by 0.2 to 0.9 ps
on most inputs and by up to 4.2 ps on ``scan_en`` in shift (its net reaches
every scan flop and clock gate).

The installed open timer's model writer (``sta`` 3.1.0, on the same netlist
and extraction) writes scalar check arcs, which came out 2 to 36 ps below
the direct timing on the same six inputs, so it cannot stand in.

The mend
--------

``flow/mlse_tile/model_arcs.tcl`` runs in each session of the view writer
after the model is written (``flow/mlse_tile/write_views.tcl``). It times
every data input's setup and hold checks, rising and falling, at each point
of the model's 8 by 8 slew grid (the last point at each pin's own slew
limit, which is the model's last index), once as the design is and once
with the adders' ``CON`` to ``SN`` arcs disabled, and first checks that no
output arrival depends on those arcs (none does). ``scripts/model_arcs.py``
then raises each table value that lies more than 0.05 ps below the direct
timing to it, and stops unless both causes account for the gap: at zero
data slew, at the same clock slew, the model must hold the value timed
without the adders' arcs to 0.5 ps. It never lowers a value, and it stops
on a check timed where the model has no table, a table whose slews are not
the timed ones, or a missing or unreadable row. It adds about 8 s to each
of the 99 sessions.

The script was seen to fail on bad input: with one input's zero-slew values
moved by 1 ps in the timing table (``sym_data[0]``: "lies 1.004 ps below the
direct timing ... which neither cause explains") and with one row of the
table removed ("scan_en not timed without the arcs at point (3, 4)").
While the rule was being settled it also stopped on ``tile_pos`` (whose
maximum delay exception gives no check value; its tables are never
raised, since the model lies above the direct value) and on ``scan_en`` in
shift, which showed the slew term.

On the release 1.1 tile, the plain views (func, no position) had 1,171 of
3,892 tables raised at SS (586 pins, by up to 10.34 ps on
``east_lane_in[297]``), 1,250 at TT (up to 6.64 ps) and 1,325 at FF (up to
6.59 ps). The position views had 12 to 423 tables raised each in func and
14 to 714 in shift, by up to 10.32 ps at SS; the slew term reached 4.17 ps
on ``scan_en`` in shift and under 0.9 ps elsewhere.

Delay arcs
----------

The model's delay arcs were timed in the same way without derates (the
writer keeps the derates out of them) on one position model (shift, SS,
position 8), at each table's input slew and output load, the load being the
net's whole capacitance from the output's own capacitance up. The
clock-to-output arcs were never the optimistic side by more than 0.04 ps
(their late tables up to 0.45 ps above the direct timing, their early ones
up to 0.21 ps below it), and the early tables of the pass-through arcs were
never above the direct timing; their late tables were up to 0.66 ps below
it. This comparison was a trial script, not kept. They were left as written, because
flat timing puts each tile crossing of a lane faster than the tile timed
alone, not slower (below).

Flat check, before and after
----------------------------

``scripts/flat_timing.py`` on the routed top of release 1.1 with the tile
views written before (release-6) and after the mend, the top's layout the
same. Largest difference of each check, flat slack less model slack (ps;
positive where the model is pessimistic), and the most optimistic pin:

============  =======================  =======================
Check         Before                   After
============  =======================  =======================
func SS       setup -10.2; optimistic  setup +4.1; optimistic
              on 341 pins, -10.2       on 17 pins, -3.0
              hold -4.2; 449 pins,     hold -4.2; 449 pins,
              -4.2                     -4.2
func FF       setup -3.5; 183 pins,    setup +4.2; 21 pins,
              -3.5                     -3.1
              hold -3.1; 525 pins      hold -3.1; 473 pins
shift SS      setup -10.2; 715 pins,   setup +9.5; 391 pins,
              -10.2                    -3.0
              hold -6.5; 589 pins      hold -6.5; 589 pins
shift FF      setup +9.3; 207 pins,    setup +10.1; 43 pins,
              -3.5                     -3.1
              hold -6.4; 635 pins      hold -6.4; 583 pins
============  =======================  =======================

So the model's worst optimism fell from 10.2 to 6.5 ps, and every setup
check lost its large optimistic gaps. The shift FF setup check went from
+9.3 to +10.1 ps (the model pessimistic) on the lane that passes ten tiles
into tile 0, just over the 10 ps target, because the check arc at tile 0
was raised by its slew term.

On the release 1.2 layouts (run release-7: the same tile, and the top laid
out again on the mended models), ``make flat-timing`` gave the same figures
but for the counts: setup within +4.1 ps (func SS), +4.2 (func FF), +9.5
(shift SS) and +10.1 ps (shift FF, the model pessimistic, the one check over
10 ps); hold within -4.2, -3.1, -6.5 and -6.4 ps; the model optimistic by
more than 0.5 ps on 17, 441, 20, 473, 391, 587, 42 and 594 pins (func SS
setup and hold, func FF, shift SS, shift FF), by up to 6.5 ps.

What stays apart
----------------

The hold differences did not move, and the debug reports of both views
show why. On ``east_lane_in[343]`` of tile 0 (shift, SS) the path starts in
tile 11 and passes ten tiles: each crossing takes 61.61 ps in flat timing
and 62.22 ps in the model, whose pass-through table agrees with the tile
timed alone (62.84 ps at 20 ps and 5.76 fF, both). The 0.6 ps a crossing,
ten times, is the 6.5 ps. On ``east_slot_in[33]`` of tile 7 (func, SS, from
the top's ``end_state[1]``) the model's hold arc agrees with the tile timed
alone, and flat timing differs by 4.2 ps. In both the gap is at the tile's
boundary nets: the top times a boundary net to the tile pin with the pin's
capacitance lumped, and the model starts from the slew there, while flat
timing times the top's wire and the tile's inner wire as one RC net from the
driver. No arc of the model can carry that, so these stay in the pending
item with the new figures.

Commands::

    make tile-views tile-position-views tile-top-views
    make flat-timing
