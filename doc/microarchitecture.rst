Tangier-OCA microarchitecture
=============================

The block is built from the units below, one module per file in ``rtl/``. Every unit on clk_core except the sequencer, the FIFO read side and the register interface has its own clock gate, enabled by the sequencer in the phases that use it.

Units
-----

================  =================  ==========================================================================
unit              domain             job
================  =================  ==========================================================================
ref_capture       clk_tx, clk_core   port registers on clk_tx, holding register and toggle to clk_core, phase
                                     detection, writes of the reference banks
fb_capture        clk_orx, clk_core  port registers on clk_orx, asynchronous FIFO of 8 entries into clk_core,
                                     writes of the feedback banks
align_sequencer   clk_core           phases, trigger, trigger phase, timeouts, abort, cycle counter, clock-gate
                                     enables, status
fft_engine        clk_core           address generation, butterfly, twiddle expansion, block exponent, spectrum
                                     bank routing
spectrum_product  clk_core           X conj(Y) on the butterfly's complex multiplier
peak_search       clk_core           largest M[k], neighbour read back
aclr_unit         clk_core           Hann window in stage 0 of the ACLR transform, band power sums
divider           clk_core           one shared sequential divider (parabolas, gain, NMSE, ACLR)
farrow_resampler  clk_core           cubic Lagrange resampler, sample reads from the capture banks
lag_correlator    clk_core           three-lag correlation, both parabolas, delay and its carry
ls_fit            clk_core           aligned feedback writes, fit sums, gain, NMSE sums
stream_out        clk_core           gain correction of the feedback, AXI4-Stream master with a skid buffer
cfg_regs          clk_cfg, clk_core  AXI4-Lite slave, registers, twiddle window, result registers
================  =================  ==========================================================================

Wrappers: ``sram_512x32`` and ``sram_256x32`` (one macro each, with the read-data registers and the scan-mode chip-select hold), ``clock_gate`` (sky130_fd_sc_hd__sdlclkp), ``clock_mux`` (scan clock select at a domain root), ``reset_sync`` (two stages, bypassed in scan_mode) and ``bit_sync`` (two-stage synchronizer).

Memory ports
------------

Internally chip select and write enable are active high. A unit presents a request from registers. The wrapper's read data is registered beside the macro, so a word appears on the wrapper's ``rdata`` two clk_core edges after the edge that launched the request. Every macro is clocked by the free-running clk_core. The top routes each macro port to one unit, selected by the sequencer's phase, so a unit that is not the owner in a phase has no effect on the macro.

===========================================  =====================  ===========================
macro port                                   phase                  owner
===========================================  =====================  ===========================
ref banks, port 0                            capture                ref_capture (write)
                                             fft_ref                fft_engine (stage 0 read)
                                             refine, align          farrow_resampler (read x)
                                             stream                 stream_out (read x)
fb banks, port 0                             capture                fb_capture (write)
                                             fft_fb                 fft_engine (stage 0 read)
                                             refine, align          farrow_resampler (read y)
spectrum banks, both ports fft_ref, fft_fb,                         fft_engine
                                             product, inverse,
                                             peak, aclr
spectrum banks 2 and 3                       align                  ls_fit (port 0, write z)
                                             stream                 stream_out (port 1, read z)
twiddle bank, port 1                         every transform phase  fft_engine
twiddle bank, port 0                         any                    cfg_regs (core side)
capture banks, port 1                        never                  tied inactive
===========================================  =====================  ===========================

Bank mapping
------------

Position i (0 to 1023) of a transform lies in spectrum bank parity(i) of its pair at word i >> 1, where parity is the XOR of the ten bits of i. The two positions of every radix-2 butterfly differ in one bit, so they always lie in different banks, and one butterfly reads one word from each bank through port 1 and writes one word to each through port 0 in every cycle. The reference spectrum and later the product and the correlation use banks 0 and 1, the feedback spectrum and later the aligned feedback and its spectrum use banks 2 and 3.

Phase control
-------------

The sequencer holds the phase and starts each unit with a one-cycle start pulse, and the unit answers with a one-cycle done pulse. A unit's clock gate opens in the cycle before its start and closes after its done. Results are held in the unit's registers while its clock is stopped.

Alignment back end
------------------

The back end turns the first parabola into the refined delay, writes the aligned feedback, fits the gain and streams the aligned pairs. It is built from six units: ``lag_correlator``, ``farrow_resampler``, ``ls_fit``, ``stream_out``, ``multiplier_array`` and ``divider``. The resampler produces one sample per cycle for n = 0 to 1023 in increasing order, and the unit that consumes the samples in a phase takes every one of them without back-pressure.

Phases
~~~~~~

Units that are started in the same phase receive their start pulses in the same cycle. The phase ends on the done of the unit named below, and any other done in that phase comes earlier or in the same cycle. The cycle counts run from start to done and were measured in the unit testbench.

========  ================================  ==============  ===========================  ==============  ==============
phase     units started                     phase ends on   multiplier lanes             divider client  cycles
========  ================================  ==============  ===========================  ==============  ==============
parabola  lag_correlator                    lag_correlator  none                         lag_correlator  39
refine    farrow_resampler, lag_correlator  lag_correlator  0 to 11 from lag_correlator  lag_correlator  1,088 to 1,097
align     farrow_resampler, ls_fit          ls_fit          0 to 5 from ls_fit           none            1,044
gain      ls_fit                            ls_fit          none                         ls_fit          70
stream    stream_out, ls_fit                stream_out      0, 1, 4 and 5 from ls_fit,   none            pairs + 11
                                                            6 to 9 from stream_out
nmse      ls_fit                            ls_fit          none                         ls_fit          35
========  ================================  ==============  ===========================  ==============  ==============

The stream figure holds with tready high. The refine figure varies with the normalization shift of the correlation.

``multiplier_array`` is a unit of its own on its own clock gate, which is open for the whole of the refine, align and stream phases. It has no start or done. This adds one gate to the clock-gate phases of the units.

lag_correlator reads ``phase`` at start to tell the parabola from the refine. ls_fit and multiplier_array read it throughout, so it must stay stable from before start until done.

Memory ports
~~~~~~~~~~~~

===================  =============  ================  ===============================
macro port           phase          unit              use
===================  =============  ================  ===============================
ref0, ref1 port 0    refine, align  farrow_resampler  read x[n]
fb0, fb1 port 0      refine, align  farrow_resampler  read y, one new word per sample
spec2, spec3 port 0  align          ls_fit            write z[n], all 1,024 words
ref0, ref1 port 0    stream         stream_out        read x[n] over the span
spec2, spec3 port 1  stream         stream_out        read z[n] over the span
===================  =============  ================  ===============================

Sample n of a capture is read at word n mod 512 of bank n div 512, and z[n] lies at word n >> 1 of bank 2 + parity(n) as given in "Bank mapping". A unit that only reads port 0 has no write-enable, mask or write-data outputs for it, and the top drives those pins low in its phases. The address and write-data outputs of the two banks of a pair come from one register.

Multiplier array
~~~~~~~~~~~~~~~~

The array holds twelve signed multipliers of two pipeline stages, placed in the datapath region beside lag_correlator and ls_fit. Operands presented in cycle t give their product on ``product`` in cycle t + 2. Lanes 4 and 5 take 17-bit operands for the NMSE differences, and the other lanes take 16-bit operands. In the refine phase every lane takes its operands from lag_correlator. In every other phase lanes 0 to 5 take them from ls_fit and lanes 6 to 9 from stream_out. Lane i of an operand bus lies at bits 16i + 15 to 16i on the 16-bit buses and at bits 17i + 16 to 17i on the ls_fit buses, counted from the first lane of that bus. Product lane i lies at bits 34i + 33 to 34i, sign-extended.

=======  ==============================  ====================  ======================
lane     refine                          align                 stream
=======  ==============================  ====================  ======================
0, 1     x_re z_re, x_im z_im at lag -1  x_re z_re, x_im z_im  x_re x_re, x_im x_im
2, 3     x_im z_re, x_re z_im at lag -1  x_im z_re, x_re z_im  unused
4 to 7   as lanes 0 to 3 at lag 0        4, 5: z_re z_re,      4, 5: squares of x - w
                                         z_im z_im
8 to 11  as lanes 0 to 3 at lag +1       unused                6 to 9: g_re z_re,
                                                               g_im z_im, g_re z_im,
                                                               g_im z_re
=======  ==============================  ====================  ======================

After the correlation, lag_correlator uses lanes 0 and 1 for the squares of the three normalized correlations, one lag per cycle.

Sample stream
~~~~~~~~~~~~~

farrow_resampler presents each output on registers for one cycle. lag_correlator takes the samples in the refine phase and ls_fit in the align phase. The first sample comes 17 cycles after start, the 1,024 samples follow in consecutive cycles, and done is high in the cycle after the last one.

==============  =====  ====================================
signal          width  meaning
==============  =====  ====================================
sample_valid    1      a sample is presented
sample_index    10     n
sample_x        32     x[n] as read from the reference bank
sample_z        32     z[n], zero outside the span
sample_in_span  1      n_first <= n <= n_last
sample_last     1      n = 1023
==============  =====  ====================================

Stream output
~~~~~~~~~~~~~

stream_out reads x[n] and z[n] for every n of the span without waiting for room, and the gain-corrected pair reaches the skid register five cycles after its read request. A pair that finds the skid register full is dropped, and the reads start again from that pair under a new tag, so that the pairs still in flight are dropped too. This replaces a stall, which the shared array cannot make. The stream keeps its order and content, and a back-pressure event costs about six cycles of refill. m_axis_tdata, m_axis_tvalid and m_axis_tlast come straight from registers.

stream_out hands every accepted beat to ls_fit for the NMSE sums on ``term_valid``, ``term_x``, ``term_w`` and ``term_last``. These are the port registers qualified by tready in the same cycle, so every pair of the span is summed exactly once whatever the back-pressure. done comes four cycles after the last beat is accepted, when the NMSE terms of that beat have left the array and reached the sums.

Ports
~~~~~

The ports that the units share are not repeated in the tables: ``clk`` (the unit's gated clock) on every unit, ``rst_n`` on every unit but the array, ``sync_rst_n`` on the units with memory requests, and ``start`` (in) and ``done`` (out) on every unit but the array. Signed values are two's complement.

divider:

========  =====  ===  ======================================================  =======================
port      width  dir  meaning                                                 phase
========  =====  ===  ======================================================  =======================
dividend  72     in   held from start to done                                 parabola, refine, gain,
                                                                              nmse, aclr
divisor   48     in   held from start to done                                 as dividend
quotient  32     out  min(floor(dividend / divisor), 2^32 - 1), and 2^32 - 1  as dividend
                      for a zero divisor, held after done
========  =====  ===  ======================================================  =======================

done comes 33 cycles after start.

lag_correlator:

==============  =====  ===  ==========================================================  ================
port            width  dir  meaning                                                     phase
==============  =====  ===  ==========================================================  ================
phase           4      in   sequencer phase                                             parabola, refine
peak_index      10     in   k*                                                          parabola
peak_m_prev     32     in   M[k* - 1]                                                   parabola
peak_m_center   32     in   M[k*]                                                       parabola
peak_m_next     32     in   M[k* + 1]                                                   parabola
trigger_phase   2      in   trigger phase p                                             refine
sample_valid    1      in   sample stream from farrow_resampler                         refine
sample_x        32     in
sample_z        32     in
sample_in_span  1      in
sample_last     1      in
mult_a, mult_b  192    out  operands of lanes 0 to 11                                   refine
product         408    in   array products                                              refine
div_start       1      out  divider start                                               parabola, refine
div_dividend    72     out  abs(num) 2^16                                               parabola, refine
div_divisor     48     out  abs(den)                                                    parabola, refine
div_done        1      in   divider done                                                parabola, refine
div_quotient    32     in   divider quotient                                            parabola, refine
delay_coarse    32     out  tau_1, for DELAY_COARSE, valid from the parabola done       parabola
delay           32     out  tau_2 - phi, for DELAY, valid from the refine done          refine
lag_d           9      out  signed integer lag, D_1 after parabola, D_2 after refine    parabola, refine
lag_mu          16     out  fraction, mu_1 after parabola, mu_2 after refine            parabola, refine
lag_error       1      out  D outside -128 to 128, valid from the done of either phase  parabola, refine
==============  =====  ===  ==========================================================  ================

lag_d and lag_mu change two cycles before done, long after the last sample of the refine phase, and then hold for the units of the later phases. When lag_error is set, lag_d holds only the low nine bits of the integer lag, and no later phase runs.

farrow_resampler:

==============  =====  ===  =================================  =============
port            width  dir  meaning                            phase
==============  =====  ===  =================================  =============
lag_d           9      in   integer lag D from lag_correlator  refine, align
lag_mu          16     in   fraction mu from lag_correlator    refine, align
ref0_cs         1      out  reference read requests, port 0    refine, align
ref1_cs         1      out
ref0_addr       9      out  reference word address, port 0     refine, align
ref1_addr       9      out
ref0_rdata      32     in   reference read data, port 0        refine, align
ref1_rdata      32     in
fb0_cs          1      out  feedback read requests, port 0     refine, align
fb1_cs          1      out
fb0_addr        9      out  feedback word address, port 0      refine, align
fb1_addr        9      out
fb0_rdata       32     in   feedback read data, port 0         refine, align
fb1_rdata       32     in
sample_valid    1      out  sample stream                      refine, align
sample_index    10     out
sample_x        32     out
sample_z        32     out
sample_in_span  1      out
sample_last     1      out
==============  =====  ===  =================================  =============

ls_fit:

==============  =====  ===  =============================================  =============
port            width  dir  meaning                                        phase
==============  =====  ===  =============================================  =============
phase           4      in   sequencer phase                                align to nmse
sample_valid    1      in   sample stream from farrow_resampler            align
sample_index    10     in
sample_x        32     in
sample_z        32     in
sample_in_span  1      in
sample_last     1      in
term_valid      1      in   accepted beat from stream_out                  stream
term_last       1      in   the accepted beat is the last one              stream
term_x          32     in   x of the accepted beat                         stream
term_w          32     in   w of the accepted beat                         stream
spec2_cs        1      out  write requests, port 0                         align
spec3_cs        1      out
spec2_we        1      out  write enable, equal to the chip select         align
spec3_we        1      out
spec2_wmask     4      out  byte mask, always 1111                         align
spec3_wmask     4      out
spec2_addr      9      out  word address n >> 1                            align
spec3_addr      9      out
spec2_wdata     32     out  z[n]                                           align
spec3_wdata     32     out
mult_a, mult_b  102    out  operands of lanes 0 to 5, 17 bits each         align, stream
product         408    in   array products                                 align, stream
div_start       1      out  divider start                                  gain, nmse
div_dividend    72     out  abs(S_xz) 2^12, then E 2^24                    gain, nmse
div_divisor     48     out  S_zz, then P                                   gain, nmse
div_done        1      in   divider done                                   gain, nmse
div_quotient    32     in   divider quotient                               gain, nmse
pair_count      10     out  pairs in the span, valid from the align done   align
gain            32     out  {g_im, g_re}, Q4.12, valid from the gain done  gain
nmse            32     out  Q8.24, valid from the nmse done                nmse
==============  =====  ===  =============================================  =============

stream_out:

==============  =====  ===  =========================================  ======
port            width  dir  meaning                                    phase
==============  =====  ===  =========================================  ======
lag_d           9      in   D_2 from lag_correlator, sets the span     stream
gain            32     in   {g_im, g_re} from ls_fit                   stream
ref0_cs         1      out  reference read requests, port 0            stream
ref1_cs         1      out
ref0_addr       9      out  reference word address, port 0             stream
ref1_addr       9      out
ref0_rdata      32     in   reference read data, port 0                stream
ref1_rdata      32     in
spec2_rd_cs     1      out  aligned feedback read requests, port 1     stream
spec3_rd_cs     1      out
spec2_rd_addr   9      out  word address n >> 1, port 1                stream
spec3_rd_addr   9      out
spec2_rd_data   32     in   aligned feedback read data, port 1         stream
spec3_rd_data   32     in
mult_a, mult_b  64     out  operands of lanes 6 to 9                   stream
product         408    in   array products                             stream
m_axis_tdata    64     out  {w_im, w_re, x_im, x_re}                   stream
m_axis_tvalid   1      out  stream valid, low while rst_n is asserted  stream
m_axis_tlast    1      out  last pair of the span                      stream
m_axis_tready   1      in   stream ready                               stream
term_valid      1      out  beat accepted                              stream
term_last       1      out  the accepted beat is the last one          stream
term_x          32     out  x of the accepted beat                     stream
term_w          32     out  w of the accepted beat                     stream
==============  =====  ===  =========================================  ======

multiplier_array:

==========================  =====  ===  ==============================================
port                        width  dir  meaning
==========================  =====  ===  ==============================================
phase                       4      in   sequencer phase, refine selects lag_correlator
correlator_a, correlator_b  192    in   lag_correlator operands, lanes 0 to 11
fit_a, fit_b                102    in   ls_fit operands, lanes 0 to 5
gain_a, gain_b              64     in   stream_out operands, lanes 6 to 9
product                     408    out  products of lanes 0 to 11
==========================  =====  ===  ==============================================

Resets
~~~~~~

Registers that drive memory pins take ``sync_rst_n``. Control, result and port registers take ``rst_n``, and m_axis_tvalid falls as soon as it is asserted. Pipeline and accumulator registers have no reset, because every run clears or fills them before they are used.

Synthesis
~~~~~~~~~

Each unit was synthesized alone at ss_100C_1v60 with a 10.85 ns clock and met it by the layout estimate.

================  ======  =========  ==========
unit              cells   registers  area (um2)
================  ======  =========  ==========
divider           693     88         5,518
multiplier_array  10,206  970        90,437
farrow_resampler  9,398   1,317      89,825
lag_correlator    5,636   744        47,868
ls_fit            2,542   341        21,690
stream_out        1,336   293        12,389
total             29,811  3,753      267,727
================  ======  =========  ==========

Transform engine
----------------

Four units compute the transforms, the product, the peak search and the ACLR sums. fft_engine holds the address generators, the butterfly, the twiddle expansion, the block exponent and the routing of every bank port the four units use. It is the only one of them with memory ports. spectrum_product, peak_search and aclr_unit work on operands and magnitudes that fft_engine hands them. The sequencer starts fft_engine alone, with ``op`` set to the code of the current phase. The other three units have no start and need only their clock gates open in the phases below.

================  =============================================
unit              clock gate open in
================  =============================================
fft_engine        fft_ref, fft_fb, product, inverse, peak, aclr
spectrum_product  product
peak_search       inverse, peak
aclr_unit         aclr
================  =============================================

fft_engine raises done one cycle after the last register update of the units that serve it in that phase. Every gate of the four can therefore close as soon as done is seen. BUTTERFLIES must be 1. Any other value stops elaboration with an error, because the four-bank mapping of the product and of the aligned feedback is not implemented.

Pipeline
~~~~~~~~

One butterfly is issued per cycle. Edges are counted from edge T, at which the butterfly's read requests are in the request registers.

=====  ===============  =====================================================================
edge   stage            contents
=====  ===============  =====================================================================
T      issue            port 1 reads of both banks of the pair (port 0 of both capture banks
                        in stage 0 of fft_ref and fft_fb), twiddle read
T + 3  operand          a and b in position order, expanded twiddle
T + 4  window 1         aclr_unit partial products (aclr, stage 0), spectrum_product operands
T + 5  window 2         windowed a and b, else a and b delayed
T + 6  butterfly input  sum and difference (forward), multiplier operands
T + 7  multiply 1       partial products
T + 8  multiply 2       t
T + 9  write            rounded and saturated words in the port 0 request registers
=====  ===============  =====================================================================

The write is captured by the macros at T + 10. The first read of a stage is issued ten edges after the last issue of the stage before, when every word of that stage has been written, and a stage takes 521 cycles. The same pipeline carries the product, which reads X and Y at the same word of banks b and b + 2 and writes P over X, for 1,024 words in bank order (word n >> 1 of bank n mod 2).

=======  ======  ==============================================================
op       cycles  made of
=======  ======  ==============================================================
fft_ref  5,217   10 stages of 521 cycles, start and the drain of the last stage
fft_fb   5,217   the same
product  1,040   1,024 words and the drain
inverse  5,217   the same as fft_ref, with the peak search
peak     18      two reads and the drain
aclr     5,285   the transform, then two divisions of 33 cycles
=======  ======  ==============================================================

The cycles run from the edge that takes start to the edge that raises done, both counted. The six operations take 22,994 cycles of an alignment.

Magnitudes M = re^2 + im^2 of the two words written by every butterfly of the last stage are presented on ``mag0`` and ``mag1`` three cycles after the write, with their positions. In peak, the words at k* - 1 and k* + 1 are read one after the other from port 1 of banks 0 and 1 and their magnitudes follow the same path. Stage 0 of aclr reads the aligned feedback z[n] at position n, so it must be written in the bank mapping above.

The RTL asserts that the two positions of every butterfly lie in different banks, on the read side and on the write side, and that no spectrum bank is written and read at the same word in one cycle. A start with any other op code gives done one cycle later and makes no memory request.

Ports
~~~~~

Widths are in bits. Complex words hold the real part in the low half. Operands of 34 bits hold two 17-bit two's complement components, the imaginary part in bits 33:17.

===============================  =====  ===  ===================  ===================================================================================
port                             width  dir  phases               meaning
===============================  =====  ===  ===================  ===================================================================================
**fft_engine**
clk                              1      in   all                  gated clock
rst_n                            1      in   all                  asynchronous reset
sync_rst_n                       1      in   all                  synchronous reset of the memory request registers
start                            1      in   all                  one-cycle start
op                               4      in   all                  phase code of the operation (2, 3, 4, 5, 6 or 13), held from start to done
done                             1      out  all                  one-cycle done
exponents                        16     out  all                  block exponents in the layout of EXPONENTS, a transform's nibble loaded at its done
peak_index                       10     in   peak                 k* from peak_search
ref0_cs, ref1_cs                 1      out  fft_ref              port 0 reads of the reference banks
ref0_addr, ref1_addr             9      out  fft_ref              word address
ref0_rdata, ref1_rdata           32     in   fft_ref              read data
fb0_cs, fb1_cs                   1      out  fft_fb               port 0 reads of the feedback banks
fb0_addr, fb1_addr               9      out  fft_fb               word address
fb0_rdata, fb1_rdata             32     in   fft_fb               read data
specN_cs, specN_we               1      out  transforms           port 0 writes of spectrum bank N (0 to 3), we equal to cs
specN_addr                       9      out  transforms           port 0 word address
specN_wdata                      32     out  transforms           port 0 write data
specN_rd_cs                      1      out  transforms           port 1 read of spectrum bank N
specN_rd_addr                    9      out  transforms           port 1 word address
specN_rd_data                    32     in   transforms           port 1 read data
twid_rd_cs                       1      out  transforms           port 1 read of the twiddle bank
twid_rd_addr                     8      out  transforms           twiddle entry
twid_rd_data                     32     in   transforms           twiddle entry read data
product_x, product_y             32     out  product              X and Y words to spectrum_product
product_y_conjugate              34     in   product              conj(Y) from spectrum_product
product_x_extended               34     in   product              X from spectrum_product
window_a, window_b               32     out  aclr                 stage 0 words at positions i and i + 512
window_cos                       17     out  aclr                 real part c of W^i, signed
windowed_a, windowed_b           32     in   aclr                 windowed words from aclr_unit, two cycles later
mag0, mag1                       32     out  inverse, peak, aclr  M of the words at mag_position0 and mag_position1
mag_position0, mag_position1     10     out  inverse, aclr        positions of mag0 and mag1
mag_first, mag_last              1      out  inverse, aclr        first and last butterfly of the last stage
peak_valid                       1      out  inverse              mag0 and mag1 valid for the peak search
band_valid                       1      out  aclr                 mag0 and mag1 valid for the band sums
neighbour_valid                  2      out  peak                 mag0 holds M[k* - 1] (bit 0) or M[k* + 1] (bit 1)
ratio_done                       1      in   aclr                 both ACLR ratios loaded
**spectrum_product**
clk                              1      in   product              gated clock
x_word, y_word                   32     in   product              from product_x and product_y
y_conjugate                      34     out  product              to product_y_conjugate
x_extended                       34     out  product              to product_x_extended
**peak_search**
clk                              1      in   inverse, peak        gated clock
rst_n                            1      in   all                  asynchronous reset
peak_valid, mag_first            1      in   inverse              from fft_engine
mag0, mag1                       32     in   inverse, peak        from fft_engine
mag_position0, mag_position1     10     in   inverse              from fft_engine
neighbour_valid                  2      in   peak                 from fft_engine
peak_index                       10     out  after inverse        k*, the smallest position of the largest M
peak_m_zero                      32     out  after inverse        M[k*]
peak_m_minus, peak_m_plus        32     out  after peak           M[k* - 1] and M[k* + 1]
**aclr_unit**
clk                              1      in   aclr                 gated clock
rst_n                            1      in   all                  asynchronous reset
window_a, window_b               32     in   aclr                 from fft_engine
window_cos                       17     in   aclr                 from fft_engine
windowed_a, windowed_b           32     out  aclr                 to fft_engine
band_valid, mag_first, mag_last  1      in   aclr                 from fft_engine
mag0, mag1                       32     in   aclr                 from fft_engine
mag_position0, mag_position1     10     in   aclr                 from fft_engine
ratio_done                       1      out  aclr                 one-cycle pulse after aclr_upper is loaded
div_start                        1      out  aclr                 divider client start
div_dividend                     72     out  aclr                 band power times 2^24, held until div_done
div_divisor                      48     out  aclr                 main band power, held until div_done
div_done                         1      in   aclr                 divider done
div_quotient                     32     in   aclr                 divider quotient
aclr_lower, aclr_upper           32     out  after aclr           ACLR_LOWER and ACLR_UPPER, Q8.24
===============================  =====  ===  ===================  ===================================================================================

While fft_engine owns a bank port, the top ties that port's write mask to 4'b1111 on the spectrum banks and the write enable low on the capture banks, since fft_engine only reads them.

Periphery and sequencer
-----------------------

The periphery takes the samples in, runs the phases and serves the register interface. Each capture unit has a clk_tx or clk_orx side and a clk_core side, and both clk_core sides run on the free clk_core, because the reference side follows the clk_tx phase between alignments and the feedback side drains its FIFO at all times. The sequencer and both sides of the register interface are ungated too.

Clocks and resets at the top
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A ``clock_mux`` at each of the four functional clock inputs selects clk_scan when scan_mode is 1, and everything on that domain is clocked behind it. ``reset_sync`` gives two resets: ``rst_n`` is asserted at once and released after two edges, and ``sync_rst_n`` follows rst_n through two more flip-flops, so it is asserted and released on clock edges only. Both are bypassed by scan_mode. Registers that drive an SRAM pin or feed another reset's logic are cleared by sync_rst_n as a synchronous reset, and the other registers by rst_n.

===============================  ========  =========================================================
reset_sync instance              clock     input
===============================  ========  =========================================================
u_core_reset_sync                clk_core  rst_core_n
u_cfg_reset_sync                 clk_cfg   rst_cfg_n
u_ref_capture.u_tx_reset_sync    clk_tx    rst_tx_n
u_ref_capture.u_core_reset_sync  clk_core  rst_tx_n, released after the clk_tx side's sync_rst_n
u_fb_capture.u_write_reset_sync  clk_orx   rst_orx_n and rst_core_n
u_fb_capture.u_read_reset_sync   clk_core  rst_orx_n and rst_core_n, released after the write side's
                                           sync_rst_n
u_cfg_regs.u_cfg_reset_sync      clk_core  rst_cfg_n, for the sequencer
u_cfg_regs.u_core_reset_sync     clk_cfg   rst_n of u_core_reset_sync, for the register interface
===============================  ========  =========================================================

The core reset reaches clk_cfg through ``u_cfg_regs.u_core_reset_sync``, whose rst_n is asserted as soon as rst_core_n falls and released two clk_cfg edges after the core's rst_n. Each unit of the table below has a ``clock_gate`` whose enable is a register of the sequencer. The enables are set asynchronously by rst_n and stay set while sync_rst_n is asserted and for two clk_core edges after it releases, so every synchronously reset register of a gated unit sees its reset.

Reference capture
~~~~~~~~~~~~~~~~~

The clk_tx side registers the port, copies it into a holding register at the next clk_tx edge and flips a toggle with it. The clk_core side registers the holding register and the toggle at every edge, as a timed path with no synchronizer. A sample arrives at two clk_core edges out of three and none arrives at an edge that coincides with a clk_tx edge, so the last two toggle changes give the phase of every edge: no change at this edge is p = 0, a change after none is p = 1, and two changes are p = 2.

=====  ===================================================================
edge   reference capture after trigger edge E
=====  ===================================================================
E + 1  sequencer accepts, capture_start is high for one cycle
E + 2  capture_start seen
E + 3  the sample received here, or the one before it, is the first sample
E + 4  write request of the first sample launched, first_write high
E + 5  first sample written by the macro
=====  ===================================================================

Every later sample is launched at the clk_core edge after the one that receives it. A tx reset clears the port registers at once and the toggle at a clk_tx edge, and the clk_core side, cleared by its own synchronous reset, reports ``tx_reset`` until three edges after that reset releases, so that the phase history is full before a trigger is accepted.

Feedback capture
~~~~~~~~~~~~~~~~

The clk_orx side registers the port and pushes one word (valid, q, i) into an 8-entry FIFO at every clk_orx edge. The pointers are 4-bit Gray codes, each passed through a ``bit_sync`` of four bits, and the FIFO words are read only once the synchronized write pointer shows them. A push into a full FIFO is dropped and flips a toggle, which a third ``bit_sync`` brings to clk_core as ``overflow``. The read side reads a word at every clk_core edge at which one is present, whether or not a capture is open.

clk_orx is slower than clk_core, so in normal operation at most one word waits in the FIFO as the read side sees it (the synchronized write pointer less the read pointer). A capture that would open with more than one word waiting would write words from before the trigger first, so it does not open, and ``overflow`` is raised as for a full FIFO. Only a clk_orx faster than clk_core before the trigger causes this.

A word pushed at clk_orx edge t + T_orx (the sample of edge t) is seen by the first synchronizer stage at the first clk_core edge strictly after it and read two clk_core edges later. The read edge is also the edge that launches the write request, so the sample's clk_orx edge lies more than T_orx + 2 T_core and at most T_orx + 3 T_core before its write request. The unit testbench measured 38.0 to 48.8 ns at clk_orx periods of 16.2, 16.275 and 16.35 ns with random phase. The capture opens at E + 3, so the first word read at E + 4 or later is written first.

Either reset clears both pointer sets. The read side stays in reset until two clk_core edges after the write side's sync_rst_n releases, so the write pointer is back at 0 on both sides of its synchronizer first. ``orx_reset`` is the read side's reset seen as a level on clk_core.

Sequencer
~~~~~~~~~

The trigger is registered at its port, and E is the edge at which the register shows its rising edge. A software start is a one-cycle pulse from cfg_regs, and its E is the edge that raises it. The sequencer accepts at E + 1, latches the phase of edge E, loads 1 into the cycle counter and enters the capture. The capture ends when both captures have reported done, and its errors end it earlier in this order: a capture-side reset (code 2), a FIFO overflow (5), the completion with an invalid sample (3) and no completion by edge E + 2048 (4).

Every other phase is entered at an edge t0, at which the phase register and the gate enables of the new phase are written. The start pulses are high from t0 + 1 to t0 + 2, so each unit sees its gate open for one edge before its start. The phase ends at the edge after the done of its last unit, and the result loads are high for the cycle after that.

========  ========================  ==============  ==========================================  =================
phase     started                   ends on         gates open                                  loaded after it
========  ========================  ==============  ==========================================  =================
capture   ref_capture, fb_capture   both dones      none                                        REF_FIRST and
                                                                                                FB_FIRST at their
                                                                                                first writes
fft_ref   fft_engine                fft_engine      fft_engine
fft_fb    fft_engine                fft_engine      fft_engine
product   fft_engine                fft_engine      fft_engine, spectrum_product
inverse   fft_engine                fft_engine      fft_engine, peak_search                     PEAK_INDEX
peak      fft_engine                fft_engine      fft_engine, peak_search
parabola  lag_correlator            lag_correlator  lag_correlator, divider                     DELAY_COARSE
refine    farrow_resampler,         lag_correlator  farrow_resampler, lag_correlator, divider,  DELAY
          lag_correlator                            multiplier_array
align     farrow_resampler, ls_fit  ls_fit          farrow_resampler, ls_fit, multiplier_array  PAIR_COUNT
gain      ls_fit                    ls_fit          ls_fit, divider                             GAIN
stream    stream_out, ls_fit        stream_out      stream_out, ls_fit, multiplier_array
nmse      ls_fit                    ls_fit          ls_fit, divider                             NMSE
aclr      fft_engine                fft_engine      fft_engine, aclr_unit, divider              ACLR_LOWER,
                                                                                                ACLR_UPPER,
                                                                                                EXPONENTS
========  ========================  ==============  ==========================================  =================

A lag_error at the end of parabola or refine ends the alignment with code 1 after DELAY_COARSE or DELAY is loaded. At the edge D that ends an alignment, BUSY falls, DONE or ERROR and ERROR_CODE are written, and the counter holds D - E, which cfg_regs loads into ALIGN_CYCLES one cycle later. EXPONENTS takes the nibbles of the transforms that ran at the same time. After an error, cfg_regs clears every result register that the alignment has not loaded. The done, error and refusal events for IRQ_STATUS are held for two clk_core cycles, so that exactly one clk_cfg edge samples each. BUSY is cleared by the synchronously asserted reset, because the register interface decides twiddle writes on it in several registers at once.

The phase register drives the macro port selects and is reset by sync_rst_n. The top gives each macro port to the owner of the phase as listed in "Memory ports", drives the ports of the other phases inactive, and selects the divider's client by phase (lag_correlator in parabola and refine, ls_fit in gain and nmse, aclr_unit in aclr). div_done reaches only the selected client.

Register interface
~~~~~~~~~~~~~~~~~~

The clk_cfg side decodes every access. ID, CTRL, IRQ_STATUS and addresses outside the map are answered there. A core register is reached by a four-phase handshake on timed paths: the clk_cfg side raises ``request`` with the word address, data and strobes held in registers, the clk_core side performs the access and raises ``ack`` with the read data and the response, ``request`` falls, and then ``ack`` falls. A new request waits for ``ack`` to be low, so a request left over by a reset on either side is never taken twice.

========================  ================================================================
access                    clk_core cycles from the clk_cfg edge that raises request to ack
========================  ================================================================
STATUS, COMMAND, results  1
TWIDDLE read              4 (a port 0 read, then rdata registered into the response)
TWIDDLE write             1 (the write request is launched in the same cycle)
========================  ================================================================

Every access to a core register passes to the handshake state, where the clk_cfg side answers SLVERR without a request while the core reset is seen on clk_cfg, and ends a waiting request with SLVERR when it appears. That view of the core reset is asserted between clk_cfg edges, so it is sampled only by the request register, by ``response_error`` (one register behind bit 1 of both bresp and rresp, whose bit 0 is tied low), by ``core_events`` and by ``core_reset_seen``, and the state machine moves on ``core_reset_seen`` one edge later. Of these, only response_error runs on through rst_core_n, because the reset settles the others to fixed values. A request is raised only while neither shows the reset, and a response raised while either does is SLVERR, even when the clk_core side has already acknowledged the request. The core side refuses a TWIDDLE write with SLVERR while BUSY is set and turns a write of 1 to COMMAND.START into a one-cycle ``software_start``. The request fields are registers without reset, loaded only at the edge that accepts a transfer.

The AXI4-Lite state machine is cleared on clock edges only, because clk_core acts on the request and the request fields that it controls. One register, ``cfg_reset_seen``, samples ``cfg_rst_n``, and from the first edge after rst_cfg_n falls until cfg_sync_rst_n releases the machine is held in IDLE, raises no request and writes no register. It accepts nothing until cfg_sync_rst_n has released, so that a write of CTRL.ENABLE, which clk_core reads and which is therefore reset synchronously, is never lost. awready, wready, arready, bvalid, rvalid and response_error are registers of their own that ``cfg_rst_n`` clears at once and that the machine never reads back. A transfer whose ready has risen when rst_cfg_n falls may be performed or not, and a transfer still waiting for its ready is not performed. Where rst_cfg_n falls inside the setup window of the edge that would raise the ready, the machine can still take a waiting CTRL or IRQ_STATUS write one edge later. It then writes only registers that the reset clears, and clk_core has refused every trigger by the time it could see such an ENABLE, because its own view of rst_cfg_n is asserted two clk_core edges after the fall.

The done, error and refusal events enter clk_cfg through ``core_events``, a register that takes no event while the core reset is seen on clk_cfg. The event registers of the sequencer are cleared two clk_core edges after rst_core_n falls and can show a false event until then, and every clk_cfg edge that samples one comes a full clk_core period or more after the fall. IRQ_STATUS and irq both take the events from core_events, so a fall of rst_core_n near the edge that samples an event can lose it but never makes them disagree. irq is a register that takes the next values of IRQ_STATUS and of the CTRL enables, so it changes at the same edge as they do and never between edges.

Ports
~~~~~

``clk`` is the free clk_core and ``rst_n`` and ``sync_rst_n`` are the core resets, where a unit has them.

ref_capture:

=============  =====  ===  ===============================================================
port           width  dir  meaning
=============  =====  ===  ===============================================================
clk_tx         1      in   clk_tx behind its clock mux
rst_tx_n       1      in   reset port
ref_valid      1      in   reference port
ref_i, ref_q   16     in   reference port
start          1      in   capture_start from the sequencer
trigger_phase  2      out  phase of the last clk_core edge, 0 at an edge that meets clk_tx
tx_reset       1      out  clk_tx side in reset, or its history not yet full
bank0_cs       1      out  write of sample n < 512 (we is 1 and wmask 1111 in the capture)
bank1_cs       1      out  write of sample n >= 512
addr           9      out  n mod 512, one register for both banks
wdata          32     out  {q, i} as received
first_write    1      out  high with the request of the first sample
done           1      out  high with the request of sample 1,023
invalid        1      out  a sample of this capture had valid low
=============  =====  ===  ===============================================================

fb_capture has the ports of ref_capture with these differences: clk_orx, rst_orx_n and rst_core_n (the reset ports), fb_valid, fb_i and fb_q (14 bits), ``orx_reset`` in place of tx_reset and trigger_phase, wdata holding both components sign-extended to 16 bits, and ``overflow`` (one cycle for every word dropped by a full FIFO).

align_sequencer:

=========================================  =====  ===  =======================================================
port                                       width  dir  meaning
=========================================  =====  ===  =======================================================
trigger                                    1      in   trigger port
trigger_enable                             1      in   CTRL.ENABLE
software_start                             1      in   START pulse from cfg_regs
tx_reset, orx_reset, cfg_reset             1      in   a domain in reset, seen on clk_core
edge_phase                                 2      in   trigger_phase of ref_capture
phase                                      4      out  phase code
trigger_phase                              2      out  p of the running or last alignment
capture_start                              1      out  high for the cycle after edge E + 1
ref_done, fb_done, ref_invalid,            1      in   from the capture units
fb_invalid, fifo_overflow,
ref_first_write, fb_first_write
fft_start, lag_start, farrow_start,        1      out  start pulses
fit_start, stream_start
fft_done, lag_done, fit_done, stream_done  1      in   done pulses
lag_error                                  1      in   from lag_correlator, read with lag_done
fft_gate to multiplier_gate                1      out  clock-gate enables, one for each gated unit
busy, alignment_done, alignment_error      1      out  STATUS bits
error_code                                 4      out  STATUS.ERROR_CODE
done_event, error_event, refused_event     1      out  IRQ_STATUS sets, two cycles long
results_begin, results_fail                1      out  an alignment accepted, an alignment ended with an error
load_ref_first, load_fb_first              1      out  first_write of a capture unit during the capture
load_exponent                              4      out  a transform's end, one bit for each of the four
load_peak_index to load_cycles             1      out  result loads
elapsed                                    32     out  cycles since E, frozen at the end
=========================================  =====  ===  =======================================================

cfg_regs has the AXI4-Lite ports and irq, clk_cfg with ``cfg_rst_n`` and ``cfg_sync_rst_n``, the raw ``rst_cfg_n`` for its own clk_core synchronizer, the status and load inputs listed above with the result buses of the units, ``trigger_enable``, ``software_start`` and ``cfg_reset`` out, and the port 0 requests of the twiddle bank (twid_cs, twid_we, twid_wmask taken from wstrb, twid_addr, twid_wdata and twid_rdata).

The wrappers have the request ports of the shared RTL names (cs, we, wmask, addr, wdata and rdata for port 0, rd_cs, rd_addr and rd_data for port 1) and ``scan_mode``, which holds both chip selects inactive. ``sram_512x32`` with READ_PORT = 0 ties csb1 high, addr1 and clk1 low and drives rd_data with 0. The capture banks use it so.

Lint
----

``make lint`` runs Verilator's lint with every warning on (``-Wall``) over the files of ``design.json``, with the kit cells as port declarations and the macros as their bench models. It fails on any warning that ``tests/lint/waivers.vlt`` does not waive. Each waiver matches the text of one warning, so it covers only the signal or operator named in the table below, wherever the line moves. ``make lint-selftest`` shows the lint rejecting the magnitude index of lag_correlator as it stood before its explicit decode.

=================================================  ==========================================  =======================================================
file and line                                      warning                                     why it stands
=================================================  ==========================================  =======================================================
ref_capture.sv 61, fb_capture.sv 64                PINCONNECTEMPTY, rst_n                      these synchronizers drive only synchronous resets
cfg_regs.sv 174                                    PINCONNECTEMPTY, rst_n                      the sequencer's view of rst_cfg_n is synchronous
cfg_regs.sv 159                                    PINCONNECTEMPTY, sync_rst_n                 the clk_cfg view of the core reset needs only its
                                                                                               asynchronously asserted output
tangier_oca.sv 203, 209, 215, 221                  PINCONNECTEMPTY, rd_data                    the capture banks have no read port (READ_PORT = 0)
tangier_oca.sv 712                                 PINCONNECTEMPTY, done                       the resampler's phases end on lag_correlator and ls_fit
tangier_oca.sv 44                                  UNUSEDSIGNAL, scan_in                       read only by the chains that the layout stitches
tangier_oca.sv 160, 168, 177, 186                  UNUSEDSIGNAL, spec0_rdata to spec3_rdata    the spectrum banks are read through port 1 only
cfg_regs.sv 7, 17                                  UNUSEDSIGNAL, bits 1:0 of both addresses    the byte offset is ignored (Tangier-OCA interface
                                                                                               specification, section "Register map")
sram_512x32.sv 12, 13, 23                          UNUSEDSIGNAL, rd_cs, rd_addr, dout1         not read where READ_PORT = 0
multiplier_array.sv 20                             UNUSEDSIGNAL, refine                        lanes 10 and 11 always take lag_correlator's operands
multiplier_array.sv 41, 42                         UNUSEDSIGNAL, bit 16 of a_wide and b_wide   lanes 0 to 3 are 16 bits wide, and bit 16 of their
                                                                                               ls_fit operands is a copy of the sign
ls_fit.sv 34, stream_out.sv 25                     UNUSEDSIGNAL, product                       each unit reads only the lanes it drives
stream_out.sv 40                                   UNUSEDSIGNAL, bit 10 of span_last           n_last lies between 893 and 1,023
farrow_resampler.sv 186, 212, 229                  UNUSEDSIGNAL, high bits of h2_sum, h1_sum   the Horner terms of 16-bit samples stay below 2^21 in
                                                   and h0_sum                                  magnitude, so the dropped bits are copies of the sign
farrow_resampler.sv 246                            UNUSEDSIGNAL, z_sum[17:0]                   the shift by 18 of the division by 6
farrow_resampler.sv 203, 220, 237                  WIDTHEXPAND, operator ADD                   signed terms are sign-extended to the width of the sum
divider.sv 37                                      WIDTHEXPAND, operator GTE                   the upper 40 bits of the dividend are compared
                                                                                               unsigned with the 48-bit divisor
multiplier_array.sv 73                             WIDTHEXPAND, assignment of full             a 32-bit product is sign-extended to its 34-bit lane
tangier_oca.sv 77                                  SYNCASYNCNET, rst_n                         the assertions are disabled by rst_n, which the
                                                                                               registers take as an asynchronous reset
=================================================  ==========================================  =======================================================
