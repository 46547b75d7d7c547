route_final_placement
=====================

The final placement (netlist 03f02c4ccb5c, the channel changes of pl12) went through the whole stage: the trunk with three taps at 591, 1,670 and 2,748 um, the clk_tx, clk_cfg and clk_orx muxes moved to their pins, global and detailed routing, repair on extracted wires, then one ECO round on the parasitics that sign-off extracted. Overflow was allowed in global routing, so the layout is a measurement. The sign-off groups slack, electrical and clocks judged the routed layout (r8) and the ECO.

Cause
-----

Two changes came from the probe on the earlier placement. In shift every domain runs on clk_scan, and the port registers of all four are held to one mean arrival, but only func had been balanced, so clk_orx sat 2.9 ns from the mean. The scan input of each clock mux is now padded to the latest domain in shift, after repair_design has buffered the clk_scan wires (they are data nets in func). A mux whose scan input sits on A0 instead of A1 is found by the port on its other input. Moving the three muxes to their pins leaves no long unbuffered wire between a clock port and its mux, and clk_orx came down from 2.8 to 2.0 ns.

Results
-------

===========================================  =====================  =====================
figure (sign-off unless stated)              routed (r8)            after the ECO
===========================================  =====================  =====================
global-route overflow (tracks)               4,118                  4,118
router markers after detailed routing        0                      0
antenna violations                           0                      0
setup func ss, data paths (ns)               -0.500 (59 ends)       -0.709 (80 ends)
recovery func ss (ns)                        -0.877 (6 ends)        -0.835 (4 ends)
setup func tt / ff (ns)                      1.87 / 2.40            1.88 / 2.40
hold func ss / tt / ff (ns)                  0.303 / 0.149 / 0.086  0.571 / 0.278 / 0.149
hold shift ss / tt / ff (ns)                 0.140 / 0.071 / 0.083  0.376 / 0.173 / 0.090
mean clock arrival ss, core / tx / cfg (ns)  4.87 / 4.78 / 4.36     4.87 / 4.78 / 4.36
mean clock arrival ss, clk_orx (ns)          2.05                   2.05
port skew, worst (ns)                        0.263                  0.264
clock-pin slew, worst (ps)                   103                    103
pins over the slew limit, func ss            399                    353
hold buffers and delay cells                 2.18% of cell area     3.42% of cell area
===========================================  =====================  =====================

Sign-off passed every clock item on r8. Setup fails at ss only: 59 ends on the multiplier lanes from u_sequencer.phase (-0.50 ns, TNS -8.5 ns) and six recovery checks from reset ports into other domains' synchronizers (-0.877 ns), which the record cts_place_final explains. 399 pins exceed the Liberty slew limit at ss, the worst 4.7 ns at _061355_/B. 24 input ports reach logic without a buffer.

The tree figures of the flow at ss, before routing: clk_core 4.64 to 5.05 ns (skew 0.41 ns with the macro pins), clk_tx 4.82, clk_cfg 4.60, clk_orx 2.02 to 2.05 ns. The synchronous means lie within 0.29 ns of each other. Insertion is 1.3 to 1.6 ns over the specification's 3.5 ns.

The ECO locked every placed cell, repaired slew, setup and hold on sign-off's parasitics, and routed the 4,150 nets it touched again with no marker left. By its own count it cut the failing ends from 98 to 46, but sign-off read setup 0.21 ns worse. Its hold repair, held to the 0.10 ns margin where hold already held by 0.07 ns, added 1,984 buffers into a locked placement, and their wires lengthened the late paths. ``build/flow/final/`` therefore holds r8, not the ECO. A next round should keep the hold margin at the slack already reached and repair setup first.

The project's clock tree check, run on the ECO's DEF with placement estimates, reads clk_core 4.83 to 5.32 ns (skew 0.50 ns), clk_tx 4.98 to 5.05, clk_cfg 4.71 and clk_orx 2.20 to 2.23 ns, with a spread of 0.37 ns among the three synchronous means. It fails on insertion delay alone. Unchecked: drc, lvs, routing, antenna, power and ir.
