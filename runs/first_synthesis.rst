First synthesis
===============

This run synthesized the tile and the top at both segment lengths, to choose
the length and to size the tile's outline. It used the RTL, constraints and
design description of commit ``e5998dc`` and the synthesis rules of commit
``7d488a2``, from a clean build folder::

    make -f tools/tools.mk synth-counts

which is the rule that the project's ``make synth-counts`` runs. Synthesis
used the slow corner (SS, 0.63 V, 100 C) of the LVT cells only, kept every
register that is read, mapped plain flops to DFFHQNx1 and kept the
instantiated clock gates. The top holds the tile as a black box. The slack is
the synthesis estimate of the placed design against the 889 ps clock, with
the constraints' 27 ps setup uncertainty and 5 % derate. Run times are wall
clock on 8 threads of a shared machine. The tools and their versions are
listed under ``tools/``.

Results
-------

======  ===============  =======  ======  ==========  ===========  ==========  ========
Length  Level            Cells    Flops   Area (um2)  Clock gates  Slack (ps)  Time (s)
======  ===============  =======  ======  ==========  ===========  ==========  ========
6       tile             25,290   4,464   3,449       34           -39         40
6       top              2,751    955     428         37           +5          8
6       16 x tile + top  407,391  72,379  55,612      581
8       tile             32,419   5,744   4,430       34           -57         52
8       top              2,732    951     424         29           +1          8
8       12 x tile + top  391,760  69,879  53,590      437
======  ===============  =======  ======  ==========  ===========  ==========  ========

The top's cells exclude the tile instances. Its flops include the two stages
of the reset synchronizer, which mapped to DFFASRHQNx1. Every other flop of
both levels is a DFFHQNx1.

Against the planned size of about 28,000 cells a tile and 460,000 in all,
segment length 6 comes nearer. Its total is 52,609 cells (11.4 %) under the
plan and its tile 2,710 cells (9.7 %) under. Length 8 is 68,240 cells
(14.8 %) under in total, with a tile 4,419 cells (15.8 %) over. These counts
are before clock-tree synthesis and repair, which add buffers. The top's own
2,751 cells are far below the planned 8,000 to 12,000, because its
repeaters, port buffers and hold buffers are placed only in layout.

Tile outline
------------

At segment length 6 the tile's cells cover 3,449 um2. At 57 % utilization
that is a core of 6,051 um2, or about 34.8 x 173.9 um at 5:1. The scan swap
replaces each DFFHQNx1 (0.2916 um2) with an SDFHx1 (0.3645 um2), which adds
325 um2. With it the core is 6,622 um2, or about 36.4 x 182.0 um. The
floorplan should start from the second figure. At segment length 8 the
synthesized area alone gives 39.4 x 197.1 um.

Timing
------

The tile misses the clock by 39 ps (4.4 %) at segment length 6 and by 57 ps
at 8. The top meets it. The worst paths of the tile at segment length 6, by
the synthesis estimate, are:

=====================  ============================  ===============================================  =====
Start                  End                           Logic                                            Slack
=====================  ============================  ===============================================  =====
``west_slot_in[22]``   ``east_slot_out[22]``         input port buffer, one OA21 slot select,         -39
                                                     output port buffer
``east_slot_in[33]``   ``u_decision`` decision       slot select (AO22, NOR2, AND3), delay tap,       -36
                       register                      argmin lookup in six levels
``west_slot_in[15]``   ``u_resolve`` decision        slot select, start-state decode onto 16 loads    -34
                       register                      (AND2x4), argmin lookup (AO221, OA222, AND3)
``u_front.u_symbols``  ``u_front.u_metric_stage``    symbol flop driving 16 subtractors (30 fF,       -28
                                                     350 ps slew), five ripple full adders, square
                                                     and saturate in six AO/OA levels
=====================  ============================  ===============================================  =====

The specification's budgets (Budgets, Lanes) leave a boundary slot only 62
ps from pin to pin (560 ps input delay, 240 ps output delay) and 302 ps from
a pin to a register. A passing slot or lane
spends about 60 ps in the two port buffers that layout inserts, which leaves
nothing for its select gate. A trial on the same commit without port
buffers met the clock (0 ps), so the pass-through and slot-input paths need
either unbuffered lane and slot ports or more of the budget. The branch
metric path can be shortened in the RTL, for instance by a second copy of
each symbol register, so that each copy drives eight subtractors.

A trial that also offered the SLVT cells used them for 10.5 % of the tile's
cells and still missed by 32 ps on the lane pass-through, so SLVT is left out
of synthesis for now.

Clock estimate
--------------

The first runs, on commit ``18eb197``, let synthesis estimate the clock tree
itself. It then counted the tile's port delays from the clock pin, while the
constraints count them from the registers' mean clock arrival, and gave each
port path about 200 ps that it does not have. Its lane-to-node paths showed
about -240 ps with ideal clocks but only -29 ps by the estimate. The clock is
now taken as ideal in synthesis. High effort then met the register-to-register
paths of that commit, which the default effort had left 18 ps short:

===============================  =======  ==========  ==========
Tile at length 6, ``18eb197``    Cells    Area (um2)  Slack (ps)
===============================  =======  ==========  ==========
estimated tree, default effort   21,612   2,967       -40
ideal clock, default effort      23,952   3,241       -77
ideal clock, high effort         23,401   3,208       -56
===============================  =======  ==========  ==========

Equivalence
-----------

``make equivalence-tile`` proved the tile netlist of this run
equal to the RTL in 25 s (24 s and 1.0 GB in the check itself). A copy in
``/tmp`` with one AND2 changed to an OR2 was found not equivalent after 62 s,
with the changed cell named as the suspect, and the rule failed. The
reference holds unknown values where the RTL leaves them open (a slot read
past the end of the 34-bit bus in the node decision, and ``first_state`` of
one start state in the resolve), and the proof passed without freeing them.
A stricter job that pairs registers one to one stayed undecided, because four
bits of the slot delay lines (``line[4]`` of ``u_left_delay`` and
``u_right_delay``) are never read and have no flop.

Not checked
-----------

The top's equivalence was not run. The shift mode was not synthesized. The
top's timing rests on a black-box tile whose pins the estimate times at
fixed shares of the period, not on the tile's timing model.
