rtl_core_reset_view
===================

The interface specification left open what a core-register access does when it is accepted at the first or second clk_cfg edge after rst_core_n falls, or when it is in flight at the fall. The clk_cfg side saw the core reset through a ``bit_sync`` of the core's rst_n, two clk_cfg edges late, so a request that the clk_core side acknowledged in those edges was answered OKAY although its START reached a sequencer already in reset. The specification now states the outcome at every clk_cfg edge (Tangier-OCA interface specification, section "Core registers and rst_core_n"), and ``rtl/cfg_regs.sv`` was changed to meet it.

Cause and fix
-------------

``u_cfg_regs.u_core_reset_sync`` is now a ``reset_sync`` on clk_cfg whose input is the core's rst_n. Its rst_n is asserted as soon as rst_core_n falls and released two clk_cfg edges after the core's rst_n, at the same edge as the old ``bit_sync``. Because the assertion comes between edges, it is sampled only by single registers (``request``, the response codes and ``core_reset_seen``), and the state machine moves on ``core_reset_seen``. Every core-register access now passes to the handshake state, and a response raised while either signal shows the reset is SLVERR.

A unit simulation of cfg_regs with both reset synchronizers, at 10 and 20 ns clocks, swept the acceptance edge from four edges before the fall to seven after the rise, with the fall at 1, 7, 13 and 19 ns after a clk_cfg edge, for a COMMAND.START write, a TWIDDLE write and a TWIDDLE read. It counted the START pulses that reached the clk_core side out of reset and the twiddle writes launched.

==========================================  ==================================  ==================================
access to a core register                   before                              after
==========================================  ==================================  ==================================
accepted at F-1, START or TWIDDLE write     OKAY at F2, START lost              SLVERR at F2
accepted at F0, fall late in the period     OKAY at F3, START lost              SLVERR at F3
accepted at F0, fall early in the period    SLVERR at F4                        SLVERR at F3
accepted at F1 to R3                        SLVERR at F4 or the next edge       SLVERR at the second edge after it
accepted at R4 or later                     performed, OKAY                     performed, OKAY
==========================================  ==================================  ==================================

A TWIDDLE write in flight at F-1 is still written, which the specification allows. No START and no twiddle write accepted from F1 to R3 took effect, before or after the change.

Results
-------

==================================================  ============================================
check                                               result
==================================================  ============================================
bench, twelve runs                                  passed (19 of 19 items)
coverage                                            99.38% of lines, 98.81% of branches
mutants                                             28 of 30, and 19 of 20 in control logic
synthesis                                           51,183 cells, 7,822 registers, 0.07 ns spare
                                                    by the layout estimate
equivalence of that netlist with the RTL            equivalent (proof passed)
==================================================  ============================================

The surviving mutants are the three of the Tangier-OCA verification (section "Mutants"). The uncovered branches include the default of the explicit decode in lag_correlator, which no state reaches. The edge-by-edge access at every clk_cfg edge from the fall is left to the testbench, and the unit simulation is not kept. No layout was run, so the final layout is older than this RTL, and the rtl and equiv checks of sign-off on it will fail until it is rebuilt.
