# Szeged-MLSE

Szeged-MLSE is the maximum-likelihood sequence estimator of one 200G PAM4 lane,
in ASAP7 at 1.125 GHz. Every cycle it takes 96 equalized symbols from the
feed-forward equalizer, runs a four-state Viterbi search over them as a tree of
4x4 min-plus matrix products, and returns 96 hard decisions to the FEC decoder,
with a fixed latency of 20 cycles. It is built as sixteen copies of one
hardened tile (`mlse_tile`, six symbols each) under a top (`mlse_top`) that
keeps the running state metrics and decides the block boundaries.

![Routed top: sixteen tiles in a row between the north and south bands](doc/images/mlse_top.png)

**Status: both levels give SIGNOFF PASS on their whole sign-off runs, each
recorded in `runs/signoff.csv`.** One target of the project's own checks is
still missed: the tile's timing model agrees with flat timing within 33.2 ps,
not 10 ps (see Open items). Each figure below names the run that measured it
and the commit it ran at; the run records are in `runs/`.

## Targets and results

| Target | Limit | Tile | Top | Run, commit |
|---|---|---|---|---|
| Sign-off | SIGNOFF PASS | PASS, 26 checks | PASS, 29 checks | tile-route-3 293c494, top-route-3 7be4fe8 |
| Throughput | at least 106.25 GBd | 106.37 GBd (workload) | | testbench, 7be4fe8 |
| Latency | at most 28 cycles, fixed | 20 cycles for every block | | testbench, 7be4fe8 |
| Results against the model | bit-exact | 9 of 9 cases at segment lengths 6 and 8 | | testbench, 7be4fe8 |
| Setup at SS, 889 ps, 5 % OCV | slack at least 0 | +3.6 ps | +1.2 ps | tile-route-3, top-route-3 |
| Hold at FF (SS) | slack at least 0 | +17.6 ps (+28.0 ps) | +12.8 ps (+31.8 ps) | tile-route-3, top-route-3 |
| Scan shift at SS, 5 ns | slack at least 0 | +3.6 ps setup | +2.17 ns setup | tile-route-3, top-route-3 |
| Clock insertion, skew at SS | tile 170 to 230 ps, 80 ps; top at most 595 ps, 100 ps to every flop | 186.8 to 225.6 ps, 38.8 ps | 482.4 ps, 88.8 ps | tile-route-3, top-route-3 (own clock scripts) |
| SLVT share | at most 25 % a level | 13.0 % | 0.9 % | tile-route-3, top-route-3 |
| Static IR drop | tile 0.5 %, top 2.5 % a rail | VDD 0.35 %, VSS 0.32 % | VDD 2.30 %, VSS 2.46 % | tile-route-3, top-route-3 |
| Power (workload, TT) | | 29.9 mW a tile | 487 mW with the tiles | tile-route-3, top-route-3 |
| Cells | about 460,000 | 24,587 synthesized, 34,291 placed | 2,773 synthesized, 13,200 placed; 396,003 in all levels | tile-route-3, top-route-3 |
| Outline | tile about 5:1 at 57 %; top about 3.5:1, channels at most 8 um | 37.152 x 181.440 um, 4.88:1, 57.0 % at start, 71.0 % routed | 706.726 x 198.910 um, 3.55:1, channels 6.912 um, 79.3 % with the tiles | tile-route-3, top-route-3 |
| Routing | tile M1 to M6; top M1 to M7, power M8, M9 | 0 violations, no DRC marker judged, LVS clean | 0 violations, no DRC marker judged in 284 of 1,420 windows, LVS clean | tile-route-3, top-route-3 |
| Scan | every flop but the synchronizer on a chain | 2 chains of 2,232 | 16 chains of 4,523 to 4,524 through both tile chains, shifted in simulation | tile-route-3, top-route-3 |
| Flat against model timing | within 10 ps | | 33.2 ps at SS, 19.5 ps at FF (missed) | top-route-3 |

## Open items

`signoff/pending` lists what is still open with its figure and cause. Only the
flat timing target is: the worst differences are each tile's own
`scan_out[0]` looped through the top into its `scan_in[1]`, where flat timing
takes off clock pessimism common inside the tile that a Liberty model cannot,
so the model is the pessimistic side. Other tile-boundary paths differ by up
to 17 ps. In shift mode 1,584 tile pins a check are timed only by flat timing,
because the tile's views are written in the functional mode; those paths meet
with 320 ps or more. Three ways of writing the models were tried (run
top-route-3).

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
