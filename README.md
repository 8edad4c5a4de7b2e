# Szeged-MLSE

Szeged-MLSE is the maximum-likelihood sequence estimator of one 200G PAM4 lane,
in ASAP7 at 1.125 GHz. Every cycle it takes 96 equalized symbols from the
feed-forward equalizer, runs a four-state Viterbi search over them as a tree of
4x4 min-plus matrix products, and returns 96 hard decisions to the FEC decoder,
with a fixed latency of 20 cycles. It is built as sixteen copies of one
hardened tile (`mlse_tile`, six symbols each) under a top (`mlse_top`) that
keeps the running state metrics and decides the block boundaries.

![Placed top: sixteen tiles in a row between the north and south bands](doc/images/mlse_top_placed.png)

**Status: not signed off.** The design has not yet had a sign-off run with
SIGNOFF PASS at both levels. The table gives what has been measured, by which
run and at which commit; open items are listed below it.

## Targets and results

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Throughput | at least 106.25 GBd | 106.37 GBd | testbench workload, e5998dc |
| Latency | at most 28 cycles, fixed | 20 cycles for every block | testbench, e5998dc |
| Results against the model | bit-exact | 9 of 9 cases, segment lengths 6 and 8 | testbench, 2f8d258 |
| Clock | 889 ps at SS, 5 % OCV | see runs/ | |
| Tile clock insertion, skew | 170 to 230 ps, 80 ps | see runs/ | |
| Top clock insertion, skew | at most 595 ps, 100 ps | see runs/ | |
| SLVT share | at most 25 % a level | tile 14.1 %, top 11.2 % (placed) | tile-placement-1, top-placement-1 |
| Static IR drop | 3 % a rail (tile 0.5, top 2.5) | not run | |
| Cells | about 460,000 | 407,391 synthesized | first synthesis, e5998dc |
| Top outline | about 3.5:1, channels at most 8 um | 713.6 x 200.5 um, 3.56:1, 6.9 um | top-placement-1, aa133e6 |
| Tile outline | about 5:1, 57 % at start | 37.6 x 183.1 um, 56.8 % | tile-placement-1, c0069a0 |
| Flat against model timing | within 10 ps | not run | |

## Open items

The sign-off items that still fail stand in `signoff/pending` with their
figures. The run records in `runs/` give causes and fixes.

## Using the repository

You need the `signoff` command (the project's sign-off: only SIGNOFF PASS
signs a level off), the design tools named in [tools/README.rst](tools/README.rst),
OpenROAD-flow-scripts with its ASAP7 platform, Verilator and Python 3.

| Command | What it does |
|---|---|
| `make ci` | the tests: function checks of both levels with mutants, the tile through placement with its checks and proof, early constraint checks of both levels |
| `make bench` | the testbench at segment lengths 6 and 8 |
| `make cases` | regenerate the testbench vectors from the model |
| `make checks` | the four-state reset check |
| `make synth-tile synth-top` | synthesis of each level |
| `make tile-place top-place` | the layout flows through placement |

`bash .ci/run` runs `make ci` from a clean checkout, as continuous integration
does.

## Documents

- doc/specification.rst: the design, its formats, pipeline, floorplan,
  clocking and budgets
- doc/interface.rst: ports, packet format, reset and timing at the ports
- doc/integration.rst: what the chip needs to place, clock, power and test it
- doc/design_review.rst: the review of the plan and what covers each finding
- runs/: the table of runs and a record of each run that decided something
