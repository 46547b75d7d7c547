name,figure,value
tangier_oca,bench_alignment_cycles,26860
tangier_oca,cell_area_um2,678427
tangier_oca,core_area_um2,6.57646e+06
tangier_oca,die_area_um2,6.83341e+06
tangier_oca,excepted_endpoints,112
tangier_oca,exceptions,23
tangier_oca,hold_slack_ns,0.057443
tangier_oca,max_delays_ns,48.775
tangier_oca,period_ns,10.85
tangier_oca,power_mw,130.059
tangier_oca,setup_slack_ns,0.534288
tangier_oca,synth_cells,52944
tangier_oca,timed_endpoints,37232
tangier_oca,wire_length_um,4.41317e+06
