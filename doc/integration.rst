Tangier-OCA integration notes
=============================

``tangier_oca`` is one hard block of 4,436.24 by 1,541.00 um in sky130hd. It fills the channel between the transmit datapath to the north and the observation receiver to the south, with its long side east-west. The sizes below are derived in the Tangier-OCA specification (section "Floorplan derivation"), and the ports are specified in the Tangier-OCA interface specification (section "Ports").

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

Hand-off views
--------------

The block is handed to chip integration as the files below. ``make views`` writes them into ``build/flow/views/`` from the final layout, which is the routed database or, where an ECO round was run, its result. Each file is made again when the content of one of its inputs changes.

=====================================  ==============================================================  ========================================
file                                   contents                                                        made by
=====================================  ==============================================================  ========================================
tangier_oca.lef                        outline, signal pins with their antenna data, supply pins       write_abstract_lef in the router
                                       and blockages
tangier_oca_ss_100C_1v60.lib           timing model at ss_100C_1v60                                    write_timing_model in the router
tangier_oca_tt_025C_1v80.lib           timing model at tt_025C_1v80                                    write_timing_model in the router
tangier_oca_ff_n40C_1v95.lib           timing model at ff_n40C_1v95                                    write_timing_model in the router
tangier_oca_<corner>.spef              parasitics of the final layout at each of the three corners     sign-off's extraction, else the flow's
tangier_oca.v                          netlist of the final layout                                     copy of ``build/flow/final/``
tangier_oca_func.sdc                   constraints of the functional mode                              copy of ``constraints/``
tangier_oca_shift.sdc                  constraints of shift mode                                       copy of ``constraints/``
tangier_oca_common.sdc                 constraints that both modes source                              copy of ``constraints/``
sdc.tcl                                clock arrival helper that both modes source                     copy of sign-off's helper
=====================================  ==============================================================  ========================================

Abstract
~~~~~~~~

All layers from li1 to met4 are blocked over the whole outline, and the chip routes nothing across the block below met5. The VDD and VSS straps on met5 are the supply pins, at the centres given in the Power section above. The rest of met5 is blocked up to one met5 spacing (1.6 um) from each supply pin. The chip grid can then continue the straps, while no chip signal crosses the block. The signal pins are the met2 and met3 pins on the die edge, and each carries the antenna areas of its net, which the chip's antenna repair needs.

The step fails unless the LEF has a pin for every port, a blockage on met1 to met5, and a full-width VDD and VSS strap, 3.2 um wide, at every grid position inside the outline and at no other. A met5 shape of a supply net that is not part of such a strap is reported as a warning.

Timing models
~~~~~~~~~~~~~

Each model is written in a session of its own, with only that corner's sky130_fd_sc_hd Liberty and the SRAMs' view loaded. With several corners in one session the fast model takes the slow corner's delays, which would hide hold misses at the top. Each session times the final layout on the handed-over SPEF of its corner, which keeps a model and its SPEF in agreement.

=============  =================================  =====================  ===============================
corner         cell Liberty                       SRAM Liberty           extraction rules of the kit
=============  =================================  =====================  ===============================
ss_100C_1v60   sky130_fd_sc_hd__ss_100C_1v60      TT_1p8V_25C            rules.openrcx.sky130A.max
tt_025C_1v80   sky130_fd_sc_hd__tt_025C_1v80      TT_1p8V_25C            rules.openrcx.sky130A.nom
ff_n40C_1v95   sky130_fd_sc_hd__ff_n40C_1v95      TT_1p8V_25C            rules.openrcx.sky130A.min
=============  =================================  =====================  ===============================

The models are timed with the functional mode's constraints, from a run-time copy without set_driving_cell, because the model would count the driving cell into every arc. The top gives the block's inputs their own drivers. The clocks are propagated through the block's trees, and each clock pin carries the least and greatest delay of its tree. The arcs carry no on-chip-variation derate, and the top derates the block as it derates any other cell. Path exceptions with -to or -through, such as the false path to scan_out and the bounds into the reset synchronizers, are left out of the models, which are therefore tighter than the block's constraints at those ports. Shift mode is not modelled.

The SRAM macros have a typical view only (TT_1p8V_25C), and each model times them at tt_025C_1v80, at ss and ff as well. At those two corners, every arc whose path passes through an SRAM is an estimate, and so is every chip-level figure that rests on such an arc. The block's constraints give the SRAMs twice the cells' derate for this reason. The models carry neither derate, and the top must keep that margin on such paths. The header comment of each model states this, together with the layout and the origin of its parasitics.

The step fails if a model's nominal temperature and voltage are not those of its corner, if a model has no clock-to-output arc, or if the clk_core tree delay of the models does not fall from ss to tt to ff.

Parasitics, netlist and constraints
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Sign-off's SPEF of a corner is handed over only when sign-off was run on the final layout, which the flow checks by comparing sign-off's exported DEF with the final DEF byte for byte. Otherwise the flow extracts the layout itself with the kit's rules of that corner (table above) and the kit's typical resistance of each cut, as sign-off does.

The netlist is the final one, with fill, tap and decap instances among its cells. The constraints are unchanged copies, set_driving_cell included, except that the absolute path of the clock arrival helper is replaced by the copy beside them. The step fails if a copy sources a file that is not among the copies.
