# Szeged-MLSE

Szeged-MLSE is the maximum-likelihood sequence estimator of one 200G PAM4 lane,
in ASAP7 at 1.125 GHz. Every cycle it takes 96 equalized symbols from the
feed-forward equalizer, runs a four-state Viterbi search over them as a tree of
4x4 min-plus matrix products, and returns 96 hard decisions to the FEC decoder,
with a fixed latency of 20 cycles. It is built as sixteen copies of one
hardened tile (`mlse_tile`, six symbols each) under a top (`mlse_top`) that
keeps the running state metrics and decides the block boundaries.

![Routed top: sixteen tiles in a row between the north and south bands](doc/images/mlse_top.png)

**Status: release 1.0 is commit `45edf7f`. Both levels give SIGNOFF PASS on
their whole sign-off runs in one `make signoff` from a clean clone (run
release-3), recorded in `runs/signoff.csv`. The design is signed off at both
levels by the sign-off command; one target of the project's own checks is
still missed.** The tile's timing models agree with flat timing within 10 ps
on every tile-boundary path except `scan_en` into the tiles in shift (11.4 ps,
the model pessimistic), and they are the optimistic side by up to 7.0 ps on
some paths (see Closed and open). Under the sign-off's release bars
(`--release`) the tile passes and the top fails only its record check, because
that run compared with the figures recorded before the release run. The
picture and every figure below come from the release run unless another run
is named; the records are in `runs/`.

## Targets and results

| Target | Limit | Tile | Top | Run |
|---|---|---|---|---|
| Sign-off | SIGNOFF PASS | PASS, 27 checks | PASS, 29 checks | release-3 |
| Throughput | at least 106.25 GBd | 106.37 GBd (workload) | | release-3 (testbench) |
| Latency | at most 28 cycles, fixed | 20 cycles for every block | | release-3 (testbench) |
| Results against the model | bit-exact | 9 of 9 cases at segment lengths 6 and 8 | | make bench at 136401e; release-3 (sign-off bench) |
| Setup at SS, 889 ps, 5 % OCV | slack at least 0 | +3.6 ps | +10.1 ps | release-3 |
| Hold at FF (SS) | slack at least 0 | +17.6 ps (+28.0 ps) | +16.6 ps (+44.9 ps) | release-3 |
| Scan shift at SS, 5 ns | slack at least 0 | +3.6 ps setup | +871.3 ps setup | release-3 |
| Clock insertion, skew at SS | tile 170 to 230 ps, 80 ps; top at most 595 ps, 100 ps to every flop | 186.8 to 225.6 ps, 38.8 ps | 466.2 ps, 88.3 ps | release-3 (own clock scripts) |
| SLVT share | at most 25 % a level | 13.0 % | 0.8 % | release-3 |
| Static IR drop | tile 0.5 %, top 2.5 % a rail | VDD 0.35 %, VSS 0.32 % | VDD 2.07 %, VSS 2.23 % | release-3 |
| Power (workload, TT) | | 29.9 mW a tile | 487 mW with the tiles | release-3 |
| Cells | about 460,000 | 24,587 synthesized, 34,291 placed | 2,745 synthesized, 13,694 placed; 396,137 synthesized in all levels | release-3 |
| Outline | tile about 5:1 at 57 %; top about 3.5:1, channels at most 8 um | 37.152 x 181.440 um fixed, 4.88:1, 57.0 % at start, 71.0 % routed | 706.726 x 198.910 um fixed, 3.55:1, channels 6.912 um, 79.3 % with the tiles | release-3 |
| Routing | tile M1 to M6; top M1 to M7, power M8, M9 | 0 violations, DRC and LVS pass | 0 violations, DRC pass on 284 of 1,420 sampled windows, LVS pass | release-3 |
| Scan | every flop but the synchronizer on a chain | 2 chains of 2,232 | 16 chains of 4,523 to 4,524, the top's flops between each tile's two chains, shifted in simulation | release-3 |
| Flat against model timing | within 10 ps, model never optimistic | | within 8.6 ps but `scan_en` in shift (11.4 ps); optimistic by up to 7.0 ps (missed) | release-3, tile-models-1 |

## Closed and open

Closed in this release: fixed outlines of both levels, checked at every
floorplan; tile models written in both modes and holding the top's constant
inputs at each position; scan chains stitched so that no scan path leaves a
tile and comes back into it; stand-alone hand-off constraints; the hand-off
views read back as an integrator would (runs views-1 and release-3).

`signoff/pending` lists what is still open with its figure and cause. Only
the flat timing target is: lanes, slots and scan ports agree within 8.6 ps
and `scan_en` into the tiles in shift within 11.4 ps (the model pessimistic),
but on a few hundred pins a check the model is the optimistic side, by up to
7.0 ps (`scan_en` into the tiles in shift, hold at SS), 6.0 ps on lanes and
4.4 ps on slots. On the worst lane, the model writer gives a setup
arc 6.0 ps below the same path timed in the same session (run tile-models-1).
The flow's own timing reads paths that count from the reference register up
to 37 ps worse than the sign-off's timer, which no setting of the router's
timer changes (run flow-timing-1). Mutant survivors on clock-gate enables and
slot selects remain, and the top's are unproved (run mutants-2).

## Release

`make signoff` ran from a clean clone of `45edf7f` with an empty build folder
and `SIGNOFF_ARGS=--record` (run release-3): both levels to GDS, both whole
sign-off runs, the own checks and the hand-off views, in 150 minutes. Every step
passed except the flat timing check (the pending item). The tile and the top
were rebuilt identical to the layouts built stage by stage (same DEF
checksums). The first try (release-2, at `67a7315`) stopped in the top's
sign-off, whose equivalence and drop checks failed; the fixes are in
`45edf7f`. `signoff run --release` gave SIGNOFF PASS (28 checks) for the tile
and SIGNOFF FAIL for the top, with 29 checks passed and only `record` failed,
since it compared the release layout with the figures of run top-route-3.

## RTL freeze

The RTL is frozen at commit `2ff5d2a`: the tile signs off with it, and the
testbench reaches every line and branch of it. A later RTL change needs a
reason from a sign-off report, a review or a failing test.

## Using the repository

You need the `signoff` command (the project's sign-off: only SIGNOFF PASS
signs a level off), the design tools named in [tools/README.rst](tools/README.rst),
OpenROAD-flow-scripts with its ASAP7 platform, OpenROAD, KLayout's Python
module, Verilator and Python 3.

| Command | What it does |
|---|---|
| `make ci` | the tests: function checks of both levels with mutants, the tile through placement with its checks and proof, early constraint checks of both levels |
| `make bench` | the testbench at segment lengths 6 and 8 |
| `make cases` | regenerate the testbench vectors from the model |
| `make checks` | the four-state reset check, and that the top's case analysis of constant tile inputs matches the RTL |
| `make constants` | regenerate that case analysis (`constraints/mlse_top_constants.sdc`) from the RTL |
| `make synth-tile synth-top` | synthesis of each level |
| `make tile-place top-place` | the layout flows through placement |
| `make layout-tile layout-top` | each level to GDS, the tile with its views for the top |
| `make signoff` | both levels from this checkout to GDS, the sign-off command, the own checks and the hand-off views (`SIGNOFF_ARGS=--record` renews `runs/signoff.csv`) |
| `make views` | the hand-off views (GDS, LEF, Liberty, netlists, SPEF, stand-alone SDC) into `build/views` |
| `make views-check` | read the hand-off views back as an integrator would |
| `make flat-timing` | the tile models against flat timing on the routed top |

`bash .ci/run` runs `make ci` from a clean checkout, as continuous integration
does.

## Documents

- doc/specification.rst: the design, its formats, pipeline, size, floorplan,
  clocking and budgets
- doc/interface.rst: ports, packet format, reset and timing at the ports
- doc/integration.rst: what the chip needs to place, clock, power and test it,
  and the hand-off views
- doc/design_review.rst: the review of the plan and what covers each finding
- runs/: the table of runs and a record of each run that decided something
- tools/README.rst: the design tools, their versions and which runs each step
