name,figure,value
tangier_oca,bench_alignment_cycles,26860
tangier_oca,cell_area_um2,667640
tangier_oca,core_area_um2,6.57921e+06
tangier_oca,die_area_um2,6.83625e+06
tangier_oca,excepted_endpoints,112
tangier_oca,exceptions,23
tangier_oca,hold_slack_ns,0.100985
tangier_oca,max_delays_ns,27.125
tangier_oca,period_ns,10.85
tangier_oca,power_mw,130.296
tangier_oca,setup_slack_ns,-0.474523
tangier_oca,synth_cells,51518
tangier_oca,timed_endpoints,36908
tangier_oca,wire_length_um,4.62217e+06
