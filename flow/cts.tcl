source $::env(FLOW_DIR)/load_layout.tcl
set ::clock_tree_built 0
read_constraints
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min

# clk_core trunk, then trees below its taps and gates
source $::env(FLOW_DIR)/clock_trunk.tcl
detailed_placement

# the other domains start at their clock muxes
set block [ord::get_db_block]
set domain_nets {}
foreach port {clk_tx clk_cfg clk_orx} {
  foreach iterm [[[$block findBTerm $port] getNet] getITerms] {
    foreach output [[$iterm getInst] getITerms] {
      if {[$output isOutputSignal]} {
        dict set domain_nets $port [[$output getNet] getName]
      }
    }
  }
}
clock_tree_synthesis \
  -clk_nets [concat $clock_tree_nets [dict values $domain_nets]] \
  -root_buf $::env(CLOCK_TRUNK_CELL) \
  -max_skew $::env(CTS_MAX_SKEW) \
  -apply_ndr none
report_cts -out_file $::env(REPORT_DIR)/cts.rpt

# port budgets follow the built tree
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement

# gated and ungated branches of clk_core to one latency, then clk_tx and clk_cfg to clk_core
source $::env(FLOW_DIR)/clock_balance.tcl
set core_branches {}
foreach net [concat $tap_nets $gate_nets] {
  lappend core_branches [[[$net getFirstOutput] getInst] getName] [$net getName]
}
report_branches "clk_core before padding" $core_branches
balance_branches "clk_core" $core_branches 4 input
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

# timing repair at both corners and in both modes
repair_design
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
write_db $::env(LAYOUT_DB_OUT)
