Tangier-OCA interface specification
===================================

This document specifies what is seen at the ports and registers of ``tangier_oca``, fully enough to verify the block from them. The numeric rules behind the results are in the Tangier-OCA specification (section "Numeric formats").

Ports
-----

==============  ===  =====  ========  =====  ==============================================================
port            dir  width  clock     edge   function
==============  ===  =====  ========  =====  ==============================================================
clk_core        in   1                west   main clock, 92.16 MHz
clk_cfg         in   1                west   register clock, 46.08 MHz, half of clk_core
clk_scan        in   1                west   scan shift clock, 20 MHz
clk_tx          in   1                north  reference sample clock, 61.44 MHz, 2:3 of clk_core
clk_orx         in   1                south  feedback sample clock, 61.44 MHz nominal, asynchronous
rst_core_n      in   1                west   clk_core domain reset, active low
rst_tx_n        in   1                west   clk_tx domain reset, active low
rst_cfg_n       in   1                west   clk_cfg domain reset, active low
rst_orx_n       in   1                west   clk_orx domain reset, active low
trigger         in   1      clk_core  west   starts an alignment on a rising edge
irq             out  1      clk_cfg   west   interrupt, active high level
ref_valid       in   1      clk_tx    north  reference sample valid
ref_i, ref_q    in   16     clk_tx    north  reference sample, two's complement
fb_valid        in   1      clk_orx   south  feedback sample valid
fb_i, fb_q      in   14     clk_orx   south  feedback sample, two's complement
m_axis_tdata    out  64     clk_core  east   aligned pair
m_axis_tvalid   out  1      clk_core  east   stream valid
m_axis_tlast    out  1      clk_core  east   last pair of the span
m_axis_tready   in   1      clk_core  east   stream ready
s_axil_awaddr   in   12     clk_cfg   west   write address
s_axil_awvalid  in   1      clk_cfg   west
s_axil_awready  out  1      clk_cfg   west
s_axil_wdata    in   32     clk_cfg   west
s_axil_wstrb    in   4      clk_cfg   west
s_axil_wvalid   in   1      clk_cfg   west
s_axil_wready   out  1      clk_cfg   west
s_axil_bresp    out  2      clk_cfg   west
s_axil_bvalid   out  1      clk_cfg   west
s_axil_bready   in   1      clk_cfg   west
s_axil_araddr   in   12     clk_cfg   west   read address
s_axil_arvalid  in   1      clk_cfg   west
s_axil_arready  out  1      clk_cfg   west
s_axil_rdata    out  32     clk_cfg   west
s_axil_rresp    out  2      clk_cfg   west
s_axil_rvalid   out  1      clk_cfg   west
s_axil_rready   in   1      clk_cfg   west
scan_mode       in   1      static    west   selects clk_scan in every domain, bypasses reset synchronizers
scan_en         in   1      clk_scan  west   scan shift enable
scan_in         in   8      clk_scan  west   chain inputs
scan_out        out  8      clk_scan  west   chain outputs, tied low in the RTL
==============  ===  =====  ========  =====  ==============================================================

The AXI4-Lite ports ignore awprot and arprot, which are not provided. In functional use scan_mode and scan_en are held low.

Port timing
~~~~~~~~~~~

Budgets count from the mean clock arrival at the registers of each port, and apply in ``func``.

=========================================  =========================================  ========================
ports                                      input delay (min, max)                     output delay (min, max)
=========================================  =========================================  ========================
ref_valid, ref_i, ref_q                    0.0, 7.3 ns on clk_tx
fb_valid, fb_i, fb_q                       0.0, 6.5 ns on clk_orx
m_axis_tready                              0.0, 5.4 ns on clk_core
m_axis_tdata, m_axis_tvalid, m_axis_tlast                                             0.0, 5.4 ns on clk_core
s_axil_* inputs                            0.0, 8.7 ns on clk_cfg
s_axil_* outputs                                                                      0.0, 8.7 ns on clk_cfg
trigger                                    0.0, 5.4 ns on clk_core
irq                                                                                   0.0, 10.85 ns on clk_cfg
reset inputs                               0.0, 5.4 ns on their clock (release only)
scan_en, scan_in                           0.0, 10.0 ns on clk_scan
scan_out                                                                              0.0, 10.0 ns on clk_scan
=========================================  =========================================  ========================

The trigger comes from the chip's timing controller on clk_core and takes the stream's budget. irq goes to the interrupt controller, which synchronizes it, so half the clk_cfg period is allowed. The scan budgets are a fifth of the 50 ns shift period at each end. Every input is driven by sky130_fd_sc_hd__buf_4 and every output carries 10 fF.

Trigger and capture
-------------------

An alignment starts on a rising edge of ``trigger``, seen by its port register at clk_core edge E, or on a write of 1 to COMMAND.START. It is accepted only when CTRL.ENABLE is 1 (for the trigger port), no alignment is running and no domain is in reset. Otherwise it is refused: nothing starts and IRQ_STATUS.REFUSED is set. A write of START acts, for its phase and every capture rule, as a trigger seen at edge E, the third clk_core edge after the clk_cfg edge that accepts the write (the coincident edge not counted).

The reference side receives every sample. The sample presented at clk_tx edge j is received by the clk_core side at the first clk_core edge that comes strictly after clk_tx edge j + 1 (coincident edges do not count). The trigger phase p is E modulo 3, counted so that p = 0 at a clk_core edge that coincides with a clk_tx edge. The first reference sample written is the latest one received by clk_core edge E + 3, which is the sample of the clk_tx edge at E, E + 5.425 ns or E + 10.85 ns for p = 0, 1 and 2. Its write request is launched at clk_core edge E + 4 and reaches the macro at edge E + 5, for every phase. STATUS.PHASE reports p, and the delay result is corrected by p/3 of a sample.

The feedback side reads its FIFO continuously on clk_core and discards every word while no capture is open. The first feedback sample written is the first word read from the FIFO at a clk_core edge after E + 3. A sample whose clk_orx edge lies at time t is read at the second clk_core edge after the first one that comes strictly after t + T_orx, where T_orx is the clk_orx period. Its clk_orx edge therefore lies more than T_orx + 2 T_core and at most T_orx + 3 T_core before the clk_core edge that reads it (38.0 to 48.8 ns, or 2.33 to 3.0 clk_orx periods, at the nominal rate), and the first sample written is the first one whose clk_orx edge lies no more than T_orx + 3 T_core before clk_core edge E + 4. These figures hold in simulation. In silicon the first synchronizer stage can take one more clk_core period, so the feedback start is known to about one clk_orx cycle.

Every sample of both captures must have its valid bit high. A capture that contains a sample with valid low ends the alignment with error code 3 once both captures are complete. A capture that is not complete 2,048 clk_core cycles after E ends it with error code 4 (the sample clock stopped), and ALIGN_CYCLES reads 2,048. A capture whose last sample is received (reference) or read from the FIFO (feedback) within two clk_core cycles of that limit may end either way. A reset of clk_tx or clk_orx during the capture ends it at once with error code 2. A FIFO that fills while a capture is open ends it with error code 5. So does a FIFO that holds more than one word when the capture would open, which only a clk_orx faster than clk_core can cause, and the capture then writes no feedback word.

Registers REF_FIRST and FB_FIRST hold the first word written to each capture bank, so that a test can find which samples were captured.

Stream
------

After the gain phase the block sends one beat for each pair of the span, in increasing sample order, and holds tlast high on the last beat.

=====  ================================
bits   field
=====  ================================
15:0   x_re (reference I)
31:16  x_im (reference Q)
47:32  w_re (gain-corrected feedback I)
63:48  w_im (gain-corrected feedback Q)
=====  ================================

Beats follow the AXI4-Stream rules: once tvalid is high, tdata and tlast hold until a cycle with tready high. The stream waits for tready without limit, and the alignment finishes only after the last beat. While rst_core_n is active, tvalid is low.

m_axis_tdata and m_axis_tlast are registers of the stream unit, whose clock runs only in the stream phase and around a clk_core reset. They hold their values from the eighth clk_core edge after the last beat of an alignment, and from the eighth clk_core edge after rst_core_n rises, until the stream phase of the next alignment.

Register map
------------

Byte addresses, 32-bit registers. Bits 1:0 of s_axil_awaddr and s_axil_araddr are ignored, so an access reaches the register whose word holds the addressed byte. Reads of write-only bits and of bits that the map does not name return 0. Writes to read-only registers are ignored and answered OKAY. An address outside this map is answered SLVERR for reads and writes. The registers marked core live in the clk_core domain, so an access to them during rst_core_n, and for a few clk_cfg cycles after it, is answered SLVERR (section "Core registers and rst_core_n").

======  ============  ======  ====  ==========================================================================================
offset  name          access  dom.  contents
======  ============  ======  ====  ==========================================================================================
0x000   ID            RO      cfg   31:16 DESIGN 0x0CA1, 15:8 BASE_REVISION 0x00, 7:0 METAL_REVISION 0x01
0x004   CTRL          RW      cfg   0 ENABLE (trigger port accepted), 1 IRQ_DONE_EN, 2 IRQ_ERROR_EN, 3 IRQ_REFUSED_EN; reset 0
0x008   COMMAND       WO      core  0 START (software start)
0x00C   STATUS        RO      core  0 BUSY, 1 DONE, 2 ERROR, 7:4 ERROR_CODE, 9:8 PHASE
0x010   IRQ_STATUS    RW1C    cfg   0 DONE, 1 ERROR, 2 REFUSED; reset 0
0x020   DELAY         RO      core  refined delay, signed Q16.16, phase-corrected
0x024   DELAY_COARSE  RO      core  tau_1, signed Q16.16, before the correction
0x028   PEAK_INDEX    RO      core  9:0 k*
0x02C   GAIN          RO      core  15:0 g_re, 31:16 g_im, signed Q4.12
0x030   PAIR_COUNT    RO      core  pairs in the span (0 after an error before the align phase)
0x034   NMSE          RO      core  unsigned Q8.24
0x038   ACLR_LOWER    RO      core  unsigned Q8.24
0x03C   ACLR_UPPER    RO      core  unsigned Q8.24
0x040   ALIGN_CYCLES  RO      core  clk_core cycles from E to done (or to the error)
0x044   EXPONENTS     RO      core  3:0 fft_ref, 7:4 fft_fb, 11:8 inverse, 15:12 aclr
0x048   REF_FIRST     RO      core  first word written to the reference bank
0x04C   FB_FIRST      RO      core  first word written to the feedback bank
0x400   TWIDDLE[k]    RW      core  k = 0 to 255, at 0x400 + 4k; 15:0 c_k, 31:16 s_k
======  ============  ======  ====  ==========================================================================================

ID reads 0x0CA1_0001 in this release. DESIGN and BASE_REVISION are constants of the RTL. Each bit of METAL_REVISION comes from a tie cell of its own, which offers both levels, so that a change of the metal layers alone can give a revision of the layout a new value that firmware can tell apart from the base layers.

STATUS.DONE, STATUS.ERROR and ERROR_CODE are cleared when an alignment starts. DONE is set when it ends without an error and ERROR when it ends with one. IRQ_STATUS.DONE or IRQ_STATUS.ERROR is set at the second clk_cfg edge after the clk_core edge that sets DONE or ERROR, and IRQ_STATUS.REFUSED at the second clk_cfg edge after clk_core edge E + 1 of a refused trigger or START (a coincident edge not counted). ERROR_CODE holds 0 (none), 1 (lag out of range), 2 (capture-side reset), 3 (invalid sample), 4 (capture timeout) or 5 (FIFO full). Result registers keep the values of the last alignment until the next one writes them, and all clear to 0 on rst_core_n. An alignment that ends with an error leaves every result it has not reached, REF_FIRST and FB_FIRST included, at 0. EXPONENTS is written once, when the alignment ends, with the nibbles of the transforms that it ran and 0 in the others. irq is high while any bit of IRQ_STATUS is set together with its enable in CTRL. It comes from a clk_cfg register and changes at the clk_cfg edge at which IRQ_STATUS or CTRL changes.

Requests that meet
~~~~~~~~~~~~~~~~~~

=============================================  ==============================================================
case                                           outcome
=============================================  ==============================================================
write and read arrive in the same cycle        the write is taken first, then the read
write to TWIDDLE while BUSY                    answered SLVERR, the table is unchanged
read of TWIDDLE while BUSY                     performed, answered OKAY
read of a result register while BUSY           returns the previous alignment's value or, once the phase that
                                               writes it has passed, the new one, never a mixture
START or trigger while BUSY                    refused, IRQ_STATUS.REFUSED set, the running alignment goes on
trigger and START with the same E              one alignment starts, with the phase of E, and no refusal is
                                               recorded
trigger while any domain is in reset           refused; a refusal during rst_cfg_n, during rst_core_n or at the
                                               first three clk_core edges after rst_core_n rises is not
                                               recorded (a trigger high at the third is seen there as a
                                               rising edge)
trigger and CTRL write                         a trigger seen at edge E uses ENABLE as written by the last
                                               CTRL write accepted at E or earlier
IRQ_STATUS write in the cycle that sets a bit  the bit stays set
stream tready low                              the alignment waits; the ACLR phase starts after the last beat
=============================================  ==============================================================

AXI4-Lite
~~~~~~~~~

The slave handles one transaction at a time. A write is accepted when both awvalid and wvalid are high: awready and wready rise together for one cycle. wstrb selects the bytes written, in registers and in the twiddle table. bvalid and rvalid hold until bready and rready. The response is OKAY (0) or SLVERR (2).

Resets
------

All clocks must run while a reset is asserted. Each reset must stay low for at least its minimum length, which covers its own synchronizer (two cycles), the synchronized assertion of the second reset (two more), the two edges for which the clock gates are held open, and the synchronizers through which the other side of each crossing learns of it (two cycles of the other clock).

==========  ==================  ====================================================================================
reset       minimum length      what it does alone
==========  ==================  ====================================================================================
rst_core_n  16 clk_core cycles  stops a running alignment without an error, clears STATUS and every result register,
                                clears both sides of the feedback FIFO, drops tvalid, and makes the register
                                interface answer SLVERR to core registers, including a request in flight
rst_cfg_n   16 clk_cfg cycles   clears CTRL and IRQ_STATUS, drops irq and every AXI4-Lite handshake, and ends any
                                transaction in flight with no response (a write so ended may have been
                                performed, and a TWIDDLE word is then unchanged or written whole); a running
                                alignment goes on and its results can be read afterwards
rst_tx_n    16 clk_tx cycles    clears the reference port registers and both sides of the reference crossing;
                                a capture in progress ends with error code 2
rst_orx_n   16 clk_orx cycles   clears the feedback port registers and both sides of the feedback FIFO; a capture in
                                progress ends with error code 2
==========  ==================  ====================================================================================

No port accepts a transfer while the logic behind it is in reset. The AXI4-Lite slave holds awready, wready and arready low from the assertion of rst_cfg_n until the synchronously asserted reset of its domain releases, so the first of them rises at the fifth clk_cfg edge after rst_cfg_n rises. A trigger or START is refused until the synchronizers of every reset have released, at most 14 clk_core cycles after the last reset rises. A request presented in the first cycle after a reset ends is held by the master and accepted then. Samples on the reference and feedback ports are ignored while their domain is in reset, a trigger is refused while any domain is in reset, and the stream holds tvalid low while clk_core is in reset.

Core registers and rst_core_n
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The register interface sees rst_core_n through a reset synchronizer on clk_cfg, which is asserted as soon as rst_core_n falls and is released at the second clk_cfg edge after the clk_core reset synchronizer releases. The clk_cfg edges are counted from the fall (F1 is the first edge after it, F2 the second) and from the rise (R1, R2 and so on), and an edge that coincides with the fall or the rise is not counted. An access is accepted at the edge at which its handshake completes (awvalid, awready, wvalid and wready high, or arvalid and arready high), and it is answered at the first edge at which bvalid or rvalid is high.

===============================================  ===========================================================
access to a core register                        outcome
===============================================  ===========================================================
accepted before F1 and answered at F1 or before  performed, answered as in normal operation
accepted before F1 and not answered by F1        answered SLVERR at F2 or F3
accepted at any edge from F1 to R3               answered SLVERR at the second edge after it, not performed
accepted at R4 or later                          performed, answered as in normal operation
===============================================  ===========================================================

An access accepted from F1 to R3 has no effect. A write that is in flight at the fall, accepted before F1 and not answered by F1, may have been performed before the reset reached the clk_core logic. Such a TWIDDLE write leaves the addressed word either unchanged or written whole, and no other word changes. Such a START may have been taken or refused as in normal operation, with IRQ_STATUS.REFUSED set for a refusal, and the reset then stops any alignment that it began. A twiddle write answered OKAY has been performed.

The edges above hold in simulation. In silicon a fall of rst_core_n shortly before a clk_cfg edge may be seen one edge later, as if it had come after that edge.

Workload figure
---------------

The testbench's workload run prints ``FIGURE alignment_cycles N``, where N is ALIGN_CYCLES of a complete alignment with tready held high.
