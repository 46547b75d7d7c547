foreach lib [lsort -unique [concat $::env(SLOW_LIB_FILES) $::env(FAST_LIB_FILES)]] {
  read_liberty $lib
}
read_db $::env(LAYOUT_DB_IN)

# both modes are timed at the slow and the fast corner in one session, so that
# repair sees shift hold as well as func setup
proc read_constraints {} {
  read_sdc -mode func $::env(FUNC_SDC)
  read_sdc -mode shift $::env(SHIFT_SDC)
  if {[llength [sta::scenes]] < 4} {
    foreach mode {func shift} {
      define_scene ${mode}_ss -mode $mode -liberty $::env(SLOW_LIB_FILES)
      define_scene ${mode}_ff -mode $mode -liberty $::env(FAST_LIB_FILES)
    }
  }
  set_mode func
}

source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)
source $::env(FLOW_DIR)/tie_padding.tcl

# scan_mode and scan_en are held by case analysis in both modes, which hides their nets
# from repair, so repair_design runs with both freed and the constraints are read again after
proc repair_design_with_test_ports {args} {
  foreach mode {func shift} {
    set_mode $mode
    unset_case_analysis [get_ports {scan_mode scan_en}]
  }
  set_mode func
  repair_design {*}$args
  read_constraints
}
