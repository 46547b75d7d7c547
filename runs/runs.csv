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
