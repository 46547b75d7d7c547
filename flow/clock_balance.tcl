set balance_scene $::env(CLOCK_BALANCE_SCENE)
set balance_tolerance $::env(CLOCK_BALANCE_TOLERANCE)
set balance_window $::env(CLOCK_BALANCE_WINDOW)
set pad_count 0
# in the ECO round the parasitics are the extracted ones, which an estimate would replace,
# and that round legalizes the pads with the rest of its cells
set balance_on_placement 1

# nominal delays at ss into a light load, largest first
set pad_cells {
  sky130_fd_sc_hd__clkdlybuf4s50_1 0.80
  sky130_fd_sc_hd__clkdlybuf4s25_1 0.46
  sky130_fd_sc_hd__clkdlybuf4s15_1 0.33
  sky130_fd_sc_hd__clkbuf_2 0.17
}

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

# one delay cell in front of a load pin, or behind the driver of a net
proc insert_pad {gap args} {
  set chosen ""
  foreach {cell delay} $::pad_cells {
    if {$delay <= $gap} {
      set chosen $cell
      break
    }
  }
  if {$chosen eq ""} {
    return 0
  }
  incr ::pad_count
  insert_buffer -buffer_cell $chosen {*}$args -buffer_name clock_pad_$::pad_count -net_name clock_pad_net_$::pad_count
  return 1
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

# pads each early branch to the target, by default the latest mean less the window, so
# that the latest branch keeps its insertion and no pad sits on it; a branch is a name and
# the net it starts from, padded behind that net's driver (output) or in front of the
# driver's input pins named in pad_at
proc balance_branches {title branches rounds pad_at {target ""}} {
  set block [ord::get_db_block]
  set fixed_target $target
  for {set round 0} {$round < $rounds} {incr round} {
    if {$::balance_on_placement} {
      estimate_parasitics -placement
    }
    set means {}
    foreach {name net} $branches {
      set latency [branch_latency [$block findNet $net]]
      if {[llength $latency]} {
        dict set means $name [lindex $latency 0]
      }
    }
    set target [expr {$fixed_target eq "" ? [tcl::mathfunc::max {*}[dict values $means]] - $::balance_window : $fixed_target}]
    set ::balance_target $target
    set padded 0
    foreach {name net} $branches {
      if {![dict exists $means $name]} continue
      set gap [expr {$target - [dict get $means $name]}]
      if {$gap <= $::balance_tolerance} continue
      if {$pad_at eq "output"} {
        incr padded [insert_pad $gap -net [get_nets $net]]
        continue
      }
      set driver [[[$block findNet $net] getFirstOutput] getInst]
      set input ""
      foreach iterm [$driver getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] in $pad_at && ![from_domain_port $iterm]} {
          set input "[$driver getName]/[[$iterm getMTerm] getName]"
        }
      }
      if {$input ne ""} {
        incr padded [insert_pad $gap -load_pins [get_pins $input]]
      }
    }
    utl::info FLW 952 [format "%s: round %d, target mean %.3f ns, %d pads" $title $round $target $padded]
    if {!$padded} break
  }
  if {$::balance_on_placement} {
    detailed_placement
    estimate_parasitics -placement
  }
}
