# port drive and load
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# the SRAMs have a typical view only, which is timed at every corner with twice the margin of the cells
foreach macro {sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8} {
    set_timing_derate -early 0.90 -cell_delay [get_lib_cells */$macro]
    set_timing_derate -late 1.10 -cell_delay [get_lib_cells */$macro]
}

# slew
# the limit is set on the design, where every repair of the flow sees it; the SRAMs' own limit of
# 0.04 ns on address and mask pins is below what any cell drives, so the flow reads a copy of their
# Liberty without it, and this limit holds there in its place
set_max_transition 0.75 [current_design]
