set step $::env(HANDOFF_STEP)

# libraries of the step
if {$step eq "model"} {
  foreach lib $::env(HANDOFF_LIB_FILES) {
    read_liberty $lib
  }
} elseif {$step eq "constraints"} {
  define_corners {*}$::env(HANDOFF_CORNERS)
  foreach corner $::env(HANDOFF_CORNERS) cell_lib $::env(HANDOFF_CELL_LIBS) {
    foreach lib [concat $cell_lib $::env(HANDOFF_MACRO_LIBS)] {
      read_liberty -corner $corner $lib
    }
  }
}
read_db $::env(LAYOUT_DB)
set block [ord::get_db_block]
set design [$block getName]
set units [expr {double([$block getDbUnitsPerMicron])}]

proc microns {value} {
  string trimright [string trimright [format %.3f [expr {$value / $::units}]] 0] .
}

proc read_text {path} {
  set file [open $path]
  set text [read $file]
  close $file
  return $text
}

proc write_text {path text} {
  set file [open $path w]
  puts -nonewline $file $text
  close $file
}

# edge of every port, from the port table of the interface specification
proc port_edges {path} {
  set edges [dict create]
  set inside 0
  foreach line [split [read_text $path] \n] {
    if {$line eq "Ports"} {
      set inside 1
    } elseif {$inside && [string match "Port timing*" $line]} {
      break
    }
    set fields [regexp -all -inline {\S+(?: \S+)*} [string trim $line]]
    if {!$inside || [llength $fields] < 5 || [lindex $fields 1] ni {in out inout}} continue
    set edge [lsearch -inline -regexp $fields {^(north|south|east|west)$}]
    foreach name [split [lindex $fields 0] ,] {
      dict set edges [string trim $name] $edge
    }
  }
  return $edges
}

# an STA object as the command that finds it again
proc object_query {word} {
  if {![regexp {_p_(Pin|Port|Instance|Net|Clock)$} $word -> type]} {
    return ""
  }
  set query [dict get {Pin get_pins Port get_ports Instance get_cells Net get_nets Clock get_clocks} $type]
  set name [expr {$type eq "Clock" ? [get_name $word] : [get_full_name $word]}]
  return "\[$query {[string map {[ \\[ ] \\]} $name]}\]"
}

# the numbers of a Liberty table line, each as value * factor + shift
proc table_line {line factor shift} {
  set result {}
  while {[regexp -indices {"([^"]*)"} $line -> range]} {
    lassign $range first last
    set numbers [lmap number [split [string range $line $first $last] ,] {
      string trimright [string trimright [format %.6f [expr {[string trim $number] * $factor + $shift}]] 0] .
    }]
    append result [string range $line 0 [expr {$first - 1}]][join $numbers ,]
    set line [string range $line [expr {$last + 1}] end]
  }
  return $result$line
}

switch $step {
  abstract {
    set lef $::env(HANDOFF_LEF)
    set met5 [[ord::get_db_tech] findLayer met5]
    set spacing [$met5 getSpacing]
    set die [$block getDieArea]

    # every layer in use is blocked over the whole die
    write_abstract_lef -bloat_occupied_layers $lef.raw

    # met5 blockage between the straps
    # the whole-die blockage on met5 would cover the supply pins that the chip grid joins, so
    # met5 is blocked only between the straps, one spacing clear of them, which keeps the chip's
    # signals off met5 over the block
    set open [odb::newSetFromRect [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
    foreach bterm [$block getBTerms] {
      foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
          if {[$box getTechLayer] ne $met5} continue
          set keep [odb::newSetFromRect [expr {[$box xMin] - $spacing}] [expr {[$box yMin] - $spacing}] \
            [expr {[$box xMax] + $spacing}] [expr {[$box yMax] + $spacing}]]
          set open [odb::subtractSet $open $keep]
        }
      }
    }
    set rects {}
    foreach rect [odb::getRectangles $open] {
      append rects "     RECT  [microns [$rect xMin]] [microns [$rect yMin]] [microns [$rect xMax]] [microns [$rect yMax]] ;\n"
    }
    set text {}
    set section {}
    set replaced 0
    set raw [read_text $lef.raw]
    file delete $lef.raw
    foreach line [split [string trimright $raw \n] \n] {
      if {$line eq "  OBS"} {
        set section obs
      } elseif {$section eq "obs" && [regexp {^    LAYER (\S+) ;$} $line -> layer]} {
        set section [expr {$layer eq "met5" ? "met5" : "obs"}]
        if {$section eq "met5"} {
          append text $line\n$rects
          incr replaced
          continue
        }
      } elseif {$section eq "met5" && [string match "*RECT*" $line]} {
        continue
      } elseif {$line eq "  END"} {
        set section {}
      }
      append text $line\n
    }
    if {$replaced != 1} {
      utl::error FLW 980 "abstract: [expr {$replaced ? "several" : "no"}] met5 blockage in the abstract"
    }

    # pins and blockages read back from the text
    set pins {}
    set obs {}
    set shapes [dict create]
    set pin {}
    set layer {}
    foreach line [split $text \n] {
      if {[regexp {^  PIN (\S+)$} $line -> pin]} {
        lappend pins $pin
      } elseif {[regexp {^  END (\S+)$} $line]} {
        set pin {}
      } elseif {$line eq "  OBS"} {
        set pin OBS
      } elseif {[regexp {^\s+LAYER (\S+) ;$} $line -> layer]} {
        if {$pin eq "OBS"} {
          lappend obs $layer
        }
      } elseif {$pin ne "" && [regexp {^\s+RECT\s+(\S+) (\S+) (\S+) (\S+) ;$} $line -> x0 y0 x1 y1]} {
        dict lappend shapes $pin [list $layer $x0 $y0 $x1 $y1]
      }
    }
    set ports [lsort [lmap bterm [$block getBTerms] { $bterm getName }]]
    if {[lsort $pins] ne $ports} {
      utl::error FLW 981 "abstract: the pins of the LEF are not the [llength $ports] ports of the design"
    }
    foreach layer {met1 met2 met3 met4 met5} {
      if {$layer ni $obs} {
        utl::error FLW 982 "abstract: no blockage on $layer"
      }
    }
    foreach net {OBS VDD VSS} {
      if {![dict exists $shapes $net] || [llength [lsearch -all -index 0 [dict get $shapes $net] met5]] == 0} {
        utl::error FLW 983 "abstract: no met5 shapes of $net in the LEF"
      }
    }
    set met5_shapes [dict map {net list} $shapes {
      lmap shape $list {expr {[lindex $shape 0] eq "met5" ? [lrange $shape 1 end] : [continue]}}
    }]
    set gap [expr {$spacing / $units - 0.0005}]
    foreach blockage [dict get $met5_shapes OBS] {
      lassign $blockage bx0 by0 bx1 by1
      foreach net {VDD VSS} {
        foreach shape [dict get $met5_shapes $net] {
          lassign $shape x0 y0 x1 y1
          if {$bx0 < $x1 + $gap && $x0 < $bx1 + $gap && $by0 < $y1 + $gap && $y0 < $by1 + $gap} {
            utl::error FLW 984 "abstract: met5 blockage $blockage lies within a spacing of $net pin $shape"
          }
        }
      }
    }

    # supply straps on the chip grid
    set width [microns [expr {[$die xMax] - [$die xMin]}]]
    set height [microns [expr {[$die yMax] - [$die yMin]}]]
    set pitch $::env(HANDOFF_STRAP_PITCH)
    set strap_width $::env(HANDOFF_STRAP_WIDTH)
    foreach {net offset} $::env(HANDOFF_STRAPS) {
      set expected {}
      for {set centre $offset} {$centre + $strap_width / 2 <= $height} {set centre [expr {$centre + $pitch}]} {
        lappend expected [format %.3f $centre]
      }
      set found {}
      set partial {}
      foreach shape [dict get $met5_shapes $net] {
        lassign $shape x0 y0 x1 y1
        if {$x0 <= 0 && $x1 >= $width} {
          if {abs($y1 - $y0 - $strap_width) > 0.001} {
            utl::error FLW 985 "abstract: $net strap at y $y0 to $y1 is not $strap_width um wide"
          }
          lappend found [format %.3f [expr {($y0 + $y1) / 2}]]
        } else {
          lappend partial $shape
        }
      }
      if {[lsort -real $found] ne $expected} {
        utl::error FLW 986 "abstract: $net straps centred at [lsort -real $found] um, not at $expected"
      }
      # pieces of a strap are allowed, other met5 shapes are reported
      foreach shape $partial {
        lassign $shape x0 y0 x1 y1
        if {[format %.3f [expr {($y0 + $y1) / 2}]] ni $expected} {
          utl::warn FLW 987 "abstract: $net met5 shape $shape lies off the chip grid's straps"
        }
      }
      utl::info FLW 988 "abstract: $net straps at [llength $found] grid positions"
    }

    # signal pins on the edges of the interface specification, on the edge's layer
    set edges [port_edges $::env(HANDOFF_INTERFACE)]
    set layers [dict create north $::env(HANDOFF_PIN_LAYER_V) south $::env(HANDOFF_PIN_LAYER_V) \
      east $::env(HANDOFF_PIN_LAYER_H) west $::env(HANDOFF_PIN_LAYER_H)]
    set wrong {}
    set spans [dict create]
    foreach pin $pins {
      if {[regexp {^(VDD|VSS)$} $pin]} continue
      set expected [expr {[dict exists $edges [regsub {\[[0-9]+\]$} $pin {}]] ? [dict get $edges [regsub {\[[0-9]+\]$} $pin {}]] : ""}]
      if {$expected eq "" || ![dict exists $shapes $pin]} {
        lappend wrong "$pin [expr {$expected eq "" ? "is not in the port table" : "has no shape"}]"
        continue
      }
      foreach shape [dict get $shapes $pin] {
        lassign $shape layer x0 y0 x1 y1
        set side [dict get {0 west 1 east 2 south 3 north} [lindex [lsort -real -indices [list $x0 [expr {$width - $x1}] $y0 [expr {$height - $y1}]]] 0]]
        set touches [expr {min($x0, $width - $x1, $y0, $height - $y1) < 0.001}]
        if {!$touches || $side ne $expected || $layer ne [dict get $layers $side]} {
          lappend wrong "$pin on $layer at the $side edge[expr {$touches ? "" : ", off the edge"}], not $expected"
          continue
        }
        set along [expr {$side in {north south} ? ($x0 + $x1) / 2 : ($y0 + $y1) / 2}]
        dict lappend spans $side $along
      }
    }
    if {[llength $wrong]} {
      utl::error FLW 989 "abstract: [llength $wrong] pins off their edge or layer: [join [lrange $wrong 0 3] {; }]"
    }
    foreach side {north south east west} {
      if {![dict exists $spans $side]} continue
      set along [lsort -real [dict get $spans $side]]
      utl::info FLW 979 "abstract: [llength $along] pin shapes on the $side edge, [dict get $layers $side],\
        [expr {$side in {north south} ? "x" : "y"}] [format %.3f [lindex $along 0]] to [format %.3f [lindex $along end]] um"
    }
    write_text $lef $text
  }

  parasitics {
    # the rules files hold no via resistance
    foreach {layer ohms} $::env(HANDOFF_CUT_RESISTANCE) {
      [[ord::get_db_tech] findLayer $layer] setResistance $ohms
    }
    extract_parasitics -ext_model_file $::env(HANDOFF_RCX_RULES)
    write_spef $::env(HANDOFF_SPEF)
  }

  constraints {
    foreach corner $::env(HANDOFF_CORNERS) spef $::env(HANDOFF_SPEFS) {
      read_spef -corner $corner $spef
    }
    set ::clock_tree_built 1

    # the mode's constraints, command by command, with each file that they source from their
    # own folder written in place, each variable replaced by its value and each loop unrolled;
    # with all corners loaded, a reference pin is the register nearest the mean at every corner
    set ::values [dict create]
    proc expand_file {path} {
      set out {}
      set command {}
      foreach line [split [string trimright [read_text $path] \n] \n] {
        append command $line
        if {![info complete $command\n]} {
          append command \n
          continue
        }
        lappend out {*}[expand_command $command [file dirname $path]]
        set command {}
      }
      return $out
    }

    proc substitute {command} {
      dict for {name value} $::values {
        set command [string map [list "{*}\$$name" $value] $command]
        regsub -all "\\\$$name\\M" $command [string map {\\ \\\\ & \\&} $value] command
      }
      return $command
    }

    proc expand_command {command folder} {
      set trimmed [string trim $command]
      if {$trimmed eq "" || [string index $trimmed 0] eq "#"} {
        return [list $command]
      }
      if {[regexp {^source\s+\[file join \[file dirname \[info script\]\] (\S+)\]$} $trimmed -> name]} {
        return [expand_file [file join $folder $name]]
      }
      if {[regexp {^source\s+(\S+)$} $trimmed -> path]} {
        uplevel #0 [list source $path]
        return {}
      }
      if {[regexp {^set\s+(\w+)\s+(.+)$} $trimmed -> name expression]} {
        set expression [substitute $expression]
        set value [uplevel #0 [list subst $expression]]
        set queries [lmap word $value {object_query $word}]
        if {[llength $value] && [lsearch -exact $queries ""] < 0 && [string index $expression 0] eq "\["} {
          dict set ::values $name $expression
        } else {
          dict set ::values $name [join [lmap word $value query $queries {expr {$query eq "" ? $word : $query}}]]
        }
        return {}
      }
      if {[regexp {^foreach\s+(\w+)\s+\{([^\}]*)\}\s+\{(.*)\}$} $trimmed -> name items body]} {
        set out {}
        foreach item $items {
          foreach line [split [string trim $body \n] \n] {
            regsub {^    } $line {} line
            lappend out {*}[expand_command [regsub -all "\\\$$name\\M" $line $item] $folder]
          }
        }
        return $out
      }
      if {[regexp {^(if|proc|while|for|switch)\M} $trimmed]} {
        utl::error FLW 975 "constraints: '$trimmed' cannot be written out as a plain constraint"
      }
      set command [substitute $command]
      uplevel #0 $command
      return [list $command]
    }

    set lines [list "# $design, [file rootname [file tail $::env(HANDOFF_MODE_SDC)]]: the block's constraints written out on\
      [file tail $::env(LAYOUT_DB)], with each reference pin the register nearest the mean clock arrival at\
      [join $::env(HANDOFF_CORNERS) {, }]" ""]
    lappend lines {*}[expand_file $::env(HANDOFF_MODE_SDC)]
    lappend lines "" "# the block's clock trees are built" "set_propagated_clock \[all_clocks\]"
    set_propagated_clock [all_clocks]
    set text [join $lines \n]\n
    foreach pattern {{^\s*source\M} {^\s*(set|foreach|proc)\s} {info script} {\{\*\}\$}} {
      if {[regexp -line $pattern $text line]} {
        utl::error FLW 976 "constraints: '$line' is left in the written constraints"
      }
    }
    dict for {name value} $::values {
      if {[regexp "\\\$$name\\M" $text]} {
        utl::error FLW 977 "constraints: \$$name is left in the written constraints"
      }
    }
    write_text $::env(HANDOFF_OUT) $text
    report_worst_slack -max
    report_worst_slack -min
  }

  model {
    set corner $::env(HANDOFF_CORNER)
    set mode $::env(HANDOFF_MODE)
    set model $::env(HANDOFF_MODEL)

    # the mode's hand-off constraints after the clock tree
    read_spef $::env(HANDOFF_SPEF)
    set ::clock_tree_built 1
    read_sdc $::env(HANDOFF_SDC)
    report_worst_slack -max
    report_worst_slack -min

    write_timing_model -library_name ${design}_${mode}_$corner $model.raw
    set text [read_text $model.raw]
    file delete $model.raw

    # the model must be of the corner named
    if {![regexp {^[a-z]+_(n?)([0-9]+)C_([0-9])v([0-9]+)$} $corner -> minus degrees volts hundredths]} {
      utl::error FLW 990 "model: corner name $corner is not of the form ss_100C_1v60"
    }
    set temperature [expr {($minus eq "n" ? -1 : 1) * [scan $degrees %d]}]
    set voltage $volts.$hundredths
    if {![regexp {nom_temperature : ([-0-9.]+);} $text -> nominal_temperature]
        || ![regexp {nom_voltage : ([0-9.]+);} $text -> nominal_voltage]} {
      utl::error FLW 991 "model: no nominal temperature or voltage in the model of $corner"
    }
    if {abs($nominal_temperature - $temperature) > 0.01 || abs($nominal_voltage - $voltage) > 0.001} {
      utl::error FLW 992 "model: written at ${nominal_temperature}C and ${nominal_voltage}V, not at $corner"
    }
    if {![regexp "cell \\(\"$design\"\\)" $text] || [regexp -all {timing_type : rising_edge;} $text] == 0} {
      utl::error FLW 993 "model: the model of $corner has no cell $design or no clock-to-output arc"
    }

    # timing groups of each pin, as {pin clock type sdf_cond first last} by line
    set lines [split $text \n]
    set groups {}
    set pin {}
    set depth 0
    for {set index 0} {$index < [llength $lines]} {incr index} {
      set line [lindex $lines $index]
      if {[regexp {^\s*pin\("([^"]+)"\)\s*\{} $line -> name]} {
        set pin $name
      } elseif {[regexp {^\s*timing\(\)\s*\{} $line]} {
        set first $index
        set depth 0
        set clock {}
        set type {}
        set condition 0
        for {} {$index < [llength $lines]} {incr index} {
          set line [lindex $lines $index]
          incr depth [expr {[regexp -all {\{} $line] - [regexp -all {\}} $line]}]
          regexp {related_pin : "([^"]+)"} $line -> clock
          regexp {timing_type : (\w+);} $line -> type
          if {[string match "*sdf_cond*" $line]} {
            set condition 1
          }
          if {$depth == 0} break
        }
        lappend groups [list $pin $clock $type $condition $first $index]
      }
    }

    # path exceptions at the ports
    # the writer leaves out exceptions with -to or -through, so each port that an exception of the
    # constraints names is timed again here: a check that the exceptions remove loses its arc, and
    # a check that a bound without clock latency replaces becomes the delay inside the block, which
    # the boundary constraints bound at the top as they are bounded here
    set sdc_text [read_text $::env(HANDOFF_SDC)]
    set bounds [dict create]
    set exception_ports {}
    foreach line [split $sdc_text \n] {
      if {![regexp {^\s*(set_false_path|set_max_delay|set_min_delay|set_multicycle_path)\M} $line -> command]} continue
      foreach {-> names} [regexp -all -inline {\[get_ports \{?([^\]\}]+)\}?\]} $line] {
        foreach port [get_ports -quiet $names] {
          lappend exception_ports $port
          if {$command eq "set_max_delay" && [regexp {set_max_delay\s+([0-9.]+)} $line -> value]} {
            dict lappend bounds [get_full_name $port] [list $value [string match "*-ignore_clock_latency*" $line]]
          }
        }
        if {$command in {set_min_delay set_multicycle_path}} {
          utl::error FLW 995 "model: $command at ports '$names' cannot be carried by the model"
        }
      }
    }
    set removed {}
    set replaced {}
    set boundary {}
    set edits [dict create]
    foreach port [lsort -unique $exception_ports] {
      set name [get_full_name $port]
      set input [expr {[get_property $port direction] eq "input"}]
      foreach clock [all_clocks] {
        set clock_name [get_name $clock]
        foreach delay {max min} {
          if {$input} {
            set ends [find_timing_paths -from $port -to $clock -path_delay $delay -group_path_count 100 -endpoint_path_count 1]
            set types [expr {$delay eq "max" ? {setup_rising recovery_rising} : {hold_rising removal_rising}}]
          } else {
            set ends [find_timing_paths -from $clock -to $port -path_delay $delay -group_path_count 100 -endpoint_path_count 4]
            set types rising_edge
          }
          set ends [lmap end $ends {expr {abs([get_property $end slack]) > 1e6 ? [continue] : $end}}]
          set bounded [lmap end $ends {expr {[$end is_path_delay] ? $end : [continue]}}]
          set arcs [lmap group $groups {
            lassign $group pin related type condition
            expr {$pin eq $name && $related eq $clock_name && $type in $types
              && ($input || $condition == ($delay eq "min")) ? $group : [continue]}
          }]
          if {[llength $ends] == 0} {
            foreach arc $arcs {
              dict set edits [lindex $arc 4] [list [lindex $arc 5] {}]
              lappend removed [list $name $clock_name [dict get [expr {$input ? {max setup min hold} : {max late min early}}] $delay]]
            }
            continue
          }
          if {[llength $bounded] == 0} continue
          if {[llength $bounded] != [llength $ends] || !$input || $delay ne "max"} {
            utl::error FLW 996 "model: the $delay paths of $name to $clock_name mix bounds and checks, or bound an output or a hold check"
          }

          # delay inside the block and check margin of the worst bounded path
          set inside -1e30
          set bound {}
          foreach end $bounded {
            set start [get_property [lindex [get_property $end points] 0] arrival]
            set value [expr {[sta::time_sta_ui [$end data_arrival_time]] - $start + [sta::time_sta_ui [$end margin]]}]
            set inside [expr {max($inside, $value)}]
            # the bound counts from a launching edge of the port's clock
            set sum [expr {[sta::time_sta_ui [$end data_required_time]] + [sta::time_sta_ui [$end margin]]}]
            set period [get_property [get_property $end startpoint_clock] period]
            foreach candidate [dict get $bounds $name] {
              set offset [expr {$sum - [lindex $candidate 0]}]
              if {$offset > -0.0005 && abs($offset - $period * round($offset / $period)) < 0.0005} {
                set bound $candidate
              }
            }
          }
          if {$bound eq "" || ![lindex $bound 1]} {
            utl::error FLW 997 "model: the bound of $name to $clock_name is not one of its set_max_delay -ignore_clock_latency"
          }
          set value [format %.5f $inside]
          if {[llength $arcs] == 0} {
            utl::error FLW 998 "model: the writer gave $name no setup arc to $clock_name"
          }
          # the writer's table counts the clock latency in, so its row at an ideal clock transition is
          # moved until its first entry is the delay inside, and stands for every clock transition,
          # which keeps its dependence on the port's own transition
          foreach arc $arcs {
            set group [lrange $lines [lindex $arc 4] [lindex $arc 5]]
            set first [lsearch -regexp $group {values\("}]
            if {$first < 0 || ![regexp {values\("\s*([-0-9.eE+]+)} [lindex $group $first] -> corner_value]} {
              utl::error FLW 978 "model: no table in the setup arc of $name to $clock_name"
            }
            set shift [expr {$inside - $corner_value}]
            set new {}
            set row {}
            foreach line $group {
              if {[regexp {^\s*values\("([^"]*)"} $line -> numbers]} {
                set line [table_line $line 1.0 $shift]
                regexp {"([^"]*)"} $line -> row
              } elseif {[regexp {^\s*"[-0-9.]} $line]} {
                regsub {"[^"]*"} $line "\"$row\"" line
              }
              lappend new $line
            }
            dict set edits [lindex $arc 4] [list [lindex $arc 5] $new]
          }
          lappend replaced "$name to $clock_name: [lindex $bound 0] ns bound, $value ns inside"
          lappend boundary "set_max_delay [lindex $bound 0] -ignore_clock_latency -through \[get_pins \$${design}_instance/$name\] -to \[get_clocks $clock_name\]"
        }
      }
    }
    # derate of the delay arcs
    # the writer derates the check arcs but not the clock-to-output arcs, which are therefore
    # scaled here by the derate that applies to every cell and net of their paths
    set derates [dict create]
    set factors [dict create]
    foreach line [split $sdc_text \n] {
      if {[regexp {^set_timing_derate\s+-(early|late)\s+([0-9.]+)\s+-(cell|net)_delay(?:\s+\[get_lib_cells\s+\*?/?([^\]]+)\])?} $line -> side factor kind cell]} {
        dict lappend derates [expr {$cell eq "" ? "$kind delays" : "$cell"}] "$factor $side"
        if {$cell eq ""} {
          dict lappend factors $side $factor
        }
      }
    }
    foreach side {early late} {
      set values [lsort -unique -real [expr {[dict exists $factors $side] ? [dict get $factors $side] : 1.0}]]
      if {[llength $values] != 1} {
        utl::error FLW 974 "model: cells and nets have different $side derates ([join $values {, }]), which one factor cannot carry"
      }
      dict set factors $side $values
    }
    set scaled 0
    foreach group $groups {
      lassign $group pin related type condition first last
      if {$type ni {rising_edge falling_edge combinational} || [dict exists $edits $first]} continue
      set factor [dict get $factors [expr {$condition ? "early" : "late"}]]
      set table {}
      set new {}
      foreach line [lrange $lines $first $last] {
        regexp {^\s*(\w+)\([^)]*\)\s*\{} $line -> table
        lappend new [expr {$table in {cell_rise cell_fall} && [regexp {^\s*(values\()?"[-0-9.]} $line] ? [table_line $line $factor 0.0] : $line}]
      }
      dict set edits $first [list $last $new]
      incr scaled
    }

    set kept {}
    for {set index 0} {$index < [llength $lines]} {incr index} {
      if {[dict exists $edits $index]} {
        lassign [dict get $edits $index] last new
        lappend kept {*}$new
        set index $last
        continue
      }
      lappend kept [lindex $lines $index]
    }
    set text [join $kept \n]

    # header note
    set note "/* $design in mode $mode at $corner from [file tail $::env(LAYOUT_DB)], with parasitics from $::env(HANDOFF_PARASITICS).\n"
    append note "   The SRAM macros have typical views (tt_025C_1v80) only, so every arc through them is an estimate at this corner.\n"
    if {[dict size $derates]} {
      append note "   The arcs carry the on-chip-variation derate of the block's constraints, which the top must not apply again\n"
      append note "   (the clock tree delays at the clock pins carry none):\n"
      dict for {target factors} $derates {
        append note "     $target: [join $factors {, }]\n"
      }
    } else {
      append note "   The arcs carry no on-chip-variation derate.\n"
    }
    foreach entry $removed {
      lassign $entry port clock check
      append note "   No $check arc of $port to $clock: the constraints remove that check.\n"
    }
    foreach entry $replaced {
      append note "   Setup arc of $entry, timed at the top by ${design}_${mode}_boundary.sdc.\n"
    }
    append note "*/"
    set first [string first \n $text]
    set text [string range $text 0 $first]$note\n[string range $text $first+1 end]
    write_text $model $text

    set header "# path exceptions at the ports of $design in mode $mode, for the top that times its model\n"
    append header "# set ${design}_instance to the path of the block's instance before this file is read\n"
    write_text $::env(HANDOFF_BOUNDARY) $header[join [lsort -unique $boundary] \n]\n
    utl::info FLW 999 "model: [llength $removed] arcs removed and [llength $replaced] replaced by bounds at the ports, $scaled delay arcs derated"
  }

  default {
    utl::error FLW 994 "views: unknown step $step"
  }
}
