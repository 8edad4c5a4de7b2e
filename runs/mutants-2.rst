Mutants 2
=========

The mutant check of both levels left survivors in the clock gates' enables,
because a wrong enable often changes only power. These runs looked for a
testbench check of every gate's enable against the specification's rule
(Pipeline and latency, the paragraph on the clock gates), and for the reason
why the top's mutant prover was killed in the last whole run. The function checks ran
on the testbench of commit ``136401e``, the top's with ``patience = 10``
(``cf63174``)::

    signoff run signoff/mlse_top.toml --only lock,design,bench,coverage,mutants -j 6 --out build/mutants-top
    signoff run signoff/mlse_tile.toml --only lock,design,bench,coverage,mutants -j 4 --out build/mutants-tile
    python3 scripts/run_bench.py --build build/mutants-bench

A run of the top with the testbench before this change
(``build/mutants-top-before``) gave the same draw and the same survivors.

Enable checks in the testbench
------------------------------

The sign-off's testbench may watch only the design's ports, and its mutant and
gate-level runs replace the design by a flattened copy in which the stages'
enables have no names. A trial copy of the testbench that read one gate's
enable (``dut.u_metrics.u_gate.enable``) failed the design check::

    fail bench/inside: 1 places where the bench reaches inside the design: tb/mlse_tb.sv:338 dut.u_metrics

The internal stages' enables therefore cannot be checked by this testbench,
with hierarchical references or otherwise, and no sentence was added to the
specification for them. The output registers are the one gated stage whose
enable shows at the ports. The testbench now checks in every cycle, from one
edge after reset is first applied, that ``fec_data`` changes only at an edge
that sets ``fec_valid`` (Interface page, Blocks). That covers the cycles
before the first delivery, where the vectors leave ``fec_data`` open. All nine
runs pass at both segment lengths, with 4,454 hold checks at each.

A throw-away copy of the RTL in ``build/gate-trial`` had the output registers'
enable changed from ``deliver`` to ``valid[19]``, so that it lost its reset
term. Four of nine runs at segment length 6 failed on the new check, each at
the first edge of a reset with a block in flight::

    segment 6 reset     FAIL  cycle 79: fec_data changed with fec_valid 0, first at decision 1 (2 to 3)
    segment 6 packets   FAIL  cycle 71: fec_data changed with fec_valid 0, first at decision 0 (3 to 1)
    segment 6 random1   FAIL  cycle 359: fec_data changed with fec_valid 0, first at decision 0 (3 to 2)
    segment 6 random2   FAIL  cycle 301: fec_data changed with fec_valid 0, first at decision 0 (2 to 0)

The vectors caught the same cycles. The mutated copy was never committed.

The top's prover
----------------

In the last whole run the mutant check noted::

    survivors were not tried for equivalence: yosys exited with -9: 7. Executing OPT_EXPR pass

The kernel's out-of-memory killer ended it. The kernel log shows two Yosys
processes killed at about 02:10 and 02:16, while four Yosys processes of 7.6
to 12.5 GiB, a Python process of 8 GiB and other runs' DRC and timing shared
the 47 GB. Run alone, the step that prepares the proofs peaked at 14.3 GB
beside a second step of 14.2 GB and finished, so memory is settled by not
running the top's mutant check beside other large runs.

The proofs themselves still decided nothing. Each runs under a CPU limit of
20 s (``prlimit --cpu=20`` in ``mutants/proofs/*.log.cmd``). Reading the
flattened top into the prover and building the miter took 37.5 s of CPU on
its own (1,642 inputs, 67,451 latches, 1.68 million AND nodes), so every proof
stopped before it began. With ``patience = 10`` in the top's configuration the
limit stayed at 20 s and the result was the same, so that key was taken out
again (``a9f7978``). The configuration offers nothing else for this, and the
top's survivors stay unproved.

Results
-------

=======================  ====================  ====================
Mutants caught           Before                After
=======================  ====================  ====================
top, 30 over all         90 % (27)             90 % (27)
top, 20 in control       85 % (17)             85 % (17)
tile, 30 over all        90 % (27)             90 % (27)
tile, 20 in control      75 % (15)             75 % (15)
top, proofs              killed, out of        each stopped at its
                         memory                20 s CPU limit
proved equivalent        0                     0
=======================  ====================  ====================

The same draw came out at both levels, and the new check caught none of the
survivors. Bench, coverage (100 % of lines and branches) and design passed at
both levels. The gate-level check (``--only gatesim``) passed with the new
check at both levels, 18 of 18 runs each, on the netlists in the build folder
at the time (the top's from 05:24 and 05:27).

Survivors
---------

In the top all six are undecided, for the reason above. In the tile (tile 7
in the top's testbench) the prover decided all but one. The reasons given for
the top's survivors and for the tile's behaviour inside the top are reasoning
from the RTL, not proofs.

========  =====  ======================================  ==============================================
Mutant    Level  Change                                  Reason
========  =====  ======================================  ==============================================
4         top    tile 1, start slot delay line reads     Tile 1 reads its start slot without delay, so
                 the wrong stage                         the line is never tapped.
7         top    tile 12, left slot read from the        Tile 12 reads its left slot (slot 11) from the
                 westbound bus always takes slot 12      eastbound bus, so this read is never selected.
9         top    ``sym_valid`` of tile 2 stuck at 1      Every gate of tile 2 opens in every cycle.
                                                         Each stage still holds its block at the edge
                                                         at which the next one loads it, so only power
                                                         changes.
90        top    input register above tile 10 loads      Tile 10 loads it only with a block, and its
                 in every cycle                          slots carry no packet field.
93, 106   top    tiles 0 and 2 keep their valid bits     Those tiles go on loading the blocks that reset
                 through reset                           dropped, and the top delivers none of them.
6         tile   test enable of the root operands'       Proved different at the tile's ports with free
                 gate stuck at 1                         lane inputs. In the top the level 3 lanes
                                                         change only at the edge before the root loads
                                                         them, so the extra loads repeat the held value.
17        tile   bit 0 of one candidate sum stuck at     Undecided (conflict limit). It changes that
                 1 in the first pair product, entry      entry only where candidate 2 is the smallest
                 [0][3]                                  and even, and candidate 0 is one above it. No
                                                         run reached that case on the path to a
                                                         decision.
92, 99,   tile   enables of the node register (99) and   Proved different at the tile's ports in 0.01 s,
108              of node argmin line stages 2 and 4      with the lane inputs, ``sym_valid`` and
                 stuck at 1                              ``tile_pos`` free. In tile 7 each stage's input
                                                         changes only at the edge before its own load,
                                                         so it reloads the held value.
24, 102,  tile   enables of node argmin line stages 6    Proved different at the tile's ports as above.
104              and 10 stuck at 1 (24 through the       Tile 7 is the root and reads its argmins from
                 root's term of stage 6)                 stage 4, so nothing reads these stages there.
========  =====  ======================================  ==============================================

The tile's enable survivors can only be caught by a testbench of the tile on
its own ports, at other positions than 7 and with lane inputs that move
between blocks, and a check that the lane and slot outputs hold while no
block passes. Survivor 17 needs a directed case from the model that sets up
the near tie in tile 7's first pair.

What failed or was not checked
------------------------------

- The testbench does not check the enables of the internal stages (see
  above). Only the output registers' gate is checked.
- The top's six survivors are unproved. Their proofs stop at a fixed CPU limit
  of 20 s, which the configuration does not raise.
- The failing run on the mutated copy was made at segment length 6 only.
- The vectors failed in the same cycles as the new check on the mutated copy,
  so no fault was shown that only the new check catches.
- The tile's survivors stand. A testbench of the tile on its own ports and a
  directed case for survivor 17 were not written.
