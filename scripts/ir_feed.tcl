proc fail {message} {
    puts "IR FEED FAIL: $message"
    exit 1
}

foreach name {IR_DEF IR_LEFS IR_LIBS IR_SDC IR_FEED IR_TOTAL_MW IR_MACRO_MW IR_VOLTS IR_LIMIT_PCT IR_CUT_RESISTANCE IR_OUT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        fail "$name is not set"
    }
}
set spef [expr {[info exists ::env(IR_SPEF)] ? $::env(IR_SPEF) : ""}]
set rc [expr {[info exists ::env(IR_RC)] ? $::env(IR_RC) : ""}]
if {$spef eq "" && $rc eq ""} {
    fail "neither IR_SPEF nor IR_RC is set"
}
foreach path [concat $::env(IR_DEF) $::env(IR_LEFS) $::env(IR_LIBS) $::env(IR_SDC) [expr {$spef ne "" ? $spef : $rc}]] {
    if {![file readable $path]} {
        fail "cannot read $path"
    }
}
set feed $::env(IR_FEED)
if {$feed ni {length ends}} {
    fail "IR_FEED is '$feed', not length or ends"
}

# design and parasitics at the typical corner, estimated from placement without SPEF
foreach lef $::env(IR_LEFS) {
    read_lef $lef
}
foreach lib $::env(IR_LIBS) {
    read_liberty $lib
}
read_def $::env(IR_DEF)
read_sdc $::env(IR_SDC)
if {$spef ne ""} {
    read_spef $spef
} else {
    source $rc
    estimate_parasitics -placement
}
set block [ord::get_db_block]

# the technology LEF gives no cut resistance
set tech [ord::get_db_tech]
foreach {layer ohms} $::env(IR_CUT_RESISTANCE) {
    [$tech findLayer $layer] setResistance $ohms
}

# instance power
# the cells share what is left of the total once each macro has its fixed share, in proportion
# to their power at a uniform input activity, because only the totals are known here
set_power_activity -input -activity 0.1
set macros {}
set cells {}
set cell_sum 0.0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
        continue
    }
    set sta_inst [sta::find_instance [$inst getName]]
    if {$sta_inst eq "NULL"} continue
    set watts [lindex [sta::instance_power $sta_inst [sta::cmd_scene]] 3]
    if {$watts > 0} {
        lappend cells $inst $watts
        set cell_sum [expr {$cell_sum + $watts}]
    }
}
set macro_watts [expr {$::env(IR_MACRO_MW) * 1e-3}]
set cell_watts [expr {$::env(IR_TOTAL_MW) * 1e-3 - [llength $macros] * $macro_watts}]
if {[llength $macros] == 0 || $cell_sum <= 0 || $cell_watts <= 0} {
    fail "no macros, no cell power, or a total below the macros' share"
}
set scale [expr {$cell_watts / $cell_sum}]
foreach inst $macros {
    set_pdnsim_inst_power -inst [$inst getName] -power $macro_watts
}
foreach {inst watts} $cells {
    set_pdnsim_inst_power -inst [$inst getName] -power [expr {$watts * $scale}]
}

# supply pins
# the solver feeds a net through its pins, so for an end feed each strap keeps its metal as a
# wire and only the pieces within 1.6 um of the west and east die edges stay pins
set die [$block getDieArea]
set edge 1600
foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
        fail "no net $net_name"
    }
    if {$feed eq "ends"} {
        set wire [odb::dbSWire_create $net ROUTED]
        set ends {}
        foreach bterm [$net getBTerms] {
            foreach pin [$bterm getBPins] {
                foreach box [$pin getBoxes] {
                    set layer [$box getTechLayer]
                    odb::dbSBox_create $wire $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax] STRIPE
                    lappend ends [list $bterm $layer [$die xMin] [$box yMin] [expr {[$die xMin] + $edge}] [$box yMax]]
                    lappend ends [list $bterm $layer [expr {[$die xMax] - $edge}] [$box yMin] [$die xMax] [$box yMax]]
                }
                odb::dbBPin_destroy $pin
            }
        }
        foreach end [lsort -unique $ends] {
            lassign $end bterm layer x0 y0 x1 y1
            set pin [odb::dbBPin_create $bterm]
            $pin setPlacementStatus FIRM
            odb::dbBox_create $pin $layer $x0 $y0 $x1 $y1
        }
    }
    set_pdnsim_net_voltage -net $net_name -voltage [expr {$net_name eq "VDD" ? $::env(IR_VOLTS) : 0}]
}

# static drop of each rail
set out [open $::env(IR_OUT) w]
set over {}
foreach net_name {VDD VSS} {
    set log $::env(IR_OUT).$net_name.voltage
    analyze_power_grid -net $net_name -voltage_file $log
    set worst 0.0
    set nodes 0
    set f [open $log]
    gets $f
    while {[gets $f line] >= 0} {
        set volts [lindex [split $line ,] end]
        if {![string is double -strict $volts]} {
            fail "unreadable line in $log: $line"
        }
        incr nodes
        set drop [expr {$net_name eq "VDD" ? $::env(IR_VOLTS) - $volts : $volts}]
        if {$drop > $worst} {
            set worst $drop
        }
    }
    close $f
    if {$nodes == 0} {
        fail "no voltages in $log"
    }
    set percent [expr {100.0 * $worst / $::env(IR_VOLTS)}]
    set line [format "IR FEED %s %s worst %.2f mV, %.2f %% of %s V (limit %s %%)" $feed $net_name [expr {$worst * 1e3}] $percent $::env(IR_VOLTS) $::env(IR_LIMIT_PCT)]
    puts $out $line
    puts $line
    if {$percent >= $::env(IR_LIMIT_PCT)} {
        lappend over [format "%s %.2f %%" $net_name $percent]
    }
}
close $out
if {[llength $over]} {
    fail "$feed feed over the limit: [join $over {, }]"
}
puts "IR FEED PASS $feed"
