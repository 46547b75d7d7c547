source $::env(FLOW_DIR)/load_layout.tcl
set ::clock_tree_built 1
read_constraints
set report_dir $::env(REPORT_DIR)

# layers and capacity
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
foreach {layer adjustment} $::env(ROUTE_LAYER_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}

# what the router is told of the nets before it starts
foreach hook $::env(ROUTE_PRE_HOOKS) {
  source $hook
}

# global route; a route with overflow stops here unless it is asked for, as when a
# congested placement is routed only to measure it
set congestion_args [expr {$::env(ROUTE_ALLOW_CONGESTION) ? "-allow_congestion" : ""}]
global_route -congestion_report_file $report_dir/congestion.rpt -verbose {*}$congestion_args
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

# repair on global routes
repair_design_with_test_ports
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $report_dir/congestion_repair_design.rpt
estimate_parasitics -global_routing
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -verbose
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
# hold buffers are weak and some land on long nets, which broke the slew limit after routing
repair_design_with_test_ports
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $report_dir/congestion_repair_timing.rpt
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns

# antennas on the global routes
repair_antennas $::env(ANTENNA_DIODE) -iterations 5 -ratio_margin $::env(ANTENNA_RATIO_MARGIN)
# the repeaters that antenna repair puts in for diodes drive what is left of the net
global_route -start_incremental
repair_design_with_test_ports
detailed_placement
global_route -end_incremental -congestion_report_file $report_dir/congestion_antennas.rpt
check_placement
utl::info FLW 960 "antennas after global route: [check_antennas -report_file $report_dir/grt_antennas.rpt]"

# detailed route, then antennas again on the real wires
set route_args [list -output_drc $report_dir/route_drc.rpt -or_seed $::env(ROUTE_SEED) \
  -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 1]
if {$::env(ROUTE_TIME_LIMIT) > 0} {
  lappend route_args -droute_time_limit $::env(ROUTE_TIME_LIMIT)
}
detailed_route {*}$route_args
for {set round 0} {$round < 3 && [check_antennas] > 0} {incr round} {
  repair_antennas $::env(ANTENNA_DIODE) -ratio_margin $::env(ANTENNA_RATIO_MARGIN)
  detailed_route {*}$route_args
}
foreach hook $::env(ROUTE_HOOKS) {
  source $hook
}
utl::info FLW 961 "antennas after detailed route: [check_antennas -report_file $report_dir/drt_antennas.rpt]"

# fill and supplies
filler_placement $::env(FILL_CELLS)
check_placement
global_connect

# no extraction follows the route here, because it drops the router's patches
write_db $::env(LAYOUT_DB_OUT)
report_design_area
