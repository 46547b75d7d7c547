proc fail {message} {
    puts "SETUP MARGIN FAIL: $message"
    exit 1
}

foreach name {CHECK_DEF CHECK_LEFS CHECK_LIBS CHECK_SDC CHECK_SPEF CHECK_OUT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        fail "$name is not set"
    }
}
foreach path [concat $::env(CHECK_DEF) $::env(CHECK_LEFS) $::env(CHECK_LIBS) $::env(CHECK_SDC) $::env(CHECK_SPEF)] {
    if {![file readable $path]} {
        fail "cannot read $path"
    }
}

# design, func constraints and extracted wires at ss
foreach lef $::env(CHECK_LEFS) {
    read_lef $lef
}
foreach lib $::env(CHECK_LIBS) {
    read_liberty $lib
}
read_def $::env(CHECK_DEF)
set ::clock_tree_built 1
foreach sdc $::env(CHECK_SDC) {
    read_sdc $sdc
}
set_propagated_clock [all_clocks]
read_spef $::env(CHECK_SPEF)

# worst setup slack of every timed endpoint, in bands of the loss that an ECO wire to a spare
# group adds at the specification's radii
set ends [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 -unique_paths_to_endpoint]
if {![llength $ends]} {
    fail "no timed endpoint"
}
set bands {0.62 0.93 1.24}
set below [dict create]
foreach band $bands {
    dict set below $band 0
}
set file [open $::env(CHECK_OUT) w]
foreach end $ends {
    set slack [get_property $end slack]
    if {![string is double -strict $slack]} {
        fail "unreadable slack at [get_full_name [get_property $end endpoint]]"
    }
    puts $file [format "%.4f %s" $slack [get_full_name [get_property $end endpoint]]]
    foreach band $bands {
        if {$slack < $band} {
            dict incr below $band
        }
    }
}
close $file
set count [llength $ends]
puts "SETUP MARGIN REPORT: $count endpoints timed in func at ss"
foreach band $bands {
    set number [dict get $below $band]
    puts [format "below %.2f ns: %6d endpoints (%.2f%%)" $band $number [expr {100.0 * $number / $count}]]
}
