# the tester's shift clock at the block's pins
create_clock -name clk_scan -period 50.000 [get_ports clk_scan]
set_propagated_clock [all_clocks]
set_case_analysis 1 [get_ports {scan_mode scan_en}]

set_input_delay 1.0 -clock clk_scan [get_ports scan_data_in]
set_output_delay 1.0 -clock clk_scan [get_ports scan_data_out]
