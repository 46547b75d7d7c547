Tangier-OCA timing constraints
==============================

The block is timed in two modes. In ``func`` the four functional clocks run and scan is held off. In ``shift`` the clock mux at the root of every domain selects clk_scan and the chains shift. Each mode has its own SDC in ``constraints/``, and both source ``tangier_oca_common.sdc`` for the port drive, the loads, the derates and the slew limit. Every port budget counts from the mean clock arrival at the registers of that port (``at_mean_arrival``, from the sign-off command's SDC procedures), so the files are read again once the clock tree is built.

==========  ============================  ===========================================  ===========================
mode        file                          clocks                                       case analysis
==========  ============================  ===========================================  ===========================
``func``    ``tangier_oca_func.sdc``      clk_core, clk_tx, clk_cfg, clk_orx           scan_mode = 0, scan_en = 0
``shift``   ``tangier_oca_shift.sdc``     clk_scan                                     scan_mode = 1, scan_en = 1
==========  ============================  ===========================================  ===========================

Clocks
------

The periods are those of the Tangier-OCA specification (section "Clocks"). Setup uncertainty is 3% of each period and hold uncertainty is 50 ps in both modes.

=========  ==========  =================  ================  ======
clock      period ns   setup uncertainty  hold uncertainty  mode
=========  ==========  =================  ================  ======
clk_core   10.850      0.3255             0.050             func
clk_tx     16.275      0.48825            0.050             func
clk_cfg    21.700      0.651              0.050             func
clk_orx    16.275      0.48825            0.050             func
clk_scan   50.000      1.5                0.050             shift
=========  ==========  =================  ================  ======

clk_core, clk_tx and clk_cfg are created with exact ratios and the same first edge, so every path between them is timed and no clock group is declared. The worst setup window from clk_tx to clk_core is 5.425 ns, and clk_cfg to clk_core and back have one clk_core period. clk_orx is asynchronous, and its only paths to and from clk_core are the exceptions listed below. Any other path between the two is timed as a synchronous path, and the crossing check of sign-off reports it.

In ``shift`` only clk_scan is created. It reaches every register through the four clock muxes, so the chains, the lockup latches and the bypassed reset synchronizers are timed as one domain.

Port drive and load
-------------------

Every input, clocks included, is driven by sky130_fd_sc_hd__buf_4 (pin X), and every output carries 10 fF, as the Tangier-OCA interface specification (section "Port timing") states. The 10 fF stand for one buf_4 input of the neighbouring block (2.4 fF in the ss_100C_1v60 Liberty) and about 50 um of met2 or met3 at 0.14 to 0.21 fF/um.

Port budgets
------------

The budgets below are the external delays. The internal time is what is left for the path inside the block at the slow corner, which is the period less the budget and the setup uncertainty. Every minimum is 0.0 ns, so a port may change at the mean clock arrival and the hold check at each port register is kept.

=========================================  ========  ========  =========  ===========  ===========================
ports                                      clock     input ns  output ns  internal ns  origin
=========================================  ========  ========  =========  ===========  ===========================
ref_valid, ref_i, ref_q                    clk_tx    7.3                  8.487        the specification's limit
fb_valid, fb_i, fb_q                       clk_orx   6.5                  9.287        the specification's limit
m_axis_tready                              clk_core  5.4                  5.125        the specification's limit
m_axis_tdata, m_axis_tvalid, m_axis_tlast  clk_core            5.4        5.125        the specification's limit
s_axil_* inputs and outputs                clk_cfg   8.7       8.7        12.349       the specification's limit
trigger                                    clk_core  5.4                  5.125        the stream's budget
irq                                        clk_cfg             10.85      10.199       half the clk_cfg period
rst_core_n                                 clk_core  5.4                  5.125        release only
rst_tx_n                                   clk_tx    5.4                  10.387       release only
rst_cfg_n                                  clk_cfg   5.4                  15.649       release only
rst_orx_n                                  clk_orx   5.4                  10.387       release only
scan_in, scan_en                           clk_scan  10.0                 38.5         a fifth of the shift period
scan_out                                   clk_scan            10.0       38.5         a fifth of the shift period
=========================================  ========  ========  =========  ===========  ===========================

The trigger comes from the chip's timing controller on clk_core and is given the budget of the stream port. irq goes to the interrupt controller, which synchronizes it, so it may take half of the clk_cfg period. A reset is asserted asynchronously, so only its release is timed, as a recovery check at both stages of its own domain's synchronizer. The scan budgets leave four fifths of the 50 ns shift period inside the block.

In ``shift`` every functional input and output is also given 10 ns on clk_scan, because the tester drives and strobes all pins on that clock while the chains shift. In ``func`` the scan ports keep the scan budget on clk_core so that no port is left without a delay. scan_in then reaches no register, since scan_en holds every scan mux on its functional input, and scan_out is held low, because an and gate that scan_mode opens stands in front of every scan_out port.

Derates
-------

Cell and net delays are derated by 5% early and late (0.95 and 1.05) at every corner. The SRAM macros have a typical view only, which is used at every corner, so their cell delays are derated by 10% (0.90 and 1.10) on the library cells sky130_sram_2kbyte_1rw1r_32x512_8 and sky130_sram_1kbyte_1rw1r_32x256_8.

Data slew
---------

Every pin of the design is held to a transition of 0.75 ns (``set_max_transition`` on the design), which is half the limit of the sky130_fd_sc_hd cells themselves. The limit is set on the design because the router's repairs read a limit on the design but not one set on the data paths of the clocks, and a first routed layout with the limit on the clocks alone left 202 pins above it at ss. The clock trees are built to about 0.16 ns at the registers, well inside the limit, and sign-off's own clock-pin slew limit applies to them as well.

The SRAM views need it most. The kit's Liberty of both macros sets a transition limit of 0.04 ns on addr0, wmask0 and addr1, which no standard cell meets at any load. The flow and synthesis read run-time copies under ``build/`` that ``scripts/sram_liberty.py`` writes without that attribute, and the copies then leave these pins with no limit of their own, so the SDC limit is the one that holds. Sign-off reads the kit's views and holds these pins to the SDC limit where they are listed as macro pins (``u_*.u_sram/addr0``, ``addr1`` and ``wmask0`` of all nine macros).

The figure follows from the kit's ss_100C_1v60 Liberty. A buf_4 that drives one macro pin (6.9 fF) over about 100 um of wire (some 24 fF in total) gives 0.13 ns, and a buf_4 reaches 0.75 ns only at about 170 fF, so the limit binds only on long or heavily loaded nets, which repair buffers anyway. The setup (0.103 ns) and hold (-0.056 ns) of the macro pins are flat over the range that the view is characterized for, so the timer extrapolates them without a trend.

Exceptions
----------

Each exception stands in the SDC with its reason directly above it. No path inside one clock domain has an exception, and no clock group or blanket false path is used.

=============================================  ===========================  ===========================  ============================
paths                                          from                         to                           constraint
=============================================  ===========================  ===========================  ============================
feedback FIFO write pointer (Gray)             clk_orx                      clk_core synchronizer        max 10.85 ns, no hold check
feedback FIFO read pointer (Gray)              clk_core                     clk_orx synchronizer         max 10.85 ns, no hold check
feedback FIFO overflow toggle                  clk_orx                      clk_core synchronizer        max 10.85 ns, no hold check
feedback FIFO data words                       clk_orx                      clk_core registers           max 10.85 ns, no hold check
raw resets into another domain's synchronizer  reset port                   both synchronizer stages     max 16.25 or 21.675 ns, no hold
synchronized write-side reset                  clk_orx                      clk_core synchronizer        max 10.85 ns, no hold check
=============================================  ===========================  ===========================  ============================

The maximum delays are set with ``-ignore_clock_latency``, so they bound the wire and gate delay between the two registers whatever the trees add. The bound of 10.85 ns is one clk_core period, the shorter of the two periods. A Gray pointer must reach its synchronizer within one period of the clock that launches it, so that at most one bit is in flight when it is sampled. A data word is read at least two clk_core edges after the write pointer that announces it is captured, so one clk_core period leaves more than a period of margin. A reset port is asserted at once and released through two stages that accept any phase, so its release must reach another domain's synchronizer within one period of that domain after the port's latest arrival. The bound is therefore the port's 5.4 ns input delay plus the receiving period: 16.25 ns into the clk_core synchronizers (from rst_tx_n, rst_cfg_n and rst_orx_n) and 21.675 ns into the clk_orx one (from rst_core_n). A bound of one period alone, as first written, left nothing for the wire once the input delay had used 5.4 ns of it, and rst_tx_n missed its recovery check by 0.150 ns at ss in sign-off run s2 on the nine buffers that carry it from the west edge to the reference capture in the north.
