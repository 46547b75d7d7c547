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

proc read_text {path} {
    if {[catch {open $path} file]} {
        lappend ::failures "cannot read $path"
        finish
    }
    set text [read $file]
    close $file
    return $text
}

# a port pattern of ports.txt, where * stands for any text, as a regular expression
proc pattern_regexp {pattern} {
    return "^[string map {\\* .*} [regsub -all {[][\\.^$+?(){}|*]} $pattern {\\&}]]\$"
}

proc names {patterns pin} {
    foreach pattern $patterns {
        if {[regexp [pattern_regexp $pattern] $pin]} {
            return 1
        }
    }
    return 0
}

proc net_name {pin} {
    return [string trim [regsub -all {[^A-Za-z0-9_]+} $pin _] _]
}

foreach name {LOAD_MODE LOAD_CORNER LOAD_LEFS LOAD_LIBS LOAD_BOUNDARY LOAD_CASE LOAD_NOTES LOAD_OUT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "LOAD TEST FAIL: $name is not set"
        exit 1
    }
}
set mode $::env(LOAD_MODE)
set corner $::env(LOAD_CORNER)
set case $::env(LOAD_CASE)
set out_base [regsub {(\.txt)?(\.partial)?$} $::env(LOAD_OUT) {}]
lappend lines "Views of the block in mode $mode at $corner under the test top"

# abstract
foreach lef $::env(LOAD_LEFS) {
    load [file tail $lef] [list read_lef $lef]
}
set master [[ord::get_db] findMaster tangier_oca]
if {$master eq "NULL" || [llength [$master getMTerms]] == 0} {
    lappend failures "no macro tangier_oca with pins in the LEF"
    finish
}
lappend lines "LEF: tangier_oca [expr {[$master getWidth] / 1000.0}] x [expr {[$master getHeight] / 1000.0}] um, [llength [$master getMTerms]] pins"
set block_pins {}
foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} continue
    dict set block_pins [$mterm getName] [string tolower [$mterm getIoType]]
}

# port groups of the mode
set rows {}
foreach line [split [read_text [file join $case ports.txt]] \n] {
    if {[string match #* [string trim $line]] || [lindex $line 0] ne $mode} continue
    if {[llength $line] < 4} {
        lappend failures "ports.txt: cannot read '$line'"
        continue
    }
    lappend rows [list [lindex $line 1] [split [lindex $line 2] ,] [lrange $line 3 end]]
}
if {![llength $rows]} {
    lappend failures "ports.txt has no port group of mode $mode"
    finish
}
set clocks [lsort -unique [lsearch -all -inline -not [lmap row $rows {lindex $row 0}] -]]

# every pin goes to the first group that names it, and a clock pin to its clock
set group_of {}
set group_pins [lrepeat [llength $rows] {}]
foreach pin [dict keys $block_pins] {
    if {$pin in $clocks} continue
    set index 0
    foreach row $rows {
        if {[names [lindex $row 2] $pin]} break
        incr index
    }
    if {$index == [llength $rows]} {
        lappend failures "the block's pin $pin is in no port group of mode $mode in ports.txt"
        continue
    }
    dict set group_of $pin $index
    lset group_pins $index [concat [lindex $group_pins $index] [list $pin]]
}
foreach row $rows pins $group_pins {
    if {![llength $pins]} {
        lappend failures "the port group '[lindex $row 2]' of mode $mode names no pin of the block"
    }
}
foreach clock $clocks {
    if {![dict exists $block_pins $clock]} {
        lappend failures "the block has no clock pin $clock"
    }
}

# mean insertion delays, from the table in the integration notes' section "Clocks"
set insertion {}
set section ""
set previous ""
foreach line [split [read_text $::env(LOAD_NOTES)] \n] {
    if {[regexp {^-+$} $line] && [string length $line] == [string length $previous]} {
        set section $previous
    }
    set previous $line
    if {$section eq "Clocks" && [regexp {^(clk_\w+)\s+(\S+)\s+([0-9.]+)\s+([0-9.]+)\s+([0-9.]+)\s*$} $line -> clock row_corner earliest mean latest]} {
        if {$row_corner eq $corner} {
            dict lappend insertion $clock $mean
        }
    }
}
foreach clock $clocks {
    if {![dict exists $insertion $clock] || [llength [dict get $insertion $clock]] != 1} {
        lappend failures "the integration notes give no single mean insertion delay of $clock at $corner"
    }
}
if {[llength $failures]} finish
proc block_insertion {clock} {
    return [dict get $::insertion $clock]
}
foreach clock $clocks {
    lappend lines [format "%-9s the top's registers at %.3f ns, the mean insertion delay at %s in the integration notes" \
        $clock [block_insertion $clock] $corner]
}

# the test top: a register on the group's clock at every timed pin, a port at every other input;
# the registers take each clock from a port of their own, so that they do not load the block's pin
set ports [concat $clocks [lmap clock $clocks {string cat $clock _sinks}] chip_data]
set declarations {}
set cells {}
set connections {}
foreach pin [lsort -dictionary [dict keys $block_pins]] {
    set net [net_name $pin]
    set direction [dict get $block_pins $pin]
    if {$pin in $clocks} {
        set net $pin
    } else {
        lassign [lindex $rows [dict get $group_of $pin]] clock checks
        if {$checks eq "none"} {
            if {$direction eq "input"} {
                lappend ports $net
            } else {
                lappend declarations "  wire $net;"
            }
        } elseif {$direction eq "input"} {
            lappend declarations "  wire $net;"
            lappend cells "  sky130_fd_sc_hd__dfxtp_1 ${clock}_to_$net (.CLK(${clock}_sinks), .D(chip_data), .Q($net));"
        } else {
            lappend declarations "  wire $net;"
            lappend cells "  sky130_fd_sc_hd__dfxtp_1 ${clock}_from_$net (.CLK(${clock}_sinks), .D($net), .Q());"
        }
    }
    if {[regexp {^(.*)\[(\d+)\]$} $pin -> bus bit]} {
        dict set connections $bus $bit $net
    } else {
        dict set connections $pin {} $net
    }
}
set block_ports {}
dict for {port bits} $connections {
    if {[dict exists $bits {}]} {
        lappend block_ports ".$port\([dict get $bits {}])"
    } else {
        set nets [lmap bit [lsort -integer -decreasing [dict keys $bits]] {dict get $bits $bit}]
        lappend block_ports ".$port\({[join $nets {, }]})"
    }
}
set netlist "module views_top ([join $ports {, }]);\n  input [join $ports {, }];\n"
append netlist [join $declarations \n] \n [join $cells \n] \n
append netlist "  tangier_oca u_oca ([join $block_ports {, }]);\nendmodule\n"
set file [open ${out_base}_top.v w]
puts -nonewline $file $netlist
close $file

# timing of the top
foreach lib $::env(LOAD_LIBS) {
    load [file tail $lib] [list read_liberty $lib]
}
if {[llength [get_lib_cells -quiet */tangier_oca]] != 1} {
    lappend failures "no single cell tangier_oca among the libraries"
    finish
}
load "the test top" [list read_verilog ${out_base}_top.v]
load "the test top" [list link_design views_top]
load "the top's constraints" [list read_sdc [file join $case top_$mode.sdc]]
set ::tangier_oca_instance u_oca
load [file tail $::env(LOAD_BOUNDARY)] [list read_sdc $::env(LOAD_BOUNDARY)]

# every timed pin for every check of its group; a group's worst path is reported, and every
# pin that misses or is not timed fails
foreach row $rows pins $group_pins {
    lassign $row clock checks
    if {$checks eq "none"} continue
    foreach check $checks {
        lassign [split $check :] kind capture
        if {$capture eq ""} {
            set capture $clock
        }
        set delay [dict get {setup max hold min} $kind]
        set worst {}
        foreach pin $pins {
            set direction [expr {[dict get $block_pins $pin] eq "input" ? "into" : "out of"}]
            set slack ""
            foreach end [find_timing_paths -through [get_pins u_oca/$pin] -path_delay $delay -group_path_count 8 -endpoint_path_count 8] {
                set start_clock [get_property $end startpoint_clock]
                set end_clock [get_property $end endpoint_clock]
                if {$start_clock in {"" NULL} || $end_clock in {"" NULL} || [get_name $start_clock] ne $clock || [get_name $end_clock] ne $capture} continue
                set value [get_property $end slack]
                if {![string is double -strict $value] || abs($value) > 1e6} continue
                if {$slack eq "" || $value < $slack} {
                    set slack $value
                    set ends "[get_full_name [get_property $end startpoint]] -> [get_full_name [get_property $end endpoint]]"
                }
            }
            if {$slack eq ""} {
                lappend failures "the path $direction the block through u_oca/$pin is not timed for $kind on $capture"
                continue
            }
            set text [format "%-7s %-6s %-9s %-24s %8.3f ns  %s" $direction $kind $capture u_oca/$pin $slack $ends]
            if {$slack < 0} {
                lappend failures $text
            }
            set count 1
            if {[dict exists $worst $direction]} {
                lassign [dict get $worst $direction] least least_text count
                incr count
                if {$least <= $slack} {
                    set slack $least
                    set text $least_text
                }
            }
            dict set worst $direction [list $slack $text $count]
        }
        dict for {direction result} $worst {
            lassign $result slack text count
            lappend lines "$text  (worst of $count)"
        }
    }
}
finish
