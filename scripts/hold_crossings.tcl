proc require_file {path} {
    if {![file readable $path]} {
        puts "HOLD CROSSINGS FAIL: cannot read $path"
        exit 1
    }
}

foreach name {CHECK_DEF CHECK_LEFS CHECK_LIBS CHECK_SDC CHECK_CORNER CHECK_MODE CHECK_OUT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "HOLD CROSSINGS FAIL: $name is not set"
        exit 1
    }
}
foreach path [concat $::env(CHECK_DEF) $::env(CHECK_LEFS) $::env(CHECK_LIBS) $::env(CHECK_SDC)] {
    require_file $path
}
set corner $::env(CHECK_CORNER)
set mode $::env(CHECK_MODE)
set spef [expr {[info exists ::env(CHECK_SPEF)] ? $::env(CHECK_SPEF) : ""}]
set rc [expr {[info exists ::env(CHECK_RC)] ? $::env(CHECK_RC) : ""}]
set domain_ports {clk_core clk_tx clk_cfg}

# design and views
foreach lef $::env(CHECK_LEFS) {
    read_lef $lef
}
foreach lib $::env(CHECK_LIBS) {
    read_liberty $lib
}
read_def $::env(CHECK_DEF)

# parasitics, before and again after the SDC
if {$spef ne ""} {
    require_file $spef
    read_spef $spef
} else {
    if {$rc eq ""} {
        puts "HOLD CROSSINGS FAIL: neither CHECK_SPEF nor CHECK_RC is set"
        exit 1
    }
    require_file $rc
    source $rc
    estimate_parasitics -placement
}
set ::clock_tree_built 1
foreach sdc $::env(CHECK_SDC) {
    read_sdc $sdc
}
set_propagated_clock [all_clocks]
if {$spef ne ""} {
    read_spef $spef
} else {
    estimate_parasitics -placement
}

# domain registers
# each domain is traced from its clock port through the tree, because in shift mode one clock
# (clk_scan) reaches every domain and the clock names no longer tell them apart
set register_cells [dict create]
foreach cell [all_registers -cells] {
    dict set register_cells [get_full_name $cell] 1
}

proc domain_sinks {port} {
    set sinks {}
    set seen [dict create]
    set frontier [get_pins -quiet -of_objects [get_nets -quiet $port]]
    if {[llength $frontier] == 0} {
        return {}
    }
    while {[llength $frontier]} {
        set next {}
        foreach load $frontier {
            if {[get_property $load direction] ne "input"} continue
            set load_name [get_full_name $load]
            if {[dict exists $seen $load_name]} continue
            dict set seen $load_name 1
            set cell [get_cells -of_objects $load]
            if {[dict exists $::register_cells [get_full_name $cell]]} {
                if {[get_property $load is_register_clock]} {
                    lappend sinks $load
                }
                continue
            }
            foreach output [get_pins -of_objects $cell -filter "direction == output"] {
                set net [get_nets -quiet -of_objects $output]
                if {[llength $net] == 0 || $net eq "NULL"} continue
                lappend next {*}[get_pins -quiet -of_objects $net -filter "direction == input"]
            }
        }
        set frontier $next
    }
    return $sinks
}

set failures {}
set rows {}
set summary {}
set domain_cells [dict create]
set domain_clock_pins [dict create]
foreach port $domain_ports {
    set sinks [domain_sinks $port]
    if {[llength $sinks] == 0} {
        lappend failures "no register is clocked from port $port"
        continue
    }
    dict set domain_clock_pins $port $sinks
    dict set domain_cells $port [get_cells -of_objects $sinks]
    lappend summary [format "%-9s %6d registers and macros" $port [llength $sinks]]
}

# crossings, each ordered pair
set timed_pairs 0
foreach launch $domain_ports {
    foreach capture $domain_ports {
        if {$launch eq $capture} continue
        if {![dict exists $domain_cells $launch] || ![dict exists $domain_cells $capture]} continue
        set paths [find_timing_paths -path_delay min -from [dict get $domain_clock_pins $launch] \
                       -to [dict get $domain_cells $capture] -group_path_count 1 -endpoint_path_count 1]
        set worst ""
        foreach path $paths {
            set slack [get_property $path slack]
            if {![string is double -strict $slack]} {
                lappend failures "$launch to $capture: slack '$slack' cannot be read"
                continue
            }
            if {abs($slack) > 1e6} continue
            if {$worst eq "" || $slack < [lindex $worst 0]} {
                set worst [list $slack [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
            }
        }
        if {$worst eq ""} {
            lappend rows [join [list $mode $corner crossing "$launch>$capture" "" "" "" "no path" ""] ,]
            lappend summary [format "%-9s > %-9s %10s" $launch $capture "no path"]
            continue
        }
        incr timed_pairs
        lassign $worst slack startpoint endpoint
        set status [expr {$slack < 0 ? "violated" : "met"}]
        if {$status eq "violated"} {
            lappend failures [format "%s to %s hold slack %.3f ns" $launch $capture $slack]
        }
        lappend rows [join [list $mode $corner crossing "$launch>$capture" [format %.4f $slack] $startpoint $endpoint $status ""] ,]
        lappend summary [format "%-9s > %-9s %10.3f  %s -> %s" $launch $capture $slack $startpoint $endpoint]
    }
}
if {$timed_pairs == 0} {
    lappend failures "no timed path crosses among [join $domain_ports {, }]"
}

# sram input pins
# every input pin of every macro gets a row, with its worst hold slack or, where no path is
# checked, the reason found in the netlist and the constraints
set sram_pins {}
foreach cell [get_cells -quiet -filter "ref_name =~ sky130_sram_*"] {
    lappend sram_pins {*}[get_pins -of_objects $cell -filter "direction == input"]
}
if {[llength $sram_pins] == 0} {
    lappend failures "no SRAM input pins found"
}
set pin_slack [dict create]
set data_pins [lmap pin $sram_pins {expr {[get_property $pin is_register_clock] ? [continue] : $pin}}]
if {[llength $data_pins]} {
    foreach path [find_timing_paths -path_delay min -to $data_pins -group_path_count [llength $data_pins] -endpoint_path_count 1] {
        set endpoint [get_full_name [get_property $path endpoint]]
        set slack [get_property $path slack]
        if {![string is double -strict $slack]} {
            lappend failures "$endpoint: slack '$slack' cannot be read"
            continue
        }
        if {![dict exists $pin_slack $endpoint] || $slack < [lindex [dict get $pin_slack $endpoint] 0]} {
            dict set pin_slack $endpoint [list $slack [get_full_name [get_property $path startpoint]]]
        }
    }
}

# where a constant comes from: a tie cell, or a port under case analysis, followed back
# through the gates whose output it fixes
proc constant_source {pin} {
    set value [sta::pin_sim_logic_value $pin]
    if {$value ni {0 1}} {
        return ""
    }
    set seen [dict create]
    while {![dict exists $seen [get_full_name $pin]]} {
        dict set seen [get_full_name $pin] 1
        set net [get_nets -quiet -of_objects $pin]
        if {[llength $net] == 0} {
            break
        }
        set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
        if {[llength $driver] == 0} {
            set port [get_ports -quiet -of_objects $net]
            if {[llength $port]} {
                return "held at $value from [get_full_name $port] by case analysis"
            }
            break
        }
        set driver [lindex $driver 0]
        set cell [get_cells -of_objects $driver]
        set inputs [get_pins -of_objects $cell -filter "direction == input"]
        if {[llength $inputs] == 0} {
            return "tied to $value by [get_full_name $cell] ([get_property $cell ref_name])"
        }
        set next ""
        foreach input $inputs {
            if {[sta::pin_sim_logic_value $input] in {0 1}} {
                set next $input
                break
            }
        }
        if {$next eq ""} {
            break
        }
        set pin $next
    }
    return "held at $value"
}

proc no_check_reason {pin} {
    set cell [get_cells -of_objects $pin]
    set name [get_property $pin lib_pin_name]
    set source [constant_source $pin]
    if {[get_property $pin is_register_clock]} {
        return [expr {$source eq "" ? "clock pin" : "clock pin, $source"}]
    }

    # a port whose chip select is held high is unused, whatever its other pins do
    if {[regexp {^[a-z]+([0-9])$} [lindex [split $name {[}] 0] -> port]} {
        set select [get_pins -quiet -of_objects $cell -filter "lib_pin_name == csb$port"]
        if {$name ne "csb$port" && [llength $select] && [sta::pin_sim_logic_value $select] eq "1"} {
            return "port $port unused, csb$port [constant_source $select]"
        }
    }
    return $source
}

proc is_driven {pin} {
    set net [get_nets -quiet -of_objects $pin]
    expr {[llength $net] && [llength [get_pins -quiet -of_objects $net -filter "direction == output"]]
        + [llength [get_ports -quiet -of_objects $net]] > 0}
}

set worst_by_macro [dict create]
set reasons [dict create]
set unchecked 0
set timed 0
foreach pin $sram_pins {
    set name [get_full_name $pin]
    set macro [get_full_name [get_cells -of_objects $pin]]
    if {![dict exists $pin_slack $name] || abs([lindex [dict get $pin_slack $name] 0]) > 1e6} {
        incr unchecked
        set reason [no_check_reason $pin]
        if {$reason eq ""} {
            lappend failures "$name has no hold check and no reason for none[expr {[is_driven $pin] ? "" : ", and no driver"}]"
            lappend rows [join [list $mode $corner sram_pin $name "" "" "" unchecked "no reason found"] ,]
            continue
        }
        set group "[regsub {\[[0-9]+\]$} [get_property $pin lib_pin_name] {}]: [regsub -all {by \S+ \((\S+)\)} $reason {by \1}]"
        dict incr reasons $group
        lappend rows [join [list $mode $corner sram_pin $name "" "" "" "no check" $reason] ,]
        continue
    }
    incr timed
    lassign [dict get $pin_slack $name] slack startpoint
    set status [expr {$slack < 0 ? "violated" : "met"}]
    if {$status eq "violated"} {
        lappend failures [format "%s hold slack %.3f ns" $name $slack]
    }
    lappend rows [join [list $mode $corner sram_pin $name [format %.4f $slack] $startpoint $name $status ""] ,]
    if {![dict exists $worst_by_macro $macro] || $slack < [lindex [dict get $worst_by_macro $macro] 0]} {
        dict set worst_by_macro $macro [list $slack $name]
    }
}
if {[llength $sram_pins] && $timed == 0} {
    lappend failures "no SRAM input pin has a hold check"
}
foreach macro [lsort [dict keys $worst_by_macro]] {
    lassign [dict get $worst_by_macro $macro] slack name
    lappend summary [format "%-30s %10.3f  %s" $macro $slack $name]
}
lappend summary "[llength $sram_pins] SRAM input pins, $timed with a hold check, $unchecked without:"
foreach group [lsort [dict keys $reasons]] {
    lappend summary [format "%6d  %s" [dict get $reasons $group] $group]
}

# the macros' only view is typical, which the constraints derate by more than the cells
proc sram_derate {paths} {
    foreach path $paths {
        set file [open $path]
        set text [read $file]
        close $file
        if {[regexp {set_timing_derate\s+-late\s+([0-9.]+)\s+-cell_delay\s+\[get_lib_cells\s+[^\]]*(sram|\$)} $text -> late]} {
            return "[format %.0f [expr {($late - 1.0) * 100}]]% derate"
        }
        foreach {-> name} [regexp -all -inline {source\s+\[file join \[file dirname \[info script\]\] (\S+)\]} $text] {
            set found [sram_derate [list [file join [file dirname $path] $name]]]
            if {$found ne ""} {
                return $found
            }
        }
    }
    return ""
}
set views [lsort -unique [lmap lib $::env(CHECK_LIBS) {expr {[regexp {sram.*_([A-Z]{2}_[^.]+)\.lib$} [file tail $lib] -> view] ? $view : [continue]}}]]
if {$corner ne "tt" && [llength $views]} {
    set derate [sram_derate $::env(CHECK_SDC)]
    lappend summary "Hold at the SRAM pins at $corner rests on the macros' typical-only view ([join $views {, }])\
        with [expr {$derate eq "" ? "no derate of its own" : "the constraints' $derate"}], so it is an estimate."
}

# results
file mkdir $::env(CHECK_OUT)
set scene "${mode}_$corner"
set out [open [file join $::env(CHECK_OUT) $scene.csv] w]
puts $out [join $rows \n]
close $out
set verdict [expr {[llength $failures] ? "HOLD CROSSINGS FAIL" : "HOLD CROSSINGS PASS"}]
set text [list "Hold at $corner, mode $mode" "" {*}$summary "" {*}[lmap message $failures {string cat "FAIL: " $message}] "$verdict $scene"]
set out [open [file join $::env(CHECK_OUT) $scene.txt] w]
puts $out [join $text \n]
close $out
puts [join $text \n]
exit [expr {[llength $failures] ? 1 : 0}]
