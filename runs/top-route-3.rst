Top route 3
===========

This run closed the top's open sign-off items from run top-route-2 (setup
-22.4 ps at six ends, 2,338 unconstrained tile inputs) on the tile of run
tile-route-3 and its views merged from one timing model per position. It
took four layouts of the top and three timing-only sign-off runs to find the
changes, and ended with the whole sign-off of both levels. The scripts are
those of commit ``2d604ff`` and the runs were made at ``7be4fe8``, which
changed only documents::

    make layout-tile                  # tile, its views and the merged views
    signoff run signoff/mlse_tile.toml -j 8 --record
    make layout-top
    make top-timing TOP_STAGE=6_final TOP_CORNER=ss
    make top-clock scan-sim-top flat-timing
    signoff run signoff/mlse_top.toml -j 8 --record

The router ran on 8 threads. The top takes about ten minutes from the
netlist to GDS.

Changes and what each run showed
--------------------------------

=====  ===========================================  ============================================
Run    Change                                       Result (sign-off, timing checks only)
=====  ===========================================  ============================================
t1     constant tile inputs held by case analysis;  func setup +2.9 ps at SS (scan_in
       each chain's scan pins above its tile;       passes, level 2 lanes +8.8 ps); shift
       tiles 3 and 11 clocked two buffers late      setup -634 ps (scan_en); 2,338 inputs
       (old tile)                                   still unconstrained: no pin matched
t2     scan_en timed in the flow; pin names         setup +25.6 ps at SS, shift +2.2 ns,
       matched; the tile's lane launch bound;       hold +13.5 ps at FF; constrained and
       tiles 3 and 11 one buffer late again         clocks pass
t3     the slot launch bound as well                slack passes
final  per-position merged views; padding beside    see the whole sign-off below
       the complex gates; a closing route call
=====  ===========================================  ============================================

Constant tile inputs
~~~~~~~~~~~~~~~~~~~~

The row-end ties and the root cut reach 2,338 tile inputs through other
tiles' pass-through muxes, which a timing model cannot carry a constant
through. ``scripts/tile_constants.py`` folds constants through the flattened
RTL's combinational logic and writes a case analysis for 3,422 tile input
bits (``constraints/mlse_top_constants.sdc``). None of them carried a timed
path in run top-route-2. The first version escaped the bus index as well as
the instance name, so the timer found none of the pins (warnings only) and run
t1 still counted 2,338 unconstrained inputs. ``make checks`` fails when the
file no longer matches the RTL: with the 12-tile configuration (segment
length 8) it wrote 2,920 bits and the comparison failed.

Scan pins and scan enable
~~~~~~~~~~~~~~~~~~~~~~~~~

``scan_in[0]`` and ``scan_in[1]`` crossed 240 ps of repeaters from the
middle of the north edge to tiles 0 and 1, and missed their 400 ps func
budget. Each chain's ports now stand above its tile, found by tracing the
port to the tile pin as for the symbols and decisions. In run t1 the shift
mode then failed by 634 ps: left untimed in the flow, ``scan_en``'s slew
repair strung dozens of buffers in one chain along the row, 3.6 ns to tile 15's
slices. The flow now times ``scan_en`` from the clock edge.

Level 2 lanes and slot 7
~~~~~~~~~~~~~~~~~~~~~~~~

Clocking tiles 3 and 11 a second buffer late (run t1) gave the level 2
lanes +8.8 ps, but left the latest tile register about 4 ps under the
100 ps skew limit. The tile's own launch bound (run tile-route-3) gave about
100 ps on every lane and slot launch, so the tiles went back to one late
buffer.

Merged per-position views
~~~~~~~~~~~~~~~~~~~~~~~~~

The views that conditioned the worst arc of every position on ``tile_pos``
hid one structural path: ``u_boundary.end_state`` into ``west_slot_in[32:33]``
of tiles 0 to 2 and through an OA222 in the tile to its end-state delay
line. The hand-written conditions kept that check only at positions 11, 13,
14 and 15. The tile's RTL masks it by ``has_node`` at the other positions,
but the timer cannot see through the gate, and flat timing times it too. With
the merged views (one model per position, written with ``tile_pos`` tied)
the flow sees the path and buffers the top's wires to it. The flat timing
check now fails any tile pin that one view times and the other does not.

Closing the route
~~~~~~~~~~~~~~~~~

Two layouts stopped at the final report with a short on the pins of an
OA332x1 in the block logic at the middle of the north band (RCX-0577, one
violation left after 17 and then 28 rounds of the router). The middle fence
was only 22 % full, so its density was not the cause. The dozen 3-3 complex
gates of the top now get a site of room on each side at every legalization,
and the routing hook calls the router once more after its repairs.

Results
-------

Both whole sign-offs ran on 8 jobs, the tile's in 27 minutes and the top's
in 90 minutes, most of it in the DRC deck. Their verdicts::

    SIGNOFF PASS mlse_tile: 26 passed; not applicable: frozen, macros, antenna,
      rebuilt, levels, goals, faults, record
    SIGNOFF PASS mlse_top: 29 passed; not applicable: frozen, antenna, rebuilt,
      faults, record

Excerpts of the top's report::

    PASS  slack        42 of 42 items passed
    PASS  constrained  19 of 19 items passed
    PASS  clocks       10 of 10 items passed
    PASS  ir           2 of 2 items passed
    drop/VDD 2.2954 % (at most 2.5), 16.1 mV at max_length4197 (350.892, 123.39)
    drop/VSS 2.4563 % (at most 2.5), 17.2 mV at max_length4271 (350.865, 126.36)
    levels mlse_tile build/signoff/mlse_tile/report.json says PASS
    note: the deck ran on 284 of the die's 1420 windows; --seed draws others

======================  ======================  ======================
Item                    Tile                    Top
======================  ======================  ======================
setup, func, SS         +3.6 ps                 +1.2 ps (cfg_level[54]
                                                into tile 15)
setup, func, FF         +74.3 ps                +200.7 ps
setup, shift, SS        +3.6 ps                 +2.17 ns
hold, FF                +17.6 ps                +12.8 ps
hold, SS                +28.0 ps                +31.8 ps
TNS                     0                       0
static drop VDD / VSS   0.35 % / 0.32 %         2.30 % / 2.46 %
power (workload, TT)    29.9 mW                 487.2 mW with the tiles
router violations       0                       0
DRC, LVS                pass, pass              pass (284 of 1,420
                                                windows), pass
die                     37.152 x 181.440 um     706.726 x 198.910 um
placed cells            34,291                  13,200; 396,003 in all
utilization             71.0 %                  79.3 % with the tiles
SLVT share              13.0 %                  0.9 %
clock (own script, SS)  186.8 to 225.6 ps,      482.4 ps, skew 88.8 ps to
                        skew 38.8 ps            every flop, tiles' too
mutants                 90 % and 75 %           90 % and 85 %
coverage                100 % lines, branches   100 % lines, branches
======================  ======================  ======================

The top's own checks on the same layout: ``make scan-sim-top`` shifted a
pattern through all 16 chains (4,523 to 4,524 flops each, 35 passed),
``make top-clock`` gave the clock figures above, ``make slvt-share`` 0.9 %.
``make flat-timing`` failed its 10 ps target with 33.2 ps at SS and 19.5 ps at
FF (6 passed, 12 failed), as the pending list says. Its flat session also
reads a hold of -7.0 ps at FF on the ``scan_out`` ports. That is not a path
inside a tile: flat, the port budgets count from a register that the
constraints pick among all registers, tiles' included, about 20 ps later than
the top's port registers that the sign-off counts from.

The tile grew by 3,700 cells of hold buffers over run tile-route-2, and the top
is 0.54 um taller with it. The top's static drop on VSS, 2.46 %, is now close
to its 2.5 % limit.
