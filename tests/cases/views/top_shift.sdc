# the tester's shift clock, at the port that drives the block's pin and at the port of the top's
# own registers, with the block's own uncertainties
create_clock -name clk_scan -period 50.000 [get_ports {clk_scan clk_scan_sinks}]
set_clock_uncertainty -setup 1.5 [get_clocks clk_scan]
set_clock_uncertainty -hold 0.050 [get_clocks clk_scan]
set_propagated_clock [all_clocks]
set_case_analysis 1 [get_ports {scan_mode scan_en}]

# drive and load of the interface specification
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [get_ports clk_scan]
set_load 0.010 [get_nets -of_objects [get_pins u_oca/* -filter "direction == output"]]

# the tester's registers see clk_scan at the block's mean insertion delay
set_clock_latency [block_insertion clk_scan] [get_pins clk_scan_*/CLK]
