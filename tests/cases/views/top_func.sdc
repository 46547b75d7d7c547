# the chip's functional clocks at the block's pins
create_clock -name clk_core -period 10.850 [get_ports clk_core]
create_clock -name clk_tx -period 16.275 [get_ports clk_tx]
create_clock -name clk_cfg -period 21.700 [get_ports clk_cfg]
create_clock -name clk_orx -period 16.275 [get_ports clk_orx]
set_propagated_clock [all_clocks]
set_case_analysis 0 [get_ports {scan_mode scan_en}]

set_input_delay 1.0 -clock clk_tx [get_ports tx_in]
set_output_delay 1.0 -clock clk_core [get_ports core_out]
