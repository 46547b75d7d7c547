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
