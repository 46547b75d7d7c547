proc fail {message} {
    puts "CROSSING SETUP FAIL: $message"
    exit 1
}

foreach name {CHECK_DEF CHECK_LEFS CHECK_LIBS CHECK_SDC CHECK_CORNER CHECK_OUT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        fail "$name is not set"
    }
}
set spef [expr {[info exists ::env(CHECK_SPEF)] ? $::env(CHECK_SPEF) : ""}]
set rc [expr {[info exists ::env(CHECK_RC)] ? $::env(CHECK_RC) : ""}]
if {$spef eq "" && $rc eq ""} {
    fail "neither CHECK_SPEF nor CHECK_RC is set"
}
foreach path [concat $::env(CHECK_DEF) $::env(CHECK_LEFS) $::env(CHECK_LIBS) $::env(CHECK_SDC) [expr {$spef ne "" ? $spef : $rc}]] {
    if {![file readable $path]} {
        fail "cannot read $path"
    }
}
set corner $::env(CHECK_CORNER)

# without SPEF the parasitics are estimated from placement
proc load_parasitics {spef} {
    if {$spef ne ""} {
        read_spef $spef
    } else {
        estimate_parasitics -placement
    }
}

# design and func constraints
foreach lef $::env(CHECK_LEFS) {
    read_lef $lef
}
foreach lib $::env(CHECK_LIBS) {
    read_liberty $lib
}
read_def $::env(CHECK_DEF)
if {$spef eq ""} {
    source $rc
}
load_parasitics $spef
set ::clock_tree_built 1
foreach sdc $::env(CHECK_SDC) {
    read_sdc $sdc
}
set_propagated_clock [all_clocks]
load_parasitics $spef

# worst setup or recovery path of each ordered pair, by kind of end
# the scan inputs are timed in func too, and the paths into them start at lockup latches
set clocks {clk_core clk_tx clk_cfg}
set out [open $::env(CHECK_OUT)/func_$corner.csv w]
set found 0
set reference_timed 0
foreach launch $clocks {
    foreach capture $clocks {
        if {$launch eq $capture} continue
        set worst [dict create]
        foreach path [find_timing_paths -path_delay max -from [get_clocks $launch] -to [get_clocks $capture] \
                          -group_path_count 100000 -endpoint_path_count 1] {
            set end [get_full_name [get_property $path endpoint]]
            set kind data
            if {[regexp {/(RESET_B|SET_B)$} $end]} {
                set kind recovery
            } elseif {[regexp {/SCD$} $end]} {
                set kind scan
            }
            set slack [get_property $path slack]
            if {![dict exists $worst $kind] || $slack < [lindex [dict get $worst $kind] 0]} {
                dict set worst $kind [list $slack [get_full_name [get_property $path startpoint]] $end]
            }
        }
        foreach kind {data scan recovery} {
            if {[dict exists $worst $kind]} {
                lassign [dict get $worst $kind] slack start end
                puts $out [format "func,%s,%s>%s,%s,%.4f,%s,%s" $corner $launch $capture $kind $slack $start $end]
                puts [format "%-22s %-9s %9.3f  %s" "$launch>$capture" $kind $slack $end]
                incr found
                if {$launch eq "clk_tx" && $capture eq "clk_core" && $kind eq "data"} {
                    set reference_timed 1
                }
            } else {
                puts $out "func,$corner,$launch>$capture,$kind,,,"
            }
        }
    }
}
close $out

# the reference crossing must be timed, so a report without it means the constraints or the
# design were not read as intended
if {!$reference_timed} {
    fail "no data path from clk_tx to clk_core at $corner"
}
puts "CROSSING SETUP REPORT func_$corner: $found ends"
