proc fail {message} {
    puts "MODEL COMPARE FAIL: $message"
    exit 1
}

foreach name {COMPARE_STEP COMPARE_NETLIST COMPARE_LIBS COMPARE_SDC COMPARE_OUT COMPARE_SCENE} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        fail "$name is not set"
    }
}
set step $::env(COMPARE_STEP)
set scene $::env(COMPARE_SCENE)
set out $::env(COMPARE_OUT)
file mkdir $out
foreach path [concat $::env(COMPARE_NETLIST) $::env(COMPARE_LIBS) $::env(COMPARE_SDC)] {
    if {![file readable $path]} {
        fail "cannot read $path"
    }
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

# ports of the block, as {direction name width} from the netlist's declarations
proc netlist_ports {path} {
    set file [open $path]
    set ports {}
    while {[gets $file line] >= 0} {
        if {[regexp {^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+);} $line -> direction high low name]} {
            lappend ports [list $direction $name [expr {$high eq "" ? 0 : $high - $low + 1}]]
        } elseif {[llength $ports] && ![regexp {^\s*(wire|$)} $line]} {
            break
        }
    }
    close $file
    return $ports
}

# context of the comparison
# both sides take the mode's hand-off constraints with plain port delays, without the reference
# pins that only the netlist has; the model side keeps only what names ports and clocks, and
# none of the derates, which its arcs carry already
proc context_sdc {path model} {
    set lines {}
    foreach line [split [read_text $path] \n] {
        regsub {\s-reference_pin\s+\[get_pins\s+\{[^\}]*\}\]} $line {} line
        if {$model && ([regexp {get_(cells|pins|nets|lib_cells)\M} $line] || [string match "set_timing_derate*" [string trim $line]])} {
            continue
        }
        lappend lines $line
    }
    return [join $lines \n]\n
}

# worst setup and hold slack of every port, by the clock that captures an input or launches an output
proc figures {} {
    set clock_ports {}
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] {
            lappend clock_ports [get_full_name $source]
        }
    }
    set rows [dict create]
    foreach port [get_ports *] {
        set name [get_full_name $port]
        if {$name in $clock_ports} continue
        set input [expr {[get_property $port direction] eq "input"}]
        foreach delay {max min} check {setup hold} {
            if {$input} {
                set ends [find_timing_paths -from $port -path_delay $delay -group_path_count 1000 -endpoint_path_count 1]
            } else {
                set ends [find_timing_paths -to $port -path_delay $delay -group_path_count 1000 -endpoint_path_count 8]
            }
            foreach end $ends {
                set slack [get_property $end slack]
                if {![string is double -strict $slack]} {
                    fail "$name: slack '$slack' cannot be read"
                }
                if {abs($slack) > 1e6} continue
                set clock [get_property $end [expr {$input ? "endpoint_clock" : "startpoint_clock"}]]
                set key [list $name [expr {$clock eq "" || $clock eq "NULL" ? "none" : [get_name $clock]}] $check]
                if {![dict exists $rows $key] || $slack < [dict get $rows $key]} {
                    dict set rows $key $slack
                }
            }
        }
    }
    return $rows
}

switch $step {
    flat {
        foreach lib $::env(COMPARE_LIBS) {
            read_liberty $lib
        }
        read_verilog $::env(COMPARE_NETLIST)
        link_design $::env(COMPARE_DESIGN)
        if {![file readable $::env(COMPARE_SPEF)]} {
            fail "cannot read $::env(COMPARE_SPEF)"
        }
        read_spef $::env(COMPARE_SPEF)
        write_text $out/context.sdc [context_sdc $::env(COMPARE_SDC) 0]
        read_sdc $out/context.sdc
        report_clock_latency -digits 3 > $out/clock_latency.txt
        set rows [figures]
        set text [lmap key [lsort [dict keys $rows]] {join [concat $key [format %.4f [dict get $rows $key]]] ,}]
        write_text $out/flat.csv [join $text \n]\n
        puts "flat timing of $scene: [dict size $rows] port figures"
    }

    model {
        foreach name {COMPARE_MODEL COMPARE_BOUNDARY COMPARE_TOLERANCE} {
            if {![info exists ::env($name)] || ![file readable [lindex $::env($name) 0]] && $name ne "COMPARE_TOLERANCE"} {
                fail "cannot read $name [expr {[info exists ::env($name)] ? $::env($name) : ""}]"
            }
        }
        if {![file readable $out/flat.csv]} {
            fail "no flat figures in $out/flat.csv"
        }
        set design $::env(COMPARE_DESIGN)
        set tolerance $::env(COMPARE_TOLERANCE)

        # a top that holds nothing but the block
        set ports [netlist_ports $::env(COMPARE_NETLIST)]
        if {[llength $ports] == 0} {
            fail "no port declarations in $::env(COMPARE_NETLIST)"
        }
        set text "module ${design}_top ([join [lmap port $ports {lindex $port 1}] {, }]);\n"
        foreach port $ports {
            lassign $port direction name width
            append text "  $direction [expr {$width ? "\[[expr {$width - 1}]:0\] " : ""}]$name;\n"
        }
        append text "  $design u_block ([join [lmap port $ports {string cat . [lindex $port 1] ( [lindex $port 1] )}] {, }]);\n"
        append text "endmodule\n"
        write_text $out/top.v $text

        foreach lib $::env(COMPARE_LIBS) {
            read_liberty $lib
        }
        if {[catch {read_liberty $::env(COMPARE_MODEL)} message]} {
            fail "the model does not load: $message"
        }
        read_verilog $out/top.v
        link_design ${design}_top
        write_text $out/context_model.sdc [context_sdc $::env(COMPARE_SDC) 1]
        read_sdc $out/context_model.sdc
        set ::${design}_instance u_block
        read_sdc $::env(COMPARE_BOUNDARY)
        set model_rows [figures]

        # model against flat
        set flat_rows [dict create]
        foreach line [split [string trim [read_text $out/flat.csv]] \n] {
            set fields [split $line ,]
            if {[llength $fields] != 4 || ![string is double -strict [lindex $fields 3]]} {
                fail "unreadable line '$line' in $out/flat.csv"
            }
            dict set flat_rows [lrange $fields 0 2] [lindex $fields 3]
        }
        if {[dict size $flat_rows] == 0} {
            fail "no flat figures in $out/flat.csv"
        }
        set failures {}
        set rows {}
        set worst {0 {}}
        foreach key [lsort -unique [concat [dict keys $flat_rows] [dict keys $model_rows]]] {
            set flat [expr {[dict exists $flat_rows $key] ? [dict get $flat_rows $key] : ""}]
            set model [expr {[dict exists $model_rows $key] ? [dict get $model_rows $key] : ""}]
            if {$flat eq "" || $model eq ""} {
                lappend failures "[join $key { }]: [expr {$flat eq "" ? "the model has a check that flat timing lacks" : "flat timing has a check that the model lacks"}]"
                lappend rows [join [concat $key [list $flat $model "" missing]] ,]
                continue
            }
            set difference [expr {$model - $flat}]
            set status [expr {abs($difference) > $tolerance ? "over" : "within"}]
            if {$status eq "over"} {
                lappend failures [format "%s %s %s: model %.3f ns, flat %.3f ns, %+.3f ns over the %.3f ns tolerance" {*}$key $model $flat $difference $tolerance]
            }
            if {abs($difference) >= abs([lindex $worst 0])} {
                set worst [list $difference $key]
            }
            lappend rows [join [concat $key [format %.4f $flat] [format %.4f $model] [format %.4f $difference] $status] ,]
        }
        write_text $out/compare.csv "port,clock,check,flat_slack_ns,model_slack_ns,difference_ns,status\n[join $rows \n]\n"

        set summary [list "Model against flat timing, $scene" ""]
        foreach check {setup hold} {
            set differences [lmap row $rows {
                set fields [split $row ,]
                expr {[lindex $fields 2] eq $check && [lindex $fields 6] ne "missing" ? abs([lindex $fields 5]) : [continue]}
            }]
            lappend summary [format "%-6s %4d port figures, largest difference %.3f ns" $check [llength $differences] \
                [expr {[llength $differences] ? [tcl::mathfunc::max {*}$differences] : 0}]]
        }
        lassign $worst difference key
        lappend summary [format "worst   %+.3f ns at %s (tolerance %.3f ns)" $difference [join $key { }] $tolerance]
        set verdict [expr {[llength $failures] ? "MODEL COMPARE FAIL" : "MODEL COMPARE PASS"}]
        set text [list {*}$summary "" {*}[lmap message [lrange $failures 0 19] {string cat "FAIL: " $message}] "$verdict $scene"]
        write_text $out/compare.txt [join $text \n]\n
        puts [join $text \n]
        exit [expr {[llength $failures] ? 1 : 0}]
    }

    default {
        fail "unknown step $step"
    }
}
