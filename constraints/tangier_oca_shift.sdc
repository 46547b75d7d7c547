# clock
create_clock -name clk_scan -period 50.000 [get_ports clk_scan]

set_clock_uncertainty -setup 1.5 [get_clocks clk_scan]
set_clock_uncertainty -hold 0.050 [get_clocks clk_scan]

# shift mode
# scan_mode high makes the four domain clock muxes pass clk_scan and bypasses the reset synchronizers
set_case_analysis 1 [get_ports scan_mode]
# scan_en high holds the chains in shift and opens every clock gate through its test enable
set_case_analysis 1 [get_ports scan_en]

source [file join [file dirname [info script]] tangier_oca_common.sdc]
source /opt/signoff/sdc.tcl

# scan ports
set scan [at_mean_arrival clk_scan]
set_input_delay {*}$scan -max 10.0 [get_ports {scan_in[*] scan_en}]
set_input_delay {*}$scan -min 0.0 [get_ports {scan_in[*] scan_en}]
set_output_delay {*}$scan -max 10.0 [get_ports {scan_out[*]}]
set_output_delay {*}$scan -min 0.0 [get_ports {scan_out[*]}]

# functional ports
# the tester drives and strobes every other pin on clk_scan during shift, with the scan budget
set functional_inputs [get_ports {trigger m_axis_tready ref_* fb_* s_axil_* rst_*} -filter "direction == input"]
set functional_outputs [get_ports {irq m_axis_* s_axil_*} -filter "direction == output"]
set_input_delay {*}$scan -max 10.0 $functional_inputs
set_input_delay {*}$scan -min 0.0 $functional_inputs
set_output_delay {*}$scan -max 10.0 $functional_outputs
set_output_delay {*}$scan -min 0.0 $functional_outputs
