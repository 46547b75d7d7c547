Design review
=============

The implementation plan was reviewed before design work by readers who had no part in it and who worked concrete cases through it. Each fault below has a failing case, and the plan was corrected before the RTL was written. No requirement was eased. A second round of cases was read against the plan and the requirements after the first, and its three cases (S1 to S3) are handled the same way.

===  ========  =============================================================  ===========================================================================================================  ===========================================
id   severity  failing case                                                   fix                                                                                                          covered by
===  ========  =============================================================  ===========================================================================================================  ===========================================
R1   serious   Output n of the resampler needs feedback n+D-1 to n+D+2. At    A valid span of n_first to n_last (1,021 - abs(D) pairs or                                                   testbench runs lags_small and lags_large
               D = 40 the pairs from about 982 on read wrapped feedback, the  so) for the correlation, fit, NMSE and stream, tlast on its
               gain is 4% low and NMSE floors near -11 dB.                    last pair, PAIR_COUNT, and an accepted lag of -128 to 128
                                                                              with error code 1 outside it.
R2   serious   Without a window the ACLR transform leaks about -35 dBc into   Hann window in stage 0 from the twiddle's real part, zero                                                    testbench run aclr (mu near 0 and near 0.5)
               the adjacent band, above the ratio to be measured. The cubic   outside the span, and the Farrow bound stated in the
               Farrow droops up to 3 dB there at mu = 0.5.                    specification.
R3   serious   A gated FIFO read side fills with old words between captures   The read side runs on the free clk_core and discards words testbench run idle_gap
               and writes them to feedback addresses 0 to 7 at the next       while no capture is open, and the feedback start latency is
               trigger.                                                       stated.
R4   serious   rst_tx_n alone in mid-capture clears the holding register at   Each reset reaches both sides of each crossing through a testbench runs reset_capture, reset_core,
               an arbitrary time and the status still reads done. A write     reset_sync on each clock, a capture-side reset ends the                                                      reset_cfg, reset_all
               accepted just after rst_core_n releases is dropped with        alignment with error code 2, a trigger during any reset is
               OKAY.                                                          refused, SLVERR for core registers during rst_core_n, and
                                                                              SRAM-pin registers are reset synchronously.
R5   serious   rst_orx_n alone clears the FIFO write pointer while the read   Both pointer sets are cleared by either reset, each through                                                  testbench runs reset_capture and reset_core
               pointer stays, so a false count passes and up to 10 stale      its own reset_sync, the reader released last, and the
               words are written.                                             capture reported failed.
R6   serious   clk_core insertion from a west pin over a 4.3 mm trunk and     All macros in the western 2.9 mm, every clk_core sink within the clock-tree script at ss, per domain
               fixed stages reaches 3.9 to 5.4 ns, above 3.5 ns.              about 3.5 mm (x plus y) of the pin, a placement blockage at                                                  (first clock tree)
                                                                              the east end, a planned trunk, and clk_tx and clk_cfg padded
                                                                              to clk_core's latency.
R7   minor     With two butterflies the inverse and ACLR transforms ran at    A four-bank mapping of the product and the aligned feedback.                                                 not reached: BUTTERFLIES = 1 is implemented
               one butterfly's rate.                                                                                                                                                       (see the specification, "Cell count")
R8   minor     Some used SRAM pins faced the core boundary, and the port 1    Orientation rule, a core-to-die margin on the north and south the floorplan check in CI
               ties on flush edges had no room.                               edges, spectrum banks kept off the east edge.
R9   minor     Separate multipliers per unit needed about 44 16x16            Multipliers shared between units whose phases differ.                                                        cell count by unit at the first synthesis
               multipliers, which do not fit the cell estimate.
R10  minor     The first reference sample lies 0, 5.425 or 10.85 ns after     The trigger phase is latched and the delay corrected by p/3. testbench run phases
               the trigger by clk_tx phase, which a fixed latency does not
               remove.
R11  minor     A peak search during the last inverse stage keeps the wrong    The neighbours k-1 and k+1 (modulo 1,024) are read back from                                                 testbench run lags_small (D = 0 and -1)
               neighbour at D = 0 or -1.                                      the bank after the inverse.
R12  minor     A true delay of 40.97 is refined to 41.02 and a fraction in    The refined delay is signed and carries into D, and the range                                                testbench run lags_small (40.97, fractions
               [0, 1) wraps it to 40.02.                                      is checked after the carry.                                                                                  near 0 and 1)
S1   serious   rst_cfg_n alone, asserted just before a clk_core edge during   Registers that feed another reset's logic, and SRAM-pin                                                      testbench runs reset_cfg and reset_capture
               a twiddle write, clears crossing registers between edges, so   registers, are cleared synchronously by a reset whose
               clk_core can take a torn address with the write enable still   assertion is synchronized too, and those cycles are in the
               set.                                                           minimum reset lengths.
S2   serious   A gap in fb_valid at sample 500 shifts the later samples by    Every captured sample must be valid, and a gap (the first                                                    testbench run reset_capture (valid gaps)
               one, so the lag differs between the two halves and the         sample included) ends the alignment with error code 3.
               results are wrong with status done.
S3   serious   rst_core_n during the product phase closes the unit clock      Every unit clock gate is held open during the clk_core reset testbench run reset_core (reset in the product
               gates, so the synchronously reset SRAM-pin registers keep a    and two edges after it, and macro ports are routed by phase,                                                 phase, then an exact alignment)
               live write request into the next alignment.                    never by OR of idle requests.
===  ========  =============================================================  ===========================================================================================================  ===========================================

Findings from the first whole sign-off
--------------------------------------

The next round was read from the records of sign-off run s2 (the first whole run on the final layout), its constraints and its layout picture. Each finding below has the case that fails, the fix and the test or run that closes it, or the reason it stays open.

.. list-table::
   :header-rows: 1
   :widths: 5 8 35 30 22

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - C1
     - serious
     - lag_correlator writes ``m_value[square_count - 3]``, which is out of range at square_count 6 or 7, so synthesis writes m_value[0] and 32 registers differ from the RTL (s2, rtl check).
     - The index is decoded explicitly and square_count 6 and 7 write no register. A lint of the whole RTL (``make lint``, every warning of Verilator's -Wall) found no other out-of-range index or unintended width change, and each of its 25 waivers is explained in the microarchitecture.
     - ``make lint`` in CI and ``make lint-selftest``, which rejects the old index; equivalence and the rtl check of sign-off run s3, both passed.
   * - C2
     - serious
     - The interface specification answered SLVERR for core registers only from the third clk_cfg edge after rst_core_n falls, and a write accepted at the first or second edge was answered OKAY and lost.
     - The interface specification gives the outcome at every clk_cfg edge from the fall, and the register interface takes its view of the core reset from a reset_sync on clk_cfg, asserted at the fall, so every core-register access in flight at the fall or accepted from then to the third clk_cfg edge after the rise is answered SLVERR and, but for a write already performed, has no effect.
     - Testbench run reset_core: a TWIDDLE write, a TWIDDLE read and a START at every clk_cfg edge around rst_core_n (46 accesses, all pass, 38 fail without the fix); bench, coverage, mutants and equivalence rerun (``runs/rtl_core_reset_view.rst``).
   * - C3
     - serious
     - The floorplan puts clk_core sinks up to 3.3 mm east of the west pin. By the delay budget of the inverter trunk (port and mux 0.36 ns, trunk about 0.45 ns a millimetre, gate 0.36 ns, 1.0 to 1.3 ns below a gate copy) that span cannot give 3.5 ns at ss, and three trees reached 3.80 to 3.99 ns before routing.
     - A fourth attempt wrote the budget from the clock path of s2 and tried clustered gate copies, region buffers, closer repeaters and a smaller radius (3,300 um) at the tree stage, fourteen trees in all. Every clustered tree lowered the median branch and raised the latest one, and the tree of s2 on the smaller radius was kept. The floorplan of finding C5 then removed the routed detours, which took the latest sink from 4.824 to 4.139 ns (s4), but the trunk's length still sets about 3.8 ns at the tree stage. The later floorplan against the overflow, with a wider spectrum block and the placer aiming at 80% of the routing capacity, spread the logic further and took the latest clk_core sink to 4.253 ns (s5). The target stays listed with the best figure of each attempt.
     - ``runs/cts_clustered_gates.rst``, ``runs/route_channel_widths.rst``, ``runs/route_twiddle_gaps.rst``; the clock tree check of run s4 (clk_core 3.653 to 4.139 ns, clk_tx 3.780 ns, clk_cfg 3.665 ns at ss) and of run s5 (clk_core 3.764 to 4.253 ns, clk_tx 4.047 ns, clk_cfg 3.914 ns); closed by finding C11, whose tree meets 3.5 ns in release run s7.
   * - C4
     - serious
     - Routing lengthened one clk_core branch by about 0.6 ns over the tree stage's estimate and took the skew from 0.19 to 0.93 ns (s2).
     - The late branch was found on the routed layout: the upper nets of u_fit_clock_gate's second copy run round u_spec_bank1 and through the crowded channel beside u_ref_bank1 at 1.4 to 1.7 times their span. Length limits on the clock nets, the tree repair on routed wires, and padding balanced on global routes did not bring the skew under 0.6 ns. The channel west of the spectrum block was widened from 120 to 220 um and the one between its columns from 100 to 140 um, and the twiddle bank moved down in the west band. The routed clk_core spread is then within 0.10 ns of the tree stage's at both ends (3.635 to 3.892 ns at the tree stage, 3.561 to 3.986 ns on the flow's extraction after routing).
     - ``runs/route_channel_widths.rst``; the clock tree check of runs s4 and s5 (clk_core skew 0.486 and 0.489 ns at ss), closed.
   * - C5
     - serious
     - The final global route overflowed by 6,460 tracks, and detailed routing was started anyway.
     - The overflow lay at the channel between u_ref_bank1 and u_spec_bank1 and the gap above the twiddle bank. Soft blockages in every channel up to 130 um and a placement density of 0.32 both raised it (10,123 and 14,393 tracks against 6,205). The wider channels and the lower twiddle bank of finding C4 took it to 628 tracks before detailed routing, at the south mouth of the channel between the spectrum columns and at the west end of the gap under the twiddle bank. Six other floorplans judged at the tree stage's global route left 265 to 1,071 tracks. Nets traced through their buffers then showed that the gap under the twiddle bank carried the port 0 pins of both u_twiddle_bank and u_fb_bank1. The twiddle bank was mirrored so that its port 0 faces the wider gap above it, the channel between the spectrum columns went to 190 um, and the placer's routability mode aims at 80% of the capacity. Fifteen trials were judged at the tree stage's global route, and the overflow before detailed routing fell to 30 tracks (s5), one track over on each of 30 gcell edges, at macro edges round the middle strip's mouth and the gap above the twiddle bank. Five further floorplans, with the macro sides on the gcell grid or the spectrum rows further apart, gave 43 to 373 tracks at the tree stage against s5's 30, and probes of the router on s5's placement (more rounds, no timing weights, padding beside the hot gcells) left 27 to 37. Detailed routing closes with no router marker, and sign-off's routing and DRC checks judge the result.
     - ``runs/route_clock_detours.rst``, ``runs/route_channel_widths.rst``, ``runs/route_twiddle_gaps.rst`` (congestion maps), ``runs/route_macro_tiles.rst``; ``signoff/pending`` (global_route_overflow, 30 tracks), open.
   * - C6
     - minor
     - The clock balance counted the input of a bufbuf cell as a sink.
     - bufbuf cells are tree cells in the balance script.
     - A case on the tree-stage database: a leaf buffer swapped for bufbuf_8 gives 27 sinks below its parent net with the fix and 25 without it (``runs/cts_clustered_gates.rst``).
   * - C7
     - serious
     - Before the ECO round the routed layout of s2 had 101 pins over the 0.75 ns slew limit at ss, and the ECO round's buffers in a locked placement made new long nets (42 slew and 5 capacitance misses, setup -0.475 ns).
     - Slew and capacitance are repaired again after hold repair and after antenna repair on global routes, and the repair on routed wires extracts with the kit's maximum rules and cut resistances, as sign-off does at ss. The ECO round only sizes and swaps for setup, leaves hold at a margin just under zero and keeps a tenth of each slew limit in hand, since its own extraction reads slews up to 5% under sign-off's.
     - Sign-off's slack and electrical groups on the final layout: before the ECO round setup +0.047 ns, hold +0.097 ns and 4 pins over the slew limit (worst 0.919 ns), after it setup +0.040 ns, hold +0.097 ns and no pin over a limit (``runs/route_clock_detours.rst``); sign-off run s3 passed both groups.
   * - C8
     - serious
     - Recovery -0.150 ns at ss from rst_tx_n into u_ref_capture.u_core_reset_sync (s2): the bound of one clk_core period left nothing for the wire after the port's 5.4 ns input delay.
     - Each reset port's path into another domain's synchronizer is bounded at 5.4 ns plus the receiving period (16.25 ns into clk_core, 21.675 ns into clk_orx), as the constraints description states.
     - The slack group of sign-off run s3: recovery +0.418 ns at ss, the least from rst_core_n into u_fb_capture.u_read_reset_sync.
   * - C9
     - minor
     - Two npc.2 markers where an and2_0 in orientation FS abuts a cell on its left (s2).
     - and2_0 keeps one site clear on each side by placement padding and is left out of every repair after placement, and the ECO round's o21ai_0 spacing is removed.
     - The DRC check of sign-off run s3, which passed with no marker.
   * - C10
     - minor
     - Channel repair of the power grid left two VDD met5 straps off the chip grid's 180 um pitch beside the twiddle bank.
     - The grid script removes every met5 strap off the pitch with its met4 vias and its pin shape, and the floorplan check fails on a met5 strap off the pitch or short of the die.
     - ``make check-floorplan`` in CI; ``make checks-selftest`` (case check-floorplan-strap, a strap moved 10 um off the pitch, is rejected).

Findings after release 1.2
--------------------------

This round was read from the integration notes and the power grid of release run s5 against the kit's layer stack.

.. list-table::
   :header-rows: 1
   :widths: 5 8 35 30 22

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - P1
     - serious
     - The integration notes asked the chip to feed the met5 straps along their length from a grid above the block, but met5 is the kit's top metal and the block blocks every layer below it, so a chip can join the straps only at the die's west and east edges. Fed there, the 3.2 um straps of s5 dropped 2.57% on VDD and 3.02% on VSS, over the specification's 3% and with nothing left for the chip's own grid, while sign-off's check, which feeds each strap over its length, read 0.16% and 0.22%.
     - The met5 straps are widened to 9.6 um after the ECO round, which gives 1.38% and 1.58% with the edge feed, and the integration notes state the feed and what it leaves to the chip.
     - Sign-off's ir class with a feed point at each end of every met5 strap, 0.84% on VDD and 0.96% on VSS (sign-off's ir class with the edge feed points, on release 1.3's layout (run s6's database)); run record power_strap_width.

Findings after release 1.3
--------------------------

This round was read from the clock stage's branch report and the clock tree check of release run s6.

.. list-table::
   :header-rows: 1
   :widths: 5 8 35 30 22

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - C11
     - serious
     - The clk_core tree of release 1.3 copied each unit gate once for every tap and half of the core, placed the copies beside the trunk and let the tree builder make four to six levels below each. Its latest branch spent 1.74 ns below the gate, and balancing padded every branch up to the latest mean, so clk_core reached 4.261 ns at ss (run s6), clk_tx 4.052 ns and clk_cfg 3.918 ns, above the specification's 3.5 ns.
     - The tree is built to a stage budget (specification, section "Clock tree budget"): a sized clock mux, a clkinv_16 trunk with a site every 1,200 um, a branch inverter for each tap past the first site, tap cells of at most eight ribs, ribs of at most eight heads, and clusters of at most 16 sinks within 0.036 pF driven directly by a gate copy or a clkbuf_8. The early clusters are padded into a window of 0.15 ns below the latest, at the tree stage and again in the ECO round on the extracted wires, and clk_tx and clk_cfg follow.
     - ``runs/cts_stage_budget.rst`` (24 trees judged at the tree stage, seven routed); the clock tree check of release run s7, on sign-off's parasitics (clk_core 2.885 to 3.326 ns, skew 0.440 ns, clk_tx 3.056 ns, clk_cfg 2.947 ns at ss).

Findings after release 1.4
--------------------------

This round was read from the per-instance table of sign-off's power class of release run s7.

.. list-table::
   :header-rows: 1
   :widths: 5 8 35 30 22

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - P2
     - moderate
     - Release 1.4's clk_core tree put every gate copy at a leaf, so its trunk, tap cells, ribs, 1,180 pads and the gate copies' clock pins toggled every cycle: 26.4 of the clock group's 28.0 mW (run s7), for a block that the chip carries twice, while eight of the ten unit gates are enabled less than a fifth of the workload.
     - A clock power budget (specification, section "Clock power budget"): each gated rib is driven by a gate copy of its own, ribs and heads are inverters, and early parts of the tree are padded whole at a tap or a rib before any cluster is.
     - ``runs/cts_clock_power.rst`` (seven trees judged at the tree stage, two routed); sign-off's power class of release run s8 (clock group 12.35 mW, block 130.35 mW) and the clock tree check of s8.

Findings after release 1.5
--------------------------

This round read the records of release run s8 (the README, the run records of the release and of the clock power work, the open items, the integration notes, the specification and the layout picture) as a chip team reads a block before tape-out.

.. list-table::
   :header-rows: 1
   :widths: 5 8 35 30 22

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - E1
     - serious
     - A fault found after tape-out could not be fixed by a change of metal alone, since the layout of release 1.5 has no spare cells, and firmware could not tell a metal revision from the base layers, since the ID register's value 0x0CA1_0001 is folded into the read logic by synthesis.
     - 96 groups of spare cells, placed by cell density within 150 um of every cell and kept from RTL to GDS (specification, section "Spare cells"), and an ID register whose low byte, METAL_REVISION, comes from eight tie cells of their own (interface specification, section "Register map"). The RTL change is proved equal to release 1.5's RTL.
     - ``make rtl-equivalence`` against commit 87de74f (run record release_1_6); the locked testbench, which reads ID, on the RTL and on both netlists; the floorplan and scan shift checks with the spare flops off the chains; release run s9.
   * - E2
     - moderate
     - The views' load test passed on release 1.5's models while its path into the block missed hold by 0.787 ns in func and by 1.613 ns in shift at ss, because it asked only that the paths be timed, and its top clocked its registers straight from the clock ports, not at the block's insertion delay as the integration notes ask of the chip.
     - The test's top clocks its registers at the mean insertion that the notes' section "Clocks" gives the chip, times a register at every pin of each port group and fails on any negative setup or hold slack in either mode at any corner.
     - ``make views-load-test`` on release 1.5's six models (every path met) and on release run s9's; ``make selftest-load-test`` rejects a model whose hold arc at ref_valid is raised past its slack.

Findings after release 1.6
--------------------------

This round read the register interface's RTL against the reset rules of the specification (section "Resets") and of the interface specification (sections "Resets" and "Port timing"), at the asynchronous boundaries of each reset.

.. list-table::
   :header-rows: 1
   :widths: 5 8 35 30 22

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - A1
     - serious
     - rst_cfg_n alone falls between the clk_cfg edge that accepts a read of STATUS and the next, while a TWIDDLE write waits on the write channel. axi_state clears at once, but request, cleared two edges later, can still rise at the next edge while the request fields, which have no reset, load the waiting write, torn where the clear reaches their enable inside its setup window. clk_core then writes the twiddle bank with a word that no transfer carried.
     - The AXI4-Lite state machine is cleared on clock edges only and held idle from the first edge that sees rst_cfg_n until the synchronously asserted reset releases. Its readies, valids and responses are registers of their own, cleared at once and never read back (specification, section "Resets"; interface specification, section "Resets").
     - ``make reset-structure`` on the synthesized netlist in CI, and its self-test, which rejects the register interface as it stood; the locked testbench (bench, coverage and mutants); release run s10.
   * - A2
     - moderate
     - A CTRL write that clears IRQ_DONE_EN is accepted at the clk_cfg edge at which the end of an alignment sets IRQ_STATUS.DONE. irq, formed by logic from both registers, can pulse high between the edges, and the interrupt controller's synchronizer can take an interrupt that firmware had just disabled.
     - irq is a clk_cfg register cleared by rst_cfg_n, which takes the next values of IRQ_STATUS and of the enables and so changes at the edge at which they change (interface specification, section "Register map").
     - ``make reset-structure`` (irq from a register) and its self-test; the locked testbench.
   * - A3
     - moderate
     - rst_core_n alone falls while an alignment ends. The sequencer's done, error and refusal event registers are cleared two clk_core edges later but sample registers that clear at once, so a false event can set IRQ_STATUS. BUSY, which three registers of the twiddle write path sample at once, could split a write request the same way.
     - IRQ_STATUS takes no event while the register interface sees clk_core in reset, and BUSY is cleared by the synchronously asserted reset.
     - ``make reset-structure``, which found both on the first run of the check.

Findings after release 1.7
--------------------------

This round followed the clk_cfg view of the core reset, which is asserted between clock edges, to every register that it reaches, and read the feedback capture against the capture rules of the interface specification (section "Capture") at clock rates outside normal operation.

.. list-table::
   :header-rows: 1
   :widths: 5 8 35 30 22

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - A4
     - moderate
     - CTRL is 0x3 and IRQ_STATUS is clear when an alignment ends, and rst_core_n alone falls shortly before the clk_cfg edge that samples the done event. The reset view masks the event in the logic of IRQ_STATUS.DONE and, through a deeper cone, of irq. Where the mask reaches IRQ_STATUS.DONE before that edge and irq only after it, irq is high for one clk_cfg cycle while IRQ_STATUS reads 0, and firmware takes an interrupt with nothing set. The same view also reached bresp and rresp in two registers.
     - The mask is applied in core_events, a clk_cfg register that the reset settles to zero, and IRQ_STATUS and irq take the events from it. bresp and rresp come from one register. No value that a reset changes between clock edges reaches two registers that run on through it (specification, section "Resets").
     - ``make reset-structure``, which holds every reset port, register cleared at once and synchronizer stage to one such register, and its self-test, which rejects the register interface of release 1.7; the locked testbench; release run s11.
   * - A5
     - moderate
     - clk_orx runs faster than clk_core from 30 samples before a trigger, so the FIFO is full when the capture opens. Its first word was pushed before the trigger and is written to the feedback bank as the first sample, and FB_FIRST holds it while the alignment ends with error code 5. The locked testbench's reset_capture run met this once the register interface raised irq one clk_cfg edge later, which moved the run's later triggers against clk_orx.
     - A capture that would open with more than one word waiting, which normal operation never shows, does not open and ends as a full FIFO (interface specification, section "Trigger and capture").
     - The locked testbench's reset_capture run (clk_orx faster than clk_core at the trigger); release run s11.
