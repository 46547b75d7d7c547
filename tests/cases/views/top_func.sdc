# the chip's functional clocks, each at the port that drives the block's pin and at the port of
# the top's own registers, with the block's own uncertainties
create_clock -name clk_core -period 10.850 [get_ports {clk_core clk_core_sinks}]
create_clock -name clk_tx -period 16.275 [get_ports {clk_tx clk_tx_sinks}]
create_clock -name clk_cfg -period 21.700 [get_ports {clk_cfg clk_cfg_sinks}]
create_clock -name clk_orx -period 16.275 [get_ports {clk_orx clk_orx_sinks}]
set_clock_uncertainty -setup 0.3255 [get_clocks clk_core]
set_clock_uncertainty -setup 0.48825 [get_clocks {clk_tx clk_orx}]
set_clock_uncertainty -setup 0.651 [get_clocks clk_cfg]
set_clock_uncertainty -hold 0.050 [all_clocks]
set_propagated_clock [all_clocks]
set_case_analysis 0 [get_ports {scan_mode scan_en}]

# drive and load of the interface specification
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [get_ports {clk_core clk_tx clk_cfg clk_orx}]
set_load 0.010 [get_nets -of_objects [get_pins u_oca/* -filter "direction == output"]]

# the chip's tree is balanced with the block's, so each of its registers sees the clock at the
# block's mean insertion delay; a latency on a register pin overrides the propagated arrival there
foreach clock [all_clocks] {
    set_clock_latency [block_insertion [get_name $clock]] [get_pins [get_name $clock]_*/CLK]
}
