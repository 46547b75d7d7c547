# clocks
# clk_core, clk_tx and clk_cfg have exact ratios from one source, so every path between them is timed,
# and clk_orx is asynchronous with its crossings bounded below
create_clock -name clk_core -period 10.850 [get_ports clk_core]
create_clock -name clk_tx -period 16.275 [get_ports clk_tx]
create_clock -name clk_cfg -period 21.700 [get_ports clk_cfg]
create_clock -name clk_orx -period 16.275 [get_ports clk_orx]

set_clock_uncertainty -setup 0.3255 [get_clocks clk_core]
set_clock_uncertainty -setup 0.48825 [get_clocks {clk_tx clk_orx}]
set_clock_uncertainty -setup 0.651 [get_clocks clk_cfg]
set_clock_uncertainty -hold 0.050 [all_clocks]

# functional mode
# scan_mode and scan_en are held low in functional use, so every clock mux passes its domain clock
set_case_analysis 0 [get_ports scan_mode]
# scan_en low keeps the chains and the clock gates' test enables out of the functional paths
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] tangier_oca_common.sdc]
source /opt/signoff/sdc.tcl

# stream, trigger and core reset
set core [at_mean_arrival clk_core]
set_input_delay {*}$core -max 5.4 [get_ports {m_axis_tready trigger rst_core_n}]
set_input_delay {*}$core -min 0.0 [get_ports {m_axis_tready trigger rst_core_n}]
set_output_delay {*}$core -max 5.4 [get_ports {m_axis_tdata[*] m_axis_tvalid m_axis_tlast}]
set_output_delay {*}$core -min 0.0 [get_ports {m_axis_tdata[*] m_axis_tvalid m_axis_tlast}]

# reference port and reset
set tx [at_mean_arrival clk_tx]
set_input_delay {*}$tx -max 7.3 [get_ports {ref_valid ref_i[*] ref_q[*]}]
set_input_delay {*}$tx -min 0.0 [get_ports {ref_valid ref_i[*] ref_q[*]}]
set_input_delay {*}$tx -max 5.4 [get_ports rst_tx_n]
set_input_delay {*}$tx -min 0.0 [get_ports rst_tx_n]

# register interface, interrupt and reset
set cfg [at_mean_arrival clk_cfg]
set_input_delay {*}$cfg -max 8.7 [get_ports s_axil_* -filter "direction == input"]
set_input_delay {*}$cfg -min 0.0 [get_ports s_axil_* -filter "direction == input"]
set_output_delay {*}$cfg -max 8.7 [get_ports s_axil_* -filter "direction == output"]
set_output_delay {*}$cfg -min 0.0 [get_ports s_axil_* -filter "direction == output"]
set_output_delay {*}$cfg -max 10.85 [get_ports irq]
set_output_delay {*}$cfg -min 0.0 [get_ports irq]
set_input_delay {*}$cfg -max 5.4 [get_ports rst_cfg_n]
set_input_delay {*}$cfg -min 0.0 [get_ports rst_cfg_n]

# feedback port and reset
set orx [at_mean_arrival clk_orx]
set_input_delay {*}$orx -max 6.5 [get_ports {fb_valid fb_i[*] fb_q[*]}]
set_input_delay {*}$orx -min 0.0 [get_ports {fb_valid fb_i[*] fb_q[*]}]
set_input_delay {*}$orx -max 5.4 [get_ports rst_orx_n]
set_input_delay {*}$orx -min 0.0 [get_ports rst_orx_n]

# scan ports
# the chains are idle in functional mode, but every port keeps a delay; scan_in reaches no register
# past the scan muxes, and scan_out is held low by scan_mode
set_input_delay {*}$core -max 10.0 [get_ports {scan_in[*]}]
set_input_delay {*}$core -min 0.0 [get_ports {scan_in[*]}]
set_output_delay {*}$core -max 10.0 [get_ports {scan_out[*]}]
set_output_delay {*}$core -min 0.0 [get_ports {scan_out[*]}]
# scan_in reaches only the SCD pins of the first flops, which scan_en = 0 deselects, yet the cells check
# SCD setup whatever scan_en is; hold stays checked so the pins stay safe to drive
set_false_path -setup -from [get_ports {scan_in[*]}]

# feedback FIFO crossing
# each Gray pointer bit and the overflow toggle enter a two-stage bit_sync, so the paths are bounded
# to one clk_core period without the clock latencies and have no hold check
set_max_delay 10.85 -ignore_clock_latency -from [get_cells {u_fb_capture.write_gray[*]*}] -to [get_cells {u_fb_capture.u_write_gray_sync.first_stage[*]*}]
set_false_path -hold -from [get_cells {u_fb_capture.write_gray[*]*}] -to [get_cells {u_fb_capture.u_write_gray_sync.first_stage[*]*}]
set_max_delay 10.85 -ignore_clock_latency -from [get_cells {u_fb_capture.read_gray[*]*}] -to [get_cells {u_fb_capture.u_read_gray_sync.first_stage[*]*}]
set_false_path -hold -from [get_cells {u_fb_capture.read_gray[*]*}] -to [get_cells {u_fb_capture.u_read_gray_sync.first_stage[*]*}]
set_max_delay 10.85 -ignore_clock_latency -from [get_cells {u_fb_capture.overflow_toggle*}] -to [get_cells {u_fb_capture.u_overflow_sync.first_stage*}]
set_false_path -hold -from [get_cells {u_fb_capture.overflow_toggle*}] -to [get_cells {u_fb_capture.u_overflow_sync.first_stage*}]
# a FIFO word is read two clk_core edges or more after the write pointer that shows it is synchronized,
# so its paths into clk_core are bounded to one period and have no hold check
set_max_delay 10.85 -ignore_clock_latency -from [get_cells {u_fb_capture.entries[*]*}] -to [get_clocks clk_core]
set_false_path -hold -from [get_cells {u_fb_capture.entries[*]*}] -to [get_clocks clk_core]

# reset synchronizers
# a reset port is timed only into the synchronizer of its own domain. Into one on another clock it is
# asserted at once and released through two stages, which take any phase, so that path is bounded
# without a hold check: the release must reach the synchronizer within one period of the receiving
# clock after the latest arrival that the port's 5.4 ns input delay allows, so each bound is 5.4 ns
# plus that period
set_max_delay 16.25 -ignore_clock_latency -from [get_ports rst_tx_n] -to [get_cells {u_ref_capture.u_core_reset_sync.release_stages[*]*}]
set_false_path -hold -from [get_ports rst_tx_n] -to [get_cells {u_ref_capture.u_core_reset_sync.release_stages[*]*}]
set_max_delay 16.25 -ignore_clock_latency -from [get_ports rst_cfg_n] -to [get_cells {u_cfg_regs.u_cfg_reset_sync.release_stages[*]*}]
set_false_path -hold -from [get_ports rst_cfg_n] -to [get_cells {u_cfg_regs.u_cfg_reset_sync.release_stages[*]*}]
# the FIFO write side's synchronizer runs on clk_orx
set_max_delay 21.675 -ignore_clock_latency -from [get_ports rst_core_n] -to [get_cells {u_fb_capture.u_write_reset_sync.release_stages[*]*}]
set_false_path -hold -from [get_ports rst_core_n] -to [get_cells {u_fb_capture.u_write_reset_sync.release_stages[*]*}]
set_max_delay 16.25 -ignore_clock_latency -from [get_ports rst_orx_n] -to [get_cells {u_fb_capture.u_read_reset_sync.release_stages[*]*}]
set_false_path -hold -from [get_ports rst_orx_n] -to [get_cells {u_fb_capture.u_read_reset_sync.release_stages[*]*}]
# the FIFO read side leaves reset only after the write side's synchronized reset, which crosses from clk_orx
set_max_delay 10.85 -ignore_clock_latency -from [get_cells {u_fb_capture.u_write_reset_sync.assert_stages[1]*}] -to [get_cells {u_fb_capture.u_read_reset_sync.release_stages[*]*}]
set_false_path -hold -from [get_cells {u_fb_capture.u_write_reset_sync.assert_stages[1]*}] -to [get_cells {u_fb_capture.u_read_reset_sync.release_stages[*]*}]
