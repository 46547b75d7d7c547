Tangier-OCA integration notes
=============================

``tangier_oca`` is one hard block of 4,408.18 by 1,541.00 um in sky130hd. It fills the channel between the transmit datapath to the north and the observation receiver to the south, with its long side east-west. The sizes below are derived in the Tangier-OCA specification (section "Floorplan derivation"), and the ports are specified in the Tangier-OCA interface specification (section "Ports").

Outline and pins
----------------

Every signal pin lies on the die edge named in the interface specification's port table.

=====  ================================  ===============================  =====
edge   ports                             span (um, from the lower left)   layer
=====  ================================  ===============================  =====
north  ref_valid, ref_i, ref_q, clk_tx   x 1,561.70 to 3,028.18           met2
south  fb_valid, fb_i, fb_q, clk_orx     x 1,561.70 to 3,028.18           met2
east   m_axis_*                          y 32.64 to 1,525.92              met3
west   all others                        y 459.18 to 1,099.38             met3
=====  ================================  ===============================  =====

The clk_core pin is fixed at x = 0, y = 779.28 um, because the block's clock tree counts its reach from there. The order of the other pins inside a span is chosen by the pin placer and can change from one layout to the next, so the chip's channels must be routed from the block's final LEF.

Power
-----

The block's supply pins are its met5 straps, 3.2 um wide, which run east-west across the whole die.

=====  =========================================  ===========
net    strap centres (um above the south edge)    pitch (um)
=====  =========================================  ===========
VDD    45 + 180 k                                 180
VSS    135 + 180 k                                180
=====  =========================================  ===========

The chip grid's met5 pitch is 180 um. The block must be placed with its south edge on a multiple of 180 um of the chip grid, so that its straps continue the chip's straps of the same net. Inside the block, met4 straps at 54.28 um and met1 rails carry the supply down to the cells, and the nine SRAMs take vccd1 and vssd1 from the met5 straps that cross their supply rings. The block's own IR drop limit is 3% per rail, the whole share of the specification's limit, so the chip grid must feed the met5 straps with no further drop of its own inside the block's outline.

Routing
-------

Signal wires use met1 to met4 only. met5 over the block is the supply grid, so the chip routes no signal over the block. The east end of the block, beyond 3.5 mm (x plus y) from the clk_core pin, holds no cells, only the stream's wires to the east pins and the grid.

Scan
----

The block has eight scan chains of 924 or 925 flops, from scan_in[k] to scan_out[k], all on the west edge. In shift (scan_mode and scan_en high) clk_scan drives all four functional domains through the clock muxes, and lockup latches stand wherever a chain passes from one domain's tree to another, so the chip can shift every chain on clk_scan alone. The chains are stitched by location at every layout, so their order is read from the layout's chain report, never fixed in the chip's test program.
