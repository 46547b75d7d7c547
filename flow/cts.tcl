source $::env(FLOW_DIR)/load_layout.tcl
set ::clock_tree_built 0
read_constraints
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min

# clk_core trunk, taps, ribs and clusters
source $::env(FLOW_DIR)/clock_trunk.tcl

# the other domains start at their clock muxes, which move to their pins, because
# the wire from a pin to its mux is left to the port's own driver
set block [ord::get_db_block]
set core [$block getCoreArea]
set domain_nets {}
set domain_muxes [dict create clk_core $mux]
foreach port {clk_tx clk_cfg clk_orx} {
  set bterm [$block findBTerm $port]
  set pin_box [[lindex [$bterm getBPins] 0] getBBox]
  set x [expr {min(max(([$pin_box xMin] + [$pin_box xMax]) / 2, [$core xMin] + 2 * $dbu), [$core xMax] - 10 * $dbu)}]
  set y [expr {min(max(([$pin_box yMin] + [$pin_box yMax]) / 2, [$core yMin] + 2 * $row_height), [$core yMax] - 2 * $row_height)}]
  foreach iterm [[$bterm getNet] getITerms] {
    set domain_mux [$iterm getInst]
    $domain_mux setLocation [clear_of_macros $x $y] $y
    dict set domain_muxes $port $domain_mux
    dict set domain_nets $port [[[$domain_mux findITerm X] getNet] getName]
  }
}
detailed_placement
clock_tree_synthesis \
  -clk_nets [dict values $domain_nets] \
  -root_buf $::env(CTS_ROOT_BUFFER) \
  -max_skew $::env(CTS_MAX_SKEW) \
  -apply_ndr none \
  {*}$::env(CTS_ARGS)
report_cts -out_file $::env(REPORT_DIR)/cts.rpt

# port budgets follow the built tree
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement

# clusters of clk_core into a window below the latest, then clk_tx and clk_cfg to clk_core
set domain_ports {clk_core clk_tx clk_cfg clk_orx}
source $::env(FLOW_DIR)/clock_balance.tcl
set core_branches {}
foreach net $cluster_nets {
  lappend core_branches [[[$net getFirstOutput] getInst] getName] [$net getName]
}
report_branches "clk_core before padding" $core_branches

# early taps and ribs are padded whole, so that few pads stand where the clock never stops;
# a gated rib's pad stands in front of its gate copy, whose clock pin is a light load
set tap_branches {}
foreach net $tap_nets {
  lappend tap_branches [[[$net getFirstOutput] getInst] getName] [$net getName]
}
balance_branches "clk_core taps" $tap_branches 4 {A} "" latest $::env(CLOCK_TAP_WINDOW)
balance_branches "clk_core ribs" $rib_branches 4 {A CLK} "" latest $::env(CLOCK_RIB_WINDOW)
balance_branches "clk_core" $core_branches 4 {A}
set core_mean [lindex [branch_latency $root_net] 0]
set balanced_domains [list clk_tx [dict get $domain_nets clk_tx] clk_cfg [dict get $domain_nets clk_cfg]]
balance_branches "clk_tx and clk_cfg" $balanced_domains 4 output $core_mean

report_branches "clk_core" $core_branches
report_branches "domains" [list clk_core [$root_net getName] {*}$balanced_domains clk_orx [dict get $domain_nets clk_orx]]
utl::info FLW 953 "clock pads: $pad_count"

# padding moved the mean arrivals, so the budgets are read once more
read_constraints
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min

# every input but the clocks gets a buffer at its pin, the scan controls too
foreach mode {func shift} {
  set_mode $mode
  unset_case_analysis [get_ports {scan_mode scan_en}]
}
set_mode func
buffer_ports -inputs -buffer_cell $::env(PORT_BUFFER)
read_constraints

# timing repair at both corners and in both modes
repair_design_with_test_ports

# in shift every domain runs on clk_scan, whose wires to the four muxes differ, and the
# port registers of all of them are judged against one mean, so the scan input of each
# mux (A0 or A1, whichever is not on the domain's port) is padded to the latest domain.
# func is left as it is. The scan clock's wires are data nets in func, so this
# follows repair_design, which buffers them
set balance_scene shift_ss
set shift_domains {}
dict for {port domain_mux} $domain_muxes {
  lappend shift_domains $port [[[$domain_mux findITerm X] getNet] getName]
}
report_branches "domains in shift" $shift_domains
balance_branches "domains in shift" $shift_domains 6 {A0 A1}
report_branches "domains in shift" $shift_domains
set balance_scene $::env(CLOCK_BALANCE_SCENE)

read_constraints
estimate_parasitics -placement
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -verbose
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
detailed_placement
check_placement
estimate_parasitics -placement

report_worst_slack -max
report_worst_slack -min
report_tns
report_clock_skew
report_design_area
write_pad_record $::env(REPORT_DIR)/clock_pads_cts.txt
write_db $::env(LAYOUT_DB_OUT)
