set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set chain_count 8
set lane_height [expr {40 * $dbu}]

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc is_buffer {cell} {
  return [regexp {__(clk)?(buf|bufbuf|dlybuf[a-z0-9]*|dlygate[a-z0-9]*|dlymetal[a-z0-9]*)_[0-9]+$} $cell]
}

proc is_inverter {cell} {
  return [regexp {__((clk)?inv(lp)?|bufinv)_[0-9]+$} $cell]
}

# clock root (mux, port or other cell) and polarity seen at a clock pin
proc clock_source {net} {
  set inverted 0
  for {set depth 0} {$depth < 64} {incr depth} {
    if {$net eq "NULL"} {
      return [list none $inverted]
    }
    set driver [driver_of $net]
    if {$driver eq ""} {
      foreach bterm [$net getBTerms] {
        return [list [$bterm getName] $inverted]
      }
      return [list none $inverted]
    }
    set inst [$driver getInst]
    set cell [[$inst getMaster] getName]
    if {[is_buffer $cell]} {
      set net [[$inst findITerm A] getNet]
    } elseif {[is_inverter $cell]} {
      set net [[$inst findITerm A] getNet]
      set inverted [expr {!$inverted}]
    } elseif {[regexp {__s?dlclkp_} $cell]} {
      set net [[$inst findITerm CLK] getNet]
    } else {
      return [list [$inst getName] $inverted]
    }
  }
  return [list none $inverted]
}

# functional clock port behind a root, for the report
proc clock_label {block root} {
  set inst [$block findInst $root]
  if {$inst eq "NULL"} {
    return $root
  }
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    foreach bterm [[$iterm getNet] getBTerms] {
      if {[$bterm getName] ne "clk_scan"} {
        return [$bterm getName]
      }
    }
  }
  return $root
}

proc data_source {net} {
  for {set depth 0} {$depth < 16} {incr depth} {
    if {$net eq "NULL"} {
      return ""
    }
    set driver [driver_of $net]
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    if {![is_buffer [[$inst getMaster] getName]]} {
      return $inst
    }
    set net [[$inst findITerm A] getNet]
  }
  return ""
}

proc q_net {block inst} {
  set q [$inst findITerm Q]
  set net [$q getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "[$inst getName]__scan_q"]
    $q connect $net
  }
  return $net
}

proc remove_dead {block net} {
  if {$net eq "NULL" || [llength [$net getBTerms]]} {
    return
  }
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } else {
      return
    }
  }
  if {$driver ne ""} {
    set inst [$driver getInst]
    set inputs {}
    foreach iterm [$inst getITerms] {
      if {$iterm ne $driver && [$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        if {[llength [[$iterm getNet] getITerms]] > 1 || [llength [[$iterm getNet] getBTerms]]} {
          return
        }
      }
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend inputs [$iterm getNet]
      }
    }
    odb::dbInst_destroy $inst
    foreach input $inputs {
      remove_dead $block $input
    }
  }
  odb::dbNet_destroy $net
}

proc can_end {records first_stage} {
  foreach record $records {
    if {![dict exists $first_stage [[lindex $record 0] getName]]} {
      return 1
    }
  }
  return 0
}

# cells ordered in lanes of alternating direction, an even number of them,
# so that every group starts and ends at its west side
proc serpentine {records lane_height} {
  set ys [lsort -integer [lmap record $records {lindex $record 2}]]
  set low [lindex $ys 0]
  set span [expr {[lindex $ys end] - $low + 1}]
  set lanes [expr {2 * max(1, int(round($span / (2.0 * $lane_height))))}]
  set order {}
  for {set lane 0} {$lane < $lanes} {incr lane} {
    set members {}
    foreach record $records {
      if {min($lanes - 1, int(([lindex $record 2] - $low) * $lanes / $span)) == $lane} {
        lappend members $record
      }
    }
    if {$lane % 2} {
      lappend order {*}[lsort -integer -decreasing -index 1 $members]
    } else {
      lappend order {*}[lsort -integer -index 1 $members]
    }
  }
  return $order
}

# scan flops, their domains and first synchronizer stages
set records {}
set domain [dict create]
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] eq "NULL"} {
    continue
  }
  set clock [$inst findITerm CLK]
  set negative 0
  if {$clock eq "NULL"} {
    set clock [$inst findITerm CLK_N]
    set negative 1
  }
  lassign [clock_source [$clock getNet]] root inverted
  if {$root eq "none"} {
    utl::error FLW 920 "scan: no clock source for [$inst getName]"
  }
  set falling [expr {$negative ^ $inverted}]
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  dict set domain [$inst getName] "$root $falling"
  lappend records [list $inst $x $y $root $falling [[$clock getNet] getName]]
}
if {[llength $records] < $chain_count} {
  utl::error FLW 921 "scan: [llength $records] scan flops for $chain_count chains"
}

set first_stage [dict create]
foreach record $records {
  lassign $record inst x y root falling
  set source [data_source [[$inst findITerm D] getNet]]
  if {$source eq ""} {
    continue
  }
  set source_name [$source getName]
  if {[string match "*conb*" [[$source getMaster] getName]]} {
    dict set first_stage [$inst getName] 1
  } elseif {[dict exists $domain $source_name] && [dict get $domain $source_name] ne "$root $falling"} {
    dict set first_stage [$inst getName] 1
  }
}

# chains by height, domains grouped, falling-edge groups first
set sorted [lsort -integer -index 2 $records]
set total [llength $sorted]
set report {}
set lockups 0
set start 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set size [expr {$total / $chain_count + ($chain < $total % $chain_count)}]
  set members [lrange $sorted $start [expr {$start + $size - 1}]]
  incr start $size

  set groups [dict create]
  foreach record $members {
    dict lappend groups "[lindex $record 4] [lindex $record 3]" $record
  }
  # falling-edge groups first, then the domains in a fixed order, so that no chain passes from
  # clk_tx into clk_core or clk_cfg: their rising edges follow a falling edge of clk_tx by only
  # 2.7125 ns at the closest, and the lockup latch's path is timed in func as well
  set domain_order {clk_core clk_cfg clk_orx clk_tx}
  set ranked {}
  foreach key [dict keys $groups] {
    set position [lsearch -exact $domain_order [clock_label $block [lindex $key 1]]]
    if {$position < 0} {
      set position [llength $domain_order]
    }
    lappend ranked [list $key [lindex $key 0] $position [llength [dict get $groups $key]]]
  }
  set ranked [lsort -integer -decreasing -index 1 [lsort -integer -index 2 [lsort -integer -decreasing -index 3 $ranked]]]
  set keys [lmap entry $ranked {lindex $entry 0}]

  # a last group of synchronizer first stages alone cannot end the chain, so the
  # nearest group of the same edge that can is moved behind it
  if {![can_end [dict get $groups [lindex $keys end]] $first_stage]} {
    set last [lindex $keys end]
    for {set i [expr {[llength $keys] - 2}]} {$i >= 0} {incr i -1} {
      set key [lindex $keys $i]
      if {[lindex $key 0] == [lindex $last 0] && [can_end [dict get $groups $key] $first_stage]} {
        set keys [linsert [lreplace $keys $i $i] end $key]
        break
      }
    }
  }
  set sequence {}
  foreach key $keys {
    lappend sequence {*}[serpentine [dict get $groups $key] $lane_height]
  }

  # a chain must not end on the first stage of a synchronizer
  if {[dict exists $first_stage [[lindex $sequence end 0] getName]]} {
    set last_key [lrange [lindex $sequence end] 3 4]
    for {set i [expr {[llength $sequence] - 2}]} {$i >= 0} {incr i -1} {
      set record [lindex $sequence $i]
      if {![dict exists $first_stage [[lindex $record 0] getName]] && [lrange $record 3 4] eq $last_key} {
        set sequence [lreplace $sequence $i $i]
        lappend sequence $record
        break
      }
    }
    if {[dict exists $first_stage [[lindex $sequence end 0] getName]]} {
      utl::error FLW 922 "scan: chain $chain can only end on a synchronizer"
    }
  }

  set bterm [$block findBTerm "scan_in\[$chain\]"]
  if {$bterm eq "NULL"} {
    utl::error FLW 923 "scan: no port scan_in\[$chain\]"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in\[$chain\]"]
    $bterm connect $net
  }
  set previous ""
  set chain_lockups 0
  foreach record $sequence {
    lassign $record inst x y root falling clock_net
    if {$previous ne ""} {
      lassign $previous previous_inst previous_x previous_y previous_root previous_falling previous_clock
      if {$root ne $previous_root && $falling == $previous_falling} {
        if {$previous_falling} {
          set latch_master [$db findMaster sky130_fd_sc_hd__dlxtp_1]
          set gate GATE
        } else {
          set latch_master [$db findMaster sky130_fd_sc_hd__dlxtn_1]
          set gate GATE_N
        }
        set name "scan_lockup_${chain}_${chain_lockups}"
        set latch [odb::dbInst_create $block $latch_master $name]
        [$latch findITerm D] connect $net
        [$latch findITerm $gate] connect [$block findNet $previous_clock]
        set net [odb::dbNet_create $block "${name}_q"]
        [$latch findITerm Q] connect $net
        $latch setLocation [expr {$previous_x - 2000}] [expr {$previous_y - 1360}]
        $latch setPlacementStatus PLACED
        incr chain_lockups
      }
    }
    [$inst findITerm SCD] connect $net
    set net [q_net $block $inst]
    set previous $record
  }

  set bterm [$block findBTerm "scan_out\[$chain\]"]
  if {$bterm eq "NULL"} {
    utl::error FLW 924 "scan: no port scan_out\[$chain\]"
  }
  set tied [$bterm getNet]
  if {$tied ne "NULL"} {
    $bterm disconnect
    remove_dead $block $tied
  }

  # scan_out is held low outside scan_mode, as the RTL ties it, so that it is known after
  # reset whatever the last flop of the chain holds
  set last [lindex $sequence end 0]
  set gate [odb::dbInst_create $block [$db findMaster sky130_fd_sc_hd__and2_1] scan_out_gate_$chain]
  [$gate findITerm A] connect $net
  [$gate findITerm B] connect [[$block findBTerm scan_mode] getNet]
  set net [odb::dbNet_create $block scan_out_gate_${chain}_x]
  [$gate findITerm X] connect $net
  lassign [$last getLocation] last_x last_y
  $gate setLocation [expr {$last_x + 2000}] $last_y
  $gate setPlacementStatus PLACED
  $bterm connect $net

  incr lockups $chain_lockups
  set labels [lmap key $keys {clock_label $block [lindex $key 1]}]
  lappend report [format "%-6d %6d %8d  %-28s %s" $chain [llength $sequence] $chain_lockups \
    [[lindex $sequence end 0] getName] [join $labels ,]]
}

# sce loads on scan_en come from the swap
set sce 0
foreach iterm [[[$block findBTerm scan_en] getNet] getITerms] {
  if {[[$iterm getMTerm] getName] eq "SCE"} {
    incr sce
  }
}

set file [open $::env(REPORTS_DIR)/scan_chains.rpt w]
puts $file "chain  flops  lockups  last                         domains"
puts $file [join $report \n]
puts $file "scan_en drives $sce SCE pins; first synchronizer stages: [dict size $first_stage]"
close $file
utl::info FLW 925 "scan: $total flops in $chain_count chains, $lockups lockup latches, $sce SCE pins on scan_en"

# the lockup latches are new instances, so their supply pins join the grid's nets here
global_connect
