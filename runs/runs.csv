run,commit,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,note
tile-placement-1,c0069a0,mlse_tile,place,-14.4,-10513.8,,,,4032.2,SS func; ideal clock; 14.1% SLVT; shift +644.8
tile-placement-1,c0069a0,mlse_tile,cts,-49.1,-41443.2,3.4,,,,SS func on estimates; hold at FF; 3116 hold buffers
tile-placement-1,c0069a0,mlse_tile,grt,-50.7,,,3,,,both corners in one session; overflow on M3 before repair
tile-placement-1,c0069a0,mlse_tile,route,-26.5,-19542.5,-6.4,,0,4376.4,SS func extracted; only the 852 pass-through outputs fail; hold at FF
top-placement-1,aa133e6,mlse_top,place,72.4,0.0,,,,677.1,SS func with the position-code cuts; as constrained -591.7; shift +898.3; 11.2% SLVT
tile-route-2,6990e29,mlse_tile,place,38.4,0.0,,,,3737.0,SS func; ideal clock; 14.0% SLVT; shift +584.5
tile-route-2,6990e29,mlse_tile,cts,2.4,0.0,4.9,,,,SS func on estimates; hold at FF; M5 trunk and 27 gate copies; 2590 hold buffers
tile-route-2,6990e29,mlse_tile,grt,-1.6,-1.6,10.2,2,,,SS func on global-route estimates; 693 hold buffers; 2 gcell edges over by 2 tracks
tile-route-2,6990e29,mlse_tile,route,5.6,0.0,8.7,,0,4342.4,SS func extracted; shift +526.2; 14.7% SLVT; clock 194.7 to 219.3 ps at SS; skew 24.6 ps
tile-route-2,6990e29,mlse_tile,signoff,19.8,0.0,8.4,,0,4342.4,whole sign-off; only record fails; static drop 0.29%; clock mean 208.9 ps at SS
top-route-2,e83aff0,mlse_top,place,-60.2,-707.5,-6.8,,,,SS func router timer; ideal clock takes the tiles' min insertion off captures; shift +825.4; scan stitched
top-route-2,e83aff0,mlse_top,cts,-51.6,-759.7,10.7,,,,SS func; hold at FF; tile tree and 3 delay buffers; 37 of 39 failing ends are level 2 lanes
top-route-2,e83aff0,mlse_top,grt,-52.0,-767.9,10.9,2,,,overflow 2 gcell edges by 2 tracks; hold at FF
top-route-2,e83aff0,mlse_top,route,-53.6,-810.8,12.8,,0,1437.0,router timer extracted; clock SS 447.7/68.9 ps; 0.9% SLVT; 5345 hold buffers
top-route-2,e83aff0,mlse_top,signoff-timing,-15.6,-56.9,14.7,,,,sign-off: eq_valid to slices 14/15 and level 2 lanes into tiles 3/11; 2338 tile inputs unconstrained
tile-signoff-3,e83aff0,mlse_tile,signoff,19.8,0.0,8.4,,0,4342.4,whole sign-off with --record: SIGNOFF PASS; 26 passed
top-route-2,7ce417d,mlse_top,route,-56.9,-892.3,13.9,6,0,1326.6,final layout; router timer extracted; clock SS 462.0/76.3 ps; 0.9% SLVT; 4406 hold buffers; 79.3% utilization
top-route-2,e83aff0,mlse_top,signoff,-15.6,-56.9,14.7,,0,1437.0,first whole sign-off: fails slack ir (14.3%) constrained crossings record; 468.2 mW
top-route-2,7ce417d,mlse_top,signoff,-22.4,-66.9,13.1,,0,1371.3,second whole sign-off: ir 2.38% and crossings pass; open slack constrained record; clocks and ir fail on stale pending rows
top-route-3-t1,65d65ff,mlse_top,signoff-timing,2.9,0.0,13.9,,,,old tile with the scan-pin and two-late-buffer changes then uncommitted; shift -634 ps on scan_en; 2338 tile inputs still unconstrained (pin names)
tile-route-3,27cf611,mlse_tile,route,5.4,0.0,14.6,,0,,first layout with the lane launch bound and the hold repairs; own report without CRPR; clock 198.7-225.4 ps
top-route-3-t2,3a27c49,mlse_top,signoff-timing,25.6,0.0,13.5,,,,tile of 27cf611 with conditioned views; slack constrained clocks pass; shift +2.2 ns
tile-route-3,293c494,mlse_tile,route,-6.3,-144.4,18.3,,0,4567.9,own report at SS without CRPR: slot pass-through only; clock 186.8-225.6 ps; 13.0% SLVT; 34291 cells
tile-route-3,293c494,mlse_tile,signoff,3.6,0.0,17.6,,0,4567.9,whole sign-off with --record: SIGNOFF PASS; hold at SS +28.0; static drop 0.35%; 29.9 mW
top-route-3,2d604ff,mlse_top,route,-1.2,-1.7,32.0,,0,,own report with merged views at SS without CRPR; cfg_level broadcast to tile 0; clock 482.4/88.8 ps
top-route-3,7be4fe8,mlse_top,signoff,1.2,0.0,12.8,,0,1421.4,whole sign-off with --record: SIGNOFF PASS 29 checks; static drop VDD 2.30% VSS 2.46%; 487.2 mW; clock 482.4/88.8 ps
top-route-4-t1,9bb0c89,mlse_top,route,-56.4,-358.2,41.0,,0,,own report at SS; combined views in the flow; configuration broadcast into tile 14; shift-only arcs timed at the func period
top-route-4-t2,88ee3ee,mlse_top,route,,,,,2,,func views in the flow; router left 2 shorts between stacked OA332x2 gates; final report stopped (RCX-0577)
top-route-4,a04db55,mlse_top,route,29.2,0.0,13.9,,0,,own report at SS (hold at FF); 3-3 complex gates barred; scan share between each tile's chains; clock 454.5/82.6 ps
top-route-4,a04db55,mlse_top,signoff-timing,41.4,0.0,14.9,,0,,sign-off timing checks only: 8 pass; flat timing all classes within 8.7 ps
release-2,67a7315,mlse_tile,signoff,3.6,0.0,17.6,,0,4567.9,make signoff from a clean clone: SIGNOFF PASS 27 checks; layout identical to tile-route-3
release-2,67a7315,mlse_top,signoff,41.4,0.0,14.9,,,,stopped: equiv and rtl (tile scan_in[1] rewired) and VSS drop 2.64% failed
top-route-5,45edf7f,mlse_top,signoff-timing,10.1,0.0,16.6,,0,,four pairs of channel straps: VSS drop 2.23%; equiv and rtl pass with the tiles' scan inputs held at 0; own report +6.1 ps at SS
release-3,45edf7f,mlse_tile,signoff,3.6,0.0,17.6,,0,4567.9,make signoff from a clean clone with --record: SIGNOFF PASS 27 checks; --release: PASS 28 checks
release-3,45edf7f,mlse_top,signoff,10.1,0.0,16.6,,0,1462.7,make signoff from a clean clone with --record: SIGNOFF PASS 29 checks; drop VDD 2.07% VSS 2.23%; 487.5 mW; clock 466.2/88.3 ps; --release: record failed only
hold-1,45edf7f,mlse_tile,signoff-power,,,,,,,release 1.0 rebuilt: 34291 placed cells; 6548 hold buffers drawing 2.81 of 29.95 mW
hold-1,45edf7f,mlse_top,signoff-power,,,,,,,release 1.0 rebuilt: 13694 placed cells; 5488 hold buffers drawing 2.37 of 8.31 mW (own cells)
hold-1,4f12e23 with changes,mlse_tile,route,-4.2,,5.1,,,,trial e1: hold margins 0/3/2 ps; 29853 cells; 2122 hold buffers; router's figures at SS and FF
hold-1,4f12e23 with changes,mlse_tile,signoff-timing,,,,,,,trial e2: e1 and chains stitched along the clock tree; 29156 cells; 1417 hold buffers; slack PASS
hold-1,4f12e23 with changes,mlse_tile,route,,,,,,,trial e3: e2 and delay cells in the tile's hold repair; 29338 cells; 1530 hold buffers; not kept
hold-1,4f12e23 with changes,mlse_tile,signoff-timing,6.5,0.0,4.5,,,,trial c2: e2 and derived minimum input delays; 28524 cells; 773 hold buffers; electrical failed on plain slot feedthroughs
hold-1,4f12e23 with changes,mlse_top,signoff-timing,5.0,0.0,4.5,,,,trial c2: margins 0/2 ps and delay cells; 11003 cells with tiles; 3410 hold buffers
hold-1,4f12e23 with changes,mlse_tile,route,,,,,0,4112.7,trial c4: two buffers on each slot feedthrough; 28489 cells; 756 hold buffers; electrical routing placement PASS
release-4,58c0b66,mlse_tile,signoff,,,,,,,stopped: 8 checks failed on a net named like its driving instance (feedthrough_1_out)
release-5,742ad6f,mlse_tile,signoff,7.7,0.0,5.4,,0,4132.6,SIGNOFF PASS 26 checks
release-5,742ad6f,mlse_top,signoff,-10.5,-10.5,,,,,stopped: setup at SS on eq_cfg into the west input slice's clock gate; router read -2.2 ps
release-5,742ad6f,mlse_top,signoff-timing,-2.4,,8.4,,,,trial t1: routed repair aims setup 15 ps
release-5,742ad6f,mlse_top,signoff-timing,-1.4,,8.4,,,,trial t2: routed repair aims setup 25 ps
release-5,742ad6f,mlse_top,signoff-timing,40.0,0.0,9.4,,,,trial t3: t1 and eq_* launched 15 ps later in the top's repairs; 10669 placed cells
release-6,7d68b78,mlse_tile,signoff,7.7,0.0,5.4,,0,4132.6,make signoff from a clean clone with --record: SIGNOFF PASS 26 checks; 28672 placed cells; 910 hold buffers; 28.0 mW
release-6,7d68b78,mlse_top,signoff,40.0,0.0,9.4,,0,1117.7,make signoff from a clean clone with --record: SIGNOFF PASS 28 checks; 10669 placed cells; 3236 hold buffers; 454.5 mW; drop VDD 1.96% VSS 2.12%
tile-models-2,c7c0d47,mlse_tile,views,,,,,,,position models' checks raised to direct timing: up to 10.32 ps at SS; flat on the release 1.1 top: optimism 10.2 -> 6.5 ps
release-7,0d628ea,mlse_tile,signoff,7.7,0.0,5.4,,0,4132.6,make signoff from a clean clone with --record: SIGNOFF PASS 26 checks; DEF identical to release-6; 28672 placed cells; 28.0 mW
release-7,0d628ea,mlse_top,signoff,57.6,0.0,6.1,,0,1101.6,make signoff from a clean clone with --record: SIGNOFF PASS 28 checks; 10569 placed cells; 3157 hold buffers; 454.4 mW; drop VDD 2.06% VSS 2.23%
eco1-1,fe82725,mlse_top_eco1,signoff,23.8,0.0,8.0,,0,1148.4,ECO on release 1.2's top; new flops on existing leaves: all checks pass but record (no row yet); 421 cells added; 454.6 mW
eco1-1,ba67084,mlse_top_eco1,signoff,33.2,0.0,7.8,,,1147.2,leaf buffers copied for the new flops; 399 cells added; checks without function and decks all pass
eco1-1,ba67084,mlse_top_eco1,repair,-274.4,,-2.9,,,,cone inputs taken at their sources (trial): router's first extraction; 775 cells added after repair
release-8,75c5499,mlse_tile,signoff,7.7,0.0,5.4,,0,4132.6,make signoff from a clean clone with --record: SIGNOFF PASS 26 checks; DEF identical to release-7 (e1226f89); 28672 placed cells; 28.0 mW
release-8,75c5499,mlse_top,signoff,57.6,0.0,6.1,,0,1101.6,make signoff from a clean clone with --record: SIGNOFF PASS 28 checks; frozen top; DEF identical to release-7 (5dbb58b0); 454.4 mW
release-8,75c5499,mlse_top_eco1,signoff,33.2,0.0,7.8,,0,1147.2,make signoff from a clean clone with --record: SIGNOFF PASS 29 checks; DEF d1e11156 as trial eco1-c; 399 cells added; 10968 placed cells; 454.6 mW; drop VDD 2.12% VSS 2.29%
spares-1,6ed2d4a,mlse_tile_spares,signoff,7.7,0.0,5.4,,0,4165.5,development run: frozen failed on the clock tree item counting 24 spare flops; passed 19 of 19 with the flops excepted; 336 cells added; 24 nets rerouted
release-9,045e536,mlse_tile,signoff,7.7,0.0,5.4,,0,4132.6,make signoff of five configurations from a clean clone with --record: SIGNOFF PASS 27 checks; DEF e1226f89 as release 1.2
release-9,045e536,mlse_top,signoff,57.6,0.0,6.1,,0,1101.6,make signoff of five configurations: SIGNOFF PASS 29 checks; DEF 5dbb58b0 as release 1.2
release-9,045e536,mlse_top_eco1,signoff,33.2,0.0,7.8,,0,1147.2,make signoff of five configurations: SIGNOFF PASS 30 checks; DEF d1e11156 as release 1.3
release-9,045e536,mlse_tile_spares,signoff,7.7,0.0,5.4,,0,4165.5,make signoff of five configurations: SIGNOFF PASS 28 checks; DEF 7158a7ad; 336 cells added (spare flops excepted); 24 nets rerouted; 28.003 mW
release-9,045e536,mlse_top_spares,signoff,33.2,0.0,7.8,,0,1196.6,make signoff of five configurations: SIGNOFF FAIL levels and goals (the check found release 1.2's tile run; power 6.57 mW)
release-9,d46fd45,mlse_top_spares,signoff,33.2,0.0,7.8,,0,1196.6,spare top's sign-off again with the spare tile's report named: SIGNOFF PASS 30 checks; DEF 87a9bbf1; 504 cells added; 36 nets rerouted; 454.62 mW
release-9,359d8e8,mlse_tile_spares,release,7.7,0.0,5.4,,0,4165.5,signoff run --release from a clean clone beside the lock: SIGNOFF PASS 29 checks; record compared and passed
release-9,359d8e8,mlse_top_spares,release,33.2,0.0,7.8,,0,1196.6,signoff run --release started beside the tile's: SIGNOFF FAIL power ir levels (no tile report yet at 292 s) goals record; every other check passed
release-9,359d8e8,mlse_tile_spares,release,7.7,0.0,5.4,,0,4165.5,signoff run --release again from another clean clone beside the lock: SIGNOFF PASS 29 checks in 1216 s; record compared and passed
release-9,359d8e8,mlse_top_spares,release,33.2,0.0,7.8,,0,1196.6,signoff run --release after the tile's had ended: SIGNOFF PASS 31 checks in 3722 s; power 454.62 mW
top-route-5,d511f8d,mlse_top,route,15.3,0.0,5.4,,0,,t2: scan_in and scan_out at the middle of the north edge; flow timing func SS setup and FF hold; input arrivals FAIL (cfg_level 28.3 ps against 30 ps)
top-route-5,8acd5fe,mlse_top,route,15.8,0.0,8.2,,0,,t3: 35 ps hold margin at the tiles' cfg_level pins; scan ports 1 ps in func; input arrivals pass (cfg_level 64.8 ps); DEF c44afe47
release-10,f1db0a7,mlse_tile,signoff,7.7,0.0,5.4,,0,4132.6,make signoff of five configurations from a clean clone with --record: SIGNOFF PASS 27 checks; DEF e1226f89 as release 1.2
release-10,f1db0a7,mlse_top,signoff,23.9,0.0,9.5,,0,1149.7,make signoff of five configurations: SIGNOFF PASS 29 checks; DEF c44afe47; test pins at the middle of the north edge; 454.42 mW
release-10,f1db0a7,mlse_top_eco1,signoff,23.4,0.0,9.4,,0,1196.3,make signoff of five configurations: SIGNOFF PASS 30 checks; DEF 4e778576; 414 cells added; 1251 nets rerouted; 454.63 mW
release-10,f1db0a7,mlse_tile_spares,signoff,7.7,0.0,5.4,,0,4165.5,make signoff of five configurations: SIGNOFF PASS 28 checks; DEF 7158a7ad as release 1.4
release-10,f1db0a7,mlse_top_spares,signoff,23.4,0.0,9.4,,0,1245.7,make signoff of five configurations: SIGNOFF PASS 30 checks; DEF e75c0519; 504 cells added; 36 nets rerouted; 454.66 mW
release-10,01fc513,mlse_tile_spares,release,7.7,0.0,5.4,,0,4165.5,signoff run --release from a clean clone beside the lock: SIGNOFF PASS 29 checks in 1126 s; record compared and passed
release-10,01fc513,mlse_top_spares,release,23.4,0.0,9.4,,0,1245.7,signoff run --release after the tile's had ended: SIGNOFF PASS 31 checks in 4058 s; record compared and passed
