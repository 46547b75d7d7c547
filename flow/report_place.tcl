read_db $::env(LAYOUT_DB)
define_corners slow fast
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIB_FILES) {
  read_liberty -corner fast $lib
}
read_sdc $::env(LAYOUT_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement
set report_dir $::env(REPORT_DIR)

# slack by capture clock
foreach clock [all_clocks] {
  set name [get_name $clock]
  set setup [find_timing_paths -path_delay max -corner slow -path_group $name -group_path_count 1]
  set hold [find_timing_paths -path_delay min -corner fast -path_group $name -group_path_count 1]
  set setup_slack [expr {[llength $setup] ? [format %.3f [get_property [lindex $setup 0] slack]] : "none"}]
  set hold_slack [expr {[llength $hold] ? [format %.3f [get_property [lindex $hold 0] slack]] : "none"}]
  puts [format "clock %-9s setup_ss %8s  hold_ff %8s" $name $setup_slack $hold_slack]
}
report_worst_slack -max
report_worst_slack -min
report_tns -max
report_design_area

report_checks -path_delay max -corner slow -group_path_count 20 -endpoint_path_count 1 \
  -fields {fanout cap slew} -format full_clock_expanded > $report_dir/place_setup_ss.rpt
report_checks -path_delay max -corner slow -group_path_count 200 -format end > $report_dir/place_setup_ends.rpt
report_checks -path_delay min -corner fast -group_path_count 20 > $report_dir/place_hold_ff.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/place_drv.rpt

# congestion from a trial global route, not saved; the clock nets have no tree
# yet, so they are taken out to keep their thousand-pin stars from swamping it; the spare
# groups' ties reach a clock pin too, and stay
foreach net [[ord::get_db_block] getNets] {
  if {[$net isDoNotTouch]} {
    continue
  }
  set clock 0
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] in {CLK CLK_N clk0 clk1 GATE_N}} {
      set clock 1
      break
    }
  }
  if {$clock} {
    foreach iterm [$net getITerms] {
      $iterm disconnect
    }
  }
}
source $::env(PLATFORM_DIR)/fastroute.tcl
global_route -allow_congestion -verbose -congestion_report_file $report_dir/place_congestion.rpt
