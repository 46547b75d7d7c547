route_inverter_trunk
====================

The tree of cts_inverter_trunk was routed and judged by a whole sign-off run for the first time (s1, netlist 420ac5304f3e). What s1 found was fixed in the RTL, the constraints and the flow, and the result was routed again, with an ECO round, and judged by the second whole run (s2, netlist e1f3f23a193c). Between them, a layout of the split multiplier without the slew change (c7b97030153c) served to try the ECO round.

What s1 found
-------------

s1 passed lock, design, bench, coverage, mutants, placement, macros, grid, routing, antenna, lvs, corners, constrained, exceptions, clocks and sdc. It failed these:

- setup at ss, -0.238 ns on 52 ends (TNS -5.2 ns), all from ``u_multiplier_array.refine`` through the operand muxes and a 16 by 9 product into ``low_part``; recovery -0.105 ns from rst_tx_n into ``u_ref_capture.u_core_reset_sync``;
- slew at ss, 202 pins above the 0.75 ns limit, the worst ``u_lag_correlator.x1[3]$_DFFE_PP_/D`` at 2.664 ns. The router's repairs had judged slew against the Liberty's 1.5 ns, because the limit was set on the clocks' data paths only;
- drc, four npc.2 markers, each where an o21ai_0 abutted an and2_0::

      npc.2 : min. npc spacing, should be manually merged if less than : 0.27um
      at (1517.62, 186.12), (339.56, 923.70), (173.80, 994.42) and 1 more

- equiv, rtl, structure, crossings, power, ir and gatesim of the final netlist could not run, because each root buffer of the trunk and its net had the same name, which the Verilog reader refused (``Cannot add cell `\clk_core_tap_0_north' because a signal with the same name was already created``), and parasitics missed those ten nets for the same reason.

Fixes
-----

======================================================================  ==========
fix                                                                     commit
======================================================================  ==========
four 16 by 4 partial products per lane, and the select in every lane    8698d02
own names for the root buffers' nets and the clock pads' nets           1d47d09
scan_out held low by scan_mode, for the four-state check                81e8153
slew limit on the design, so that every repair reads it                 a980757
ECO round on the flow's own extraction with the kit's rules             ef332bb
repair rounds on routed wires with the kit's maximum rules              b7f6c9d
o21ai_0 moved one site clear of an abutting and2_0 in the ECO round     159353b
======================================================================  ==========

The ECO round was tried on the layout of c7b97030153c. Its routed setup was -0.04 ns on the kit's maximum rules. Setup repair with new buffers (512 of them, and 105 cells made smaller) read +0.05 ns before routing, but -0.19 ns once the 940 nets it touched were routed again. Kept to sizing and pin swaps, it changed no cell for setup and routed 29 nets again for slew. The round now does that.

Results
-------

The final netlist e1f3f23a193c carries about 440 more buffers from synthesis, which now reads the slew limit too. Its placement overflowed the global route by 6,460 tracks, against 2,010 for c7b97030153c, and the router's repair rounds on the routed wires were both undone. The ECO round repaired slew on 59 nets, added 121 hold cells and moved 7 o21ai_0 cells. By the flow's own extraction the ECO layout reads -0.226 ns of setup at ss on 28 ends of the multiplier lanes.

s2 is the whole sign-off run that ``make signoff SIGNOFF_ARGS=--record`` starts, on the ECO layout (DEF 9c6c93376584). The target itself was stopped while the run went on, so the project's checks that follow the run in that target were made by hand with the same arguments, and the hand-off views with ``make views``. It passed lock, design, size, bench, coverage, mutants, gatesim (on the synthesized and the final netlist), equiv, crossings, placement, macros, grid, antenna, routing, parasitics, power, ir, corners, clocks, constrained, exceptions, sdc and lvs. It failed these:

- setup at ss, -0.475 ns on 16 ends (TNS -2.24 ns), the worst from ``u_spec_bank3.u_sram/dout1[24]`` to ``u_spec_bank3.rd_data[24]``, where a buffer of the ECO round (``load_slew55324``, buf_4) drives 528 fF with a 2.26 ns edge; recovery at ss, -0.150 ns from rst_tx_n into ``u_ref_capture.u_core_reset_sync``, through nine buffers from the west pin to the north edge after the port's 5.4 ns input delay on clk_tx's mean arrival;
- slew at ss, 42 pins above 0.75 ns (worst ``load_slew55309/A``, 3.648 ns), and capacitance, 5 pins (worst ``load_slew55311/X``, 598.5 fF against 353.4 fF), all on nets of the ECO round's buffers;
- rtl, 32 registers ``u_lag_correlator.m_value[0]`` whose next state differs from the RTL. The RTL writes ``m_value[square_count - 3]``, which leaves the index out of range when square_count is 6 or 7, states the sequence never reaches, and synthesis maps those writes onto m_value[0]. The synthesized netlist is proved equal to the RTL by the project's equivalence check, which takes the out-of-range write as free. An explicit decode of the index in the RTL removes the difference;
- structure, four unread inputs (bits 1:0 of both AXI4-Lite addresses), now listed under [[allow]];
- drc, two npc.2 markers, at (2219.12, 792.75) and (521.26, 1059.29). Each lies where an and2_0 in orientation FS abuts another cell on its left, a buf_1 and an a21boi_0, so the fault belongs to the and2_0 and not to the pair that the ECO round now separates; the four of s1 are gone.

The same sign-off groups slack and electrical, run on the routed layout before the ECO round (-D layout=build/probe_route), passed setup and hold at every corner (hold at least 0.074 ns) and failed recovery (-0.155 ns) and slew (101 pins at ss, worst 2.77 ns) and capacitance (one pin). The ECO round therefore traded a clean setup for 59 fewer slew faults, because its buffers in a locked placement and their rerouted wires made new long nets.

=============================================  ============  ============  ============
figure (sign-off unless stated)                s1            routed, no    s2 (ECO)
                                                             ECO round
=============================================  ============  ============  ============
netlist                                        420ac5304f3e  e1f3f23a193c  e1f3f23a193c
setup func ss (ns)                             -0.238        met           -0.475
recovery func ss (ns)                          -0.105        -0.155        -0.150
hold, worst of all corners and modes (ns)      0.100         0.074         0.101
pins over the slew limit, func ss              202           101           42
pins over the capacitance limit, func ss       0             1             5
npc.2 markers                                  4             not judged    2
global-route overflow (tracks)                 6,552         6,460         6,460
=============================================  ============  ============  ============

The project's own checks on s2's layout and parasitics: clk_core spans 3.920 to 4.853 ns at ss with a skew of 0.933 ns, clk_tx reaches 4.176 ns and clk_cfg 3.975 ns, and the three means lie within 0.258 ns. The insertion delay and the clk_core skew fail. The hold check at the crossings and SRAM pins passes at every corner and mode (least 0.194 ns), hold buffers and delay cells take 1.08% of the standard-cell area, the four-state check passes on the RTL and the final netlist, and all eight chains shift.

The next work follows from these. The ECO round must repair slew without long new nets, or the routed layout's own repair must read the design limit; the explicit index decode in lag_correlator waits for the next change to the RTL; and the clock tree needs the branch that routing lengthened (0.6 ns over its estimate) found and buffered.

Unchecked in s1: the static IR drop and the power, which needed the final netlist.
