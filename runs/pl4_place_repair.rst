pl4_place_repair
================

The stock placement stage only repairs slew, capacitance and fanout, so the setup misses of the multiplier array stood until the clock tree stage. The worst of them runs from the sequencer's phase register through the operand selection into the first partial-product stage of a lane::

     6    0.02    0.10    0.72    0.72 v u_sequencer.phase[1]$_DFF_P_/Q (sky130_fd_sc_hd__sdfxtp_4)
     9    0.28    0.47    0.30    2.42 ^ rebuffer6156/Y (sky130_fd_sc_hd__inv_12)
    17    0.08    0.37    0.58    5.60 ^ _068082_/X (sky130_fd_sc_hd__and2_4)
     1    0.01    0.17    1.04    7.23 v _068236_/SUM (sky130_fd_sc_hd__fa_1)
                                 -0.99   slack (VIOLATED)

``flow/place_repair.tcl`` now runs a setup repair on the legal placement and legalizes again, as the POST_DETAIL_PLACE hook. It removed 1,429 buffers, inserted 824 and resized 7,047 cells, and every clk_core endpoint met.

===================  =======  ======
                     before   after
===================  =======  ======
clk_core WNS (ns)    -1.378   0.480
TNS (ns)             -22.71   0.00
overflow             24394    20109
area (um2)           3052751  3052325
===================  =======  ======

The path is long in the RTL as well: the phase decode reaches the operand multiplexers of all twelve lanes in the same cycle as the first multiplier stage. A registered operand select in the multiplier array would give the repair this margin back.
