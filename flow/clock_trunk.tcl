set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set driver_master [$db findMaster $::env(CLOCK_TRUNK_DRIVER)]
set repeater_master [$db findMaster $::env(CLOCK_TRUNK_REPEATER)]
set tap_inverter_master [$db findMaster $::env(CLOCK_TAP_INVERTER)]
set tap_buffer_master [$db findMaster $::env(CLOCK_TAP_BUFFER)]
set root_buffer_master [$db findMaster $::env(CLOCK_ROOT_BUFFER)]
set tap_pitch [expr {$::env(CLOCK_TAP_PITCH) * $dbu}]
set clone_min_sinks $::env(CLOCK_CLONE_MIN_SINKS)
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

# each tap serves two halves of the core, north and south of the trunk, and the gates and
# root buffers of a half sit beside the trunk, so that every tap cell drives a short net
proc side_of {y} {
  expr {$y >= $::trunk_y ? "north" : "south"}
}

proc side_y {side} {
  expr {$::trunk_y + ($side eq "north" ? 4 : -4) * $::row_height}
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
set driver [odb::dbInst_create $block $driver_master clk_core_trunk_driver]
$driver setLocation [expr {$site_x + 10 * $dbu}] $trunk_y
$driver setPlacementStatus PLACED
foreach iterm [$root_net getITerms] {
  if {![$iterm isOutputSignal]} {
    $iterm disconnect
  }
}
[$driver findITerm A] connect $root_net

# the trunk is a chain of inverters, one every repeater span, because a single inverting
# stage drives a long met4 segment in about half the time of a two-stage clock buffer.
# Each tap drives its gates and root buffers through a cell of its own, an inverter where
# the segment is inverted and a buffer elsewhere, so that the segments carry no more than
# the next repeater and the tap cells
set repeater_span [expr {$::env(CLOCK_REPEATER_SPAN) * $dbu}]
set trunk_nets {}
set segment_count 0
proc trunk_segment {driver} {
  set net [odb::dbNet_create $::block clk_core_trunk_$::segment_count]
  incr ::segment_count
  $net setSigType CLOCK
  [$driver findITerm [expr {[$driver findITerm X] eq "NULL" ? "Y" : "X"}]] connect $net
  lappend ::trunk_nets $net
  return $net
}
set segment [trunk_segment $driver]
set inverted [expr {[$driver findITerm X] eq "NULL"}]
set segment_start [expr {$site_x + 10 * $dbu}]
set tap_sources {}
for {set i 0} {$i < $tap_count} {incr i} {
  set tap_x [lindex $taps $i]
  while {$tap_x - $segment_start > $repeater_span} {
    set x [clear_of_macros [expr {$segment_start + $repeater_span}] $trunk_y]
    set repeater [odb::dbInst_create $block $repeater_master clk_core_repeater_$segment_count]
    $repeater setLocation $x [expr {$trunk_y + 2 * $row_height}]
    $repeater setPlacementStatus PLACED
    [$repeater findITerm A] connect $segment
    set segment [trunk_segment $repeater]
    set inverted [expr {!$inverted}]
    set segment_start $x
  }
  set tap_master [expr {$inverted ? $tap_inverter_master : $tap_buffer_master}]
  set tap_cell [odb::dbInst_create $block $tap_master clk_core_tap_${i}_driver]
  $tap_cell setLocation $tap_x [expr {$trunk_y - 2 * $row_height}]
  $tap_cell setPlacementStatus PLACED
  set net [odb::dbNet_create $block clk_core_tap_$i]
  $net setSigType CLOCK
  [$tap_cell findITerm A] connect $segment
  [$tap_cell findITerm [expr {$inverted ? "Y" : "X"}]] connect $net
  lappend tap_sources $net
}

# ungated sinks, by tap and half, each group behind a root buffer
set tap_nets {}
set groups [dict create]
foreach iterm $root_sinks {
  lassign [pin_center $iterm] x y
  dict lappend groups [list [nearest_tap $x] [side_of $y]] $iterm
}
dict for {key members} $groups {
  lassign $key tap side
  set name clk_core_tap_${tap}_$side
  set buffer [odb::dbInst_create $block $root_buffer_master $name]
  set y [side_y $side]
  $buffer setLocation [clear_of_macros [expr {[lindex $taps $tap] + 12 * $dbu}] $y] $y
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $block ${name}_clock]
  $net setSigType CLOCK
  [$buffer findITerm A] connect [lindex $tap_sources $tap]
  [$buffer findITerm X] connect $net
  foreach iterm $members {
    $iterm disconnect
    $iterm connect $net
  }
  lappend tap_nets $net
}

# each unit gate is copied once for every tap and half that holds enough of its
# registers, so that no tree below a gate spans more than one tap's share of a half;
# a smaller group joins the nearest larger one
proc group_distance {a b} {
  lassign $a tap_a side_a
  lassign $b tap_b side_b
  expr {abs($tap_a - $tap_b) * 2 + ($side_a ne $side_b)}
}
set gate_nets {}
set offset 0
foreach gate $gates {
  set gate_output [clock_gate_output $gate]
  set groups [dict create]
  foreach sink [[$gate_output getNet] getITerms] {
    if {[$sink isInputSignal]} {
      lassign [pin_center $sink] x y
      dict lappend groups [list [nearest_tap $x] [side_of $y]] $sink
    }
  }
  while {[dict size $groups] > 1} {
    set smallest ""
    dict for {key members} $groups {
      if {$smallest eq "" || [llength $members] < [llength [dict get $groups $smallest]]} {
        set smallest $key
      }
    }
    if {[llength [dict get $groups $smallest]] >= $clone_min_sinks} break
    set nearest ""
    dict for {key members} $groups {
      if {$key eq $smallest} continue
      if {$nearest eq "" || [group_distance $key $smallest] < [group_distance $nearest $smallest]} {
        set nearest $key
      }
    }
    dict set groups $nearest [concat [dict get $groups $nearest] [dict get $groups $smallest]]
    dict unset groups $smallest
  }
  set ordered [lsort -decreasing -command {apply {{a b} {
    expr {[llength [lindex $a 1]] - [llength [lindex $b 1]]}
  }}} [lmap key [dict keys $groups] {list $key [dict get $groups $key]}]]
  set copy 0
  foreach group $ordered {
    lassign $group key members
    lassign $key tap side
    if {$copy == 0} {
      set cell $gate
      set net [$gate_output getNet]
    } else {
      set cell [odb::dbInst_create $block [$gate getMaster] "[$gate getName]_copy_$copy"]
      foreach iterm [$gate getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "CLK"} {
          [$cell findITerm [[$iterm getMTerm] getName]] connect [$iterm getNet]
        }
      }
      set net [odb::dbNet_create $block "[$gate getName]_copy_${copy}_clock"]
      $net setSigType CLOCK
      [$cell findITerm GCLK] connect $net
      foreach sink $members {
        $sink disconnect
        $sink connect $net
      }
    }
    incr offset
    set y [expr {[side_y $side] + ($side eq "north" ? 1 : -1) * ($offset % 3) * $row_height}]
    $cell setLocation [clear_of_macros [expr {[lindex $taps $tap] + 8 * (($offset % 7) - 3) * $dbu}] $y] $y
    $cell setPlacementStatus PLACED
    [$cell findITerm CLK] disconnect
    [$cell findITerm CLK] connect [lindex $tap_sources $tap]
    lappend gate_nets $net
    utl::info FLW 942 "clock trunk: [$cell getName] with [llength $members] sinks at tap $tap $side"
    incr copy
  }
}

# the trunk gets double spacing, and the root buffers and gate outputs are
# the roots that the tree builder works from
create_ndr -name clock_trunk -spacing *2
foreach segment $trunk_nets {
  assign_ndr -ndr clock_trunk -net [$segment getName]
}
set clock_tree_nets [concat [lmap net $tap_nets {$net getName}] [lmap net $gate_nets {$net getName}]]
