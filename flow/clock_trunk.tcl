set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set trunk_master [$db findMaster $::env(CLOCK_TRUNK_CELL)]
set tap_pitch [expr {$::env(CLOCK_TAP_PITCH) * $dbu}]
lassign $::env(MACRO_PLACE_HALO) halo_x halo_y
set halo [expr {round(max($halo_x, $halo_y) * $dbu)}]

proc clock_gate_output {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [[$iterm getMTerm] getName] eq "GCLK"} {
      return $iterm
    }
  }
  return ""
}

proc pin_center {iterm} {
  set box [[$iterm getInst] getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc median {values} {
  set sorted [lsort -integer $values]
  lindex $sorted [expr {[llength $sorted] / 2}]
}

# a point inside a macro or its halo slides east or west to the nearer clear side
proc clear_of_macros {x y} {
  foreach inst [$::block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set west [expr {[$box xMin] - $::halo - 20 * $::dbu}]
    set east [expr {[$box xMax] + $::halo + 20 * $::dbu}]
    if {$x > $west && $x < $east && $y > [$box yMin] - $::halo && $y < [$box yMax] + $::halo} {
      set x [expr {$x - $west < $east - $x ? $west : $east}]
    }
  }
  return $x
}

# root of clk_core
set port [$block findBTerm clk_core]
set port_net [$port getNet]
set mux ""
foreach iterm [$port_net getITerms] {
  if {[$iterm isInputSignal]} {
    set mux [$iterm getInst]
  }
}
if {$mux eq "" || [llength [$port_net getITerms]] != 1} {
  utl::error FLW 940 "clk_core must reach exactly one clock mux"
}
set root_net ""
foreach iterm [$mux getITerms] {
  if {[$iterm isOutputSignal]} {
    set root_net [$iterm getNet]
  }
}
set port_box [lindex [$port getBPins] 0]
set port_box [$port_box getBBox]
set trunk_y [expr {([$port_box yMin] + [$port_box yMax]) / 2}]
set core [$block getCoreArea]

# sinks on the root and behind each gate
set gates {}
set root_sinks {}
set all_x {}
foreach iterm [$root_net getITerms] {
  if {[$iterm isOutputSignal]} continue
  set inst [$iterm getInst]
  set gate_output [clock_gate_output $inst]
  if {$gate_output ne ""} {
    lappend gates $inst
    foreach sink [[$gate_output getNet] getITerms] {
      if {[$sink isInputSignal]} {
        lappend all_x [lindex [pin_center $sink] 0]
      }
    }
  } else {
    lappend root_sinks $iterm
    lappend all_x [lindex [pin_center $iterm] 0]
  }
}
set span_west [tcl::mathfunc::min {*}$all_x]
set span_east [tcl::mathfunc::max {*}$all_x]
set tap_count [expr {max(1, round(double($span_east - $span_west) / $tap_pitch))}]
set tap_step [expr {double($span_east - $span_west) / $tap_count}]
set taps {}
for {set i 0} {$i < $tap_count} {incr i} {
  lappend taps [clear_of_macros [expr {round($span_west + ($i + 0.5) * $tap_step)}] $trunk_y]
}
utl::info FLW 941 "clock trunk: [llength $gates] gates, [llength $root_sinks] ungated sinks, taps at x [lmap x $taps {format %.0f [expr {$x / double($dbu)}]}] um, y [format %.0f [expr {$trunk_y / double($dbu)}]] um"

proc nearest_tap {x} {
  set best 0
  for {set i 1} {$i < [llength $::taps]} {incr i} {
    if {abs($x - [lindex $::taps $i]) < abs($x - [lindex $::taps $best])} {
      set best $i
    }
  }
  return $best
}

# mux and trunk driver at the pin
set site_x [expr {[$core xMin] + 2 * $dbu}]
$mux setLocation $site_x $trunk_y
$mux setPlacementStatus PLACED
set driver [odb::dbInst_create $block $trunk_master clk_core_trunk_driver]
$driver setLocation [expr {$site_x + 10 * $dbu}] $trunk_y
$driver setPlacementStatus PLACED
set trunk_net [odb::dbNet_create $block clk_core_trunk]
$trunk_net setSigType CLOCK
foreach iterm [$root_net getITerms] {
  if {![$iterm isOutputSignal]} {
    $iterm disconnect
  }
}
[$driver findITerm A] connect $root_net
[$driver findITerm X] connect $trunk_net

# one buffer a tap for the ungated sinks, the gates beside it
set tap_nets {}
for {set i 0} {$i < $tap_count} {incr i} {
  set buffer [odb::dbInst_create $block $trunk_master clk_core_tap_$i]
  $buffer setLocation [lindex $taps $i] $trunk_y
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $block clk_core_tap_$i]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $trunk_net
  [$buffer findITerm X] connect $net
  lappend tap_nets $net
}
foreach iterm $root_sinks {
  $iterm connect [lindex $tap_nets [nearest_tap [lindex [pin_center $iterm] 0]]]
}
set gate_nets {}
set offset 0
foreach gate $gates {
  set gate_output [clock_gate_output $gate]
  set xs {}
  foreach sink [[$gate_output getNet] getITerms] {
    if {[$sink isInputSignal]} {
      lappend xs [lindex [pin_center $sink] 0]
    }
  }
  set tap [nearest_tap [median $xs]]
  incr offset
  $gate setLocation [expr {[lindex $taps $tap] + (8 + 8 * ($offset % 5)) * $dbu}] \
    [expr {$trunk_y + (($offset % 2) ? 3 : -3) * 2720}]
  $gate setPlacementStatus PLACED
  [$gate findITerm CLK] connect $trunk_net
  lappend gate_nets [$gate_output getNet]
  utl::info FLW 942 "clock trunk: [$gate getName] with [llength $xs] sinks at tap $tap"
}

# the trunk gets double width and spacing, and the taps and gate outputs are
# the roots that the tree builder works from
create_ndr -name clock_trunk -width *2 -spacing *2
assign_ndr -ndr clock_trunk -net clk_core_trunk
set clock_tree_nets [concat [lmap net $tap_nets {$net getName}] [lmap net $gate_nets {$net getName}]]
