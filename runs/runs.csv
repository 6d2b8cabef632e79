run,date,commit,stage,wns_ns,tns_ns,hold_ns,overflow,drc,cell_area_um2,notes
flow_bringup_1,2026-12-23,uncommitted,floorplan,,,,,,,grid stopped on PDN-0179 with Metal5 straps and rails in one pass; provisional netlist
flow_bringup_2,2026-12-23,e551493,place,-0.393,-1.198,-0.683,2% of die over capacity,,769961,two-pass grid; platform views; floorplan check passes; provisional netlist with ideal clocks
unit_synthesis_8,2026-12-23,e551493,synth,,,,,,2978952,"units alone at LANES 8, 204637 cells, union_find 137987 cells"
unit_synthesis_4,2026-12-23,e551493,synth,,,,,,2542072,"units alone at LANES 4, 159956 cells, union_find 96453 cells"
early_signoff_limits,2026-12-23,5b8782d,place,,,,,,,"early sign-off on the placed provisional netlist: sdc 21 of 21, constrained 19 of 19, exceptions 3 of 3 in func and shift"
clock_tree_1,2026-12-23,uncommitted,cts,0.229,0.000,0.100,,,,"provisional netlist; vclk 1.72-3.63 ns, skew 1.91 ns; gates far from their registers, tap trees unbalanced"
clock_tree_2,2026-12-23,bde9753,cts,-0.038,-0.071,0.100,,,,"provisional netlist, tracks 0.48/0.42; vclk 2.74-2.99 ns in stage; fresh check fails insertion at 3.093 ns, skew 0.27 ns"
design_synth_8,2026-12-23,6094b69+wt,synth,,,,,,2999478,"whole block at LANES 8, 204434 cells, 24979 flops, union_find 136841 cells 1.71 mm2"
design_synth_4,2026-12-23,6094b69+wt,synth,,,,,,2562490,"whole block at LANES 4, 160032 cells, 23963 flops, union_find 94819 cells"
design_place_8,2026-12-23,6094b69+wt,floorplan,,,,,,,"6.97 mm2 outline: placement stopped, GPL-0301 utilization 102.2%"
design_place_4,2026-12-23,6094b69+wt,place,-45.711,-74027.876,-0.647,66% of die over capacity,,3179188,"6.97 mm2 outline, utilization 83.9%, density 96-100% in every region"
design_place_8_large,2026-12-23,6094b69+wt,place,-5.017,-19957.786,-0.710,22% of die over capacity,,3782652,"9.37 mm2 die beyond the limit, utilization 61.4%; worst paths in u_union"
routing_1,2026-12-23,uncommitted,groute,,,,"6765 edges, 14357 tracks over adjusted capacity",,,"provisional netlist at 6.97 mm2; stopped by the first overflow gate, later found routable"
routing_2,2026-12-23,bde9753,final,-1.059,-12.443,0.005,"7000 edges, 15055 tracks over adjusted capacity; routable",0,,"provisional netlist at 6.97 mm2; GDS written; vclk 2.88-3.36 ns extracted, skew 0.48 ns"
routing_3,2026-12-23,bde9753,final,-0.797,-6.102,0.050,"5980 edges, 12116 tracks over adjusted capacity; routable",0,,"provisional netlist at 9.37 mm2; vclk 3.23-3.85 ns extracted, skew 0.62 ns"
routing_4,2026-12-23,c581cd0,groute,-2.788,-73.710,-0.383,"10133 edges, 25257 tracks over adjusted capacity; not routable",1589,,"provisional netlist at 6.97 mm2, both corners; stopped by the routability check; forced on, 1589 violations and 10 wiring faults"
routing_5,2026-12-23,c581cd0,final,-0.269,-0.806,-0.046,"6663 edges, 14464 tracks over adjusted capacity; routable",0,,"provisional netlist at 9.37 mm2, both corners; vclk 2.68-3.12 ns extracted, skew 0.43 ns"
design_cts_8_large_1,2026-12-23,49205ad,cts,-2.064,-4032.172,0.029,,,,"9.37 mm2 trial, slow corner only; registers 3.63-4.94 ns; 50462 repair buffers"
design_cts_8_large_2,2026-12-23,c581cd0,cts,-1.938,-2565.178,0.070,,,,"9.37 mm2 trial, both corners; check 3.56-4.93 ns, skew 1.37 ns, both limits missed"
early_signoff_design,2026-12-23,c581cd0,place,,,,,,,"early sign-off on the 9.37 mm2 placement of the design: sdc 21 of 21, constrained 19 of 19, exceptions 3 of 3 in func and shift"
union_find_area_4,2026-12-23,fea0db5,synth,-0.361,,,,,1327803,"union_find alone at LANES 4: 104742 cells, 8424 flops, 98 clock gates; before 96463 cells 1316641 um2 at -7.375 ns; loop to union_survivor now worst"
place_lanes4,2026-12-23,d74240d,place,-1.510,-2966.898,-0.703,12% of die over capacity,,3193662,"LANES 4, die 8.62 mm2 for 60% utilization, 170742 cells synthesized; worst paths u_union find and u_label row buffer"
bench_lanes4,2026-12-23,4a05110,bench,,,,,,,"all nine bench runs pass, 84 s in all; workload slice_cycles 8240 against 8448"
mutants_1,2026-12-23,af4c595,mutants,,,,,,,"17 of 30 caught over all modules (bar 85%), control mutants passed; 18 min at 6 cores"
place_lanes4_2,2026-12-23,be7769c,place,-8.211,-12362.696,-0.665,14% of die over capacity,,3282106,"LANES 4, die 8.79 mm2, 58.8% utilization, 174378 cells; worst paths u_accum forwarding add into sums_write"
repair_probe,2026-12-23,be7769c,place,-0.464,-17.175,,,,,"setup repair on the placed database of place_lanes4_2; 124 endpoints left, all macro read capture flops"
place_repair,2026-12-23,ab89895+c007fd0,place,0.077,0.000,-0.689,12% of die over capacity,,3246234,"synthesis buffers removed, capture flops at macro pins, setup repair; 175842 cells synthesized, 58.2% utilization"
clock_tree_h3_1,2026-12-23,be7769c,cts,-0.606,-15.899,0.098,,,,"inverter trunk and H-tree, gates as leaves of eight registers without a span limit; taps 2.09-2.99 ns, registers 2.67-3.82 ns before repair; 2996 gate copies"
clock_tree_h3_2,2026-12-23,8c9bbf9,cts,-2.155,-242.838,0.009,,,3635510,"gate groups within 80 um, registers held while legalizing, buffers at far gates; check 2.336-3.598 ns, skew 1.261 ns; 6367 gate copies"
clock_tree_h3b,2026-12-23,8c9bbf9,cts,-2.858,-137.227,0.001,,,3625193,"placement of c007fd0; check 2.345-3.559 ns, skew 1.214 ns, 72 sinks over 3.0 ns in u_accum and u_label; hold +0.013 slow, +0.001 fast"
groute_h3b,2026-12-23,49f4515,groute,,,,"26% of die over, up to 621%; not routable",,,"stopped by the routability check before repair; the placement alone will not route (133649 first-pass violations, 301% at 1714 2045 um)"
clock_tree_h3c,2026-12-23,8c9bbf9,cts,-4.204,-8105.740,0.013,,,3672409,"placement of 17:53 (+0.426 ns ideal, 7% of die over); 6028 gate copies, 659 far-gate buffers; worst path u_accum.sums_write"
groute_h3c,2026-12-23,49f4515,groute,,,,"25% of die over, up to 922%; not routable",,,"stopped by the routability check; before repair 26% and 1086%, without the scan enable and reset trees 22% and 842%"
place_integrated,2026-12-23,bb7d703,place,0.502,0.000,-0.690,8% of die over capacity,,3292978,"union-find and labeler path fixes integrated; 177545 cells, 25509 flops synthesized; 59.0% utilization on the 80 um channel floorplan"
clock_tree_h3d,2026-12-23,800a5fc,cts,0.240,0.000,0.043,,,3664936,"placement of bb7d703 (+0.502 ns ideal); setup repair without its clock-tree steps; check 1.786-3.655 ns, skew 1.869 ns, 99% of sinks 2.625-2.899 ns; hold +0.138 slow, +0.043 fast"
clock_tree_h3d_gasp,2026-12-23,21f668e,cts,-2.738,-60.238,0.040,,,,"same placement with the repair's last steps that change the tree; check 1.788-3.682 ns, skew 1.893 ns"
groute_h3d,2026-12-23,21f668e,groute,,,,"26% of die over, up to 1080%",,,"stopped by hand during the routability check, as on h3b and h3c"
clock_tree_h3d_2,2026-12-23,164dcc5,cts,0.216,0.000,0.096,,,3635624,"placement of bb7d703; gate copies legalized with registers free; check 2.286-2.828 ns, skew 0.543 ns, both limits met; macro pins 2.295-2.571 ns; hold +0.198 slow, +0.096 fast"
groute_h3d_2,2026-12-23,164dcc5,groute,,,,"18% of die over, up to 428%; not routable",,,"stopped by the routability check: 339436 first-pass violations, 438% at 1757 2030 um in the north band channel"
clock_tree_h3d_3,2026-12-23,1f952be,cts,0.254,0.000,0.086,,,3633425,"placement of bb7d703; setup repair may move cells again; check 2.288-2.840 ns, skew 0.551 ns, both limits met; macro pins 2.312-2.571 ns; hold +0.145 slow, +0.086 fast"
route_closure_f2,2026-12-23,04b8d41,groute,,,,"10% of die over after the tree, up to 226%",,,"8.8 mm2 die, 150 um band gaps, 96 um channels, placement without layer adjustments"
route_closure_f4,2026-12-23,04b8d41,groute,,,,"5% of die over after the tree, up to 206%; not routable",21645,,"9.6 mm2 die, band gaps 150 um, channels 96 um; router check 21645 first-pass violations at the east channel mouths"
route_closure_f6,2026-12-23,04b8d41,groute,,,,"5% of die over after the tree, up to 201%; not routable",16248,,"9.6 mm2 die, 112 um channels, soft blockages at the channel mouths"
route_closure_f5,2026-12-23,04b8d41,route,0.048,0.000,0.054,routable,0,,"10.5 mm2 die, band gaps 150 um, channels 96 um; detailed route 0 violations in 259 s; -2.339 ns before the routed repair"
route_design,2026-12-23,a400409,final,0.035,0.000,0.052,routable,0,3659516,"10.48 mm2 die at 50.5%; detailed route 0 violations, 0 opens; routed repair from -2.7 ns at global route before repair; antennas 0"
freeze_outline,2026-12-24,a400409,groute,,,,"6% of die over after the tree, up to 203%; not routable",14310,,"die of the 60% outline from the routed cell area, 9.30 mm2; router check 14310 first-pass violations at the east channel mouths"
route_design_2,2026-12-24,69901da,final,0.055,0.000,0.052,routable,0,,"scan output tie net renamed, routed repair with 15% slew and load margins; 0 router violations, 0 opens, 0 antennas"
signoff_a,2026-12-24,51cf9af,signoff,-1.105,-6.358,-0.058,routable,0,3659600,"sign-off on route_design_2 in two calls (first killed for memory); slack, electrical open; drc, lvs, ir, power, rtl, clocks not finished at this record"
signoff_a2,2026-12-24,cc0d021,signoff,,,,routable,0,,"drc, lvs, rtl, power, clocks, ir, goals on route_design_2: drc, lvs, rtl, power pass; clocks 926 clock pins over 150 ps; ir 25.5% VDD, 16.1% VSS; goals not measured in an --only call"
probe_cuts,2026-12-24,cc0d021,final,-0.763,-1.375,-0.100,routable,0,,"route_design_2 timed by the flow's extraction with the technology LEF's cut resistance (20 ohm) in place of the platform's 2 ohm, which read +0.055 ns"
route_vias_all,2026-12-24,uncommitted,groute,,,,"not routable, 9504 first-pass violations foretold",,,"LEF cut resistance in every stage and port buffers at placement; stopped at global route"
route_vias,2026-12-24,uncommitted,final,-0.299,-7.123,0.052,routable,0,,"LEF cut resistance in routed stages, port buffers, routed setup margin 0.4 ns; sign-off setup -0.613 ns, hold -0.009 ns, 5 load pins, 984 clock pins over"
route_gates,2026-12-24,uncommitted,final,-0.201,-4.430,0.051,routable,0,,"route_vias and a buffer on 500 clock-gate copies; sign-off setup -0.605 ns, 4 slew and 5 load pins, 3 clock pins over; clock check 2.567 to 3.484 ns, skew 0.917 ns"
route_grid_free,2026-12-24,uncommitted,route,,,,"check: may not route, 7017 foretold",250,,"route_gates on a floorplan without Metal5 row straps; detailed routing at 250 violations after 30 min, stopped"
route_stacks,2026-12-24,53018d5,final,-0.047,-0.393,0.051,routable,0,3669517,"Metal5 row straps off and 6656 rail stacks added before routing, more repair rounds; sign-off setup -0.290 ns (35 endpoints), 1 slew and 3 load pins, 3 clock pins over, static drop 0.05%"
route_limits,2026-12-24,uncommitted,final,-0.357,-11.337,0.033,routable,0,3677089,"route_stacks with 905 clock-gate buffers and 20% slew and load margins before routing; sign-off setup -0.643 ns (101 endpoints), every slew, load and clock-pin limit met; not taken"
route_gates_017,2026-12-24,uncommitted,final,-0.296,-7.366,0.033,routable,0,,"route_stacks with the clock-gate threshold at 0.17 ns (905 gate buffers); 0.25 ns of setup lost against route_stacks in the flow's extraction; not signed off"
signoff_b,2026-12-24,53018d5,signoff,-0.290,-7.000,0.006,routable,0,3669520,"whole sign-off in one call on route_stacks and the filled GDS: 26 checks pass; slack (setup 35 endpoints), electrical (1 slew, 3 load pins) and clocks (3 clock pins) fail; static drop 0.05%; density run violates only TM2.c"
ci_b,2026-12-24,77bfe45,ci,-0.290,-7.000,0.006,routable,0,,"clean clone, empty HOME, .ci/run in 60 min with no error; rebuilt final DEF equal to route_stacks; sign-off flow checks pass with slack open (pending), 16 scan chains flush, routed netlist proved equal to the RTL"
rebuild_c,2026-12-24,8d6afbb,final,-0.047,-0.393,0.051,routable,0,3669517,"make final from an empty build folder, 8 threads, 22 min from synthesis to the filled GDS; final DEF equal to route_stacks (md5 2e8255c0)"
signoff_place,2026-12-24,8d6afbb,signoff,,,,,,3669517,"sign-off placement check on rebuild_c: die 10,479,812 um2 against the goal of at most 7,000,000 now in the locked limits; core 10,206,160 um2, macros 2,956,428 um2"
union_find_structure,2026-12-24,uncommitted,synthesis,,,,,,,"third area attempt, union_find alone with sketches: 1,345,483 to 934,254 um2 (merge log as a 64-pair queue, no valid bits, two current-table find ports); whole block estimated at 2.19 mm2 synthesized and 2.96 mm2 routed against 2.297 mm2; set aside before RTL"
views_probe,2026-12-24,1e7c4fb,signoff,-0.290,-7.000,0.006,routable,0,,"--only slack,clocks on the rebuilt final database of 8d6afbb's flow: same setup and hold as signoff_b, 3 clock pins at 156.0 ps; mean vclk arrival 2.735 ns slow, 1.833 typical, 1.330 fast"
views_readback,2026-12-24,1e7c4fb,views,-0.047,-0.393,0.051,routable,0,3669517,"make views and check-views: abstract equal to the DEF at 332 signal pins, hand-off GDS equal to 6_final_filled.gds, models within the window at 9 ports and 3 corners (model slack -0.197 to +0.015 ns from sign-off's); fails on an abstract with vin_data[5] moved"
ci_c,2026-12-24,1c48ed6,ci,-0.290,-7.000,0.006,routable,0,3669517,"clean clone, empty HOME, .ci/run with the RTL checks beside the flow: passed in 5,040 s on 7 cores shared with four other runs (load 11 to 26), so not a measure of CI's own time"
clock_channels,2026-12-24,uncommitted,final,0.404,0.000,0.072,routable,0,3674932,"tree on the LEF's cut resistance, a net for each column pin channel, clock nets routed first, gate copies moved back among their registers; clock check 2.502 to 3.106 ns, skew 0.604 ns; not signed off"
clock_routed,2026-12-24,f2e81b3,final,0.442,0.000,0.024,routable,0,3686096,"clock_channels with H-tree cells out of the macro columns and double spacing on 690 tree nets; clock check 2.426 to 2.906 ns, skew 0.480 ns, pass; 494 gate buffers; 4 threads; make rebuild gives the same DEF"
signoff_clock_routed,2026-12-24,f2e81b3,signoff,-0.237,-0.453,0.041,routable,0,3686096,"--only slack,electrical,clocks on clock_routed: setup 2 endpoints (u_label.bank_data[25] to bank 3 A_DIN); clock pins met (141.9 ps); slew met; 3 load pins (307.2 fF); hold met"
row_pass_channel,2026-12-24,uncommitted,groute,,,,"check: may not route, 8689 foretold",,,"dilation row pass held in the first dilation macro's channel and mouth; channel crowded at (346, 634)"
row_pass_block,2026-12-24,uncommitted,groute,,,,"check: may not route, 8022 foretold",,,"row pass in a 340 x 383 um centre block, spacing rule on 450 tree nets, earlier tree stage; crowded at the east channel mouths"
row_pass_centre,2026-12-24,uncommitted,final,-0.393,-3.628,0.028,routable,0,3673479,"centre block with the clock_routed tree without the spacing rule; dilation +1.25 ns at global route, accumulator terms -0.39 ns routed; not taken"
row_pass_inclusive,2026-12-24,uncommitted,groute,-0.774,-5.536,0.079,routable,,,"row_pass_centre with an inclusive region and the spacing rule; stopped at global route"
revision_b_eco,2026-12-24,a53a8e6,final,-0.048,-0.286,0.051,,0,3669698,"revision B by ECO on A's rebuilt 6_final.odb of 8d6afbb: north edge 132.30 um down (35 rows), die 9.955 mm2, utilization 54.3%; no cell in the strip, 0 moved or resized, 14 repair buffers; 70 nets rerouted; flow extraction"
revision_b_probe,2026-12-24,a53a8e6,signoff,-0.255,-4.983,0.006,,0,3669698,"--only frozen,placement,routing,slack,electrical,goals: frozen, placement, routing pass; setup on A's u_accum.sums_write paths (34 endpoints); 1 slew and 2 load pins; goals error only for the locked bench figures; nets_rerouted 493, moved_share 0"
eco_before,2026-12-24,8d6afbb,signoff,-0.290,-7.000,0.006,routable,0,3669517,"slack, electrical and clocks on main's rebuild of 8d6afbb (DEF equal to route_stacks): of 35 setup ends 29 are u_accum.sums_write from word_forward_6[30], 4 u_dilate.row_lanes, 2 u_label.front; 1 slew and 3 load pins; 3 clock pins at 156.0 ps"
eco_first,2026-12-24,uncommitted,final,-0.077,-0.945,0.051,routable,0,,"one ECO round on sign-off's parasitics with the setup repair kept as it left the wiring (about 430 nets routed again); sign-off setup -0.317 ns (36 ends, -8.27 ns), slew and load met, hold +0.006, clock pins 156.3 ps; not taken"
eco_sizes,2026-12-24,dd5ff95,final,-0.058,-0.414,0.051,routable,0,3669573,"one ECO round, setup repair taken back with its wiring and its sizes set again; sign-off setup -0.287 ns (34 ends, -6.73 ns), 1 load pin at 300.5 fF on a net the router moved, hold +0.006, clock pins 156.0 ps"
eco_rounds,2026-12-24,6c97fcf,final,-0.056,-0.440,0.051,routable,0,3669579,"two ECO rounds on sign-off's parasitics on the flow of 8d6afbb; sign-off setup -0.286 ns (34 ends, -6.76 ns: 30 accumulator, 3 dilation, 1 label), slew and load met in both modes, hold met at every corner (+0.006 fast), clock pins 156.0 ps; 4 buffers, 62 um2"
eco_adopted,2026-12-24,316275b,final,0.442,0.000,0.024,routable,0,,"the two ECO rounds on the release's routed database (clock-tree flow, DEF equal to clock_routed): round 1 on sign-off's SPEF, 5 cells added, 61 nets routed again; round 2 found nothing; sign-off --only slack,electrical,clocks: setup +0.041 ns, hold +0.041 ns, slew and load met in both modes, clock pins met; project clock check 2.426 to 2.906 ns, skew 0.480 ns; whole sign-off not run"
revision_b_on_eco,2026-12-24,316275b,final,0.429,0.000,0.024,,0,,"make revision-b on eco_adopted's final database: 0 moved or resized of 227,301 standard cells, 0 added; check-revision-b passes; sign-off not run"
release_1_0,2026-12-24,6150f69,signoff,-0.237,-0.453,,routable,0,3686121,"make signoff in a clean clone: A rebuilt in 21 min (final DEF equal to clock_routed), B built, views of both; A's whole sign-off stopped by the kernel for memory after 19 checks (17 pass; slack and electrical open as pending); project checks pass on both revisions: floorplan, four-state, scan flush, equivalence (A to RTL, B to A), clock trees (A 2.426 to 2.906 ns, skew 0.480; B 2.426 to 2.908, 0.482), revision B (0 moved or resized)"
release_1_0_b,2026-12-24,6150f69,signoff,-0.237,-0.453,,routable,0,3686121,"revision B's whole sign-off from the release clone, alone on the machine: stopped by the kernel for memory after 20 checks (18 pass incl. frozen, grid, macros, power; slack and electrical open as pending, A's paths); die 9.955 mm2, utilization 54.5%"
ci_d,2026-12-25,d284f2d,ci,0.041,0.000,0.041,routable,0,3686175,"clean clone, empty HOME, .ci/run on 7 cores beside the release run: passed in 83 min; final DEF equal to the release run (md5 7fba1e15); sign-off flow checks 9 of 9 pass; build folder 12 GB; the CI run of the same commit had stopped on a full disk at the routed database write (runs/ci_disk.rst)"
release_1_1,2026-12-25,d284f2d,signoff,0.041,0.000,0.041,routable,0,3686175,"make signoff in a clean clone on 8 cores: A rebuilt with the ECO stage in 41 min (two rounds on sign-off's SPEF: -0.235 to +0.040 ns in the flow, 5 cells added); whole sign-off of A: SIGNOFF OPEN, 28 pass, only the outline goal open; memory peak 41 GB of 47 at -j 6; project checks pass on both revisions; views of A read back (332 pins, 27 port arcs)"
release_1_1_b,2026-12-25,560c1b0,signoff,0.041,0.000,0.041,routable,0,3686175,"whole sign-off of B from the release clone moved to 560c1b0 (B's stale setup and load rows removed; a first run at d284f2d failed only on them): SIGNOFF OPEN, 29 pass incl. frozen (0 changes), only the outline goal open; moved share 0; views of B read back (332 pins, 27 port arcs); memory peak 47.4 GB of 47 at -j 6"
b_signoff_eco,2026-12-25,uncommitted,eco,0.040,0.000,0.022,routable,0,3686175,"revision B with a repair round on sign-off's parasitics of 6_repair.def (flow/eco.tcl), on copies of the release 1.1 databases: setup +0.040 ns on sign-off's SPEF, 0 cells changed, 0 nets rerouted; final DEF equal to release_1_1_b (md5 256c4713)"
ci_e,2026-12-25,3bd7228,ci,0.041,0.000,0.041,routable,0,3686175,"clean clone, empty HOME, .ci/run on the otherwise idle machine: passed in 74 min 20 s; final DEF equal to release_1_1 (md5 7fba1e15); sign-off flow checks pass (routing check 1,752 s); 16 scan chains flush; routed netlist proved equal to the RTL; build folder 12 GB"
fp60_base,2026-12-25,a049407,groute,-0.166,-0.325,-0.009,"3% of die over at placement, up to 202%; after the tree 50,142 tracks over; not routable",13374,3657941,"former floorplan at the 60% outline (9.287 mm2): strip of 0.42 mm2 held no cell under its partial blockage; north band 72.2%; east mouths 294-392 nets; tightest area the mouth of bank 5 at 200%"
fp60_a1,2026-12-25,1c0dd01,groute,-1.151,-4.569,-0.384,"under 1% at placement; after the tree 32,774 tracks over; routable, tightest 152%",3557,3664239,"strip placed (61.1% against 56.3%), 77 um channels from 141 pins kept out but for the 8 pin rows, 42 um aprons; east mouths 170-283 nets; hold miss into a row-buffer flop in the strip whose clock gate copy stands 190 um above its leaf buffer"
fp60_a2,2026-12-25,87232fd,groute,-1.345,-7.955,0.069,"1% at placement, up to 165%; after the tree 25,749 tracks over; routable but crowded, tightest 165%",3780,3668781,"all label banks in the east half, pair east of the clock trunk; the lane between the pair and banks 2 and 3 crowded; setup at placement -0.770 ns"
fp60_a3,2026-12-25,a51329c,groute,-0.974,-10.399,0.051,"under 1% at placement; after the tree 37,331 tracks over; routable but crowded, tightest 156%",4441,3660164,"pair west of the clock trunk, one channel up; the pair's wires cross the union-find"
fp80_a1,2026-12-25,1c0dd01,place,0.472,0.000,-0.700,"7% of die over, up to 169%; 15,300 tracks over 115%",,3283200,"7.982 mm2, 68.6% utilization with the present netlist; five a column, pair east of the clock trunk"
fp80_final,2026-12-25,8961c6a,place,-1.161,-3.372,-0.697,"6% of die over, up to 138%; 3,253 tracks over 115%",,3288348,"7.982 mm2, 68.7% utilization with the present netlist; five a column, pair west of the clock trunk; strip 89.9% against 72.5%"
fp105_final,2026-12-25,8961c6a,place,-0.158,-0.495,-0.704,,,3264855,"as built at the default 10.48 mm2 die, 45.0% utilization: strip 32.5% against a mean of 46.6%, east mouths 54-246 nets; floorplan check passes with the strip held to half the mean density; the fault target fails the broken copy in macro, pin, strip and chain items"
fp80_final_groute,2026-12-25,ccd424b,groute,-4.350,-293.735,-1.058,"19% of die over after the tree, up to 316%; not routable",235979,3703601,"fp80_final taken on through the clock tree and global route: 3.70 mm2 of cells, 1.29 times the 60% budget of the 7.98 mm2 outline; crowded in the band gaps, at the band's east end and at the east mouths"
fp105_final_groute,2026-12-25,e3d478a,groute,-0.436,-3.327,0.054,"1% of die over after the tree, up to 135%; 10,825 tracks over before repair; routable",1071,3648726,"as built at the default 10.48 mm2 die through the clock tree and global route; the release's floorplan left 5,027 first-pass violations there; tightest area at the west edge beside the lowest erosion macro; not routed in detail"
label_row_buffer_4,2026-12-25,9bf1353,synth,0.610,0.000,,,,272369,"label_scan alone at LANES 4, one label row and a retire register: 11727 cells, 4028 flops, 78 clock gates; before (d405e78) 16654 cells, 6086 flops, 403860 um2 at +0.793 ns"
label_row_buffer_8,2026-12-25,9bf1353,synth,-1.367,-97.699,,,,449609,"label_scan alone at LANES 8, two label rows as before: 19764 cells, 6515 flops; before (d405e78) 19702 cells, 6540 flops, 450281 um2 at -1.020 ns, TNS -51.761 ns"
merge_queue_rtl,2026-12-25,40ef041,synth,-1.193,,,,,2183875,"block at LANES 4 with the labeler of branch label (cc0d0e7): u_union 71,844 cells 5,533 flops 921,541 um2, u_resolve 17,071 / 4,093 / 331,474, u_accum 29,168 / 4,118 / 442,711; union loop -0.643 ns register to register (before -0.419); worst path in the accumulator as before"
area_base,2026-12-25,a049407,cts,0.402,0.000,0.101,,,3644816,"release 1.1 netlist, flow of a049407 at 6 threads through the clock tree: 4_cts.def byte-equal to the release's, so release_1_1 stands as the routed reference; standard cells 3.276 mm2 placed (setup +0.094), 3.645 mm2 at the tree"
area_ties,2026-12-25,uncommitted,cts,0.009,0.000,0.100,,,3600242,"tie nets split into groups of 8 at placement (3,480 tie cells; 3.273 mm2 placed, setup +0.301) and buf_1 leaves on every scan-enable and reset tree: chains of slew buffers on the reset tree of _0619_, the tree stage's setup repair taken back whole, tile 6's tree nine levels deep and branches before balance to 2.693 ns (2.453 before), 1,548 hold cells; not taken (runs/routed_area.rst)"
area_ties2,2026-12-25,uncommitted,cts,-0.101,-0.221,0.100,,,3637865,"tie split alone: the tree stage's setup repair was taken back whole and left the scan-enable leaves at buf_4; 1,437 hold cells; not taken"
area_ties3,2026-12-25,59eb410,final,0.357,0.000,0.056,routable,0,3599516,"tie split at placement and buf_1 leaves on trees of scan enables only: cells 3.273 mm2 placed, 3.574 at the tree (setup +0.536, hold +0.100), 3.587 at global route (setup -0.989), 3.600 routed; ECO rounds on sign-off's SPEF: setup +0.101 then +0.116 ns, hold fast +0.032; 86,659 um2 and 2,843 cells fewer than release_1_1; global route 14,342 edges over adjusted capacity (13,362 before)"
area_recover,2026-12-25,1738217,final,0.421,0.000,0.059,routable,0,3590696,"area_ties3 with power recovery after the tree stage's setup repair: 7,664 cells smaller there (3.555 mm2, setup +0.271), global route read -4.267 ns before its repair sized 6,963 up again (3.576 mm2, setup -0.355, hold +0.019); ECO rounds -0.018 then +0.067 ns, hold fast +0.023; sign-off --only slack,electrical,clocks passes with setup +0.066 and hold +0.023 ns; 8,820 um2 below area_ties3 for less margin, taken out again in 4ea54b7"
freeze_probe,2026-12-25,f4f430d,final,0.128,0.000,0.051,"routable; 16,249 tracks over the adjusted capacity after the tree; router's check 1,363",0,2920618,"frozen netlist (140,791 cells, 20,483 flops) on a 7.956 mm2 die, 61.3% routed: 0 router violations; sign-off parasitics -0.272 ns before the repair rounds (1,461 buffers), +0.006 ns and hold +0.014 ns after; gives the routed cell area of the freeze"
freeze_a,2026-12-25,f4f430d,final,0.296,0.000,0.058,"routable; 26,700 tracks over the adjusted capacity after the tree; router's check 2,237",0,2920264,"RTL freeze outline, FLOW_DIE_AREA=8070000: die 3476.96 x 2318.24 um (8.060 mm2), 60.0% routed; six macros a column; strip 72.1%; sign-off parasitics +0.224 ns, hold +0.032 ns fast; 2 cells added by the repair rounds; rerun at 1872298 gave the same figures"
b_probe,2026-12-25,f4f430d,route,,,,"14,084-cell ECO placement; stopped in detailed routing",31880,,"revision B stages of release 1.1 on freeze_probe's 7.956 mm2 database: 15,638 cells displaced by the new edge and placed incrementally with the rest locked; detailed routing at 31,880 violations after 17 iterations and 25 min, stopped"
b_freeze_1,2026-12-25,7ceff33,route,,,,"overflow 107,540 after the incremental global route of 14,914 nets; stopped in detailed routing",121653,,"revision B stages on freeze_a: edge 117.18 um lower, 65.1% utilization, 14,084 cells displaced (7.8%), placed 500 to 1,000 um away through the north band into the centre; detailed routing at 121,653 violations after 7 iterations, stopped (runs/revision_b_strip.rst)"
b_freeze_2,2026-12-25,71c1e5e,route,,,,"overflow 279,088 after the incremental global route of 37,005 nets; router stopped",671590,,"revision B, attempt 2 on freeze_a: rows below the new edge freed down to 1659.42 um (bottom of the north band) within 20% of all cells, region at 120.8% of its rows; 35,637 cells moved (19.8%); placement restored to attempt 1 at fea2d7f (runs/revision_b_strip.rst)"
signoff_freeze,2026-12-25,1872298,signoff,0.184,0.000,0.032,routable,0,2920264,"whole sign-off of revision A on freeze_a's build (signoff run -j 4 --record): SIGNOFF OPEN, 28 pass, only the outline goal open (8,060,428 um2); IR 0.051%/0.173%; power 108.9 mW; clock pins 135.6 ps; mutants 26/30 and 16/20 with 8 survivors; coverage 98.8%/97.3%; rtl check 390 of 68,648 points on random cycles"
freeze_rebuild,2026-12-26,99935e1,final,0.224,0.000,0.032,routable,0,,"layout of the frozen design (0140ae7's RTL and flow) rebuilt on this machine at eight threads; slack from the flow's second ECO round on sign-off's parasitics; clock check on sign-off's slow SPEF: vclk 2.364 to 2.917 ns, skew 0.553 ns (runs/port_defects.rst)"
fix_a,2026-12-26,e7cc5b0,final,0.108,0.000,0.035,routable,0,2954881,"revision A from synthesis with the port and reset fixes: 141,059 cells, 20,532 flops; placement +0.440 ns, global route -0.285 ns, ECO rounds on sign-off's parasitics -0.255 to +0.052 ns; clock check on sign-off's slow SPEF 2.509 to 2.967 ns, skew 0.458 ns; 60.7% (runs/port_defects.rst)"
signoff_fix,2026-12-26,7ce9b4d,signoff,0.043,0.000,0.035,routable,0,2954881,"whole sign-off of revision A on fix_a's build (signoff run -j 4 --record): SIGNOFF FAIL, 27 pass, mutants 25/30 (bar 26) and 16/20, outline goal open; IR 0.061%/0.119%; power 108.2 mW; clock pins 131.5 ps; coverage 98.8%/97.3%; rtl check 397 of 68,795 points on random cycles"
mutants_fix,2026-12-26,aa0c446,signoff,,,,,,,"signoff run --only mutants -j 8 with the slots case in the seed 11 stream run: 26 of 30 and 16 of 20 caught, both bars met; label_scan.sv:1054 caught (runs/port_defects.rst section 5)"
bench_fix,2026-12-26,aa0c446,signoff,,,,,,,"signoff run --only lock,design,bench,coverage,gatesim,power -j 8 on fix_a's build with the slots case: all pass; bench 16 of 16 items, runs 60 s together; coverage 98.8%/97.3%; gatesim 24 of 24; power 108.2 mW"
reset_timing,2026-12-26,e13398e,check,,,,,,,"make check-reset-timing on the routed database of fix_a with sign-off's slow-corner parasitics and clear-to-output arcs: FAIL clears_accumulator -3.368 ns at u_resolve.u_output.held[110] (hold +0.994 ns); PASS clears_pclk_link +9.825 ns (crossings +6.208, hold +0.538), clears_vclk_link +4.657 ns (crossings +5.973, hold +0.420), link_order 0.676 ns under 6.893, commit_order 2.553 ns under 7.252; vrst_n: last of 1,421 registers 9.31 ns, vin_ready 6.80 ns and mask_valid 9.78 ns, at 0 from the third vclk edge; prst_n: APB outputs 2.43 to 3.32 ns, from the second pclk edge (runs/reset_timing.rst)"
signoff_reset,2026-12-26,dffb973,signoff,0.043,0.000,0.035,routable,0,2954881,"whole sign-off of revision A on fix_a's build with the reset documents and checks (signoff run -j 4 --record, 88 min): SIGNOFF OPEN, 28 pass, only the outline goal open; mutants 26/30 and 16/20; bench 16 of 16 items, runs 45 s; coverage 98.8%/97.3%; gatesim 24/24; IR 0.061%/0.119%; power 108.2 mW; clock pins 131.5 ps; figures equal to runs/signoff.csv"
clear_a,2026-12-26,08507c8,final,0.044,0.000,0.020,routable,0,,"revision A from synthesis with record_valid taking the accumulator's clocked reset as data: 141,203 cells, 20,532 flops; placement +0.287 ns, global route -0.270 ns, ECO rounds on sign-off's parasitics -0.096 to +0.044 ns, hold +0.020 ns; 0 router violations; 60.0%; clock check on sign-off's slow SPEF 2.409 to 2.989 ns, skew 0.580 ns; floorplan check, scan flush 16/16 and equivalence to the RTL pass (runs/record_clear.rst)"
reset_timing_clear,2026-12-26,8e09656,check,,,,,,,"make check-reset-timing on clear_a with sign-off's slow-corner parasitics: PASS clears_accumulator +2.502 ns at u_accum.record_valid (hold +0.964), clears_pclk_link +10.622 ns (crossings +6.186, hold +0.467), clears_vclk_link +5.175 ns (crossings +5.912, hold +0.392), link_order 0.270 ns under 6.897, commit_order 2.155 ns under 7.258; vin_ready 7.07 ns and mask_valid 8.00 ns, at 0 from the third vclk edge; APB outputs 2.05 to 2.50 ns, from the second pclk edge; the same check on fix_a's kept database fails clears_accumulator at -3.368 ns; check-reset-timing-fault fails both orders (runs/record_clear.rst)"
signoff_clear,2026-12-26,06e7ef8,signoff,-0.006,-0.006,0.022,routable,0,2916773,"whole sign-off of revision A on clear_a's build (signoff run -j 4 --record, 93 min): SIGNOFF FAIL, 27 pass, slack fails on one input path (-0.006 ns, vin_data[112] to u_input.entry_volume[0][7]), outline goal open; the flow's ECO saw the path at +0.044 ns because its port budget's reference register, picked with both corners loaded, arrives 51 ps before sign-off's; mutants 26/30 and 16/20; bench 16 of 16 items with 100 ns resets, runs 54 s; coverage, gatesim 24/24, IR, LVS 11/11, DRC pass; power 109.9 mW (runs/record_clear.rst)"
signoff_listed,2026-12-26,c181cf2,signoff,-0.006,-0.006,0.022,routable,0,2916773,"whole sign-off of clear_a's build rebuilt from the unchanged flow (same DEF as signoff_clear) with the input path's setup miss listed in tb/pending (signoff run -j 4 --record, 99 min): SIGNOFF OPEN, 27 pass, slack and outline goal open; mutants 26/30 and 16/20, same 8 survivors; bench 16 of 16 items, 57 s; coverage 98.8%/97.3%; gatesim 24/24; IR 0.055%/0.122%; power 109.9 mW; figures equal to signoff_clear (runs/record_clear.rst)"
b_clear_1,2026-12-27,524057e,route,,,,"overflow 84,739 after the incremental global route of 12,883 nets",72264,,"make revision-b on clear_a's final database: edge 117.18 um lower, 12,077 of 178,753 standard cells (6.8%) displaced, 9,313 of them placed below the north band; detailed routing from 164,740 to 72,264 violations with 81 opens at its 30-minute limit; the route stage fails on these counts (runs/revision_b_strip.rst)"
b_clear_3,2026-12-27,524057e,route,,,,"11% of the die over capacity, 279% at (2664.0, 1684.8) um",,,"revision B, attempt 3, by hand on four threads: wires of all 181,281 signal and clock nets removed from b_clear_1's placement and routed again globally, clock nets first; routability check predicts a first detailed routing with 230,901 violations (30.7 a net where they lie) against 1,515 for clear_a; stopped before detailed routing, script taken back (runs/revision_b_strip.rst)"
b_clear_d85,2026-12-27,524057e,groute,,,,"17% of the die over capacity, 355% at (2390.4, 1684.8) um",,,"trial by hand on four threads: revision B's placement at target density 0.85 in place of 0.62 (4,220 displaced cells kept in the north band, 7,857 below it), every net routed again globally; not taken further (runs/revision_b_strip.rst)"
release_clean,2026-12-27,524057e,release,-0.006,-0.006,0.022,routable,0,2916773,"make signoff in a clean clone with an empty build folder and HOME: revision A rebuilt from synthesis to clear_a's DEF; layout-b FAIL (72,264 router violations, 81 opens), so views-build-b, signoff-b, scan-flush-b, equivalence-b, clock-tree-b, revision-b and views-b not run; signoff-a SIGNOFF OPEN, 26 pass (lock not applicable outside the workplace folder), open: slack and goals, figures equal to signoff_listed, 111 min; floorplan, four-state, scan-flush-a, equivalence-a, clock-tree-a and reset-timing-a pass; views-a FAIL, sign-off gives no setup slack for vin_data[1] and apb_paddr[8]; exit status 2 (runs/release_clean.rst)"
slack_before,2026-12-27,15a554f,signoff,-0.006,-0.006,0.022,,,2916773,"signoff run --only slack -j 4 on clear_a's build with the setup row taken out of tb/pending, own output folder: FAIL, -0.005574 ns at vin_data[112] to u_input.entry_volume[0][7], 1 of 47,379 endpoints (736 s); the test that fails before the port-budget mend (runs/port_budget.rst)"
budget_1,2026-12-27,uncommitted,final,-0.001,-0.001,0.014,routable,0,,"revision A laid out again from synthesis with the port budgets counted from sign-off's registers (16e4c0d without the second repair at global route); synthesis, floorplan and placement equal to clear_a's; global route +0.032 ns; sign-off parasitics of the route -0.006 ns, after ECO round 1 -0.001 ns at vin_data[0] to u_input.entry_start[0][0], fast hold +0.014 ns; three trial ECO rounds taken back (runs/port_budget.rst)"
budget_a,2026-12-27,16e4c0d,final,0.151,0.000,0.026,routable,0,2972280,"revision A from synthesis with the port budgets and a second setup repair at global route (ends under 0.1 ns, area price 20): 8,532 cells sized, +1.0% area; global route +0.146 ns; sign-off parasitics of the route and both ECO rounds +0.151 ns setup, +0.026 ns fast hold; final DEF sha256 c51e5492 (runs/port_budget.rst)"
signoff_budget,2026-12-27,16e4c0d,signoff,0.151,0.000,0.026,routable,0,2972280,"whole sign-off of budget_a's build (signoff run -j 4 --record, 107 min) with no slack row in tb/pending: SIGNOFF OPEN, 28 pass, open: goals (outline 8.060 mm2, listed); worst setup vin_data[33] to u_input.entry_start[0][2]; 110.0 mW; IR 0.054%/0.122%; mutants 26/30 and 16/20; coverage 98.8%/97.3%; bench 16/16 (54 s); gatesim 24/24; LVS 11/11; RTL check 393 of 68,795 points on random cycles"
checks_budget,2026-12-27,16e4c0d,check,,,,,,,"clean clone of 16e4c0d, empty build folder and HOME: make final rebuilt budget_a's DEF exactly (sha256 c51e5492); clock tree 2.406 to 2.935 ns, skew 0.529 ns; reset timing pass (accumulator +2.159 ns, links +10.627/+5.019 ns, orders 0.472/2.018 ns) and its fault case fails as it must; scan flush 16/16; equivalence proved; floorplan pass; views built, read-back fails on vin_valid and vin_data[1] at slow and apb_paddr[8] (no sign-off slack), 6 of 9 ports agree"
ci_budget,2026-12-27,758734f,ci,0.151,0.000,0.026,routable,0,,"clean clone, empty HOME, .ci/run on this machine: passed in 59 min (10:54 to 11:53 UTC); flow rebuilt budget_a's final DEF exactly, sha256 c51e5492 (ECO rounds +0.151 ns setup, +0.026 ns fast hold on sign-off's parasitics); sign-off's flow checks pass with slack 36 of 36 and no slack row in tb/pending; reset timing, scan flush (16/16) and equivalence pass"
