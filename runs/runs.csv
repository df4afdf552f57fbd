run,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,cells,utilization_pct,commit,record
synth_1e942fc_lanes64,synth,,,,,,383394,41803,,uncommitted flow on 1e942fc,synth_lanes.rst
synth_1e942fc_lanes32,synth,,,,,,364124,38755,,uncommitted flow on 1e942fc,synth_lanes.rst
floorplan_1e942fc_lanes64,pdn,,,,,,446218,41803,45.0,uncommitted flow on 1e942fc,floorplan.rst
place_1,global placement (stopped),,,,,,,,45.3,uncommitted flow on 1e942fc,place_scan_enable.rst
place_2,place (own check failed),2.361,0.000,0.137,0.153,,,,45.3,uncommitted flow on 1e942fc,place.rst
place_3,place,2.594,0.000,0.138,0.150,,510367,47821,45.3,uncommitted flow on 1e942fc,place.rst
check_floorplan_damaged,check (failed as meant),,,,,,,,45.3,uncommitted flow on 1e942fc,check_floorplan_damaged.rst
flow_checks,floorplan pdn place (failed as meant),,,,,,,,,uncommitted flow on 1e942fc,flow_checks.rst
signoff_early_1,early sign-off (failed),,,,,,,,,uncommitted flow on 1e942fc,signoff_early.rst
place_4,place (stopped for new RTL),,,,,,,,45.3,uncommitted flow on 1e942fc,place.rst
synth_d3b6564_lanes64,synth,,,,,,383581,43161,,uncommitted flow on d3b6564,synth_lanes.rst
synth_d3b6564_lanes32,synth,,,,,,363383,40210,,uncommitted flow on d3b6564,synth_lanes.rst
floorplan_d3b6564_lanes32,pdn,,,,,,423796,40210,45.0,uncommitted flow on d3b6564,floorplan.rst
place_5,place,1.036,0.000,0.137,0.099,,486484,45640,45.5,uncommitted flow on d3b6564,place.rst
signoff_early_5,early sign-off (partial),,,,,,,,,uncommitted flow on d3b6564,signoff_early.rst
netlist_sims,xcheck and scan-sim,,,,,,,,45.5,0513e07,netlist_sims.rst
cts_study,cts study of 4 variants,-1.23,,,,,,,45.5,0513e07,cts_study.rst
cts_1,cts (stopped before repair),-2.270,-72.370,-5.040,,,,,45.5,uncommitted flow on e747a2d,cts.rst
cts_2,cts (stopped: tree skipped),-44.240,-60641.300,-47.190,,,,,45.5,uncommitted flow on e747a2d,cts.rst
cts_3,cts,-1.784,-58.705,-1.541,,,533433,48796,45.5,uncommitted flow on e747a2d,cts.rst
groute_1,global route (stopped at round 40),,,,91153 first pass,,,,45.5,uncommitted flow on e747a2d,global_route.rst
groute_2,global route (stopped at round 38),,,,64500 first pass,,,,45.5,uncommitted flow on e747a2d,global_route.rst
place_6,place (density 0.50),0.871,0.000,0.138,,,498573,,45.5,uncommitted flow on e747a2d,global_route.rst
cts_4,cts (density 0.50),-2.418,-59.909,-4.036,,,548302,49811,45.5,uncommitted flow on e747a2d,global_route.rst
groute_3,global route (density 0.50; stopped at round 4),,,,80870 first pass,,,,45.5,uncommitted flow on e747a2d,global_route.rst
check_rules_damaged,check (failed as meant),,,,,,,,45.5,uncommitted flow on e747a2d,check_rules_damaged.rst
gatesim_synth,gatesim on 1_synth.v (final netlist not built),,,,,,,,,b1af8b5,gatesim_synth.rst
groute_4,global route (make signoff; stopped at round 30),,,,32065 at round 30,,,,45.5,uncommitted flow on e747a2d,global_route.rst
signoff_full,make signoff (stopped at global route; SIGNOFF OPEN),,,,32065 at round 30,,533433,48796,45.5,uncommitted flow on e747a2d,signoff_full.rst
signoff_cts,sign-off on the clock tree database (function logic layout),-1.784,-58.705,-1.541,,,533433,48796,45.5,uncommitted flow on e747a2d,signoff_cts.rst
groute_trial_met5,global route trial with met5 for signals (20 rounds),,,,29591 at round 20,,,,45.5,uncommitted flow on e747a2d,global_route.rst
groute_util38,global route trial at 38% utilization (50 rounds),-1.419,-83.241,0.298,36438 after 50 rounds,,530277,48521,38.3,9302a97,util_study.rst
ci_0513e07,CI on a clean checkout (pass),1.036,0.000,0.137,,,486484,45640,45.5,0513e07,ci.rst
ci_9302a97,CI on a clean checkout (pass),1.036,0.000,0.137,,,486484,45640,45.5,9302a97,ci.rst
ci_5255ddf,CI on a clean checkout (pass),1.036,0.000,0.137,,,486484,45640,45.5,5255ddf,ci.rst
groute_place5,global route trial of place_5 (10 rounds; no tree),,,,39655 after 10 rounds,,,,45.5,d43b3e7 with trial settings,halo_study.rst
groute_routability,global route trial after routability-driven placement (10 rounds),,,,41957 after 10 rounds,,,,45.5,d43b3e7 with trial settings,halo_study.rst
groute_halo40,global route trial with 40 um halos (10 and 50 rounds),-0.304,-0.882,0.141,6886 after 10 rounds; 8316 after 50,,494988,,45.4,d43b3e7 with trial settings,halo_study.rst
groute_halo50,global route trial with 50 um halos (10 and 50 rounds),0.008,0.000,0.139,1705 after 10 rounds; 3128 after 50,,494558,,45.5,d43b3e7 with trial settings,halo_study.rst
cts_gates,clock tree with gate copies on place_5 (study),-0.59,,0.41,,,,,45.5,d43b3e7 with study scripts,cts_gates.rst
place_6,placement (50 um halos; gap-mouth interface cells),-0.474,-1.142,0.141,,,499687,,45.5,e566104,halo_study.rst
cts_6,clock tree (own levels; early port registers; port buffers),-0.746,-1.800,0.103,,,545468,49877,45.5,e566104,cts_gates.rst
groute_6,global route (place_6 with gap-mouth cells; stopped after round 10),,,,15823 after 10 rounds,,,,45.5,e566104,halo_study.rst
groute_mouth_stock,global route trial of place_6 with the stock tree (10 rounds),,,,21554 after 10 rounds,,,,45.5,e566104 with trial settings,halo_study.rst
groute_e1,global route trial: 50 um halos and own tree (10 rounds),-0.022,-0.022,0.098,3287 after 10 rounds,,539998,49678,45.5,e566104 with trial settings,halo_study.rst
groute_e1a,global route trial: 50 um halos and 10% held back (10 rounds),,,,576 after 10 rounds,,539998,49678,45.5,e566104 with trial settings,halo_study.rst
groute_e3,global route trial: 60 um halos (10 rounds),-1.177,-5.860,0.098,1253 after 10 rounds,,544000,49998,45.5,e566104 with trial settings,halo_study.rst
groute_e3a,global route trial: 60 um halos and 10% held back (10 rounds),,,,326 after 10 rounds,,544000,49998,45.5,e566104 with trial settings,halo_study.rst
groute_e3c,global route trial: 60 um halos and 10% held back (30 rounds),,,,278 after 30 rounds,,544000,49998,45.5,e566104 with trial settings,halo_study.rst
groute_e3d,global route trial: 60 um halos and 5% held back (30 rounds),,,,95 after 30 rounds,,544000,49998,45.5,e566104 with trial settings,halo_study.rst
groute_5,global route (50 um halos; gate copies with the stock tree; 50 rounds),-0.591,-18.034,0.089,3770 after 10 rounds; 3684 after 50,,544350,49628,45.5,uncommitted flow on 795b64e,halo_study.rst
ci_a595360,CI on a clean checkout (pass),0.935,0.000,0.137,,,496123,39703,45.4,a595360,ci.rst
place_7,placement (61 um halos on one gcell phase; SAD sweep-setting copy),0.935,0.000,0.137,,,496123,,45.4,a595360,halo_study.rst
cts_7,clock tree (levelled tree; port buffers),0.081,0.000,0.099,,,541975,49194,45.4,a595360,halo_study.rst
groute_7,global route (0 overflow; repair then -2.366 ns; 895 antenna violations),-2.366,-59.150,0.100,0 after the first pass,,546883,49648,45.4,201af0c,halo_study.rst
clock_report_cts7,clock report on cts_7 (fail: skew 0.911 and 1.060 ns; port 2.542 ns),0.081,0.000,0.099,,,541975,49194,45.4,a595360,cts_gates.rst
ci_099e456,CI on a clean checkout (pass),0.935,0.000,0.137,,,496123,39703,45.4,099e456,ci.rst
route_7,detailed route of groute_7 (stopped in iteration 2: 125932 violations after iteration 1),,,,,125932,,,,201af0c,strips.rst
groute_8,global route with row strips (trial; jumpers only; 649 antenna nets),-0.812,-1.360,0.099,0,,541446,48585,45.2,uncommitted flow on a48aa1b,strips.rst
groute_9,global route with row strips (trial; diodes; 0 antenna nets; 720 slew pins),-0.780,-2.283,0.099,0,,550787,52318,45.2,uncommitted flow on a48aa1b,strips.rst
groute_10,global route with row strips (trial; second repair after diodes; trunk repeaters; 13 slew pins),-0.369,-0.378,0.104,0,,551345,52415,45.2,uncommitted flow on a48aa1b,strips.rst
groute_adj,global route with row strips (trial; met1/met2 held back 0.30/0.20; stopped at 220 overflow),,,,220 after 20 rounds,,,,45.2,uncommitted flow on a48aa1b,strips.rst
place_8,placement with row strips,1.512,0.000,0.139,,,491789,,45.2,5eaefb5,strips.rst
cts_8,clock tree (repeaters on nets over 1000 um only),-0.042,-0.042,0.100,,,533578,48203,45.2,uncommitted flow on a48aa1b,strips.rst
clock_report_cts8,clock report on cts_8 (fail: skew 1.124 and 1.497 ns; port 2.522 ns),-0.042,-0.042,0.100,,,533578,48203,45.2,uncommitted flow on a48aa1b,strips.rst
cts_9,clock tree (repeaters on every net of a level over 1000 um),-0.259,-2.503,0.100,,,534753,48307,45.2,uncommitted flow on a48aa1b,strips.rst
clock_report_cts9,clock report on cts_9 (fail: skew 1.050 and 1.166 ns; port 2.788 ns),-0.259,-2.503,0.100,,,534753,48307,45.2,uncommitted flow on a48aa1b,strips.rst
cts_10,clock tree (repeaters on every net of a level over 1800 um: ring_clk only),-0.042,-0.042,0.100,,,533300,48178,45.2,5eaefb5,strips.rst
clock_report_cts10,clock report on cts_10 (fail: skew 1.039 and 1.122 ns; port 2.522 ns),-0.042,-0.042,0.100,,,533300,48178,45.2,5eaefb5,strips.rst
groute_12,global route with row strips (0 overflow; 0 antenna nets; 5 slew or capacitance pins),0.002,0.000,0.101,0,,545802,51992,45.2,5eaefb5,strips.rst
route_8,detailed route of groute_12 (stopped in iteration 2: 105918 violations after iteration 1),,,,,105918,,,,5eaefb5,route.rst
signoff_trial,sign-off on route_trial2 (2 iterations; FAIL: netlist checks not run; 255 antenna nets),-0.626,-4.122,0.111,,97495,545800,,,d2dc3ec,signoff_trial.rst
route_trial2,detailed route of groute_12 cut to 2 iterations (97495 violations; 255 antenna nets),,,,,97495,,,,d2dc3ec,route.rst
ci_7326e9f,CI on a clean checkout (pass; 6 threads beside a route run),1.512,0.000,0.139,,,491789,39703,45.2,7326e9f,ci.rst
ci_d2dc3ec,CI on a clean checkout (pass; 6 threads beside a route run),1.512,0.000,0.139,,,491789,39703,45.2,d2dc3ec,ci.rst
ci_948e48b,CI on a clean checkout (pass),1.512,0.000,0.139,,,491789,39703,45.2,948e48b,ci.rst
signoff_trial_decks,drc and lvs on route_trial2 (drc 14 of 17 rules broken; lvs 1180 shorts),,,,,,,,,d2dc3ec,signoff_trial.rst
place_9,placement at density 0.50 (failed: DPL-0036 on six read-data flops left over band 3),,,,,,,,45.2,uncommitted flow on 904cc85,route_capacity.rst
place_10,placement at density 0.50 with cells moved off the SRAMs before legalization,-0.378,-0.378,0.139,,,503468,,45.2,45b67ae,route_capacity.rst
cts_11,clock tree with the early-register name fault (fs_req_addr registers below leaf buffers),-0.356,-4.574,0.100,,,548840,49431,45.2,uncommitted flow on 904cc85,route_capacity.rst
cts_12,clock tree with early frame-store registers by database name,0.085,0.000,0.100,,,548730,49395,45.2,45b67ae,route_capacity.rst
clock_report_cts12,clock report on cts_12 (fail: skew 1.126 and 1.133 ns at ss; port 1.913 to 2.368 ns),0.085,0.000,0.100,,,548730,49395,45.2,45b67ae,route_capacity.rst
groute_13,global route holding back 45/35/10/10% (stopped: 7464 overflow after 30 rounds),,,,7464,,,,,uncommitted flow on 904cc85,route_capacity.rst
groute_14,global route holding back 35/25/5/5% (stopped: 338 overflow after 30 rounds),,,,338,,,,,uncommitted flow on 904cc85,route_capacity.rst
groute_15,global route holding back 30/20/5/5% (stopped: 55 overflow after 30 rounds),,,,55,,,,,uncommitted flow on 904cc85,route_capacity.rst
groute_16,global route holding back 25/15/5/5% (0 overflow; scratch folder; 4 threads),-0.059,-0.123,0.100,0,,563617,53566,45.2,uncommitted flow on 904cc85,route_capacity.rst
groute_17,global route holding back 25/15/5/5% (identical to groute_16; 46 slew pins),-0.059,-0.123,0.100,0,,563617,53566,45.2,45b67ae,route_capacity.rst
route_9,detailed route of groute_17 (stopped in iteration 10: 1727 violations after iteration 9; 570 met4 spacing markers to reserved-track blockages at SRAM edges),,,,,1727,,,,45b67ae,route_capacity.rst
cts_13,clock tree balanced by delay at ss (48 delay cells; 4 threads),-0.041,-0.082,0.099,,,546418,49360,45.2,uncommitted flow on 45b67ae,clock_balance.rst
clock_report_cts13,clock report on cts_13 (fail: skew 0.764 and 0.618 ns at ss; port 2.380 to 2.489 ns),-0.041,-0.082,0.099,,,546418,49360,45.2,uncommitted flow on 45b67ae,clock_balance.rst
groute_18,global route of cts_13 with reserved-track blockages clear of SRAM edges (port registers at 2.45 ns),-0.278,-2.994,0.100,0,,561888,53685,45.2,aad119e,clock_balance.rst
cts_14,clock tree balanced by delay at ss with the port registers aimed at 2.10 ns (4 threads),-0.032,-0.032,0.100,,,547360,49421,45.2,flow of 65f9a77 (run before the commit),clock_balance.rst
clock_report_cts14,clock report on cts_14 (fail: skew 1.025 and 0.618 ns at ss; port 2.097 to 2.300 ns),-0.032,-0.032,0.100,,,547360,49421,45.2,flow of 65f9a77 (run before the commit),clock_balance.rst
groute_19,global route of cts_14 (0 overflow; 0 antenna nets; 51 slew pins),0.165,0.000,0.100,0,,563653,53989,45.2,flow of 65f9a77 (run before the commit),clock_balance.rst
check_floorplan_damaged_met4,check_floorplan on a copy of place with the blockage of the track at 990.38 um removed (failed as meant),,,,,,,,45.2,uncommitted flow on aad119e,route_capacity.rst
ci_45b67ae,CI on a clean checkout (pass; 4 threads beside a route run),-0.378,-0.378,0.139,,,503468,39703,45.2,45b67ae,ci.rst
ci_aad119e,CI on a clean checkout (fail: check_floorplan on narrowed met4 blockages),-0.378,-0.378,0.139,,,503468,39703,45.2,aad119e,ci.rst
ci_65f9a77,CI on a clean checkout (pass; 4 threads beside a route run),-0.378,-0.378,0.139,,,503468,39703,45.2,65f9a77,ci.rst
scan_sim_65f9a77,shift and capture through every chain of the placed netlist (pass; 20 chains; 9670 flops),,,,,,,,45.2,65f9a77,route_capacity.rst
route_10,detailed route of groute_17 with narrowed met4 blockages cut to 15 iterations (244 violations; stopped by DPL-0033 in its first antenna round; scratch folder),,,,,244,,,,uncommitted flow on aad119e,route_capacity.rst
signoff_route10,sign-off run on route_10 after fill (setup -1.198 ns at ss; hold met; 305 antenna nets; LVS 1 short; netlist checks power and IR pass; scratch folder),-1.198,-16.450,,,244,,,,41833a3,signoff_route10.rst
xcheck_route10,four-state reset check on the final netlist of route_10 (pass),,,,,,,,,41833a3,signoff_route10.rst
check_rules_route10,rule check on route_10 (rule a 1861; rule b 0; rule c 30),,,,,,,,,41833a3,signoff_route10.rst
eco_route10,ECO stage on route_10 (repair: setup -0.75 to +0.035 ns on the flow's extraction; stopped in detailed_route by DRT-1010 on 89 nets; scratch folder),0.035,0.000,,,,,,,b8e8b77,signoff_route10.rst
ci_4ef5ec2,CI on a clean checkout (pass; 8 threads beside another CI run),-0.378,-0.378,0.139,,,503468,39703,45.2,4ef5ec2,ci.rst
ci_f92f658,CI on a clean checkout (pass; 4 threads beside another CI run),-0.378,-0.378,0.139,,,503468,39703,45.2,f92f658,ci.rst
cts_15,tree stage of the flow with SRAM edge strips set (balancing slew 0.45 ns; 2099 clock pins over 150 ps at tt with estimated parasitics),-0.032,-0.032,0.100,,,547360,49421,,be32a3b with the SRAM edge strips (uncommitted),route_sram_edges.rst
groute_20,global route of cts_15 with met4 strips beside the SRAM edges (0 overflow),0.046,0.000,0.100,0,,562312,53561,,be32a3b with the SRAM edge strips (uncommitted),route_sram_edges.rst
route_11,detailed route of groute_20 stopped after 2 iterations (65367 then 51194 and 48673 violations; 20 and 19 met4 markers at SRAM edges against 532 and 513 on route_10),,,,,48673,,,,be32a3b with the SRAM edge strips (uncommitted),route_sram_edges.rst
eco_trial_route10,ECO stage with per-corner extraction in sessions of its own on route_10 (setup -1.197 to +0.081 ns with 21 upsizes; 14 hold buffers; router past DRT-1010; stopped in its first iteration; scratch folder),0.081,0.000,,,,,,,8447d13,route_sram_edges.rst
cts_16,tree stage with balancing slew 0.20 ns (38 clock pins over 150 ps at tt with estimated parasitics; stopped in global routing),-0.020,-0.020,0.100,,,548679,49436,,be32a3b with the strips and balancing slew 0.20 (uncommitted),route_sram_edges.rst
cts_17,tree stage with strengthen_clock_cells over every tree input (copied the root buffer; clock port slew 1.9 ns; setup -0.796 ns; dropped),-0.796,,0.100,,,555715,50085,,uncommitted (an earlier strengthen_clock_cells),route_sram_edges.rst
cts_18,tree stage of the flow (0 clock pins over 140 ps at tt with estimated parasitics; 17 cells strengthened or copied; 6 threads),0.004,0.000,0.100,,,548919,49445,,8447d13,route_sram_edges.rst
groute_21,global route of cts_18 (0 overflow; 6 threads),0.118,0.000,0.084,0,,565008,53843,,8447d13,route_sram_edges.rst
ci_5608893,CI on a clean checkout (pass; 6 threads beside a detailed route),-0.378,-0.378,0.139,,,503468,39703,45.2,5608893,ci.rst
cts_19,tree stage of the flow on 8 threads (same figures as cts_18),0.004,0.000,0.100,,,548919,49445,,5608893,route_sram_edges.rst
groute_22,global route of cts_19 on 8 threads (0 overflow; same figures as groute_21; 308 clock pins over 150 ps at tt on the global routes),0.118,0.000,0.084,0,,565008,53843,,5608893,route_sram_edges.rst
route_12,detailed route of groute_22 (0 violations after 22 iterations in 88 minutes; 0 markers at SRAM edges; then antenna rounds),,,,,0,565008,53843,,5608893,signoff_route12.rst
signoff_route12_first,sign-off run on the first route of route_12 before antenna rounds and ECO (routing DRC LVS clean; setup -1.000 ns at ss; hold +0.084 ns; 288 antenna nets; 1517 slew pins; 168 clock pins over 150 ps at tt; scratch folder),-1.000,-4.199,0.084,,0,565008,53843,,647e5c8,signoff_route12.rst
check_rules_route12_first,rule check on the first route of route_12 (rule a 2065; rule b 0; rule c 7),,,,,,,,,647e5c8,signoff_route12.rst
clock_report_cts19,clock report on cts_19 with estimated parasitics (clk skew 1.001 ns and ring_clk 0.526 ns at ss; port registers 2.097 to 2.301 ns),,,,,,,,,647e5c8,route_sram_edges.rst
ci_fa5c9c0,CI on a clean checkout (pass; 4 threads beside a detailed route and an ECO run),-0.378,-0.378,0.139,,,503468,39703,45.2,fa5c9c0,ci.rst
eco_route12_first,ECO stage on the first route of route_12 (setup -1.00 to +0.031 ns on the kit extraction; 68 clock cells strengthened; 84 slew buffers; 16 hold buffers; 1148 nets rerouted; router 42054 to 12045 in 8 iterations then stopped; scratch folder),0.031,0.000,0.101,,12045,,,,647e5c8,signoff_route12.rst
route_12_antenna_round_1,first antenna round of route_12 (1450 diodes for 288 nets; router 40434 to 319 in 20 iterations; still running when recorded),,,,,319,,,,5608893,signoff_route12.rst
ci_faf4388,CI on a clean checkout (pass; 4 threads beside a detailed route and an ECO run),-0.378,-0.378,0.139,,,503468,39703,45.2,faf4388,ci.rst
ci_832da10,CI on a clean checkout (pass; 6 threads beside a detailed route),-0.378,-0.378,0.139,,,503468,39703,45.2,832da10,ci.rst
ci_46aa804,CI on a clean checkout (pass; 7 threads beside a detailed route),-0.378,-0.378,0.139,,,503468,39703,45.2,46aa804,ci.rst
check_floorplan_outline,floorplan check with the frozen outline on the placed database of route_12's build (pass) and with a wrong height of 1740.40 um given by --outline (fails with 1 failure),,,,,,,,,58ac8cd,check_floorplan_damaged.rst
probe_drt_unchanged,detailed_route again on the unchanged first route of route_12 (0 violations in iteration 0; 40 s),,,,,0,,,,58ac8cd,eco_reroute.rst
eco_trial_13,ECO stage with antenna repair in its session on the first route of route_12 (global_route -end_incremental had not ended after 15 minutes; stopped),,,,,,,,,uncommitted on 46aa804,eco_reroute.rst
eco_trial_14,ECO stage with antenna repair in a session of its own (global_route -end_incremental stalled again; stopped),,,,,,,,,uncommitted on 46aa804,eco_reroute.rst
eco_trial_15,ECO stage with the wires taken off before the repair (incremental global route 0 s; router 76254 then 59932 57925 24542; stopped at iteration 3 for the committed run),,,,,24542,,,,58ac8cd,eco_reroute.rst
probe_grt_incremental,incremental global route on the database without wires after 3015 new buffers (8 s; every new net has guides),,,,,,,,,58ac8cd,eco_reroute.rst
ci_58ac8cd,CI on a clean checkout (pass; 6 threads beside the ECO stage),-0.378,-0.378,0.139,,,503468,39703,45.2,58ac8cd,ci.rst
route_13,route stage of make signoff (0 router markers after 22 iterations in 79 min; 288 antenna nets; same database as the first route of route_12),,,,,0,565008,53843,,58ac8cd,signoff_route13.rst
eco_13,ECO stage of make signoff (1450 diodes on 288 nets; 64 clock cells strengthened; 120 slew buffers and 512 resized; 37 hold buffers; whole reroute 76254 to 13 in 30 iterations; 178 antenna nets),-1.654,-4.560,0.084,,13,571810,55450,,58ac8cd,signoff_route13.rst
views_13,timing views of eco_13's final database after the Makefile fix (ss -1.65 ns; ff +2.73 ns),-1.65,-4.56,0.06,,,,,,ad3a80a,signoff_route13.rst
signoff_route13,sign-off command in make signoff (22 pass; routing 13 faults; DRC 2; LVS 6 shorts; clocks fails on its pending row only; 178 antenna nets; 698 slew pins; power 132.8 mW; IR 0.048%),-1.654,-4.641,0.084,,13,571810,55450,,58ac8cd,signoff_route13.rst
check_rules_route13,rule check in make signoff on eco_13's final database (rule a 2132; rule b 0; rule c 7),,,,,,,,,58ac8cd,signoff_route13.rst
clock_report_route13,clock report in make signoff with extracted parasitics (clk skew 1.014 ns and ring_clk 0.679 ns at ss; 0.348 and 0.219 ns at ff; port registers 2.160 to 2.421 ns),,,,,,,,,ad3a80a,signoff_route13.rst
own_checks_route13,four-state reset check on the final netlist (pass); scan simulation on the placed database (pass; 20 chains; 9670 flops); floorplan check (pass),,,,,,,,,58ac8cd,signoff_route13.rst
route_rulec_trial,global and detailed route with the met4 strips 0.30 um from the long SRAM edges (1839 router markers after 30 iterations; 1394 met4 faults at SRAM edges),,,,,1839,,,,uncommitted on 58ac8cd,signoff_route13.rst
probe_parasitics,placement estimate then the extraction read again on eco_13's antenna database (extracted 0.2913 pF kept; inserted buffer's net estimated 0.2162 pF where it read 0 before),,,,,,,,,cf4705a,signoff_route13.rst
eco_trial_16,ECO stage with the placement estimate under the extraction (stopped after legalization; setup +0.10 ns and hold +0.10 ns estimated; wire buffers buf_16 and clkbuf_8 in place of clkbuf_1),0.10,0.00,0.10,,,,,,uncommitted on cf4705a,signoff_route13.rst
ci_cf4705a,CI on a clean checkout (pass; 8 threads),-0.378,-0.378,0.139,,,503468,39703,45.2,cf4705a,ci.rst
ci_1fcd746,CI on a clean checkout (pass; 6 threads beside another CI run),-0.378,-0.378,0.139,,,503468,39703,45.2,1fcd746,ci.rst
place_14,placement with fitted layer RC and 429 SRAM input buffers (8 threads),0.117,0.000,0.140,,,516031,,45.3,a152f61,rc_calibration.rst
cts_20,tree stage with one kind of load per level-1 net (clk skew 0.488 ns ss by the register definition; 8 threads),0.138,0.000,0.099,,,564324,51268,,2e770e0,eco_rounds.rst
groute_23,global route with fitted layer RC and 0.3 ns setup margin (0 overflow; 111 slew pins after the last antenna round),0.135,0.000,0.097,0,,580254,55207,,2e770e0,rc_calibration.rst
route_14,route stage (0 markers after 22 iterations in 92 min; 246 antenna nets),,,,,0,580254,55207,,2e770e0,eco_rounds.rst
eco_14,first ECO round (952 diodes; stopped on ODB-0372 reconnecting a diode on a kept port net),,,,,,,,,2e770e0 before the fix,eco_rounds.rst
incprobe,antenna ECO probe on route_13 with standing cells locked (1450 diodes; 9608 violations after iteration 0; 480 after 6; stopped),,,,,480,,,,58ac8cd database,eco_rounds.rst
eco17,ECO round probe on route_13 (2296 cells on 2557 nets; 85263 violations after iteration 0; stopped),,,,,85263,,,,58ac8cd database,eco_rounds.rst
ci_a152f61,CI on a clean checkout (6 threads; 14 min 23 s),,,,,,,,,a152f61,ci.rst
trunks_trial,clock trunks alone on met3 and met4 on a copy of groute_24 (route-trunks stage; 281 trunks; 30 iterations; 11 min on 3 threads),,,,,8,,,,uncommitted flow on 7bf0495,rule_a_trunks.rst
place_15,placement (12 threads; 702 s; same figures as place_14),0.117,0.000,0.140,,,516031,,45.3,7bf0495,signoff_route15.rst
cts_21,tree stage (12 threads; 566 s; same figures as cts_20),0.138,0.000,0.099,,,564324,51268,,7bf0495,signoff_route15.rst
groute_24,global route (12 threads; 402 s; 111 slew pins after the last antenna round),0.135,0.000,0.097,0,,580254,55207,,7bf0495,signoff_route15.rst
route_15,route stage (12 threads; 143 min; 22 iterations; 246 antenna nets; extracted setup -0.003 ns and hold +0.083 ns; 573 slew pins),-0.003,,0.083,,0,580254,55207,,7bf0495,signoff_route15.rst
check_rules_route15,rule check on route_15 (rule a 1195; rule b 0; rule c 0),,,,,,,,,472242e,signoff_route15.rst
clock_report_route15,clock report on route_15 with its extraction (clk 0.516 ns and ring_clk 0.564 ns at ss; 0.191 and 0.193 ns at ff; pass),,,,,,,,,472242e,signoff_route15.rst
signoff_route15,sign-off command on route_15 filled as it stands (3 threads; DRC LVS routing pass; 246 antenna nets; 580 slew pins; clock pin slew at tt on 70 pins),-0.006,-0.006,,,0,,,,7bf0495,signoff_route15.rst
eco_15,first ECO round on route_15 (1514 cells on 1905 nets; 75442 violations after iteration 0; 46902 after 2; stopped),,,,,46902,,,,472242e,signoff_route15.rst
ci_bd2df6d,CI on a clean checkout (pass; 8 threads; 29 min 52 s on the machine of route_15),,,,,,,,,bd2df6d,ci.rst
place_16,placement with the SRAM inputs shaped (50 shared tie cells; 430 SRAM input buffers; 480 diodes; 12 threads; 708 s),0.120,0.000,0.140,,,516881,,45.3,2920e8f,sram_pins.rst
ci_2920e8f,CI on a clean checkout (pass; 3 threads beside the route stage of route_16; 35 min 20 s),,,,,,,,,2920e8f,ci.rst
cts_22,tree stage on place_16 (12 threads; 496 s),-0.007,-0.042,0.101,,,564528,51598,,2920e8f,signoff_route16.rst
groute_25,global route with a 20% slew margin and a slew repair after the last antenna round (12 threads; 614 s; 26 slew pins; 2 antenna nets),0.142,0.000,0.101,0,,584207,55412,,2920e8f,signoff_route16.rst
route_trunks_16,trunk route stage (264 clock nets alone on met3 and met4; 12 threads; 249 s; 7 markers),,,,,7,,,,2920e8f,signoff_route16.rst
route_16,route stage (12 threads; 158 min; 22 iterations; 169 antenna nets and none at an SRAM pin; extracted setup +0.069 ns and hold +0.092 ns; 12 slew pins; 1 capacitance pin),0.069,,0.092,,0,584207,55412,,2920e8f,signoff_route16.rst
check_rules_route16,rule check on route_16 (rule a 345; rule b 0; rule c 0),,,,,,,,,2920e8f,signoff_route16.rst
clock_report_route16,clock report on route_16 with the ECO stage's first extraction (clk 0.496 ns and ring_clk 0.425 ns at ss; 0.188 and 0.139 ns at ff; port registers 1.961 to 2.095 ns; pass),,,,,,,,,2920e8f,signoff_route16.rst
signoff_route16,sign-off command on route_16 filled as it stands (5 threads; 2930 s; 25 pass; DRC LVS routing setup hold IR power pass; 169 antenna nets; 12 slew pins; 1 capacitance pin; clock pin slew at tt on 96 pins),0.063,,0.091,,0,584210,,,2920e8f,signoff_route16.rst
eco_16,first ECO round on route_16 (antennas only; 505 diodes on 335 nets; 8623 violations after iteration 0; 2988 after 1; stopped on DRT-1231; after the retry 11611 then 5643 then 4901 and stopped by hand),,,,,4901,,,,2920e8f,signoff_route16.rst
ci_545b91d,CI on a clean checkout (pass; 5 threads; beside the ECO stage for its first 25 minutes; 32 min 49 s),,,,,,,,,545b91d,ci.rst
cts_23,clock tree trial at a repeat length of 1100 um (12 threads; 518 s; 11 repeaters; ring_clk took two on each top net and its latest register came 0.21 ns later),0.015,0.000,0.100,,,565004,51618,,uncommitted flow on e20d595,route17.rst
groute_26,global route trial after cts_23 with jumpers (12 threads; 673 s; stopped in the trunk route),0.118,0.000,0.101,0,,584592,55365,,uncommitted flow on e20d595,route17.rst
cts_24,clock tree at a repeat length of 1200 um (12 threads; 685 s; 9 repeaters; clk latest register 3.470 ns and ring_clk 3.061 ns at ss),0.015,0.000,0.100,,,564973,51617,,ed3b406,route17.rst
groute_27,global route with diode-only antenna repair (12 threads; 745 s; 3762 diodes; no slew pin; 4 SRAM outputs at their capacitance limit; 2 antenna nets),0.043,0.000,0.074,0,,586161,55933,,ed3b406,route17.rst
ci_ed3b406,CI on a clean checkout (pass; 3 threads; beside the route stage of route_17; 35 min 51 s),,,,,,,,,ed3b406,ci.rst
route_trunks_17,trunk route stage (267 clock nets alone on met3 and met4; 12 threads; 286 s; 6 markers),,,,,6,,,,ed3b406,route17.rst
route_17,route stage (12 threads; 193 min beside CI for its last 36 min; 30 iterations; 1 marker; 134 antenna nets; extracted setup +0.042 ns and hold +0.077 ns; 4 slew pins on two data nets; 1 capacitance pin),0.042,,0.077,,1,586161,55933,,ed3b406,route17.rst
check_rules_route17,rule check on route_17 (rule a 255; rule b 0; rule c 0),,,,,,,,,17e15c1,route17.rst
clock_report_route17,clock report on route_17 with the ECO stage's first extraction (clk 0.607 ns over the 0.6 ns limit and ring_clk 0.355 ns at ss; 0.223 and 0.139 ns at ff; port registers 1.995 to 2.122 ns; fail),,,,,,,,,17e15c1,route17.rst
ci_17e15c1,CI on a clean checkout (pass; 3 threads; beside the route stage of route_17; 36 min 19 s),,,,,,,,,17e15c1,ci.rst
eco_17,ECO stage on route_17 (first round antennas only; 381 diodes on 289 nets; 6433 violations after iteration 0 and 502 after iteration 9; unfinished at the record),,,,,502,,,,d767d95,route17.rst
ci_108f397,CI on a clean checkout (pass; 3 threads; beside the ECO stage of route_17; 36 min 0 s),,,,,,,,,108f397,ci.rst
ci_c7a88d1,CI on a clean checkout (pass; 3 threads; beside the ECO stage of route_17; 32 min 9 s),,,,,,,,,c7a88d1,ci.rst
eco_17_rounds,ECO stage on route_17 through round 3 (rounds 1 and 2 done: 134 and 16 antenna nets; 16 and 46 router violations left after 20 iterations; stopped in round 3 at the session's end),,,,,46,,,,d767d95,route17.rst
ant17,trial: the global router's antenna check against route_17's routed antenna nets (fresh route 331 nets and 21 shared; margin 70 reaches 75 of 134; cause: met4 pieces on met3 runs lose the driver's diffusion credit),,,,,,,,,cae8365,route17.rst
ecog,trial: ECO round 1 on route_17 keeping the changed nets' old guides (6397 violations after iteration 0 against 6433),,,,,6397,,,,cae8365,route17.rst
signoff_route17,whole make signoff on route_17 with the ECO stage taken up after round 2 (SIGNOFF FAIL: routing and antenna only for pending rows with nothing under them; open clocks 15 tt pins; electrical 30 slew and 2 cap pins; rebuilt; record),0.009,0.000,0.067,,0,587322,56397,,cae8365,signoff_route17.rst
check_rules_signoff_route17,rule check on signoff_route17's final database (rule a 410; rule b 0; rule c 0; fail),,,,,,,,,cae8365,signoff_route17.rst
clock_report_signoff_route17,clock report on signoff_route17's final database (clk 0.624 ns over the 0.6 ns limit and ring_clk 0.503 ns at ss; 0.230 and 0.173 ns at ff; port registers 1.938 to 2.063 ns; fail),,,,,,,,,cae8365,signoff_route17.rst
ci_1896210,CI on a clean checkout (pass; 3 threads; beside the ECO stage of the run resumed after signoff_route17's round 4; 33 min 46 s),,,,,,,,,1896210,ci.rst
ci_8178901,CI on a clean checkout (pass; 3 threads; beside the ECO stage of the run resumed after signoff_route17's round 4; 33 min 52 s),,,,,,,,,8178901,ci.rst
ci_670cdeb,CI on a clean checkout (pass; 3 threads; beside the ECO stage of the run resumed after signoff_route17's round 4; 36 min 31 s),,,,,,,,,670cdeb,ci.rst
eco_r5_1896210,ECO round 5 resumed after signoff_route17's round 4 (timing round: 36 clock cells strengthened; 119 cells on 301 nets; 37 stray trunks; trunk pass with the other unrouted nets hidden: 1679 then 432 then 380 violations; iteration 3 a fifth done after 20 minutes; stopped),,,,,380,,,,1896210,signoff_route17.rst
eco_r5_7964687,ECO round 5 resumed after signoff_route17's round 4 (trunk pass stopped after iteration 2 at 380 violations; the router crashed with signal 11 in dbITerm::setAccessPoint; stage failed),,,,,380,,,,7964687,signoff_route17.rst
eco_r5_c00864b,ECO round 5 resumed after signoff_route17's round 4 (first pass with every changed net open on met3 and met4: 20676 violations 40% into iteration 0 after 11 minutes; stopped),,,,,20676,,,,c00864b,signoff_route17.rst
eco_r5_670cdeb,ECO round 5 resumed after signoff_route17's round 4 (first pass on the changed trunks with the other changed nets' old wires kept: 23610 then 17964 then 17161 violations; old wires then taken off 247 nets; signal pass running at the record),,,,,,,,,670cdeb,signoff_route17.rst
probe_18,route stage antenna probe of signoff_route18 (iterations 0 to 3: 68763 52558 43832 20840 violations; 109 antenna nets; 326 diodes; 313 put in and 13 left out on clock trunks; 37.2 minutes),,,,,20840,,,,a1059b6,route18.rst
route_18,route stage of signoff_route18 with the probe's diodes (1 router marker after 30 iterations; 120 antenna nets of which 4 among the probe's 109; 107.1 minutes of routing; 143.6 minutes with the probe),0.025,,0.074,,1,,,,6ba1a98,route18.rst
skew_cts18,trial: ECO skew step on route_18's tree stage database at a 0.45 ns trial limit (first version 0.479 to 0.840 ns on clk; committed version 14 cells and 0.479 to 0.417 ns),,,,,,,,,2d87f33,route18.rst
trunkpass_18,trial: ECO trunk pass on round 1 of signoff_route18 with the other changed nets hidden (port disconnected: signal 11 on reading the design; port net in view: 1420 566 486 violations after iterations 0 to 2),,,,,486,,,,c652f8e,route18.rst
ci_a35df59,CI on a clean checkout (pass; 3 threads; beside the ECO stage of signoff_route18; 18 min 17 s),,,,,,,,,a35df59,ci.rst
eco_18_rounds,ECO stage of signoff_route18 through round 3 (antenna nets 120 then 6 then 0; round 1 trunk pass failed on DRT-0222; timing round 3: 44 clock cells strengthened and 113 cells on 276 nets; after it 0 slew pins and 1 capacitance pin at ss and 6 new antenna nets; round 4 running at the record),0.004,,0.100,,0,,,,c652f8e,route18.rst
eco_18,ECO stage of signoff_route18 taken up after round 3 (rounds 4 to 7 in 24 minutes; 0 antenna nets; 0 slew pins; 1 capacitance pin left; clk skew 0.548 ns at ss in round 6),0.066,,0.100,,0,,,,c652f8e,route18.rst
signoff_route18,sign-off of signoff_route18 (SIGNOFF FAIL: clocks on a stale pending row; open electrical with 1 capacitance pin; rebuilt; record; DRC LVS routing antenna pass; rule a 172 b 0 c 0; clock report 0.548 ns clk at ss; scan sim and reset check pass),0.060,,0.098,,0,,,,c652f8e,route18.rst
capmove_18,trial: ECO step moving the buffer of u_field_1 dout0[8] beside the pin on round 3 of signoff_route18 (from 112 um away to beside the pin; no other cell moved),,,,,,,,,bd772a3,route18.rst
hold_18,trial: route iteration 0 on route_18's trunk database with the 267 trunks held as special wiring (69813 violations after iteration 0; all trunk wires unchanged; rule a 0),,,,,69813,,,,5438ce7,route18.rst
ci_b438b2b,CI on a clean checkout (pass; 3 threads; beside the route stage of the make signoff at 5438ce7; 20 min 47 s),,,,,,,,,b438b2b,ci.rst
ci_5eda6df,CI on a clean checkout (pass; 3 threads; beside the ECO stage of signoff_route19; 17 min 54 s),,,,,,,,,5eda6df,ci.rst
ci_72462e0,CI on a clean checkout (pass; 3 threads; beside the ECO stage of signoff_route19; 16 min 25 s),,,,,,,,,72462e0,ci.rst
route_19,route stage of signoff_route19 with the clock trunks held as special wiring (4 router markers after 30 iterations; 219 antenna nets; rule a 0; 116.4 minutes),,,,,4,,,,5438ce7,route19.rst
eco_19,ECO stage of signoff_route19 through round 3 (round 1 at 26784f2; taken up after round 1 at 5301d69; antenna nets 219 then 21 then 0; round 3 timing: setup -0.052 to +0.020 ns at ss; 0 slew and 0 capacitance pins; 0 markers; 0 rule a trunks; round 4 running at the record),0.020,,0.100,,0,,,,5301d69,route19.rst
ci_a55abb4,CI on a clean checkout (pass; 3 threads; beside the route stage of route_20; 41 min 59 s on a slower machine),,,,,,,,,a55abb4,ci.rst
groute_20,global routing of route_20 (first two attempts stopped on overflow: 39 after 30 rounds and 34 after 50 with 5% of met3 held back; 0 after 14 rounds with met3 whole),0.002,0.000,0.101,0,,588432,56220,,a5b64be,route20.rst
ir_20,sign-off power and ir on route_20's trunk-stage database with the supplies fed at the met5 strap ends (122.6 mW; VDD 0.79%; VSS 0.77%),,,,,,,,,a5b64be,route20.rst
route_20,route stage of route_20 with the current RTL (10 of 30 iterations in 218 minutes at the record: 4029 violations; stopped by the session end),,,,,4029,,,,a5b64be,route20.rst
ci_6dbc5b2,CI on a clean checkout (pass; 3 threads; beside the route stage of route_20; 47 min 27 s),,,,,,,,,6dbc5b2,ci.rst
ci_53b8114,CI on a clean checkout (pass; 3 threads; beside the first route session of route_21; 45 min 39 s),,,,,,,,,53b8114,ci.rst
route_21,route of route_21 in sessions (first session iterations 0-5: 10505 markers in 117 min; make route session 1: 3194 in 84 min; session 2: 1810 in 60 min; session 3 stopped by the session end),,,,,1810,,,,4687dfa,route21.rst
ci_a2277ed,CI on a clean checkout (pass; 3 threads; beside route_21's route sessions; 39 min 45 s),,,,,,,,,a2277ed,ci.rst
ci_39c8998,CI on a clean checkout (pass; 3 threads; beside route_22's route sessions; 36 min 1 s),,,,,,,,,39c8998,ci.rst
route_22,route of route_22 in sessions (plain sessions 1-2 from route_21: 1810 markers; single-step sessions 3-5 strategies 10-32: 39; sessions 6-7 strategies 34-38 with clip growth: 35; 246 antenna nets),,,,,35,,,,e5d6c96,route22.rst
ci_e5d6c96,CI on a clean checkout (pass; 3 threads; beside route_22's ECO stage; 42 min 17 s),,,,,,,,,e5d6c96,ci.rst
ci_d6e88b6,CI on a clean checkout (pass; 3 threads; beside route_22's ECO round 1; 36 min 9 s),,,,,,,,,d6e88b6,ci.rst
ci_418f70a,CI on a clean checkout (pass; 3 threads; beside route_22's ECO round 1 in kept sessions; 42 min 3 s),,,,,,,,,418f70a,ci.rst
route_22_eco1,ECO round 1 of route_22 (616 diodes; signal pass in nine kept router sessions: 1592 after iterations 0-8; then 905; 551; 265; 178; 115; 87; 32; 30; 67 antenna nets and 20 slew pins left),-0.771,-1.71,0.050,,30,,,,423c8ef,route22.rst
ci_3a602e4,CI on a clean checkout (pass; 3 threads; beside route_22's ECO round 2 in kept sessions; 31 min 12 s),,,,,,,,,3a602e4,ci.rst
route_22_eco2,ECO round 2 of route_22 (185 diodes; 21 cells at round 1's markers spread; kept router sessions: 1124 after iterations 0-8; then 412; 271; 195; 89; running),,,,,89,,,,423c8ef,route22.rst
