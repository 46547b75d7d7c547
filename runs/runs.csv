run,netlist,date,stage reached,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,utilization_pct
fp1_sdc_pin_limit,7a1b99c44d05,2026-12-23,stopped reading the SDC,,,,,not routed,,
fp2_scan_swap_exceptions,7a1b99c44d05,2026-12-23,detailed placement,-0.573,,-0.24,,not routed,,47
pl1_port_buffers,7a1b99c44d05,2026-12-23,detailed placement,-1.854,-24.04,0.06,25405,not routed,3054377,47
pl2_no_port_buffers,7a1b99c44d05,2026-12-23,detailed placement,-0.991,-101.72,-0.13,26684,not routed,3055920,47
pl3_stitch_after_placement,7a1b99c44d05,2026-12-23,detailed placement,-1.378,-22.71,0.03,24394,not routed,3052751,47
pl4_place_repair,7a1b99c44d05,2026-12-23,detailed placement,0.480,0.00,0.03,20109,not routed,3052325,47
pl5_tile_aligned_columns,7a1b99c44d05,2026-12-23,detailed placement,0.236,0.00,-0.05,24007,not routed,3052695,47
pl6_density_045,7a1b99c44d05,2026-12-23,detailed placement,0.587,0.00,-0.37,17357,not routed,3066797,47
pl7_density_040,7a1b99c44d05,2026-12-23,detailed placement,0.621,0.00,0.04,14710,not routed,3057016,47
pl8_east_end_taps,03f02c4ccb5c,2026-12-23,detailed placement,-1.331,-4.05,-0.37,11256,not routed,3104395,47.5
place_final,03f02c4ccb5c,2026-12-23,detailed placement,-1.352,-4.08,-0.37,9631,not routed,3145997,48.1
pl9_twiddle_east,03f02c4ccb5c,2026-12-24,detailed placement,0.565,0.00,-0.40,7256,not routed,3145127,48.1
pl10_twiddle_west,03f02c4ccb5c,2026-12-24,detailed placement,0.858,0.00,0.02,5483,not routed,3136786,48.0
pl11_west_channel,03f02c4ccb5c,2026-12-24,detailed placement,1.061,0.00,-0.18,2871,not routed,3156444,48.3
pl12_spectrum_channels,03f02c4ccb5c,2026-12-24,detailed placement,0.917,0.00,-0.28,779,not routed,3152266,48.2
cts_stock_tree,7a1b99c44d05,2026-12-23,clock tree,-1.96,-8.46,-2.34,,not routed,,
cts_planned_trunk,7a1b99c44d05,2026-12-23,clock tree,0.05,0.00,-0.45,,not routed,3117996,48
route_congestion,7a1b99c44d05,2026-12-24,global route,,,,27993,not routed,,
cts_place_final,03f02c4ccb5c,2026-12-24,clock tree,-0.86,-2.95,0.04,,not routed,3166524,48
route_probe,03f02c4ccb5c,2026-12-24,detailed route,-1.267,-244,-0.077,10649,0,3204539,49
pl13_twiddle_centred,03f02c4ccb5c,2026-12-24,detailed placement,0.747,0.00,-0.29,1637,not routed,3149780,48.2
pl14_clock_margin,03f02c4ccb5c,2026-12-24,detailed placement,0.394,0.00,-0.36,3852,not routed,3144331,48.1
route_final_placement,03f02c4ccb5c,2026-12-24,detailed route,-0.877,-13.26,0.071,4118,0,3177008,49
cts_inverter_trunk,420ac5304f3e,2026-12-24,clock tree,0.11,0.00,0.10,,not routed,3163123,48
route_inverter_trunk s1,420ac5304f3e,2026-12-24,sign-off,-0.238,-5.21,0.100,6552,4,3186847,49
route_inverter_trunk s2,e1f3f23a193c,2026-12-24,sign-off,-0.475,-2.24,0.101,6460,2,3134661,48.7
route_inverter_trunk before the ECO round,e1f3f23a193c,2026-12-24,sign-off slack and electrical,-0.155,-0.31,0.074,6460,not judged,3199030,49
cts_clustered_gates t1 to t14,0fbd43461c53,2026-12-24,clock tree (trials),,,,,not routed,,
cts_clustered_gates final tree,7a4618a33e64,2026-12-24,clock tree,0.43,0.00,0.10,,not routed,3170092,48
route_clock_detours s3a,7a4618a33e64,2026-12-24,sign-off slack and electrical,-1.811,-204.2,0.102,6205,0,3190562,49
route_clock_detours x2,7a4618a33e64,2026-12-24,sign-off slack and electrical,0.047,0.00,0.097,6205,0,3190807,49
route_clock_detours x3,7a4618a33e64,2026-12-24,clock tree and trial global route,0.37,0.00,0.10,10123,not routed,3173771,48
route_clock_detours x4,7a4618a33e64,2026-12-24,clock tree and trial global route,0.57,0.00,0.10,14393,not routed,3175694,48
route_clock_detours x5,7a4618a33e64,2026-12-24,detailed route (flow figures),-0.568,-32.05,0.115,6293,0,3203812,49
route_clock_detours x6,7a4618a33e64,2026-12-24,detailed route (flow figures),-0.703,-9.97,0.112,6004,0,3201925,49
release_1_0 s3,7a4618a33e64,2026-12-24,sign-off (SIGNOFF PASS),0.042,0.00,0.097,6205,0,3190807,49
route_channel_widths y1,7a4618a33e64,2026-12-24,clock tree and trial global route,-0.67,,,265,not routed,,
route_channel_widths y2,7a4618a33e64,2026-12-24,sign-off slack and electrical,0.401,0.00,0.151,628,0,3181661,48
route_channel_widths y3,7a4618a33e64,2026-12-24,clock tree and trial global route,-0.04,,,337,not routed,,
route_channel_widths z1,7a4618a33e64,2026-12-24,clock tree and trial global route,-0.66,,,391,not routed,,
route_channel_widths z2,7a4618a33e64,2026-12-24,clock tree and trial global route,-0.43,,,682,not routed,,
route_channel_widths w1,7a4618a33e64,2026-12-24,clock tree and trial global route,-1.24,,,1071,not routed,,
route_channel_widths w2,7a4618a33e64,2026-12-24,clock tree and trial global route,-0.39,,,323,not routed,,
route_channel_widths w3,7a4618a33e64,2026-12-24,clock tree and trial global route,-0.50,,,425,not routed,,
release_1_1 s4,7a4618a33e64,2026-12-24,sign-off (SIGNOFF PASS),0.401,0.00,0.151,628,0,3181661,48
route_twiddle_gaps g1,7a4618a33e64,2026-12-25,clock tree and trial global route,-0.54,,,636,not routed,,
route_twiddle_gaps g2,7a4618a33e64,2026-12-25,clock tree and trial global route,-0.26,,,407,not routed,,
route_twiddle_gaps g3,7a4618a33e64,2026-12-25,clock tree and trial global route,0.02,,,556,not routed,,
route_twiddle_gaps g4,7a4618a33e64,2026-12-25,clock tree and trial global route,0.21,,,301,not routed,,
route_twiddle_gaps g5,7a4618a33e64,2026-12-25,clock tree and trial global route,-0.12,,,197,not routed,,
route_twiddle_gaps g6,7a4618a33e64,2026-12-25,clock tree and trial global route,-0.34,,,1103,not routed,,
route_twiddle_gaps g7,7a4618a33e64,2026-12-25,clock tree and trial global route,-1.20,,,4590,not routed,,
route_twiddle_gaps g8,7a4618a33e64,2026-12-25,clock tree and trial global route,-0.38,,,950,not routed,,
route_twiddle_gaps g9,7a4618a33e64,2026-12-25,stopped in scan stitching (FLW-0922),,,,,not routed,,
route_twiddle_gaps g10,7a4618a33e64,2026-12-25,sign-off slack and electrical,0.784,0.00,0.102,60,0,,
route_twiddle_gaps g11,7a4618a33e64,2026-12-25,clock tree and trial global route,-0.23,,,150,not routed,,
route_twiddle_gaps g12,7a4618a33e64,2026-12-25,clock tree and trial global route,-0.59,,,669,not routed,,
route_twiddle_gaps g13,7a4618a33e64,2026-12-25,detailed route (placement failed the floorplan check),,,,40,0,,
route_twiddle_gaps g14,7a4618a33e64,2026-12-25,clock tree and trial global route,-0.16,,,140,not routed,,
route_twiddle_gaps g15,7a4618a33e64,2026-12-25,sign-off slack and electrical,1.234,0.00,0.093,30,0,,
release_1_2 s5,7a4618a33e64,2026-12-25,sign-off (SIGNOFF FAIL on the record class only),1.234,0.00,0.093,30,0,3197528,49
route_macro_tiles h1,7a4618a33e64,2026-12-25,clock tree and trial global route,-0.01,,,137,not routed,,
route_macro_tiles h2,7a4618a33e64,2026-12-25,clock tree and trial global route,-0.18,,,183,not routed,,
route_macro_tiles h3,7a4618a33e64,2026-12-25,clock tree and trial global route,-0.42,,,373,not routed,,
route_macro_tiles h4,7a4618a33e64,2026-12-25,clock tree and trial global route,-0.19,,,43,not routed,,
route_macro_tiles h5,7a4618a33e64,2026-12-25,clock tree and trial global route,-0.23,,,207,not routed,,
power_strap_width p1,7a4618a33e64,2026-12-25,clock tree and trial global route,0.09,,,42,not routed,,
release_1_3 s6,7a4618a33e64,2026-12-25,sign-off (SIGNOFF PASS; make signoff failed on the clock tree check only),1.232,0.00,0.093,30,0,3197528,49
cts_stage_budget b1 to b24,7a4618a33e64,2026-12-25,clock tree (trials on release 1.3's placement),,,,,not routed,,
cts_stage_budget r1,7a4618a33e64,2026-12-25,sign-off parasitics slack clocks electrical (parasitics and clocks failed),0.338,0.00,0.057,27,not judged,,
cts_stage_budget r2,7a4618a33e64,2026-12-25,sign-off parasitics slack clocks electrical (clocks failed),0.304,0.00,0.107,71,not judged,,
cts_stage_budget r3,7a4618a33e64,2026-12-25,ECO round,,,,57,not judged,,
cts_stage_budget r4,7a4618a33e64,2026-12-25,sign-off parasitics slack clocks electrical,0.286,0.00,0.068,30,not judged,,
cts_stage_budget r5,7a4618a33e64,2026-12-25,sign-off parasitics slack clocks electrical,,,,31,not judged,,
cts_stage_budget r6,7a4618a33e64,2026-12-25,ECO round,,,,40,not judged,,
cts_stage_budget r7,7a4618a33e64,2026-12-25,sign-off parasitics slack clocks electrical,0.449,0.00,0.071,30,not judged,3237591,49
release_1_4 s7,7a4618a33e64,2026-12-25,sign-off (SIGNOFF PASS; make signoff passed),0.449,0.00,0.071,30,0,3237591,49
cts_clock_power g1 to g7,7a4618a33e64,2026-12-25,clock tree (trials on release 1.4's placement),,,,,not routed,,
cts_clock_power q1,7a4618a33e64,2026-12-25,sign-off parasitics slack clocks electrical power,0.587,0.00,0.057,47,not judged,3202447,49
cts_clock_power q2,7a4618a33e64,2026-12-25,sign-off parasitics slack clocks electrical power,0.815,0.00,0.049,60,not judged,3213782,49
release_1_5 s8,7a4618a33e64,2026-12-25,sign-off (SIGNOFF PASS; make signoff passed),0.587,0.00,0.057,47,0,3202447,49
spare_cells sp1,c8333ef313f1,2026-12-26,sign-off parasitics slack clocks electrical power structure crossings,-0.110,,0.072,81,not judged,3220312,49
spare_cells sp2,c8333ef313f1,2026-12-26,global and detailed route (ECO round stopped),,,,76,not judged,,
spare_cells sp3,c8333ef313f1,2026-12-26,final DEF (flow's timing only),-0.07,,0.11,69,not judged,,
spare_cells sp4,c8333ef313f1,2026-12-26,sign-off parasitics slack clocks electrical power,0.276,0.00,0.045,105,not judged,,
spare_cells sp5,c8333ef313f1,2026-12-26,spare plan (stopped without room),,,,,not routed,,
spare_cells sp6,c8333ef313f1,2026-12-26,global and detailed route,,,,263,not judged,,
spare_cells sp7,c8333ef313f1,2026-12-26,global and detailed route,,,,389,not judged,,
spare_cells sp8,c8333ef313f1,2026-12-26,global and detailed route,,,,185,not judged,,
spare_cells sp9,c8333ef313f1,2026-12-26,global and detailed route,-0.04,,,110,not judged,,
spare_cells sp10 (no spare cells),no spare cells,2026-12-26,global and detailed route,,,,767,not judged,,
release_1_6 s9,c8333ef313f1,2026-12-26,sign-off (SIGNOFF PASS; make signoff passed),0.276,0.00,0.045,105,0,3200857,49
release_1_7 t1 (trial),eeb7bf3e356d,2026-12-26,final layout; sign-off's parasitics slack clocks electrical power and routing classes passed,0.531,0.00,0.073,286,not run (DEF equal to s10's),3212017,49
release_1_7 s10,eeb7bf3e356d,2026-12-26,sign-off (SIGNOFF PASS; make signoff passed),0.531,0.00,0.073,286,0,3212017,49
release_1_8 b0 (trial),baa7e3bbc878,2026-12-26,final layout with release 1.7's floorplan and settings; flow's timing,0.09,,0.12,201,0,3204094,49
release_1_8 a1 (trial),baa7e3bbc878,2026-12-26,global route before detailed routing (density caps at both hot spots),0.03,,0.06,405,not routed,,
release_1_8 a2 (trial),baa7e3bbc878,2026-12-26,final layout (routability aim 70%); sign-off's parasitics slack and clocks classes passed and electrical failed,0.182,0.00,0.048,101,0,3210069,49
release_1_8 a3 (trial),baa7e3bbc878,2026-12-26,final layout (channel between the spectrum columns at 220 um); sign-off's parasitics slack clocks and electrical classes passed,0.534,0.00,0.056,71,0,3209504,49
release_1_8 s11,baa7e3bbc878,2026-12-26,sign-off (SIGNOFF PASS; make signoff passed),0.534,0.00,0.057,71,0,3209504,49
