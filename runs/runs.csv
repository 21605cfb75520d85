run,date,level,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,commit,note
tpf_lane_route_1,2026-12-25,tpf_lane,detail route,0.0,0.0,,,2,,pre-1cf6d96,M4 spacing at the seam of each register file column; flow slack after the tree +0.177 setup and +0.015 hold; timing after routing not kept
tpf_lane_signoff_1,2026-12-25,tpf_lane,signoff,0.0,0.0,0.013,,0,1131.0,pre-1cf6d96,clocks failed: clock pin slew 85.9 ps at TT (limit 60) on 24 flops of a leaf shared by two register file clock pins; setup slack +0.185
tpf_lane_signoff_2,2026-12-25,tpf_lane,signoff,0.0,0.0,0.014,5,0,1107.5,pre-1cf6d96,SIGNOFF PASS with --record; setup slack +0.159 at SS; overflow is the first global route's final figure
tpf_lane_signoff_3,2026-12-25,tpf_lane,signoff,0.0,0.0,0.014,5,0,1107.5,1cf6d96,SIGNOFF PASS after a rebuild from placement gave the same DEF; record check 16 of 16
bobbin_tpf_place_1,2026-12-25,bobbin_tpf,place,0.1203,0.0,0.0112,6,,3554.7,pre-c657a33,INPUT_DEPTH 1 on the lane views from before the lane's scan stitching; lane scan pins untimed; band stages unfenced; overflow is tracks over capacity in a trial global route
bobbin_tpf_place_2,2026-12-25,bobbin_tpf,place,-0.0509,-0.0730,0.0109,9,,3516.8,pre-c657a33,INPUT_DEPTH 1 on the routed lane views; band stages unfenced; worst path u_lane7/scan_in[1]
bobbin_tpf_place_3,2026-12-25,bobbin_tpf,place,-0.0429,-0.1479,0.0111,4,,3510.6,pre-c657a33,INPUT_DEPTH 1 with the band stages fenced above their lanes; 5 failing endpoints all scan feed-throughs; early sign-off PARTIAL with no failure; band fences
bobbin_tpf_place_depth2,2026-12-25,bobbin_tpf,place,-0.0833,-0.2290,0.0128,,,3798.7,pre-c657a33,INPUT_DEPTH 2 fenced; worst path scan_out[13]; band fences
bobbin_tpf_place_depth3,2026-12-25,bobbin_tpf,place,-0.0528,-0.0735,0.0148,,,4049.6,pre-c657a33,INPUT_DEPTH 3 fenced; worst path scan_out[14]; band fences
bobbin_tpf_place_4,2026-12-25,bobbin_tpf,place,-0.0046,-0.0046,0.0111,1,,3528.2,pre-c657a33,INPUT_DEPTH 1 with band fences; lanes on the M5 track grid; pins on tracks; scan chains 16 to 18; setup repair at placement from -0.1423
bobbin_tpf_place_depth2_b,2026-12-25,bobbin_tpf,place,0.0064,0.0,0.0129,,,3814.8,pre-c657a33,INPUT_DEPTH 2 with the flow of bobbin_tpf_place_4; -0.0508 before the placement repair
bobbin_tpf_place_depth3_b,2026-12-25,bobbin_tpf,place,-0.0068,-0.0068,0.0147,,,4116.2,pre-c657a33,INPUT_DEPTH 3 with the flow of bobbin_tpf_place_4; -0.1183 before the placement repair; worst path scan_out[14]
bobbin_tpf_cts_1,2026-12-25,bobbin_tpf,cts,-0.0009,-0.0009,0.0116,,,,pre-c657a33,after repair at SS and FF; one endpoint scan_out[14]; skew bound 20 ps
bobbin_tpf_route_1,2026-12-25,bobbin_tpf,detail route,,,,,,,pre-c657a33,stopped with no pin access: lanes 1 3 5 7 half an M5 track off; fixed in the floorplan
bobbin_tpf_route_2,2026-12-25,bobbin_tpf,detail route,,,,,841,,pre-c657a33,695 pins off their tracks and 146 shorts and end-of-line spacings at the notch pins; fixed in the pin script
bobbin_tpf_route_3,2026-12-25,bobbin_tpf,detail route,,,,1,0,,pre-c657a33,overflow is the global route's edges over capacity
bobbin_tpf_signoff_1,2026-12-25,bobbin_tpf,signoff,0.0434,0.0,0.0129,,,,pre-c657a33,--only slack clocks electrical on the routed GDS with lanes merged; all pass; clock latency 0.414 skew 0.0175
bobbin_tpf_place_5,2026-12-25,bobbin_tpf,place,0.0117,0.0,0.0109,2,,3520.4,c657a33,as bobbin_tpf_place_4 with the crossing exceptions set per crossing; -0.1448 before the placement repair; overflow is the flow's global route
bobbin_tpf_place_depth2_c,2026-12-25,bobbin_tpf,place,-0.0056,-0.0056,0.0129,,,3804.0,c657a33,INPUT_DEPTH 2 with the flow of bobbin_tpf_place_5; -0.1022 before the placement repair; worst path scan_out[14]
bobbin_tpf_place_depth3_c,2026-12-25,bobbin_tpf,place,-0.0062,-0.0062,0.0145,,,4100.5,c657a33,INPUT_DEPTH 3 with the flow of bobbin_tpf_place_5; -0.0642 before the placement repair; worst path scan_out[14]
bobbin_tpf_cts_2,2026-12-25,bobbin_tpf,cts,0.0039,0.0,0.0150,,,,c657a33,after repair at SS and FF from bobbin_tpf_place_5
bobbin_tpf_route_4,2026-12-25,bobbin_tpf,detail route,,,,2,0,,c657a33,from bobbin_tpf_cts_2; GDS merged with the lanes
bobbin_tpf_signoff_2,2026-12-25,bobbin_tpf,signoff,0.0554,0.0,0.0127,,,,c657a33,--only slack clocks electrical on bobbin_tpf_route_4 with lanes merged; all pass; clock latency 0.415 skew 0.0272
tpf_lane_signoff_4,2026-12-25,tpf_lane,signoff,0.0,0.0,0.014,5,0,1107.5,c657a33,SIGNOFF PASS on the lane GDS that the top merges; record check 16 of 16
bobbin_tpf_signoff_3,2026-12-25,bobbin_tpf,signoff,0.0,0.0,0.0127,2,0,4249.5,c657a33,"whole run: 26 passed; structure and crossings unlisted, levels (lane GDS rebuilt after its run), record (no row); IR 0.78% without the lanes own power"
bobbin_tpf_signoff_4,2026-12-25,bobbin_tpf,signoff,0.0,0.0,0.0127,2,0,4249.5,c657a33,whole run with --record after the crossing and allow entries: 28 passed; ir failed 3.34% VDD 3.08% VSS with the lanes 46.6 mW each
bobbin_tpf_ir_regrid_0,2026-12-25,bobbin_tpf,signoff,,,,,,,3bbcbeb,"--only ir on bobbin_tpf_route_4 with its grid written again unchanged: 3.335% VDD at u_lane6, 3.082% VSS at u_lane0, as bobbin_tpf_signoff_4"
bobbin_tpf_ir_regrid_1,2026-12-25,bobbin_tpf,signoff,,,,,,,102085f,"--only ir on bobbin_tpf_route_4 with the via-stack grid (M7 at lane pitch over 7): 0.61% VDD, 0.78% VSS; worst at channel buffers; lanes 0.27% and 0.42%"
bobbin_tpf_ir_regrid_2,2026-12-25,bobbin_tpf,signoff,,,,,,,102085f,"as bobbin_tpf_ir_regrid_1 with an M7 pair in each channel: 0.56% VDD, 0.71% VSS"
bobbin_tpf_route_5,2026-12-25,bobbin_tpf,detail route,,,,4,16,,102085f,"23 scan chains and the via-stack grid; 16 M6 spacing violations where an M6 strap below each lane reached an M7 strap 81 nm inside the lane's edge"
bobbin_tpf_route_6,2026-12-25,bobbin_tpf,detail route,0.0923,0.0,0.0150,2,0,,bfd4c12,M7 pairs at lane pitch over 6; route clean; flow slack after the global-route repair
bobbin_tpf_signoff_5,2026-12-25,bobbin_tpf,signoff,0.1028,0.0,0.0125,,,,ee3df8f,"--only grid,routing,power,ir,slack,clocks,electrical on bobbin_tpf_route_6: all pass but ir, whose pending rows no longer fail; lanes drew Liberty power only (lane rebuilt, no run yet)"
tpf_lane_signoff_5,2026-12-25,tpf_lane,signoff,0.159,0.0,0.014,,0,1107.5,ace1404,SIGNOFF PASS on the lane rebuilt with the top's new ports; figures equal tpf_lane_signoff_4
bobbin_tpf_ir_1,2026-12-25,bobbin_tpf,signoff,,,,,,,ace1404,"--only power,ir on bobbin_tpf_route_6 with each lane at 46.6 mW (393.0 mW): 0.641% VDD at load_slew16489 (218.5, 1.35), 0.618% VSS at load_slew16513 (364.0, 1.62); lanes 2.3 and 2.9 mV"
clean_signoff_0a,2026-12-25,both,signoff,,,,,,,7b2bb5d,"make signoff from a fresh clone: lane SIGNOFF PASS, then no rule to make the top's 5_route.odb; fixed in d008bbb"
clean_signoff_0b,2026-12-26,both,signoff,0.1028,0.0,0.0125,2,0,4408.1,d008bbb,"make signoff from a fresh clone: SIGNOFF PASS at both levels, then check-vt found no placed lane DEF and make exited 2; fixed in 0f27af1"
clean_signoff_1,2026-12-26,both,signoff,0.1028,0.0,0.0125,2,0,4408.1,0f27af1,"make signoff SIGNOFF_FLAGS=--record from a fresh clone, 33 min 52 s, exit 0: SIGNOFF PASS tpf_lane and bobbin_tpf; IR 0.64%/0.62%; flat hold +4.2 ps at FF; all own checks pass"
release_1_0a,2026-12-26,both,signoff,,,,,,,689329d,"fresh clone: make test passed; make signoff with --record --release refused at the lane (record and release are separate runs); make cases: the top swap and cut-view cases were rejected with other messages than named; clock report counted unused input ports; fixed in 22bfe10"
release_1_0,2026-12-26,tpf_lane,signoff,0.159,0.0,0.014,,0,1107.5,22bfe10,"fresh clone: make signoff --record SIGNOFF PASS, then signoff --release SIGNOFF PASS (202 s); IR 0.43%/0.36%"
release_1_0,2026-12-26,bobbin_tpf,signoff,0.1204,0.0,0.0093,,0,4327.9,22bfe10,"fresh clone: make signoff --record SIGNOFF PASS with every own check (2,083 s), then signoff --release SIGNOFF PASS (1,570 s); IR 0.67%/0.60%; flat hold +2.0 ps at FF; make cases 44 of 44; make handoff"
eco1_layout_try1,2026-12-26,bobbin_tpf_eco1,signoff,0.1204,0.0,0.0093,,0,4328.6,f50ff79,"first ECO layout, every group but bench, coverage, mutants, gatesim, goals, faults and record: all pass; 5 cells added, none removed or moved; equiv proved; IR 0.67%/0.60%"
eco1_func_try,2026-12-26,bobbin_tpf_eco1,signoff,,,,,,,021ae2b,"gatesim 24 of 24, coverage 100%/99.6%, mutants 30 of 30 and 20 of 20, both planted faults caught"
release_1_1,2026-12-26,tpf_lane,signoff,0.159,0.0,0.014,,0,1107.5,9ffb17a,"fresh clone: make signoff --record SIGNOFF PASS; lane unchanged from release 1.0"
release_1_1,2026-12-26,bobbin_tpf,signoff,0.1204,0.0,0.0093,,0,4327.9,9ffb17a,"fresh clone: release 1.0 rebuilt, final DEF equal to release_1_0's; SIGNOFF PASS"
release_1_1,2026-12-26,bobbin_tpf_eco1,signoff,0.1204,0.0,0.0093,,0,4328.6,9ffb17a,"fresh clone: make signoff --record SIGNOFF PASS at all three levels, 3,567 s, every own check on the ECO layout passes; then signoff --release SIGNOFF PASS (1,567 s); flat hold +2.1 ps at FF; make cases 56 of 56"
bench_fixes,2026-12-26,bobbin_tpf_eco1,signoff,0.1204,0.0,0.0093,,0,4328.6,a1115bf,"fresh clone after the bench fixes: make signoff --record SIGNOFF PASS at all three levels, 3,804 s, then signoff --release SIGNOFF PASS (1,527 s); final DEFs equal to release_1_1, views equal but for time stamps; bench 910/909/875/1024; make cases 56 of 56; seed sweep 2,107 runs pass"
grade_round_1,2026-12-26,bobbin_tpf_1200,global route,,,,3935,,,7ee5a30,"lane pins placed by the flow in another order; PHY wires overflow the bottom strip (10392 tracks); lane ECO setup +0.122"
grade_round_2,2026-12-26,bobbin_tpf_1200,signoff timing,0.0425,0.0,0.0140,6,,,7ee5a30,"lane pins as release 1.0's; top +42.5 ps with the lanes' views, flat +0.5 ps at scan_out[7] from lane 3; lane sign-off +0.117/+0.0135"
grade_round_3,2026-12-26,tpf_lane_1200,detail route,0.0761,0.0,,,,,be6ec1d-draft,"lane scan_out budget 625 ps; flat +39.6 ps at SS, hold +2.3 ps at FF on lane 6 scan_in"
grade_round_4,2026-12-26,tpf_lane_1200,detail route,0.0766,0.0,0.0147,,,,be6ec1d-draft,"lane scan_in minimum 0 ps; flat +44.3 ps at SS, hold +8.7 ps at FF"
grade_round_5,2026-12-26,tpf_lane_1200,detail route,-0.0254,,0.0089,,,,be6ec1d-draft,"budgets from the top's shares with scan_en at 650 ps: scan_en to SE fails in the flow's repair"
grade_round_6,2026-12-26,bobbin_tpf_1200,signoff,0.0525,0.0,0.0126,1,0,4265.2,03b9908,"scan_en back to 400 ps: SIGNOFF PASS at tpf_lane_1200 (+0.0219/+0.0139) and bobbin_tpf_1200; flat +52.5 ps SS, +12.6 ps hold FF; IR 0.85%/0.76%"
grade_round_7,2026-12-26,bobbin_tpf_1200,detail route,,,,2,,,32ce672,"bonding outputs 500 ps, phy_tx_data 575 ps, scan_out 675 ps; flat +36.9 ps SS, +4.1 ps hold FF; bond_cmd share 520 of 500 ps; released design"
grade_round_8,2026-12-26,bobbin_tpf_1200,detail route,-0.0308,-0.0404,-0.0068,3,,,32ce672-draft,"bonding inputs 600 ps, outputs 550 ps, scan_in minimum -10 ps: top adds ten hold buffers on scan_out[1], flat fails; reverted to round 7"
release_2_0,2026-12-26,tpf_lane_1200,signoff,0.0156,0.0,0.0138,,0,1117.6,9ee3689,"fresh clone: SIGNOFF PASS, then --release SIGNOFF PASS (29 passed, record 16 of 16); IR 0.48%; final DEF equal to the tree's round 7"
release_2_0,2026-12-26,bobbin_tpf_1200,signoff,0.0614,0.0,0.0136,,0,4257.7,9ee3689,"fresh clone: make signoff --record SIGNOFF PASS at all five levels in 7,008 s, every own check passes, release 1.0/1.1 DEFs equal runs/release_1_1.sha256; flat +36.9 ps SS, +4.1 ps hold FF; IR 0.80%/0.71%, 438.6 mW"
spares_round_1,2026-12-26,tpf_lane_1200_spares,signoff,0.0226,0.0,0.0139,,0,1137.9,3d47c2c,"first base lane: tie net named like its tie cell refused by the sign-off's netlist reader, renamed spare_<group>_low; then every check but the record passes; 4 groups, chains 703 and 927"
spares_round_2,2026-12-26,bobbin_tpf_1200_spares,place,,,,,,,27b6f48,"side margin rows 5.56 um against a 5.83 um small group: groups split into two runs; 36 PHY output buffers under the lanes at global placement passed over; 39 groups"
spares_round_3,2026-12-26,bobbin_tpf_1200_spares,signoff,0.0237,0.0,0.0123,,0,4436.8,27b6f48,"budget views (setup at SS, hold at FF): every check but levels and record passes; IR 0.88%, 440.8 mW; bond_cmd share 340.8 of 500 ps, scan_in[1] min +8.0 ps FF, phy_ready min -4.5 ps SS, -3.2 ps FF"
spares_round_4,2026-12-27,bobbin_tpf_1200_spares,detail route,,,,,,,pre-5368273,"budget views with setup and hold at both corners and a 10 ps hold margin: phy_ready min -4.5 ps SS, -2.7 ps FF, every other share held; released settings"
spares_round_5,2026-12-27,bobbin_tpf_1200_spares,detail route,,,,,,,pre-5368273,"phy_ready die budget 20 ps early at its minimum in the repair: phy_ready min -3.8 SS, -1.1 FF; repair left the top's own hold at -20.2 ps; reverted"
spares_round_6,2026-12-27,bobbin_tpf_1200_spares,detail route,,,,,,,pre-5368273,"phy_ready die budget 30 ps early at its maximum too: minimum held (+34.3 SS, +13.8 FF) but phy_ready share 555.5 of 525 ps; reverted"
spares_round_7,2026-12-27,bobbin_tpf_1200_spares,detail route,,,,,,,pre-5368273,"phy_ready die budget 17 ps early at both ends: phy_ready held, phy_tx_data 644.4 of 575 ps, scan_out[1] 689.2 of 675 ps, scan_in[0] min -6.0 ps; reverted to round 4"
release_2_1,2026-12-27,tpf_lane_1200_spares,signoff,0.0290,0.0,0.0141,,0,1108.4,5368273,"fresh clone: SIGNOFF PASS, then --release SIGNOFF PASS (29 passed, record 16 of 16); IR 0.48%; 4 spare groups, chains 703 and 927; final DEF equal to the tree's rebuild"
release_2_1,2026-12-27,bobbin_tpf_1200_spares,signoff,0.0369,0.0,0.0130,,0,4394.6,5368273,"fresh clone: make signoff --record SIGNOFF PASS at all seven levels in 10,557 s, every own check passes, release 1.0/1.1/2.0 DEFs equal their hashes; --release SIGNOFF PASS (30 passed, record 23 of 23); 39 spare groups; every lane port share held; flat +36.6 ps SS, +13.0 ps hold FF; IR 0.80%/0.83%, 438.6 mW"
eco2_route_1,2026-12-27,bobbin_tpf_1200_eco2,eco route,,,,,,,pre-250709f,"scratch route from release 2.1's DEF with every other net special and the 19 tapped nets left routed: the router routed anew the 7 tapped nets with wire above M4; dropped"
eco2_route_2,2026-12-27,bobbin_tpf_1200_eco2,eco route,,,,,0,,250709f,"a branch net to a pin over each tapped net's wire: 41 nets changed (22 anew, 19 branched), 483 um of global route; the 55 router violations left all lie between a held net and its own branch"
eco2_try1,2026-12-27,bobbin_tpf_1200_eco2,signoff,,,,,,,250709f,"--only frozen,goals,equiv,crossings,structure: all four pass; frozen 16 of 16 with V4 to M9 held, nets_rerouted 41, cells added/removed/moved/resized 0"
eco2_try2,2026-12-27,bobbin_tpf_1200_eco2,signoff,0.0369,0.0,0.0130,,0,4394.6,250709f,"whole run with the locked bench only: layout, timing and logic checks pass (DRC, LVS, IR 0.82%); bench, coverage, mutants and gatesim fail where the locked bench reads LINK_STATUS bit 2 as 0; levels fails on the working tree's older lane report"
release_2_2,2026-12-27,bobbin_tpf_1200_eco2,signoff,0.0369,0.0,0.0130,,0,4394.6,aacf050,"fresh clone: SIGNOFF PASS (31 passed), own checks, spare check, mask list (M2-M4, V1-V3) and unit bench pass; --release from a clone of 4a51ddd on the same build SIGNOFF PASS (32 passed, record 23 of 23); make signoff stopped at bobbin_tpf_eco1 (levels) after a second clone's make renewed a generated include, remaining levels passed by their own targets"
