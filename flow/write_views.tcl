set step $::env(HANDOFF_STEP)
if {$step eq "model"} {
  foreach lib $::env(HANDOFF_LIB_FILES) {
    read_liberty $lib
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
      } elseif {$pin ne "" && $layer eq "met5" && [regexp {^\s+RECT\s+(\S+) (\S+) (\S+) (\S+) ;$} $line -> x0 y0 x1 y1]} {
        dict lappend shapes $pin [list $x0 $y0 $x1 $y1]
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
      if {![dict exists $shapes $net]} {
        utl::error FLW 983 "abstract: no met5 shapes of $net in the LEF"
      }
    }
    set gap [expr {$spacing / $units - 0.0005}]
    foreach blockage [dict get $shapes OBS] {
      lassign $blockage bx0 by0 bx1 by1
      foreach net {VDD VSS} {
        foreach shape [dict get $shapes $net] {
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
      foreach shape [dict get $shapes $net] {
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

  model {
    set corner $::env(HANDOFF_CORNER)
    set model $::env(HANDOFF_MODEL)

    # functional constraints after the clock tree
    read_spef $::env(HANDOFF_SPEF)
    set ::clock_tree_built 1
    read_sdc $::env(HANDOFF_SDC)
    set_propagated_clock [all_clocks]
    report_worst_slack -max
    report_worst_slack -min

    write_timing_model -library_name ${design}_$corner $model.raw

    # header note
    set text [read_text $model.raw]
    file delete $model.raw
    set first [string first \n $text]
    set note "/* $design at $corner from [file tail $::env(LAYOUT_DB)], with parasitics from $::env(HANDOFF_PARASITICS).\n"
    append note "   The SRAM macros have typical views (tt_025C_1v80) only, so every arc through them is an estimate at this corner.\n"
    append note "   The arcs carry no on-chip-variation derate. */\n"
    set text [string range $text 0 $first]$note[string range $text $first+1 end]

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
    write_text $model $text
  }

  default {
    utl::error FLW 994 "views: unknown step $step"
  }
}
