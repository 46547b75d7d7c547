set out $env(SYNTH_OUT)
set top $env(SYNTH_TOP)

# libraries, macros last
read_liberty -dont_use $env(DONT_USE_CELLS) $env(LIB_SLOW)
foreach lib $env(SRAM_LIBS) {
    read_liberty $lib
}

# wires from the technology, not from a wire load model
read_lef -tech $env(TECH_LEF)
read_lef -library $env(CELL_LEF)
foreach lef $env(SRAM_LEFS) {
    read_lef -library $lef
}

set_thread_count 4

# register names and polarity
# registers keep the names and stored values of the RTL, and none is dropped for being constant or
# equal to another, so that sign-off pairs the netlist with the RTL register by register
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# a counting run groups the cells by unit and still optimises across the unit borders, but its
# names take a / at each border, which the constraints and sign-off do not use
set by_unit [expr {[info exists env(SYNTH_BY_UNIT)] && $env(SYNTH_BY_UNIT)}]
if {$by_unit} {
    set_keep_hierarchy -all -across
}

read_rtl -top $top {*}$env(SYNTH_RTL)
read_sdc -read_dir /opt/signoff $env(SYNTH_SDC)

# clock gates and clock muxes stay as the wrappers place them, also where one looks always open
set clock_cells [get_cells -hierarchical {*u_gate *u_mux}]
puts "clock gates and muxes kept: [llength $clock_cells]"
if {[llength $clock_cells]} {
    set_dont_touch $clock_cells
} elseif {!$by_unit} {
    error "no clock gate or clock mux found"
}

# spare cells and the revision's tie cells stay as the RTL places them, outputs open or not
set kept_cells [get_cells -hierarchical {*u_group.u_* *u_revision_tie_*.u_tie}]
puts "spare and revision cells kept: [llength $kept_cells]"
if {[llength $kept_cells]} {
    set_dont_touch $kept_cells
} elseif {!$by_unit} {
    error "no spare or revision cell found"
}

if {$by_unit} {
    synthesize
    report_results > $out/results.txt
    report_cell_usage > $out/cells_by_unit.txt
    exit 0
}

synthesize -stages $out/stages

report_results > $out/results.txt
report_self_check > $out/self_check.txt
report_cell_usage > $out/cells.txt
report_checks -path_count 20 > $out/setup_paths.txt
report_checks -path_count 200 -format end > $out/setup_ends.txt
report_estimate -path_count 4 > $out/estimate.txt
report_check_types -violators > $out/design_rules.txt

write_netlist $out/$top.v
