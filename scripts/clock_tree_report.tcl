set failures {}

proc fail {message} {
    lappend ::failures $message
    puts "FAIL: $message"
}

proc require_file {path} {
    if {![file readable $path]} {
        puts "CLOCK TREE FAIL: cannot read $path"
        exit 1
    }
}

# bars of the specification, at ss
set skew_bar 0.6
set insertion_bar 3.5
set spread_bar 0.5
set domain_clocks {clk_core clk_tx clk_cfg clk_orx}
set balanced_clocks {clk_core clk_tx clk_cfg}

# design and views
foreach name {CHECK_DEF CHECK_LEFS CHECK_LIBS CHECK_SDC CHECK_OUT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "CLOCK TREE FAIL: $name is not set"
        exit 1
    }
}
foreach path [concat $::env(CHECK_DEF) $::env(CHECK_LEFS) $::env(CHECK_LIBS) $::env(CHECK_SDC)] {
    require_file $path
}
set corner [expr {[info exists ::env(CHECK_CORNER)] ? $::env(CHECK_CORNER) : "ss"}]
set mode [expr {[info exists ::env(CHECK_MODE)] ? $::env(CHECK_MODE) : "func"}]
# skew, insertion and latency bars hold in func at ss; every other corner and mode is read for slew
set bars [expr {$corner eq "ss" && $mode eq "func"}]
set spef [expr {[info exists ::env(CHECK_SPEF)] ? $::env(CHECK_SPEF) : ""}]
set rc [expr {[info exists ::env(CHECK_RC)] ? $::env(CHECK_RC) : ""}]

foreach lef $::env(CHECK_LEFS) {
    read_lef $lef
}
foreach lib $::env(CHECK_LIBS) {
    read_liberty $lib
}
read_def $::env(CHECK_DEF)

# parasitics
# they are set again after the SDC, because a set_load that follows them is timed wrongly otherwise
if {$spef ne ""} {
    require_file $spef
    set parasitics "SPEF [file tail $spef]"
    read_spef $spef
} else {
    if {$rc eq ""} {
        puts "CLOCK TREE FAIL: neither CHECK_SPEF nor CHECK_RC is set"
        exit 1
    }
    require_file $rc
    set parasitics "estimated from placement"
    source $rc
    estimate_parasitics -placement
}

# constraints
# set_max_transition is recorded on its way through, so that limits on clock paths can be found again
set transition_limits {}
rename set_max_transition sdc_set_max_transition
proc set_max_transition {args} {
    lappend ::transition_limits $args
    uplevel 1 [list sdc_set_max_transition {*}$args]
}
set ::clock_tree_built 1
foreach sdc $::env(CHECK_SDC) {
    read_sdc $sdc
}
rename set_max_transition {}
rename sdc_set_max_transition set_max_transition
set_propagated_clock [all_clocks]
if {$spef ne ""} {
    read_spef $spef
} else {
    estimate_parasitics -placement
}

# sdc limits on clock paths
set design_limit ""
set clock_limit [dict create]
set pin_limit [dict create]
foreach call $transition_limits {
    set value ""
    set data_only 0
    set objects {}
    foreach word $call {
        if {$word eq "-data_path"} {
            set data_only 1
        } elseif {[string match -* $word]} {
            continue
        } elseif {$value eq "" && [string is double -strict $word]} {
            set value $word
        } else {
            lappend objects {*}$word
        }
    }
    if {$data_only || $value eq ""} continue
    foreach object $objects {
        if {[regexp {_p_Clock$} $object]} {
            set key [get_name $object]
            if {![dict exists $clock_limit $key] || $value < [dict get $clock_limit $key]} {
                dict set clock_limit $key $value
            }
        } elseif {[regexp {_p_(Pin|Port)$} $object]} {
            dict set pin_limit [get_full_name $object] $value
        } elseif {$design_limit eq "" || $value < $design_limit} {
            set design_limit $value
        }
    }
}

# in shift the constraints create clk_scan alone, which reaches every domain
if {$mode ne "func"} {
    set domain_clocks [lmap clock [all_clocks] {get_name $clock}]
    set balanced_clocks {}
}

# register and macro cells
set register_cells [dict create]
foreach cell [all_registers -cells] {
    dict set register_cells [get_full_name $cell] 1
}

set report {}
lappend report "Clock tree at $corner, mode $mode, parasitics $parasitics"
lappend report "Layout [file tail $::env(CHECK_DEF)], late arrivals of the rising edge with the SDC's derates"
lappend report ""
lappend report [format "%-10s %7s %8s %9s %9s %9s %9s  %s" domain sinks buffers min_ns mean_ns max_ns skew_ns result]

set slew_rows {}
set notes {}
set slew_summary {}
set mean_latency [dict create]

foreach name $domain_clocks {
    set clock [get_clocks -quiet $name]
    if {[llength $clock] == 0} {
        fail "$name is not defined by the SDC"
        continue
    }

    # clock tree, traced from the source through every cell that is not a register
    set sources [get_property $clock sources]
    set source_arrival ""
    foreach source $sources {
        set source_arrival [get_property $source arrival_max_rise]
    }
    set tree_pins [dict create]
    set tree_cells [dict create]
    set frontier $sources
    while {[llength $frontier]} {
        set next {}
        foreach pin $frontier {
            set net [get_nets -quiet -of_objects $pin]
            # openroad gives no net for a top-level port, so the net is found by its name
            if {[llength $net] == 0 || $net eq "NULL"} {
                set net [get_nets -quiet [get_full_name $pin]]
            }
            if {[llength $net] == 0} continue
            foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
                set load_name [get_full_name $load]
                if {[dict exists $tree_pins $load_name]} continue
                dict set tree_pins $load_name $load
                set cell [get_cells -of_objects $load]
                set cell_name [get_full_name $cell]
                if {[dict exists $register_cells $cell_name]} continue
                if {[dict exists $tree_cells $cell_name]} continue
                dict set tree_cells $cell_name [get_property $cell ref_name]
                foreach output [get_pins -of_objects $cell -filter "direction == output"] {
                    dict set tree_pins [get_full_name $output] $output
                    lappend next $output
                }
            }
        }
        set frontier $next
    }
    set buffers 0
    dict for {cell master} $tree_cells {
        if {[string match *clkbuf* $master] || [string match *clkinv* $master] || [string match *__buf_* $master] || [string match *__inv_* $master]} {
            incr buffers
        }
    }

    # insertion delay from the source port to every register and macro clock pin
    # a macro is listed with all its clock pins, so a pin that the clock does not reach (a tied read port) is set aside
    set delays {}
    set unreadable 0
    set unclocked {}
    foreach pin [all_registers -clock $clock -clock_pins] {
        if {$name ni [lmap reaching [get_property $pin clocks] {get_name $reaching}]} {
            lappend unclocked [get_full_name $pin]
            continue
        }
        set arrival [get_property $pin arrival_max_rise]
        if {![string is double -strict $arrival] || ![string is double -strict $source_arrival] || abs($arrival) > 1e6} {
            puts "no clock arrival at [get_full_name $pin]: '$arrival'"
            incr unreadable
            continue
        }
        lappend delays [expr {$arrival - $source_arrival}]
    }
    set count [llength $delays]
    if {$unreadable} {
        fail "$name has $unreadable sinks without a readable clock arrival"
    }
    if {$count == 0} {
        fail "$name has no register or macro clock pins"
        lappend report [format "%-10s %7d %8d %9s %9s %9s %9s  %s" $name 0 $buffers - - - - FAIL]
        continue
    }
    if {$buffers == 0} {
        fail "$name has no clock tree buffers"
    }
    set low [tcl::mathfunc::min {*}$delays]
    set high [tcl::mathfunc::max {*}$delays]
    set mean [expr {[tcl::mathop::+ {*}$delays] / $count}]
    set skew [expr {$high - $low}]
    dict set mean_latency $name $mean
    set result [expr {$bars ? "PASS" : "read"}]
    if {$bars && $skew >= $skew_bar} {
        fail [format "%s skew %.3f ns is not under %.1f ns" $name $skew $skew_bar]
        set result FAIL
    }
    if {$bars && $high >= $insertion_bar} {
        fail [format "%s insertion delay %.3f ns is not under %.1f ns" $name $high $insertion_bar]
        set result FAIL
    }
    lappend report [format "%-10s %7d %8d %9.3f %9.3f %9.3f %9.3f  %s" $name $count $buffers $low $mean $high $skew $result]
    if {[llength $unclocked]} {
        lappend notes "$name does not reach [llength $unclocked] clock pins of its registers and macros: [join [lrange $unclocked 0 7] { }]"
    }

    # slew at every pin of the tree
    set worst_slew -1
    set worst_pin ""
    set over 0
    dict for {pin_name pin} $tree_pins {
        set slew [get_property $pin slew_max]
        if {![string is double -strict $slew]} {
            fail "$name tree pin $pin_name has no readable slew"
            continue
        }
        set limit $design_limit
        if {[dict exists $clock_limit $name] && ($limit eq "" || [dict get $clock_limit $name] < $limit)} {
            set limit [dict get $clock_limit $name]
        }
        if {[dict exists $pin_limit $pin_name] && ($limit eq "" || [dict get $pin_limit $pin_name] < $limit)} {
            set limit [dict get $pin_limit $pin_name]
        }
        set status [expr {$limit eq "" ? "no_limit" : ($slew <= $limit ? "met" : "violated")}]
        if {$status eq "violated"} {
            incr over
        }
        lappend slew_rows [format "%s,%s,%.4f,%s,%s" $name $pin_name $slew [expr {$limit eq "" ? "" : $limit}] $status]
        if {$slew > $worst_slew} {
            set worst_slew $slew
            set worst_pin $pin_name
        }
    }
    if {$over} {
        fail "$name has $over clock tree pins above the SDC's max transition"
    }
    set limit_text [expr {[dict exists $clock_limit $name] ? [dict get $clock_limit $name] : ($design_limit ne "" ? $design_limit : "none on clock paths")}]
    lappend slew_summary [format "%-10s %7d %9.3f  %-20s %s" $name [dict size $tree_pins] $worst_slew $limit_text $worst_pin]
}

# latency balance among the synchronous clocks
lappend report ""
set balanced_means {}
foreach name $balanced_clocks {
    if {[dict exists $mean_latency $name]} {
        lappend balanced_means [dict get $mean_latency $name]
    } else {
        fail "mean latency of $name cannot be read"
    }
}
if {[llength $balanced_clocks] && [llength $balanced_means] == [llength $balanced_clocks]} {
    set spread [expr {[tcl::mathfunc::max {*}$balanced_means] - [tcl::mathfunc::min {*}$balanced_means]}]
    set result [expr {!$bars ? "read" : ($spread <= $spread_bar ? "PASS" : "FAIL")}]
    if {$result eq "FAIL"} {
        fail [format "mean latencies of %s spread %.3f ns, more than %.1f ns" [join $balanced_clocks {, }] $spread $spread_bar]
    }
    lappend report [format "Mean latency spread of %s: %.3f ns (bar %.1f ns)  %s" [join $balanced_clocks {, }] $spread $spread_bar $result]
}

lappend report ""
lappend report [format "%-10s %7s %9s  %-20s %s" domain pins max_slew sdc_limit worst_pin]
lappend report {*}$slew_summary

# results
file mkdir $::env(CHECK_OUT)
set verdict [expr {[llength $failures] ? "CLOCK TREE FAIL" : "CLOCK TREE PASS"}]
lappend report ""
foreach note $notes {
    lappend report "Note: $note"
}
foreach message $failures {
    lappend report "FAIL: $message"
}
lappend report $verdict
set out [open [file join $::env(CHECK_OUT) clock_tree.rpt] w]
puts $out [join $report \n]
close $out
set out [open [file join $::env(CHECK_OUT) clock_tree_slew.csv] w]
puts $out "clock,pin,slew_ns,sdc_limit_ns,status"
puts $out [join $slew_rows \n]
close $out
puts [join $report \n]
exit [expr {[llength $failures] ? 1 : 0}]
