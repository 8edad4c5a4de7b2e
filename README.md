# Szeged-MLSE

Szeged-MLSE is the maximum-likelihood sequence estimator of one 200G PAM4 lane,
in ASAP7 at 1.125 GHz. Every cycle it takes 96 equalized symbols from the
feed-forward equalizer, runs a four-state Viterbi search over them as a tree of
4x4 min-plus matrix products, and returns 96 hard decisions to the FEC decoder,
with a fixed latency of 20 cycles. It is built as sixteen copies of one
hardened tile (`mlse_tile`, six symbols each) under a top (`mlse_top`) that
keeps the running state metrics and decides the block boundaries.

![Routed top: sixteen tiles in a row between the north and south bands](doc/images/mlse_top.png)

**Status: not signed off.** The tile `mlse_tile` gives SIGNOFF PASS on its
whole sign-off run. The top `mlse_top` is routed to a GDS but its sign-off
still fails the items listed in `signoff/pending`, so the design as a whole
is not signed off. Each figure below names the run that measured it and the
commit it ran at; the run records are in `runs/`.

## Targets and results

| Target | Limit | Tile | Top | Run, commit |
|---|---|---|---|---|
| Sign-off | SIGNOFF PASS | PASS, 26 checks | not passed | tile-signoff-3 e83aff0, top-route-2 e83aff0 |
| Throughput | at least 106.25 GBd | 106.37 GBd (workload) | | testbench, e83aff0 |
| Latency | at most 28 cycles, fixed | 20 cycles for every block | | testbench, e83aff0 |
| Results against the model | bit-exact | 9 of 9 cases at segment lengths 6 and 8 | | testbench, e83aff0 |
| Setup at SS, 889 ps, 5 % OCV | slack at least 0 | +19.8 ps | -22.4 ps, 6 ends | tile-signoff-3, top-route-2 |
| Hold at FF | slack at least 0 | +8.4 ps | +13.1 ps | tile-signoff-3, top-route-2 |
| Clock insertion, skew at SS | tile 170 to 230 ps, 80 ps; top at most 595 ps, 100 ps | 194.7 to 219.3 ps, 24.6 ps | 462.0 ps, 76.3 ps | tile-route-2 6990e29, top-route-2 |
| SLVT share | at most 25 % a level | 14.7 % | 0.9 % | tile-route-2, top-route-2 |
| Static IR drop | tile 0.5 %, top 2.5 % a rail | 0.29 % | VDD 2.22 %, VSS 2.38 % | tile-signoff-3, top-route-2 |
| Power (workload) | | 28.7 mW a tile | 468 mW with the tiles | tile-signoff-3, top-route-2 |
| Cells | about 460,000 | 24,287 synthesized, 30,559 placed | | tile-route-2 |
| Outline | tile about 5:1 at 57 %; top about 3.5:1, channels at most 8 um | 37.152 x 180.900 um, 4.87:1, 56.9 % | 706.726 x 198.370 um, 3.56:1, 6.912 um | tile-route-2, top-route-2 |
| Routing | tile M1 to M6; top M1 to M7, power M8, M9 | 0 violations, DRC 0, LVS clean | 0 violations, DRC 0, LVS clean | tile-signoff-3, top-route-2 |
| Flat against model timing | within 10 ps | 221 ps at SS on a placed top | | flat timing check, 7a053d6 |

## Open items

Every item that still fails stands in `signoff/pending` with its figure and
cause. The main ones are the top's setup slack, its constraints on tile inputs
that the tied position codes leave unused, and the agreement of the tile's
timing model with flat timing, whose conditions on the position code select
the right arcs but whose delays are still the worst over all positions.

## RTL freeze

The RTL is frozen at commit `2ff5d2a`: the tile signs off with it, and the
testbench reaches every line and branch of it. A later RTL change needs a
reason from a sign-off report, a review or a failing test.

## Using the repository

You need the `signoff` command (the project's sign-off: only SIGNOFF PASS
signs a level off), the design tools named in [tools/README.rst](tools/README.rst),
OpenROAD-flow-scripts with its ASAP7 platform, Verilator and Python 3.

| Command | What it does |
|---|---|
| `make ci` | the tests: function checks of both levels with mutants, the tile through placement with its checks and proof, early constraint checks of both levels |
| `make bench` | the testbench at segment lengths 6 and 8 |
| `make cases` | regenerate the testbench vectors from the model |
| `make checks` | the four-state reset check, and that the top's case analysis of constant tile inputs matches the RTL |
| `make constants` | regenerate that case analysis (`constraints/mlse_top_constants.sdc`) from the RTL |
| `make synth-tile synth-top` | synthesis of each level |
| `make tile-place top-place` | the layout flows through placement |
| `make signoff` | both levels from this checkout to GDS, the sign-off command and the own checks |
| `make views` | the hand-off views (GDS, LEF, Liberty, netlists, SPEF, SDC) into `build/views` |

`bash .ci/run` runs `make ci` from a clean checkout, as continuous integration
does.

## Documents

- doc/specification.rst: the design, its formats, pipeline, floorplan,
  clocking and budgets
- doc/interface.rst: ports, packet format, reset and timing at the ports
- doc/integration.rst: what the chip needs to place, clock, power and test it
- doc/design_review.rst: the review of the plan and what covers each finding
- runs/: the table of runs and a record of each run that decided something
