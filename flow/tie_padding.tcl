# conb_1 abutting some cells breaks npc.2, and so does and2_0 in orientation FS with a cell on its left
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
set_placement_padding -masters sky130_fd_sc_hd__and2_0 -left 1 -right 1
