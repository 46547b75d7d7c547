route_probe
===========

The tree of r4 (record cts_place_final) was routed with overflow allowed and a limit of 25 minutes on detailed routing, to see whether the router closes on this placement and what sign-off reads from extracted wires. The result was written to ``build/flow/final/`` and judged with the sign-off groups slack, electrical and clocks. It is a measurement, not a candidate for sign-off.

Cause
-----

Global routing ended with 10,649 tracks of overflow at the platform's adjustments, again at the gap between u_twiddle_bank and the spectrum block. The detour wires cost 1.1 ns of setup at the global-route repair, and the repair added 2,352 hold buffers on top of the tree stage's 769. Detailed routing still closed: no markers after nine minutes, no antenna violation after one round of diodes, and the router's own mending and wiring check found nothing. The stage had no repair on extracted wires, so the slews of long repair nets and the setup of the multiplier lanes were never seen by a repair.

Results
-------

==============================================  ===================
figure                                          value
==============================================  ===================
global-route overflow (tracks)                  10,649
router markers after detailed routing           0
antenna violations                              0
cell, tap and macro area (mm2)                  3.205 (49%)
hold buffers and delay cells                    3.25% of cell area
setup func ss / tt / ff (ns)                    -1.267 / 1.813 / 2.365
failing setup ends, func ss                     437, TNS -244 ns
hold func ss / tt / ff (ns)                     0.304 / 0.154 / 0.081
removal shift ss / tt / ff (ns)                 -0.074 / -0.061 / -0.077
recovery func ss (ns)                           -0.879
mean clock arrival at ss, core / tx / cfg (ns)  5.16 / 4.79 / 4.39
mean clock arrival at ss, clk_orx (ns)          2.39
==============================================  ===================

Sign-off failed slack, electrical and clocks:

- setup: u_sequencer.phase[0] to the multiplier lanes, the RTL path that the placement records name first;
- recovery: rst_tx_n into u_ref_capture.u_core_reset_sync, the reset-port bound described in cts_place_final;
- removal in shift: rst_cfg_n into u_cfg_regs.u_cfg_reset_sync, 74 ps;
- slew: 755 pins over the Liberty limit at ss, the worst 5.9 ns on a repair buffer, and 7 pins over capacitance;
- port buffers: 25 input ports (s_axil_araddr and others) reach logic with no buffer, because the flow leaves port buffers out;
- clocks: in shift the clk_orx port registers lie 2.9 ns from the clk_scan mean (1.5 ns allowed), because clk_orx has no padding while the other three domains do. Func passed the clock checks.

The project's own tree check, run on the final DEF with placement estimates, reads clk_core at 4.90 to 5.45 ns with 0.55 ns of skew and a spread of 0.58 ns among the three synchronous means, so the repair and routing after the tree undid part of the balance. Unchecked here: drc, lvs, routing, antenna, power and ir, which only a whole sign-off run judges.
