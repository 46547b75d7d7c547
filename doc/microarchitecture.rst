Tangier-OCA microarchitecture
=============================

The block is built from the units below, one module per file in ``rtl/``. Every unit on clk_core except the sequencer, the FIFO read side and the register interface has its own clock gate, enabled by the sequencer in the phases that use it.

Units
-----

=================  ==================  ===========================================================================
unit               domain              job
=================  ==================  ===========================================================================
ref_capture        clk_tx, clk_core    port registers on clk_tx, holding register and toggle to clk_core, phase
                                       detection, writes of the reference banks
fb_capture         clk_orx, clk_core   port registers on clk_orx, asynchronous FIFO of 8 entries into clk_core,
                                       writes of the feedback banks
align_sequencer    clk_core            phases, trigger, trigger phase, timeouts, abort, cycle counter, clock-gate
                                       enables, status
fft_engine         clk_core            address generation, butterfly, twiddle expansion, block exponent, spectrum
                                       bank routing
spectrum_product   clk_core            X conj(Y) on the butterfly's complex multiplier
peak_search        clk_core            largest M[k], neighbour read back
aclr_unit          clk_core            Hann window in stage 0 of the ACLR transform, band power sums
divider            clk_core            one shared sequential divider (parabolas, gain, NMSE, ACLR)
farrow_resampler   clk_core            cubic Lagrange resampler, sample reads from the capture banks
lag_correlator     clk_core            three-lag correlation, both parabolas, delay and its carry
ls_fit             clk_core            aligned feedback writes, fit sums, gain, NMSE sums
stream_out         clk_core            gain correction of the feedback, AXI4-Stream master with a skid buffer
cfg_regs           clk_cfg, clk_core   AXI4-Lite slave, registers, twiddle window, result registers
=================  ==================  ===========================================================================

Wrappers: ``sram_512x32`` and ``sram_256x32`` (one macro each, with the read-data registers and the scan-mode chip-select hold), ``clock_gate`` (sky130_fd_sc_hd__sdlclkp), ``clock_mux`` (scan clock select at a domain root), ``reset_sync`` (two stages, bypassed in scan_mode) and ``bit_sync`` (two-stage synchronizer).

Memory ports
------------

Internally chip select and write enable are active high. A unit presents a request from registers. The wrapper's read data is registered beside the macro, so a word appears on the wrapper's ``rdata`` two clk_core edges after the edge that launched the request. Every macro is clocked by the free-running clk_core. The top routes each macro port to one unit, selected by the sequencer's phase, so a unit that is not the owner in a phase has no effect on the macro.

=========================  ======================  =================================================
macro port                 phase                   owner
=========================  ======================  =================================================
ref banks, port 0          capture                 ref_capture (write)
                           fft_ref                 fft_engine (stage 0 read)
                           refine, align           farrow_resampler (read x)
                           stream                  stream_out (read x)
fb banks, port 0           capture                 fb_capture (write)
                           fft_fb                  fft_engine (stage 0 read)
                           refine, align           farrow_resampler (read y)
spectrum banks, both ports fft_ref, fft_fb,        fft_engine
                           product, inverse,
                           peak, aclr
spectrum banks 2 and 3     align                   ls_fit (port 0, write z)
                           stream                  stream_out (port 1, read z)
twiddle bank, port 1       every transform phase   fft_engine
twiddle bank, port 0       any                     cfg_regs (core side)
capture banks, port 1      never                   tied inactive
=========================  ======================  =================================================

Bank mapping
------------

Position i (0 to 1023) of a transform lies in spectrum bank parity(i) of its pair at word i >> 1, where parity is the XOR of the ten bits of i. The two positions of every radix-2 butterfly differ in one bit, so they always lie in different banks, and one butterfly reads one word from each bank through port 1 and writes one word to each through port 0 in every cycle. The reference spectrum and later the product and the correlation use banks 0 and 1, the feedback spectrum and later the aligned feedback and its spectrum use banks 2 and 3.

Phase control
-------------

The sequencer holds the phase and starts each unit with a one-cycle start pulse, and the unit answers with a one-cycle done pulse. A unit's clock gate opens in the cycle before its start and closes after its done. Results are held in the unit's registers while its clock is stopped.
