set failures {}
set lines {}

proc finish {} {
    set scene "$::env(LOAD_MODE)_$::env(LOAD_CORNER)"
    set verdict [expr {[llength $::failures] ? "LOAD TEST FAIL" : "LOAD TEST PASS"}]
    set text [concat $::lines [lmap message $::failures {string cat "FAIL: " $message}] [list "$verdict $scene"]]
    set file [open $::env(LOAD_OUT) w]
    puts $file [join $text \n]
    close $file
    puts [join $text \n]
    exit [expr {[llength $::failures] ? 1 : 0}]
}

proc load {what command} {
    if {[catch {uplevel #0 $command} message]} {
        lappend ::failures "$what does not load: [string trim $message]"
        finish
    }
}

foreach name {LOAD_MODE LOAD_CORNER LOAD_LEFS LOAD_LIBS LOAD_BOUNDARY LOAD_CASE LOAD_OUT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "LOAD TEST FAIL: $name is not set"
        exit 1
    }
}
set mode $::env(LOAD_MODE)
set case $::env(LOAD_CASE)
lappend lines "Views of the block in mode $mode at $::env(LOAD_CORNER) under the test top"

# views
foreach lef $::env(LOAD_LEFS) {
    load [file tail $lef] [list read_lef $lef]
}
set master [[ord::get_db] findMaster tangier_oca]
if {$master eq "NULL" || [llength [$master getMTerms]] == 0} {
    lappend failures "no macro tangier_oca with pins in the LEF"
    finish
}
lappend lines "LEF: tangier_oca [expr {[$master getWidth] / 1000.0}] x [expr {[$master getHeight] / 1000.0}] um, [llength [$master getMTerms]] pins"
foreach lib $::env(LOAD_LIBS) {
    load [file tail $lib] [list read_liberty $lib]
}
if {[llength [get_lib_cells -quiet */tangier_oca]] != 1} {
    lappend failures "no single cell tangier_oca among the libraries"
    finish
}
load "the test top" [list read_verilog [file join $case top.v]]
load "the test top" [list link_design views_top]
load "the top's constraints" [list read_sdc [file join $case top_$mode.sdc]]
set ::tangier_oca_instance u_oca
load [file tail $::env(LOAD_BOUNDARY)] [list read_sdc $::env(LOAD_BOUNDARY)]

# a path into the block and a path out of it, both timed for setup and hold
set paths {}
set file [open [file join $case paths.txt]]
foreach line [split [read $file] \n] {
    if {[lindex $line 0] eq $mode} {
        set paths [lrange $line 1 end]
    }
}
close $file
if {[llength $paths] != 2} {
    lappend failures "paths.txt gives no path into and out of the block in mode $mode"
    finish
}
foreach pin $paths direction {into "out of"} {
    if {[llength [get_pins -quiet $pin]] != 1} {
        lappend failures "no pin $pin"
        continue
    }
    foreach delay {max min} check {setup hold} {
        set ends [find_timing_paths -through [get_pins $pin] -path_delay $delay -group_path_count 1 -endpoint_path_count 1]
        set slack [expr {[llength $ends] ? [get_property [lindex $ends 0] slack] : ""}]
        if {![string is double -strict $slack] || abs($slack) > 1e6} {
            lappend failures "the path $direction the block through $pin is not timed for $check"
            continue
        }
        set end [lindex $ends 0]
        lappend lines [format "%-7s %-6s %-18s %8.3f ns  %s -> %s" $direction $check $pin $slack \
            [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]]
    }
}
finish
