# supplies
add_global_connection -net VDD -pin_pattern {^VPWR$} -power
add_global_connection -net VDD -pin_pattern {^VPB$}
add_global_connection -net VSS -pin_pattern {^VGND$} -ground
add_global_connection -net VSS -pin_pattern {^VNB$}
add_global_connection -net VDD -inst_pattern {.*u_sram} -pin_pattern {^vccd1$} -power
add_global_connection -net VSS -inst_pattern {.*u_sram} -pin_pattern {^vssd1$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# met5 straps follow the chip grid, with VDD centred 45 um above the die's south
# edge plus a multiple of 180 um and VSS half a pitch above it
set strap_width 3.2
set strap_pitch 180.0
set core_bottom [expr {[[[ord::get_db_block] getCoreArea] yMin] / double([[ord::get_db_block] getDbUnitsPerMicron])}]
set strap_offset [expr {fmod(45.0 - $core_bottom + $strap_pitch, $strap_pitch)}]

# core grid
define_pdn_grid -name core -voltage_domains CORE -pins met5 -starts_with POWER
add_pdn_stripe -grid core -layer met1 -width 0.48 -followpins
add_pdn_stripe -grid core -layer met4 -width 1.6 -pitch 54.28 -offset 13.57
add_pdn_stripe -grid core -layer met5 -width $strap_width -pitch $strap_pitch \
  -spacing [expr {$strap_pitch / 2 - $strap_width}] -offset $strap_offset -starts_with POWER -extend_to_boundary
add_pdn_connect -grid core -layers {met1 met4}
add_pdn_connect -grid core -layers {met4 met5}

# sram grid: met5 straps cross each macro's met4 supply ring
define_pdn_grid -name sram -macro -cells {sky130_sram_.*} -voltage_domains CORE -halo 2 -grid_over_boundary
add_pdn_connect -grid sram -layers {met4 met5}
