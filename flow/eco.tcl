source $::env(FLOW_DIR)/load_layout.tcl
set ::clock_tree_built 1
set block [ord::get_db_block]
set report_dir $::env(REPORT_DIR)

# constraints, with the extracted parasitics of sign-off at each corner
foreach corner {ss ff} {
  read_spef -name $corner $::env(ECO_SPEF_[string toupper $corner])
}
read_sdc -mode func $::env(FUNC_SDC)
read_sdc -mode shift $::env(SHIFT_SDC)
foreach mode {func shift} {
  define_scene ${mode}_ss -mode $mode -liberty $::env(SLOW_LIB_FILES) -spef ss
  define_scene ${mode}_ff -mode $mode -liberty $::env(FAST_LIB_FILES) -spef ff
}
set_mode func
report_worst_slack -max
report_worst_slack -min

# clk_core clusters into the window below the latest once more, on the extracted wires, whose
# long ribs and trunk segments the tree stage's estimate undervalues; one round only, because
# a padded net has no extracted parasitics until it is routed again
source $::env(FLOW_DIR)/clock_balance.tcl
set balance_on_placement 0
set core_branches {}
foreach net [$block getNets] {
  if {[string match clk_core_cluster_* [$net getName]]} {
    lappend core_branches [[[$net getFirstOutput] getInst] getName] [$net getName]
  }
}

# what each net connects, and where, so that only changed nets are rerouted
proc net_signature {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend pins [$inst getName]/[[$iterm getMTerm] getName]@[$inst getLocation]/[[$inst getMaster] getName]
  }
  lsort $pins
}
set before [dict create]
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set before [$net getName] [net_signature $net]
  }
}

# repair round; cells that stay are locked so that only new and resized ones move.
# Hold is repaired only to the ECO's own margin, because buffers added to a locked,
# routed placement to pad ends that already hold cost setup on extracted wires
remove_fillers
global_route -start_incremental

set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
report_branches "clk_core routed" $core_branches
balance_branches "clk_core routed" $core_branches 1 {A}

# clk_tx and clk_cfg follow the padded clk_core's mean
set core_mux [[lindex [[[$block findBTerm clk_core] getNet] getITerms] 0] getInst]
set core_mean [lindex [branch_latency [[$core_mux findITerm X] getNet]] 0]
set domain_branches {}
foreach port {clk_tx clk_cfg} {
  set mux [[lindex [[[$block findBTerm $port] getNet] getITerms] 0] getInst]
  lappend domain_branches $port [[[$mux findITerm X] getNet] getName]
}
report_branches "clk_tx and clk_cfg routed" $domain_branches
balance_branches "clk_tx and clk_cfg routed" $domain_branches 1 output $core_mean
utl::info FLW 976 "eco: clock pads: $pad_count"
repair_design_with_test_ports -slew_margin $::env(ECO_SLEW_MARGIN)
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -sequence $::env(ECO_SETUP_MOVES) -verbose
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -verbose

# outputs that share a net get a buffer each, beside their pins; a timing model takes each
# output with its own load alone, so a shared net's other loads would be missing from it
set core [$block getCoreArea]
set shared {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "OUTPUT" || $net eq "NULL"} continue
  set outputs [lmap other [$net getBTerms] {expr {[$other getIoType] eq "OUTPUT" ? $other : [continue]}}]
  if {[llength $outputs] > 1} {
    lappend shared $bterm
  }
}
foreach bterm $shared {
  set box [$bterm getBBox]
  set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax]) / double([$block getDefUnits])}]
  set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax]) / double([$block getDefUnits])}]
  insert_buffer -buffer_cell $::env(PORT_BUFFER) -load_pins [get_ports [$bterm getName]] -location [list $x $y] \
    -buffer_name port_buffer
}
utl::info FLW 978 "eco: [llength $shared] outputs on shared nets buffered"

# scan order at the synchronizers
# the stitching orders each clock's flops by place and can end a clock's group on the first
# stage of a synchronizer, which then drives a lockup latch, and the crossings check rejects
# that; such a stage changes places in its chain with the flop ahead of it, after the last
# repair, since the layout before this round was made with that order
proc scan_driver {net} {
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return NULL
    }
    set inst [$driver getInst]
    if {![regexp {__(buf|clkbuf)_[0-9]+$} [[$inst getMaster] getName]]} {
      return $inst
    }
    set net [[$inst findITerm A] getNet]
  }
  return NULL
}
set mended 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![regexp {sync\.(release_stages\W+0\W|first_stage\W)} $name] || [$inst findITerm SCD] eq "NULL"} continue
  set stage_out [[$inst findITerm Q] getNet]
  set scan_load ""
  foreach iterm [$stage_out getITerms] {
    set load [$iterm getInst]
    if {[string match scan_lockup_* [$load getName]] || [string match scan_out_gate_* [$load getName]]} {
      set scan_load $iterm
    }
  }
  if {$scan_load eq ""} continue
  set ahead [scan_driver [[$inst findITerm SCD] getNet]]
  if {$ahead eq "NULL" || [$ahead findITerm SCD] eq "NULL"} {
    utl::error FLW 973 "eco: no scan flop ahead of $name in its chain"
  }
  if {[regexp {sync\.(release_stages\W+0\W|first_stage\W)} [$ahead getName]]} {
    utl::error FLW 974 "eco: two synchronizer first stages in a row ahead of [$scan_load getInst]"
  }
  set stage_scan_in [[$inst findITerm SCD] getNet]
  set ahead_scan_in [[$ahead findITerm SCD] getNet]
  [$inst findITerm SCD] disconnect
  [$ahead findITerm SCD] disconnect
  $scan_load disconnect
  [$inst findITerm SCD] connect $ahead_scan_in
  [$ahead findITerm SCD] connect $stage_out
  $scan_load connect $stage_scan_in
  utl::info FLW 972 "eco: $name now ahead of [$ahead getName] in its chain"
  incr mended
}
utl::info FLW 975 "eco: scan order mended at $mended synchronizer first stages"

detailed_placement
foreach inst $locked {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}

# the wires of every net whose pins changed or moved are taken up and routed again
set rerouted 0
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  if {![dict exists $before $name] || [dict get $before $name] ne [net_signature $net]} {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    incr rerouted
  }
}
utl::info FLW 970 "eco: $rerouted nets to route again"
global_route -end_incremental -congestion_report_file $report_dir/eco_congestion.rpt

set route_args [list -output_drc $report_dir/eco_drc.rpt -or_seed $::env(ROUTE_SEED) \
  -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 1]
detailed_route {*}$route_args
for {set round 0} {$round < 3 && [check_antennas] > 0} {incr round} {
  repair_antennas $::env(ANTENNA_DIODE) -ratio_margin $::env(ANTENNA_RATIO_MARGIN)
  detailed_route {*}$route_args
}
utl::info FLW 971 "eco: antennas after detailed route: [check_antennas -report_file $report_dir/eco_antennas.rpt]"

# fill and supplies
filler_placement $::env(FILL_CELLS)
check_placement
global_connect
write_pad_record $::env(REPORT_DIR)/clock_pads_eco.txt
write_db $::env(LAYOUT_DB_OUT)
