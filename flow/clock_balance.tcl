set balance_scene $::env(CLOCK_BALANCE_SCENE)
set balance_tolerance $::env(CLOCK_BALANCE_TOLERANCE)
set balance_window $::env(CLOCK_BALANCE_WINDOW)
set pad_count 0
set pad_names {}
set pad_overshoot 0
# in the ECO round the parasitics are the extracted ones, which an estimate would replace,
# and that round legalizes the pads with the rest of its cells
set balance_on_placement 1

# delays at ss, a fixed part and a part per pF of load, from the library's tables; the
# stronger cells go in front of heavy loads, where a weak one's slow edge would also slow the load
set pad_cells {
  sky130_fd_sc_hd__clkdlybuf4s50_1 0.86 9.0
  sky130_fd_sc_hd__clkdlybuf4s25_1 0.52 11.0
  sky130_fd_sc_hd__clkdlybuf4s15_1 0.39 10.0
  sky130_fd_sc_hd__clkbuf_2 0.23 5.5
}
set heavy_pad_cells {
  sky130_fd_sc_hd__clkdlybuf4s50_2 0.93 5.8
  sky130_fd_sc_hd__clkdlybuf4s25_2 0.56 5.2
  sky130_fd_sc_hd__clkdlybuf4s18_2 0.40 4.8
  sky130_fd_sc_hd__clkbuf_4 0.29 3.0
}
set heavy_load 0.015

# buffers, inverters and clock gates carry the tree on to the registers
proc is_tree_cell {inst} {
  regexp {__(clkbuf|clkinv|clkinvlp|buf|bufbuf|inv|bufinv|clkdlybuf4s[0-9]+|dlygate4sd[0-9]|dlymetal6s[0-9]s|sdlclkp|dlclkp)_[0-9]+$} [[$inst getMaster] getName]
}

# register and macro clock pins below a net, through the buffers of the tree
proc tree_sinks {net} {
  set sinks {}
  set frontier [list $net]
  while {[llength $frontier]} {
    set next {}
    foreach current $frontier {
      foreach iterm [$current getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[is_tree_cell $inst]} {
          foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
              lappend next [$output getNet]
            }
          }
        } else {
          lappend sinks "[$inst getName]/[[$iterm getMTerm] getName]"
        }
      }
    }
    set frontier $next
  }
  return $sinks
}

proc late_arrival {pin_name} {
  with_output_to_variable text [list report_arrival -scene $::balance_scene -digits 4 [get_pins $pin_name]]
  if {[regexp {\(\S+ \^\) r -?[0-9.]+:(-?[0-9.]+)} $text -> late]} {
    return $late
  }
  return ""
}

proc branch_latency {net} {
  set values {}
  foreach pin [tree_sinks $net] {
    set late [late_arrival $pin]
    if {$late ne ""} {
      lappend values $late
    }
  }
  if {![llength $values]} {
    return {}
  }
  list [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] \
    [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] [llength $values]
}

# a mux input on a functional clock port, which padding for shift must leave alone
proc from_domain_port {iterm} {
  foreach bterm [[$iterm getNet] getBTerms] {
    if {[$bterm getName] in $::domain_ports} {
      return 1
    }
  }
  return 0
}

# one delay cell in front of a load pin, or behind the driver of a net, the largest whose
# delay into the load fits the gap and the overshoot allowed past the target
proc insert_pad {gap load args} {
  set chosen ""
  foreach {cell fixed per_pf} [expr {$load > $::heavy_load ? $::heavy_pad_cells : $::pad_cells}] {
    if {$fixed + $per_pf * $load <= $gap + $::pad_overshoot} {
      set chosen $cell
      break
    }
  }
  if {$chosen eq ""} {
    return 0
  }
  incr ::pad_count
  set pad [insert_buffer -buffer_cell $chosen {*}$args -buffer_name clock_pad_$::pad_count -net_name clock_pad_net_$::pad_count]
  lappend ::pad_names [get_full_name $pad]
  return 1
}

# library capacitance of an instance's pin, the largest of the corners loaded
proc pin_capacitance {iterm} {
  set pin [[[$iterm getInst] getMaster] getName]/[[$iterm getMTerm] getName]
  tcl::mathfunc::max {*}[lmap lib_pin [get_lib_pins $pin] {get_property $lib_pin capacitance}]
}

# a summary of the branch means, with the latest few branches by name
proc report_branches {title branches {latest 8}} {
  set rows {}
  foreach {name net} $branches {
    set latency [branch_latency [[ord::get_db_block] findNet $net]]
    if {![llength $latency]} {
      utl::warn FLW 950 "$title: branch $name has no timed sinks"
      continue
    }
    lappend rows [list $name {*}$latency]
  }
  set means [lsort -real [lmap row $rows {lindex $row 1}]]
  set sinks [tcl::mathop::+ {*}[lmap row $rows {lindex $row 4}]]
  utl::info FLW 954 [format "%s: %d branches, %d sinks, branch means %.3f to %.3f ns (median %.3f), sinks %.3f to %.3f ns" \
    $title [llength $rows] $sinks [lindex $means 0] [lindex $means end] [lindex $means [expr {[llength $means] / 2}]] \
    [tcl::mathfunc::min {*}[lmap row $rows {lindex $row 2}]] [tcl::mathfunc::max {*}[lmap row $rows {lindex $row 3}]]]
  foreach row [lrange [lsort -real -decreasing -index 1 $rows] 0 [expr {$latest - 1}]] {
    lassign $row name mean low high count
    utl::info FLW 951 [format "%s: %-28s %5d sinks  mean %.3f  min %.3f  max %.3f ns" $title $name $count $mean $low $high]
  }
}

# cluster nets below a net, through the buffers and gates of the tree
proc clusters_below {net} {
  set clusters {}
  set frontier [list $net]
  while {[llength $frontier]} {
    set next {}
    foreach current $frontier {
      if {[string match clk_core_cluster_* [$current getName]]} {
        lappend clusters $current
        continue
      }
      foreach iterm [$current getITerms] {
        if {![$iterm isInputSignal] || ![is_tree_cell [$iterm getInst]]} continue
        foreach output [[$iterm getInst] getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend next [$output getNet]
          }
        }
      }
    }
    set frontier $next
  }
  return $clusters
}

# the latest cluster mean below a net, the clusters' means kept for the round
proc latest_cluster {net} {
  set latest ""
  foreach cluster [clusters_below $net] {
    set name [$cluster getName]
    if {![dict exists $::cluster_means $name]} {
      dict set ::cluster_means $name [lindex [branch_latency $cluster] 0]
    }
    set mean [dict get $::cluster_means $name]
    if {$mean ne "" && ($latest eq "" || $mean > $latest)} {
      set latest $mean
    }
  }
  return $latest
}

# pads each early branch to the target, by default the latest branch less the window, so
# that the latest branch keeps its insertion and no pad sits on it; a branch is a name and
# the net it starts from, padded behind that net's driver (output) or in front of the
# driver's input pins named in pad_at. A branch is judged by the mean of its sinks, or,
# for a tap or a rib, by its latest cluster, so that padding it delays no cluster past
# the latest one
proc balance_branches {title branches rounds pad_at {target ""} {measure mean} {window ""}} {
  set block [ord::get_db_block]
  set fixed_target $target
  if {$window eq ""} {
    set window $::balance_window
  }
  for {set round 0} {$round < $rounds} {incr round} {
    if {$::balance_on_placement} {
      estimate_parasitics -placement
    }
    set ::cluster_means [dict create]
    set means {}
    foreach {name net} $branches {
      if {$measure eq "latest"} {
        set value [latest_cluster [$block findNet $net]]
      } else {
        set value [lindex [branch_latency [$block findNet $net]] 0]
      }
      if {$value ne ""} {
        dict set means $name $value
      }
    }
    # the first round's target stands, so that a pad that overshoots moves no other branch.
    # Below a window a pad may pass the target by up to the window less the tolerance, which
    # keeps it under the latest branch; the smallest pad takes about 0.25 ns, and a gap under
    # that would otherwise be left open
    if {$fixed_target eq ""} {
      set fixed_target [expr {[tcl::mathfunc::max {*}[dict values $means]] - $window}]
      set ::pad_overshoot [expr {max(0.0, $window - $::balance_tolerance)}]
    } elseif {$round == 0} {
      set ::pad_overshoot $::balance_tolerance
    }
    set target $fixed_target
    set ::balance_target $target
    set padded 0
    foreach {name net} $branches {
      if {![dict exists $means $name]} continue
      set gap [expr {$target - [dict get $means $name]}]
      if {$gap <= $::balance_tolerance} continue
      if {$pad_at eq "output"} {
        incr padded [insert_pad $gap 0 -net [get_nets $net]]
        continue
      }
      set driver [[[$block findNet $net] getFirstOutput] getInst]
      set input ""
      foreach iterm [$driver getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] in $pad_at && ![from_domain_port $iterm]} {
          set input $iterm
        }
      }
      if {$input ne ""} {
        incr padded [insert_pad $gap [pin_capacitance $input] -load_pins [get_pins "[$driver getName]/[[$input getMTerm] getName]"]]
      }
    }
    utl::info FLW 952 [format "%s: round %d, target %.3f ns, %d pads" $title $round $target $padded]
    if {!$padded} break
  }
  if {$::balance_on_placement} {
    detailed_placement
    estimate_parasitics -placement
  }
}

# the stage's record of its clock pads, which the hold area check counts as delay cells
proc write_pad_record {path} {
  set record [open $path w]
  foreach name $::pad_names {
    if {[[ord::get_db_block] findInst $name] ne "NULL"} {
      puts $record $name
    }
  }
  close $record
}
