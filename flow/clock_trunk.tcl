set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set driver_master [$db findMaster $::env(CLOCK_TRUNK_DRIVER)]
set repeater_master [$db findMaster $::env(CLOCK_TRUNK_REPEATER)]
set tap_master [$db findMaster $::env(CLOCK_TAP_BUFFER)]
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
  set box [expr {[[[$iterm getInst] getMaster] isBlock] ? [$iterm getBBox] : [[$iterm getInst] getBBox]}]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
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

# the mux drives two clkinv_16 inputs, each five times a clkbuf_16's
$mux swapMaster [$db findMaster $::env(CLOCK_ROOT_MUX)]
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

# each tap serves two halves of the core, north and south of the trunk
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
# stage drives a long segment in about two thirds of the time of a two-stage clock buffer
set repeater_span [expr {$::env(CLOCK_REPEATER_SPAN) * $dbu}]
set trunk_nets {}
set segment_count 0
proc trunk_segment {driver {spaced 1}} {
  set net [odb::dbNet_create $::block clk_core_trunk_$::segment_count]
  incr ::segment_count
  $net setSigType CLOCK
  [$driver findITerm [expr {[$driver findITerm X] eq "NULL" ? "Y" : "X"}]] connect $net
  if {$spaced} {
    lappend ::trunk_nets $net
  }
  return $net
}

# the trunk stops at a site every repeater span, as long as taps lie beyond it. The taps
# between one site and the next hang each on a branch of its own, an inverter at the
# site that drives only the wire out to that tap, so that no tap's wire and tap cells
# load the through segment or another tap's branch. The last site's taps, where no
# segment passes on, hang on the trunk itself
set sites [list [expr {$site_x + 10 * $dbu}]]
set site_of {}
foreach tap_x $taps {
  while {$tap_x - [lindex $sites end] > $repeater_span} {
    lappend sites [clear_of_macros [expr {[lindex $sites end] + $repeater_span}] $trunk_y]
  }
  lappend site_of [expr {[llength $sites] - 1}]
}
set last_site [expr {[llength $sites] - 1}]

# the first site's taps have a driver of their own beside the trunk driver, which keeps
# their wires off the first through segment, the longest and most loaded one
set near_driver [odb::dbInst_create $block $driver_master clk_core_near_driver]
$near_driver setLocation [expr {$site_x + 10 * $dbu}] [expr {$trunk_y - 3 * $row_height}]
$near_driver setPlacementStatus PLACED
[$near_driver findITerm A] connect $root_net
set near_segment [trunk_segment $near_driver 0]
set segment [trunk_segment $driver]
set inverted [expr {[$driver findITerm X] eq "NULL"}]
set tap_points [dict create]
for {set site 0} {$site <= $last_site} {incr site} {
  set arriving $segment
  if {$site > 0 && $site < $last_site} {
    set repeater [odb::dbInst_create $block $repeater_master clk_core_repeater_$site]
    $repeater setLocation [lindex $sites $site] [expr {$trunk_y + 2 * $row_height}]
    $repeater setPlacementStatus PLACED
    [$repeater findITerm A] connect $arriving
  }
  for {set i 0} {$i < $tap_count} {incr i} {
    if {[lindex $site_of $i] != $site} continue
    if {$site == 0} {
      dict set tap_points $i [list $near_segment $inverted]
      continue
    }
    if {$site == $last_site} {
      dict set tap_points $i [list $arriving $inverted]
      continue
    }
    set branch_cell [odb::dbInst_create $block $repeater_master clk_core_tap_${i}_branch]
    $branch_cell setLocation [expr {[lindex $sites $site] + 10 * ($i % 3) * $dbu}] [expr {$trunk_y - 3 * $row_height}]
    $branch_cell setPlacementStatus PLACED
    [$branch_cell findITerm A] connect $arriving
    dict set tap_points $i [list [trunk_segment $branch_cell 0] [expr {!$inverted}]]
  }
  if {$site > 0 && $site < $last_site} {
    set segment [trunk_segment $repeater]
    set inverted [expr {!$inverted}]
  }
}

# a group is cut in two along the longer side of its box until it holds no more than
# the limit; for the sinks of a head, also until the head's estimated load, pin
# capacitance and a wire as long as the box's half perimeter, is within the head load
proc split_by_place {items limit {load_limit 0}} {
  set xs [lmap item $items {lindex $item 1}]
  set ys [lmap item $items {lindex $item 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set load 0
  if {$load_limit > 0} {
    set load [expr {[tcl::mathop::+ {*}[lmap item $items {lindex $item 3}]] + $::wire_cap * ($width + $height) / $::dbu}]
  }
  if {[llength $items] <= 1 || ([llength $items] <= $limit && $load <= $load_limit)} {
    return [list $items]
  }
  set axis [expr {$width >= $height ? 1 : 2}]
  set sorted [lsort -integer -index $axis $items]
  set half [expr {[llength $sorted] / 2}]
  concat [split_by_place [lrange $sorted 0 [expr {$half - 1}]] $limit $load_limit] \
    [split_by_place [lrange $sorted $half end] $limit $load_limit]
}

proc centroid {items} {
  set x 0
  set y 0
  foreach item $items {
    set x [expr {$x + [lindex $item 1]}]
    set y [expr {$y + [lindex $item 2]}]
  }
  list [expr {round($x / double([llength $items]))}] [expr {round($y / double([llength $items]))}]
}

proc snap_to_row {y} {
  set core_y [[$::block getCoreArea] yMin]
  expr {$core_y + round(double($y - $core_y) / $::row_height) * $::row_height}
}

# clock pin capacitance by master and pin, the largest of the corners loaded
set pin_caps [dict create]
proc sink_record {iterm} {
  lassign [pin_center $iterm] x y
  set pin [[[$iterm getInst] getMaster] getName]/[[$iterm getMTerm] getName]
  if {![dict exists $::pin_caps $pin]} {
    dict set ::pin_caps $pin [tcl::mathfunc::max {*}[lmap lib_pin [get_lib_pins $pin] {get_property $lib_pin capacitance}]]
  }
  list $iterm $x $y [dict get $::pin_caps $pin]
}

# the estimate's clock wire capacitance, which it gives in farads per metre
set wire_cap [expr {[est::wire_clk_capacitance] * 1e6}]
if {$wire_cap < 1e-5 || $wire_cap > 1e-3} {
  utl::error FLW 943 "clock wire capacitance of $wire_cap pF per um is not plausible"
}

# a cluster's head is an inverter at its centre that drives its sinks
set cluster_size $::env(CLOCK_CLUSTER_SINKS)
set head_load $::env(CLOCK_HEAD_LOAD)
set head_master [$db findMaster $::env(CLOCK_HEAD_INVERTER)]
set rib_master [$db findMaster $::env(CLOCK_RIB_INVERTER)]
set tap_inverter_master [$db findMaster $::env(CLOCK_TAP_INVERTER)]

# the polarity below each tap rests on inverting ribs and heads
foreach master [list $head_master $rib_master $tap_inverter_master] {
  if {[$master findMTerm Y] eq "NULL"} {
    utl::error FLW 945 "[$master getName] is not an inverter"
  }
}
set cluster_nets {}
set heads {}
proc add_head {members gate} {
  lassign [centroid $members] x y
  set y [snap_to_row $y]
  set x [clear_of_macros $x $y]
  set head [odb::dbInst_create $::block $::head_master clk_core_leaf_[llength $::cluster_nets]]
  $head setLocation $x $y
  $head setPlacementStatus PLACED
  set net [odb::dbNet_create $::block clk_core_cluster_[llength $::cluster_nets]]
  $net setSigType CLOCK
  [$head findITerm Y] connect $net
  foreach sink $members {
    set iterm [lindex $sink 0]
    $iterm disconnect
    $iterm connect $net
  }
  lappend ::cluster_nets $net
  lappend ::heads [list $head $x $y $gate]
}

# clusters of the ungated sinks and of each unit gate's registers
set emptied_nets [lmap gate $gates {[clock_gate_output $gate] getNet}]
foreach cluster [split_by_place [lmap iterm $root_sinks {sink_record $iterm}] $cluster_size $head_load] {
  add_head $cluster ""
}
foreach gate $gates {
  set members {}
  foreach sink [[[clock_gate_output $gate] getNet] getITerms] {
    if {[$sink isInputSignal]} {
      lappend members [sink_record $sink]
    }
  }
  foreach cluster [split_by_place $members $cluster_size $head_load] {
    add_head $cluster $gate
  }
}

# heads by tap, half and unit gate, in groups of neighbours, each group on a rib whose
# inverter stands at the tap and drives the wire out to the group. A gated rib has a
# gate copy of its own beside its inverter, so that the rib and its heads stop with
# the unit; the gates and the ungated ribs hang on tap cells, inverting ones where
# the trunk is inverted, so that every gate's clock pin sees the true clock
set rib_size $::env(CLOCK_RIB_HEADS)
set tap_buffer_master $tap_master
set tap_loads $::env(CLOCK_TAP_LOADS)
set groups [dict create]
foreach record $heads {
  lassign $record head x y gate
  dict lappend groups [list [nearest_tap $x] [side_of $y]] $record
}
set rib_count 0
set gate_copies 0
set gate_used [dict create]
set tap_nets {}
set rib_branches {}
set gated_ribs {}
dict for {key members} $groups {
  lassign $key tap side
  lassign [dict get $tap_points $tap] segment inverted

  # ribs of each unit gate, and of the ungated heads, at this tap and half
  set by_gate [dict create]
  foreach record $members {
    dict lappend by_gate [lindex $record 3] $record
  }
  set loads {}
  dict for {gate gate_members} $by_gate {
    foreach rib [split_by_place $gate_members $rib_size] {
      lassign [centroid $rib] x y
      lappend loads [list $rib $x $y $gate]
    }
  }

  # a tap cell for every few loads, a load being a gated rib's gate copy or an ungated rib's inverter
  foreach load_group [split_by_place $loads $tap_loads] {
    set tap_name clk_core_tap_${tap}_${side}_[llength $tap_nets]
    set tap_cell [odb::dbInst_create $block [expr {$inverted ? $tap_inverter_master : $tap_buffer_master}] ${tap_name}_driver]
    set y [expr {$trunk_y + ($side eq "north" ? 2 : -3) * $row_height}]
    $tap_cell setLocation [expr {[lindex $taps $tap] + 10 * ([llength $tap_nets] % 3) * $dbu}] $y
    $tap_cell setPlacementStatus PLACED
    set tap_net [odb::dbNet_create $block $tap_name]
    $tap_net setSigType CLOCK
    [$tap_cell findITerm A] connect $segment
    [$tap_cell findITerm [expr {$inverted ? "Y" : "X"}]] connect $tap_net
    lappend tap_nets $tap_net

    foreach load $load_group {
      lassign $load rib x y gate
      set y [expr {[side_y $side] + ($side eq "north" ? 1 : -1) * ($rib_count % 3) * $row_height}]
      set x [clear_of_macros [expr {[lindex $taps $tap] + 8 * (($rib_count % 5) - 2) * $dbu}] $y]
      set driver [odb::dbInst_create $block $rib_master clk_core_rib_${rib_count}_driver]
      $driver setLocation $x $y
      $driver setPlacementStatus PLACED
      if {$gate eq ""} {
        [$driver findITerm A] connect $tap_net
        lappend rib_branches [$driver getName] clk_core_rib_$rib_count
      } else {
        if {![dict exists $gate_used $gate]} {
          set cell $gate
          dict set gate_used $gate 1
        } else {
          set cell [odb::dbInst_create $block [$gate getMaster] "[$gate getName]_copy_[dict get $gate_used $gate]"]
          foreach iterm [$gate getITerms] {
            if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "CLK"} {
              [$cell findITerm [[$iterm getMTerm] getName]] connect [$iterm getNet]
            }
          }
          dict incr gate_used $gate
          incr gate_copies
        }
        set gate_y [expr {$y + ($side eq "north" ? 3 : -3) * $row_height}]
        $cell setLocation [clear_of_macros $x $gate_y] $gate_y
        $cell setPlacementStatus PLACED
        set gate_net [odb::dbNet_create $block clk_core_gated_$rib_count]
        $gate_net setSigType CLOCK
        [$cell findITerm CLK] disconnect
        [$cell findITerm CLK] connect $tap_net
        set gate_output [clock_gate_output $cell]
        if {[$gate_output getNet] ne "NULL"} {
          $gate_output disconnect
        }
        $gate_output connect $gate_net
        [$driver findITerm A] connect $gate_net
        lappend gated_ribs $rib_count
        lappend rib_branches [$cell getName] [$gate_net getName]
      }
      set net [odb::dbNet_create $block clk_core_rib_$rib_count]
      $net setSigType CLOCK
      [$driver findITerm Y] connect $net
      foreach record $rib {
        [[lindex $record 0] findITerm A] connect $net
      }
      incr rib_count
    }
  }
}

# the unit gates' own nets lost their sinks to the clusters
foreach gate $gates {
  if {![dict exists $gate_used $gate]} {
    utl::error FLW 944 "clock gate [$gate getName] drives no cluster"
  }
}
foreach net $emptied_nets {
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
  }
}
utl::info FLW 942 "clock trunk: [llength $cluster_nets] clusters of at most $cluster_size sinks, [llength $gated_ribs] gated ribs with $gate_copies gate copies, [expr {$rib_count - [llength $gated_ribs]}] ungated ribs, [llength $tap_nets] tap cells"

# the through segments get double spacing; the branches keep the default rule, because
# three of them leave the first site beside the middle strip's mouth, where global
# routing is tightest
create_ndr -name clock_trunk -spacing *2
foreach segment $trunk_nets {
  assign_ndr -ndr clock_trunk -net [$segment getName]
}
