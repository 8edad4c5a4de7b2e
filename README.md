# Szeged-MLSE

Szeged-MLSE is the maximum-likelihood sequence estimator of one 200G PAM4 lane,
in ASAP7 at 1.125 GHz. Every cycle it takes 96 equalized symbols from the
feed-forward equalizer, runs a four-state Viterbi search over them as a tree of
4x4 min-plus matrix products, and returns 96 hard decisions to the FEC decoder,
with a fixed latency of 20 cycles. It is built as sixteen copies of one
hardened tile (`mlse_tile`, six symbols each) under a top (`mlse_top`) that
keeps the running state metrics and decides the block boundaries.

![Routed top of release 1.5 (run release-10): sixteen tiles in a row between the north and south bands, the clock and test pins at the middle of the north edge](doc/images/mlse_top.png)

The routed tile coloured by RTL unit, with its hold buffers in red, is in
[doc/images/mlse_tile_units.png](doc/images/mlse_tile_units.png) for releases
1.1 and 1.2 (one layout) and [doc/images/mlse_tile_units_1_0.png](doc/images/mlse_tile_units_1_0.png)
for release 1.0 (`make tile-unit-picture`; the legend's counts are in the CSV
beside each picture).

**Status: release 1.5 is commit `01fc513`, the design of `f1db0a7` with the
figures of its release run recorded. It puts the top's test pins at the middle of the north
edge, as the requirements ask (Targets, Top outline): `scan_in` and
`scan_out` now stand beside `clk` and `scan_en`, from 349.932 to 356.844 um,
where release 1.4 had each chain's pair above its tile along the whole edge.
The top is laid out again, and the ECO's top and the spare top are built on
it by the same scripted stages as before; the tile and the spare tile are
release 1.2's and release 1.4's layouts, to the same DEFs. In func the scan
ports take 1 ps of input and output delay in place of the project's own
400 ps, and the flow keeps 35 ps of hold margin at the tiles' `cfg_level`
pins, so that the configuration broadcast still changes no sooner than the
tile's constraints assume (design review T1; run top-route-5). `make signoff`
now starts each top's sign-off only after its tile's has ended (T2). One
`make signoff` from a clean clone of `f1db0a7` (run release-10, 158
minutes) built every level and gave SIGNOFF PASS for all five
configurations: the tile (27 checks), the top (29), the ECO's top (30),
the spare tile (28) and the spare top (30). `signoff run --release` from a
clean clone of `01fc513` beside the lock, after building the layouts there
again to the same five DEFs, gave SIGNOFF PASS for the spare tile (29 checks)
and then, after the tile's had ended, for the spare top (31 checks). The
hand-off views are the spare tile's and the spare
top's (`make spares-views`). One target of the project's own checks is still
missed, at every top (flat against model timing).**

Release 1.4 is commit `359d8e8`, the design of `d46fd45` with the
figures of its release run recorded. Release 1.4 adds spare cells to release
1.2's routed tile and release 1.3's routed top as a base-layer change on each
routed database (`mlse_tile_spares`, `mlse_top_spares`; specification, Spare
cells), so that a fix found after the base masks are cut can be made in metal
only: 24 clusters of 15 cells (360) in the tile and 36 (540) in the top, with
no logic, port, pin, clock or scan connection changed. Its hand-off views are
the spare tile's and the spare top's (`make spares-views`, into
`build/views-spares`, spare lists included), and releases 1.2 and 1.3
built from the same checkout to the same DEFs and were signed off beside it.
One `make signoff` from a clean clone of `045e536` (run release-9, 155
minutes) built every level and gave SIGNOFF PASS for the tile, the frozen
top, the ECO's top and the spare tile; the spare top's sign-off failed there
on a fault of its configuration (its levels check found release 1.2's tile
run; design review SP8) and passed when run again on `d46fd45` with the
spare tile's report named. `signoff run --release` from a clean clone of
`359d8e8` gave SIGNOFF PASS for the spare tile (29 checks) and, run after
the tile's, for the spare top (31 checks). The spares' tie
nets were the only nets rerouted (24 and 36), every layer from M4 up was kept,
and every timing and clock figure stayed within 1 ps of release 1.3's.

Release 1.3 is commit `6f32571`, the design of `75c5499` with the
figures of its release run recorded. Release 1.3 is release 1.2's tile and
functional ECO 1 on release 1.2's routed top (`mlse_top_eco1`), which lets the
equalizer's configuration stream choose level indices or Gray code for
`fec_data` (the output mapping packet, on the Interface page). One `make
signoff` from a clean clone of `75c5499` (run release-8) gave SIGNOFF PASS
for the tile, the frozen top and the ECO's top, and `signoff run --release`
from a clean clone of `6f32571` gave SIGNOFF PASS at all three (tile 27
checks, frozen top 29, ECO's top 30). The hand-off top of release 1.3 was
the ECO's (`build/views-mlse_top_eco1`); release 1.2's top built from
the same checkout, to the same DEF, and was signed off beside it. The ECO added
399 cells to the routed top (target at most 500) and moved, removed or
resized none; the tile's and release 1.2's top's DEFs came out identical to
release 1.2's. Release 1.1 removed most of release 1.0's hold buffers:
the whole block places 469,720 cells in release 1.3 against 562,350 in 1.0,
2 % above the requirements' estimate of about 460,000. Release 1.2 writes the
tile's timing models with their setup and hold arcs raised to the direct
timing of the tile, which the model writer had left up to 10.3 ps low (run
tile-models-2). The models agree with flat timing within 10 ps on every
tile-boundary path but one lane's setup at FF in shift (10.1 ps, the model
pessimistic), and they are the optimistic side by up to 6.5 ps on some paths,
against 10.2 ps in release 1.1 and 7.0 ps in release 1.0 (see Closed and
open); the ECO leaves those figures as they were. The pictures and every
figure below come from the release runs unless another run is named; the
records are in `runs/`.

![The ECO's routed top of release 1.5 (run release-10): the ECO's cells in red, its registers in blue](doc/images/mlse_top_eco1.png)

![Spare tile of releases 1.4 and 1.5 (runs release-9 and release-10, one layout): the spares marked, spare flops in blue](doc/images/mlse_tile_spares.png)

![Spare top of release 1.5 (run release-10): the spares marked, spare flops in blue](doc/images/mlse_top_spares.png)

## Targets and results

Release 1.0 is commit `45edf7f` (run release-3), release 1.1 commit `4f67789`
(run release-6), release 1.2 commit `99b5f7a` (run release-7) and release 1.3
commit `6f32571` (run release-8), release 1.4 commit `359d8e8` (run
release-9) and release 1.5 commit `01fc513` (run release-10). Releases 1.1, 1.2 and 1.3 have the same tile
layout (the same DEF), so the tile's sign-off figures are the same; release
1.2 changes the tile's timing models and the top laid out on them, and
release 1.3's top is release 1.2's with the ECO's cells added. Release 1.3's
run signed off release 1.2's top again, to the same figures (run release-8).
The Top 1.3 column is the ECO's top, judged on the top's limits; its
throughput and latency come from the workload run of the patched testbench
with the code switched in mid-stream. The 1.4 columns are the spare tile and
the spare top, judged on the tile's and the top's limits (run release-9; the
spare top's sign-off figures from its second run there). Release 1.5's spare
tile is release 1.4's layout with the same figures (run release-10), and the
Top 1.5 column is its spare top, the hand-off, built on the top laid out
again with its test pins at the middle of the north edge (run release-10).
The top beneath it places 652 more cells than release 1.2's top (11,221
against 10,569), mostly hold buffers on the configuration broadcast (run
top-route-5); release 1.5's hold buffers were not counted by class.

| Target | Limit | Tile 1.0 | Tile 1.1 to 1.3 | Top 1.0 | Top 1.1 | Top 1.2 (and frozen in 1.3) | Top 1.3 (ECO) | Tile 1.4 and 1.5 (spares) | Top 1.4 (spares) | Top 1.5 (spares, test pins in the middle) |
|---|---|---|---|---|---|---|---|---|---|---|
| Sign-off | SIGNOFF PASS | PASS, 27 checks | PASS, 26 checks | PASS, 29 checks | PASS, 28 checks | PASS, 28 checks | PASS, 29 checks | PASS, 28 checks | PASS, 30 checks | PASS, 30 checks |
| Release bars (`--release`) | SIGNOFF PASS | PASS, 28 checks | 1.1: PASS, 27 checks; 1.2: PASS, 27 checks; 1.3: PASS, 27 checks | FAIL, record only | PASS, 29 checks | 1.2: PASS, 29 checks; 1.3: PASS, 29 checks | PASS, 30 checks | PASS, 29 checks | PASS, 31 checks (a first run, started beside the tile's, failed: its power, IR and levels checks found no tile report yet) | PASS, 31 checks |
| Throughput | at least 106.25 GBd | 106.37 GBd (workload) | 106.37 GBd | | | | 106.37 GBd in both codes | 106.37 GBd | 106.37 GBd | 106.37 GBd |
| Latency | at most 28 cycles, fixed | 20 cycles | 20 cycles | | | | 20 cycles in both codes | 20 cycles | 20 cycles | 20 cycles |
| Setup at SS (FF), 889 ps, 5 % OCV | slack at least 0 | +3.6 ps (+69.6 ps) | +7.7 ps (+68.8 ps) | +10.1 ps (+214.1 ps) | +40.0 ps (+245.2 ps) | +57.6 ps (+245.1 ps) | +33.2 ps (+242.7 ps) | +7.7 ps (+68.8 ps) | +33.2 ps (+242.7 ps) | +23.4 ps (+225.9 ps) |
| Hold at FF (SS) | slack at least 0 | +17.6 ps (+28.0 ps) | +5.4 ps (+21.1 ps) | +16.6 ps (+44.9 ps) | +9.4 ps (+36.7 ps) | +6.1 ps (+40.5 ps) | +7.8 ps (+38.6 ps) | +5.4 ps (+21.1 ps) | +7.8 ps (+38.6 ps) | +9.4 ps (+45.6 ps) |
| Scan shift at SS, 5 ns | slack at least 0 | +3.6 ps setup | +7.7 ps setup | +871.3 ps setup | +847.4 ps setup | +872.1 ps setup | +871.6 ps setup | +7.7 ps setup | +871.6 ps setup | +825.5 ps setup |
| Clock insertion, skew at SS | tile 170 to 230 ps, 80 ps; top at most 595 ps, 100 ps to every flop | 186.8 to 225.6 ps, 38.8 ps | 180.5 to 223.2 ps, 42.7 ps | 466.2 ps, 88.3 ps | 450.8 ps, 84.8 ps | 451.6 ps, 87.8 ps | 452.7 ps, 88.3 ps | 180.5 to 223.2 ps, 42.7 ps | 452.7 ps, 88.3 ps | 467.2 ps, 83.6 ps |
| SLVT share | at most 25 % a level | 13.0 % | 17.4 % | 0.8 % | 2.5 % | 0.9 % | 0.9 % | 17.2 % | 0.8 % | 1.7 % |
| Static IR drop | tile 0.5 %, top 2.5 % a rail | VDD 0.35 %, VSS 0.32 % | VDD 0.39 %, VSS 0.30 % | VDD 2.07 %, VSS 2.23 % | VDD 1.96 %, VSS 2.12 % | VDD 2.06 %, VSS 2.23 % | VDD 2.12 %, VSS 2.29 % | at most 0.39 % | at most 2.29 % (VSS) | VDD 2.14 %, VSS 2.29 % |
| Power (workload, TT) | lower than release 1.0 | 29.9 mW | 28.0 mW | 487.5 mW with the tiles | 454.5 mW with the tiles | 454.4 mW with the tiles | 454.6 mW with the tiles (release 1.2 within 1 %) | 28.0 mW (+0.007 %) | 454.6 mW with the tiles (+0.007 %) | 454.7 mW with the tiles |
| Placed cells | whole block at most 506,000 (estimate about 460,000) | 34,291 | 28,672 | 13,694; block 562,350 | 10,669; block 469,421 | 10,569; block 469,321 | 10,968 (399 added); block 469,720 | 29,032 (360 spares) | 11,508 (540 spares); block 476,020 | 12,175 (540 spares); block 476,687 |
| Hold buffers | | 6,548 | 910 | 5,488 | 3,236 | 3,157 | 3,157 and 7 added | 910 | 3,157 and 7 added | not counted |
| Synthesized cells | | 24,587 | 24,587 | 2,745 | 2,745 | 2,745 | 3,030 | 24,587 | 3,030 | 3,020 |
| Outline | tile about 5:1 at 57 %; top about 3.5:1, channels at most 8 um | 37.152 x 181.440 um, 57.0 % at start | same, 64.3 % placed | 706.726 x 198.910 um, channels 6.912 um | same | same | same, ports, pins and placement frozen | same, ports, pins and placement frozen | same, frozen | same, frozen against the ECO's top of release 1.5 |
| Routing | tile M1 to M6; top M1 to M7, power M8, M9 | 0 violations, DRC and LVS pass | 0 violations, DRC and LVS pass | 0 violations, DRC pass on 284 of 1,420 windows, LVS pass | same | same | 0 violations, DRC pass on 284 of 1,420 windows, LVS pass | 0 violations, DRC and LVS pass; layers from M4 up kept | 0 violations, DRC pass on 284 of 1,420 windows, LVS pass; layers from M4 up kept | 0 violations, DRC pass on 284 of 1,420 windows, LVS pass; layers from M4 up kept |
| Scan | every flop but the synchronizer (and, from release 1.4, the spares) on a chain | 2 chains of 2,232 | 2 chains of 2,232, along the clock tree | 16 chains of 4,523 to 4,524 | same, shifted in simulation | same, shifted in simulation | 16 chains of 4,523 to 4,542, shifted in simulation | 2 chains of 2,232; the 24 spare flops on none | 16 chains as release 1.3, shifted in simulation; the 36 spare flops on none | 16 chains of 4,523 to 4,541, shifted in simulation; the 36 spare flops on none |
| Flat against model timing | within 10 ps, model never optimistic | | | within 8.6 ps but `scan_en` (11.4 ps); optimistic by up to 7.0 ps (missed) | within 10 ps but lanes' setup at SS (10.2 ps); optimistic by up to 10.2 ps (missed) | within 10 ps but one lane's setup at FF in shift (10.1 ps, the model pessimistic); optimistic by up to 6.5 ps (missed) | the same as release 1.2 (missed) | | the same as release 1.2 (missed) | the same classes; optimistic by up to 6.5 ps (missed) |

The clock figures come from the own clock scripts, the rest from the
sign-off. The hold buffers are counted by `make tile-hold-breakdown` and
`make top-hold-breakdown` (runs hold-1 and release-7), the placed cells by the sign-off's
placement check, without fill, taps and decaps, and the block counts sixteen
tiles and the top.

## Closed and open

Closed in release 1.5: the top's test pins stand at the middle of the north
edge, as the requirements ask (design review T1; run top-route-5), and `make
signoff` starts each top's sign-off only after its tile's has ended (T2). The
own floorplan check now covers the top's clock and test pins at every top and
fails on release 1.4's top. No ECO script or patch became unneeded: the ECO's
and the spare stages run on the new top as they ran on release 1.2's.

Closed in release 1.3: the output mapping (functional ECO 1). The RTL,
model, vector and testbench changes are patches in `eco/eco1/` that `make
eco1-src` applies to a copy of the sources under `build/`, and the ECO is a
set of scripted stages on the frozen routed top (`make layout-top-eco1`;
specification, Functional ECO 1). Its sign-off configuration
(`signoff/mlse_top_eco1.toml`) takes the top's limits, keeps ports, pins, pin
order, outline and placement of the frozen top, proves the final netlist
equal to the patched RTL and bounds the cells added at 500. Design review
rows E1 to E7 give what covers each finding (runs eco1-1 and release-8). The
worst setup path of the ECO's top is the internal reset into tile 0, at
+33.2 ps against +73.1 ps on the frozen top: the code register's reset reads
the internal reset register's output directly and slows it by about 23 ps.

Closed in release 1.2: the tile's timing models. The model writer does not
take every arc of the kit's full adder from `CON` to `SN`, and its data-slew
term comes out low, so some setup and hold arcs of the lanes were up to
10.3 ps below the same checks timed directly. Each session of the view
writer now times every data input's checks on the model's slew grid and
raises the model to that timing (`flow/mlse_tile/model_arcs.tcl`,
`scripts/model_arcs.py`; design review S11, run tile-models-2).

Closed in release 1.1: hold buffers cut at their causes (run hold-1). The
tile's chains are stitched again after the clock tree, leaf by leaf (design
review S9). Hold repair mends only misses on the tree, aims 3 ps on the
global route and 2 ps on the routed layout, where release 1.0 aimed 10 and
20 ps. The tile's minimum input delays follow the earliest changes that the
top gives (design review S10, and `make input-arrivals`). The top's hold
repair may take the kit's delay cells, which halved the buffers on `eq_data`.

`signoff/pending` lists what is still open with its figure and cause. Only
the flat timing target is, at all three tops (rows `flat_timing`,
`flat_timing_eco1` and `flat_timing_spares`, with the same worst figures,
since the ECO and the spares leave the tiles' boundary nets as they were):
one lane's setup at FF in shift differs by 10.1 ps (the model pessimistic),
and on a few hundred pins a check the model is the optimistic side, by up to
6.5 ps on lanes in hold, 4.3 ps on slots in hold and 2.8 ps in setup (run
release-10). What remains comes from the tile's boundary nets:
the top times a boundary net to the tile pin with the pin's capacitance
lumped and the model goes on from the slew there, while flat timing times
the top's wire and the tile's inner wire as one net; a lane that passes ten
tiles gathers 0.6 ps a crossing (run tile-models-2).
The flow's own timing reads paths that count from the reference register
differently from the sign-off's timer (run flow-timing-1); for the top's
`eq_*` inputs the top's repairs launch them 15 ps later to cover it (run
release-5). Mutant survivors on clock-gate enables and slot selects remain,
and the top's are unproved (run mutants-2).

## Release

Release 1.5 (run release-10): `make signoff` ran from a clean clone of
`f1db0a7` with an empty build folder and `SIGNOFF_ARGS=--record`, beside the
lock. It built the tile, the top, the ECO's top, the spare tile with its
views and the spare top; checked the tile's DEF against release 1.2's
checksum (`e1226f89`) and the top's and the ECO's top's against release
1.5's (`c44afe47`, `4e778576`); signed off all five configurations, each
top's after its tile's had ended; and ran the own checks and hand-off views
of every top, in 158 minutes (9,503 s) on 15 cores. 48 steps passed;
the three flat timing checks miss as the pending items say. The new pin
check passed on all three tops and failed, as it must, on the copy with
`scan_in[0]` moved back above tile 0. The record commit `01fc513` is release
1.5. `signoff run --release` of the spare tile and then of the spare top from
a clean clone of `01fc513` beside the lock, with the layouts built there to
the same five DEFs: SIGNOFF PASS, 29 checks (1,126 s) and 31 checks (4,058 s),
the records compared and passed.

Release 1.4 (run release-9): `make signoff` ran from a clean clone of
`045e536` with an empty build folder and `SIGNOFF_ARGS=--record`, beside the
lock. It built the tile, release 1.2's top, the ECO's top, the spare tile
with its views and the spare top; checked that the three earlier DEFs are
releases 1.2's and 1.3's (tile `e1226f89`, top `5dbb58b0`, ECO top
`d1e11156`); signed off all five configurations side by side within the
machine's cores and memory; and ran the own checks and hand-off views of
every top, in 155 minutes (9,318 s) on 15 cores. 42 steps passed; the three
flat timing checks miss as the pending items say, and the spare top's
sign-off failed its levels check and, with it, the power goal (design review
SP8). With the spare tile's report named (`d46fd45`), the spare top's
sign-off ran again with `--record` on the release run's layouts and gave
SIGNOFF PASS (30 checks). The record commit `359d8e8` is release 1.4.
`signoff run --release` of the spare tile and the spare top from a clean
clone of `359d8e8` beside the lock, after building the layouts there again
to identical DEFs: the spare tile SIGNOFF PASS (29 checks, record compared
and passed); the spare top SIGNOFF FAIL, because both runs were started side
by side and the top's power, IR and levels checks, at 292 s, found no report
of the spare tile's run yet (it ended at 1,020 s), so goals and record missed
the power figure. Every other check of the top passed, DRC, LVS and mutants
included. Both ran again in order from another clean clone of `359d8e8`
beside the lock, with the layouts built there to the same five DEFs: the
spare tile SIGNOFF PASS (29 checks, 1,216 s), then the spare top SIGNOFF
PASS (31 checks, 3,722 s; power 454.62 mW, setup +33.2 ps, hold +7.8 ps;
run release-9).

Release 1.3 (run release-8): `make signoff` ran from a clean clone of
`75c5499` with an empty build folder and `SIGNOFF_ARGS=--record`. It built
the tile, release 1.2's top and the ECO's top to GDS, checked that the frozen
DEFs are release 1.2's (tile `e1226f89`, top `5dbb58b0`), ran the three whole
sign-off runs, the own checks on both tops and the equivalence of the ECO's
netlist, and built the hand-off views of both tops, in 236 minutes. Every
step passed but the flat timing checks of both tops (the pending items); the
ECO's check also showed four false misses on the scan ports, a fault of the
check that was corrected after the run (review row E7, run release-8). With the
record committed (`6f32571`), `signoff run --release` from a clean clone of
that commit, after building the three layouts there again to identical DEFs,
gave SIGNOFF PASS for the tile (27 checks), the frozen top (29) and the
ECO's top (30), the record checks included (run release-8).

Release 1.2 (`99b5f7a`, run release-7), release 1.1 (`4f67789`, run
release-6) and release 1.0 (`45edf7f`, run release-3) stay recorded in
`runs/`.

## RTL freeze

The RTL is frozen at commit `2ff5d2a`: the tile signs off with it, and the
testbench reaches every line and branch of it. A later RTL change needs a
reason from a sign-off report, a review or a failing test. Release 1.3 leaves
the frozen RTL as it is: its change is the patch `eco/eco1/rtl.patch`, which
make applies to a copy.

## Using the repository

You need the `signoff` command (the project's sign-off: only SIGNOFF PASS
signs a level off), the design tools named in [tools/README.rst](tools/README.rst),
OpenROAD-flow-scripts with its ASAP7 platform, OpenROAD, KLayout's Python
module, Verilator and Python 3.

| Command | What it does |
|---|---|
| `make ci` | the tests: function checks of both levels and of the ECO's patched copy with mutants and coverage, the tile through placement with its checks and proof, early constraint checks of both levels |
| `make bench` | the testbench at segment lengths 6 and 8 |
| `make cases` | regenerate the testbench vectors from the model |
| `make checks` | the four-state reset check, and that the top's case analysis of constant tile inputs matches the RTL |
| `make constants` | regenerate that case analysis (`constraints/mlse_top_constants.sdc`) from the RTL |
| `make synth-tile synth-top` | synthesis of each level |
| `make tile-place top-place` | the layout flows through placement |
| `make layout-tile layout-top` | each level to GDS, the tile with its views for the top |
| `make signoff` | the tile, the top, the ECO's top, the spare tile and the spare top from this checkout to GDS, the DEFs' checksums, the sign-off command on all five, each top's after its tile's has ended, the ECO's equivalence, the own checks on every top and the hand-off views of each (`SIGNOFF_ARGS=--record` renews `runs/signoff.csv`; `SIGNOFF_CORES` bounds the cores) |
| `make spares-tile spares-top` | the spare stages on the routed tile and on the ECO's routed top: fill out, spares placed and tied, tie nets routed with every other net held, fill, GDS |
| `make spares-tile-views spares-models` | the spare tile's views, and every arc of its models against release 1.2's within 1 ps |
| `make spares-check spares-check-faults` | the spares' clusters, mix and reach at each level, and the own checks on copies with one spare input cut, which must fail |
| `make spares-views spares-views-check` | the spare tile's and spare top's hand-off views, spare lists included, into `build/views-spares`, and reading them back |
| `make merged-tile-check` | the tile inside each top's GDS against the tile's own GDS |
| `make eco1-src` | the patched copy of the RTL, model, vectors and testbench in `build/mlse_top_eco1/src` |
| `make layout-top-eco1` | functional ECO 1 on the routed top: synthesis of the patched RTL, cone list, insertion, repair, fill, GDS in `build/mlse_top_eco1` |
| `make eco1-views eco1-views-check` | the ECO's hand-off views into `build/views-mlse_top_eco1`, and reading them back |
| `make eco1-picture` | the routed top with the ECO's cells marked |
| `make frozen-defs` | the tile's DEF against release 1.2's checksum, and the top's and the ECO's top's against release 1.5's |
| `make top-check eco1-top-check spares-top-check` | each top's clock and test pins at the middle of the north edge, above tiles 7 and 8 |
| `make top-check-fault` | the same check on a copy of the top with `scan_in[0]` above tile 0, which must fail |
| `make views` | the hand-off views (GDS, LEF, Liberty, netlists, SPEF, stand-alone SDC) into `build/views` |
| `make views-check` | read the hand-off views back as an integrator would |
| `make flat-timing` | the tile models against flat timing on the routed top |
| `make input-arrivals` | the earliest changes at the tile's inputs in the routed top, against the tile's minimum input delays |
| `make tile-hold-breakdown top-hold-breakdown` | each level's hold buffers by repair step and class, with delay and power at TT (after a whole sign-off run) |
| `make tile-unit-picture` | the routed tile coloured by RTL unit, with its hold buffers marked |

`bash .ci/run` runs `make ci` from a clean checkout, as continuous integration
does. CI does not lay out or sign off a routed level: it leaves to `make
signoff` the tile's, the frozen top's, the ECO's and the spare levels'
layouts, the five whole sign-off runs with DRC, LVS, IR drop, power and gate-level simulation, the
ECO's equivalence check, the own checks on the routed layouts (clock, SLVT,
scan shift simulation, input arrivals, flat timing, floorplan rules and the
tops' pin places) and the
hand-off views.

A release commit is checked with `signoff run signoff/LEVEL.toml --release`
from a clean clone of it, once its layouts are built there. A top's power,
IR and levels checks read its tile's finished sign-off report (the spare
top's read `build/signoff/mlse_tile_spares/report.json`), so run the tile's
configuration first and the top's after it has ended, never side by side.

## Documents

- doc/specification.rst: the design, its formats, pipeline, size, floorplan,
  clocking and budgets
- doc/interface.rst: ports, packet format, reset and timing at the ports
- doc/integration.rst: what the chip needs to place, clock, power and test it,
  and the hand-off views
- doc/design_review.rst: the review of the plan and what covers each finding
- runs/: the table of runs and a record of each run that decided something
- tools/README.rst: the design tools, their versions and which runs each step
