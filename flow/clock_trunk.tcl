set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set trunk_master [$db findMaster $::env(CLOCK_TRUNK_CELL)]
set tap_pitch [expr {$::env(CLOCK_TAP_PITCH) * $dbu}]
lassign $::env(MACRO_PLACE_HALO) halo_x halo_y
set halo [expr {round(max($halo_x, $halo_y) * $dbu)}]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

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
foreach iterm [$root_net getITerms] {
  if {![$iterm isOutputSignal]} {
    $iterm disconnect
  }
}
[$driver findITerm A] connect $root_net

# the trunk runs from the driver through every tap, repeated so that no segment is
# longer than the repeater span; the gates of a tap and the buffer of its ungated
# sinks hang on the segment that ends there
set repeater_span [expr {$::env(CLOCK_REPEATER_SPAN) * $dbu}]
set segment_driver $driver
set segment_start [expr {$site_x + 10 * $dbu}]
set segment_count 0
set segment_nets {}
set trunk_nets {}
set tap_nets {}
proc trunk_segment {} {
  set net [odb::dbNet_create $::block clk_core_trunk_$::segment_count]
  incr ::segment_count
  $net setSigType CLOCK
  [$::segment_driver findITerm X] connect $net
  lappend ::trunk_nets $net
  return $net
}
proc trunk_repeater {x y net} {
  set repeater [odb::dbInst_create $::block $::trunk_master clk_core_repeater_$::segment_count]
  $repeater setLocation $x $y
  $repeater setPlacementStatus PLACED
  [$repeater findITerm A] connect $net
  set ::segment_driver $repeater
}
for {set i 0} {$i < $tap_count} {incr i} {
  set tap_x [lindex $taps $i]
  set pieces [expr {max(1, int(ceil(double($tap_x - $segment_start) / $repeater_span)))}]
  for {set piece 1} {$piece < $pieces} {incr piece} {
    set x [clear_of_macros [expr {round($segment_start + $piece * double($tap_x - $segment_start) / $pieces)}] $trunk_y]
    trunk_repeater $x $trunk_y [trunk_segment]
  }
  set segment [trunk_segment]
  lappend segment_nets $segment
  set buffer [odb::dbInst_create $block $trunk_master clk_core_tap_$i]
  $buffer setLocation $tap_x [expr {$trunk_y - 2 * $row_height}]
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $block clk_core_tap_$i]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $segment
  [$buffer findITerm X] connect $net
  lappend tap_nets $net
  if {$i < $tap_count - 1} {
    trunk_repeater $tap_x [expr {$trunk_y + 2 * $row_height}] $segment
    set segment_start $tap_x
  }
}
foreach iterm $root_sinks {
  $iterm connect [lindex $tap_nets [nearest_tap [lindex [pin_center $iterm] 0]]]
}
set gate_nets {}
set offset 0
foreach gate $gates {
  set gate_output [clock_gate_output $gate]
  set xs {}
  set ys {}
  foreach sink [[$gate_output getNet] getITerms] {
    if {[$sink isInputSignal]} {
      lassign [pin_center $sink] x y
      lappend xs $x
      lappend ys $y
    }
  }
  set tap [nearest_tap [median $xs]]
  incr offset
  if {$::env(CLOCK_GATE_PLACE) eq "sinks"} {
    set y [median $ys]
    $gate setLocation [clear_of_macros [median $xs] $y] $y
  } else {
    $gate setLocation [expr {[lindex $taps $tap] + 8 * (($offset % 5) - 2) * $dbu}] \
      [expr {$trunk_y + (($offset % 2) ? 4 : -4) * $row_height}]
  }
  $gate setPlacementStatus PLACED
  [$gate findITerm CLK] connect [lindex $segment_nets $tap]
  lappend gate_nets [$gate_output getNet]
  utl::info FLW 942 "clock trunk: [$gate getName] with [llength $xs] sinks at tap $tap"
}

# the trunk gets double width and spacing, and the taps and gate outputs are
# the roots that the tree builder works from
create_ndr -name clock_trunk -width *2 -spacing *2
foreach segment $trunk_nets {
  assign_ndr -ndr clock_trunk -net [$segment getName]
}
set clock_tree_nets [concat [lmap net $tap_nets {$net getName}] [lmap net $gate_nets {$net getName}]]
