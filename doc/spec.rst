Tangier-OCA specification
=========================

Tangier-OCA is the observation capture and alignment engine of a digital predistortion (DPD) loop. On a trigger it captures 1,024 reference samples from the transmit datapath and 1,024 feedback samples from the observation receiver. It then measures the delay between the two captures to a fraction of a sample, realigns the feedback with a cubic Farrow resampler, fits a complex gain, streams the aligned pairs to the adaptation engine on AXI4-Stream, and reports the normalized mean square error (NMSE) and the adjacent channel leakage ratio (ACLR) of the feedback. Firmware loads the twiddle table and reads the results over AXI4-Lite.

The block is one flat level, ``tangier_oca``, in sky130hd (sky130_fd_sc_hd) with nine sky130 SRAM macros. It is timed at 92.16 MHz at ss_100C_1v60 and signed off at ss, tt and ff in two modes, ``func`` and ``shift``. The ports, registers and the behaviour seen at them are specified in the Tangier-OCA interface specification. The units and their connections are given in the Tangier-OCA microarchitecture.

Operation
---------

An alignment runs through the phases below, one after another. Every phase but the capture runs on clk_core. The cycle figures are the planned counts with one butterfly.

=======  ====================================================================  ======
phase    work                                                                  cycles
=======  ====================================================================  ======
capture  1,024 reference and 1,024 feedback samples into the capture banks     1,560
fft_ref  forward transform of the reference into spectrum banks 0 and 1        5,200
fft_fb   forward transform of the feedback into spectrum banks 2 and 3         5,200
product  X[k] conj(Y[k]) into spectrum banks 0 and 1                           1,040
inverse  inverse transform of the product, with the peak search                5,200
peak     read back of the two neighbours, first parabola                       60
refine   resample at the coarse delay, three-lag correlation, second parabola  1,100
align    resample at the refined delay, aligned feedback written, fit sums     1,120
gain     complex gain                                                          80
stream   aligned pairs on the stream, NMSE sums (tready high)                  1,100
nmse     NMSE ratio                                                            40
aclr     windowed transform of the aligned feedback with band power sums       5,300
ratio    lower and upper ACLR ratios                                           80
=======  ====================================================================  ======

The total is about 27,000 cycles, inside the specification's limit of 31,000 core cycles from trigger to done with one butterfly. Each transform stage takes 512 butterfly cycles and about 8 cycles to drain the pipeline before the next stage reads what this one wrote.

Size parameter
--------------

``BUTTERFLIES`` on ``tangier_oca`` sets the number of butterflies in the transform engine. The implemented value is 1. The cell count by unit at the first synthesis, the resulting choice and the reason are recorded in the section "Cell count" below.

Numeric formats
---------------

Every number in the datapath is an integer. Fixed-point formats are written Qm.n (m integer bits including the sign, n fraction bits) or Q0.n for unsigned fractions. ``>>>`` is an arithmetic shift right, which rounds toward minus infinity. ``sat16(v)`` limits v to [-32768, 32767]. ``rnd(v, s)`` is ``(v + h) >>> s`` with h = 2^(s-1) for s > 0 and ``rnd(v, 0) = v``. A complex word holds the real part in bits 15:0 and the imaginary part in bits 31:16, both 16-bit two's complement.

===========================================================================  ====================================================
quantity                                                                     format
===========================================================================  ====================================================
reference sample                                                             16-bit I and Q, as received
feedback sample                                                              14-bit I and Q, sign-extended to 16 bits in the bank
spectrum and correlation 16-bit I and Q with a block exponent per transform
twiddle table entry                                                          cos and sin, Q1.15 (bits 15:0 cos, bits 31:16 sin)
delay                                                                        signed Q16.16 samples (register ``DELAY``)
fraction mu                                                                  Q0.16, the low 16 bits of the delay
gain                                                                         signed Q4.12 per component (register ``GAIN``)
NMSE, ACLR ratios                                                            unsigned Q8.24 (2^24 is a ratio of 1)
===========================================================================  ====================================================

The reference model in ``model/`` implements every rule in this section bit for bit. The testbench compares the stream and every result register with it exactly.

Twiddle table
~~~~~~~~~~~~~

The twiddle bank holds a quarter wave. Entry k (k = 0 to 255) holds c_k = round(32767 cos(2 pi k / 1024)) and s_k = round(32767 sin(2 pi k / 1024)), written by firmware before the first alignment. The engine treats the entries as data and never checks them. The twiddle W^m = exp(-j 2 pi m / 1024) for m = 0 to 511 is expanded as follows.

==========  ==========  ==============
m           real part   imaginary part
==========  ==========  ==============
0 to 255    c_m         -s_m
256 to 511  -s_(m-256)  -c_(m-256)
==========  ==========  ==============

The inverse transform uses the conjugate, which negates the imaginary part. Every negation in the expansion is exact, so an entry of -32768 gives +32768 in 17 bits.

Transform
~~~~~~~~~

The transform is radix-2 with 1,024 points in 10 stages of 512 butterflies, computed in place. A forward transform is decimation in frequency, which takes natural order in and leaves bin k at position bitrev10(k). The inverse is decimation in time, which takes that bit-reversed order in and leaves natural order out.

In forward stage s (s = 0 to 9) the span is h = 512 >> s. Each butterfly takes positions i and i + h, where bit (9 - s) of i is 0, with twiddle exponent m = (i mod h) << s:

* sum u = a + b and difference d = a - b, in 17 bits per component
* t_re = (d_re w_re - d_im w_im + 2^14) >>> 15, and t_im = (d_re w_im + d_im w_re + 2^14) >>> 15
* position i receives sat16(rnd(u, sh)) and position i + h receives sat16(rnd(t, sh)), per component

In inverse stage s the span is h = 1 << s, the pair is i and i + h with bit s of i equal to 0, and the twiddle exponent is m = (i mod h) << (9 - s), with the conjugate twiddle w:

* t_re = (b_re w_re - b_im w_im + 2^14) >>> 15, and t_im = (b_re w_im + b_im w_re + 2^14) >>> 15
* position i receives sat16(rnd(a + t, sh)) and position i + h receives sat16(rnd(a - t, sh))

The stage shift sh is 1 in stage 0 of every transform. In stage s > 0 it is 1 when any component of any word written by stage s - 1 lies outside [-8192, 8191], and 0 otherwise. The block exponent of a transform is the sum of its ten stage shifts, and register ``EXPONENTS`` reports it for each transform. A stage without a shift cannot leave 16 bits, and a stage with a shift never increases the largest modulus. Saturation therefore needs a word whose modulus exceeds 32,767, which only an input with both components near full scale can supply, and such a word can saturate in any stage that shifts.

The forward stage 0 of fft_ref and fft_fb reads the capture banks (sample n at word n mod 512 of bank n div 512). Every other stage reads and writes the spectrum banks.

Product and correlation
~~~~~~~~~~~~~~~~~~~~~~~

For each position i the product replaces X with P = X conj(Y):

* P_re = sat16((X_re Y_re + X_im Y_im + 2^14) >>> 15)
* P_im = sat16((X_im Y_re - X_re Y_im + 2^14) >>> 15)

The inverse transform of P gives the circular correlation r[k] = sum over n of x[n + k] conj(y[n]), scaled by the block exponents. A feedback that lags the reference by tau samples peaks at k = -tau modulo 1,024.

Peak search and first parabola
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The peak search forms M[k] = r_re[k]^2 + r_im[k]^2 (unsigned, 32 bits, because two components of -32768 give 2^31) for every output of the inverse's last stage. The peak index k* is the k of the largest M[k]. Of equal values the smallest k is taken. After the inverse, M[k* - 1] and M[k* + 1] (indices modulo 1,024) are formed from words read back from the bank.

The parabola through three values m\_-1, m_0 and m\_+1 gives an offset p in Q16.16:

* num = m\_-1 - m\_+1 and den = 2 (m\_-1 - 2 m_0 + m\_+1), both signed
* p = 0 when den >= 0
* otherwise q = min(floor(abs(num) 2^16 / abs(den)), 32768), and p = -q when num > 0, p = q when num < 0, p = 0 when num = 0

The first parabola uses M[k* - 1], M[k*] and M[k* + 1]. With k_s = k* for k* < 512 and k* - 1024 otherwise, the coarse delay is tau_1 = -(k_s 2^16 + p), held in ``DELAY_COARSE``. Its integer part is D_1 = tau_1 >>> 16 and its fraction mu_1 = tau_1 mod 2^16.

Lag range and valid span
~~~~~~~~~~~~~~~~~~~~~~~~

The accepted integer lag is -128 <= D <= 128. An alignment whose D_1 lies outside it ends with error code 1 (lag out of range) after the peak phase, with ``DELAY_COARSE``, ``PEAK_INDEX`` and the first three exponents written and ``DELAY`` at 0. An alignment whose D_2 lies outside it ends with error code 1 after the refine phase, with ``DELAY`` written as well. In both cases ``GAIN``, ``PAIR_COUNT``, ``NMSE`` and the ACLR results stay 0 and the stream is empty. Note that D is the floor of the delay, so a delay of -128.4 samples has D = -129 and is refused.

The resampler needs feedback samples n + D - 1 to n + D + 2 for output n, so output n is valid for n_first = max(0, 1 - D) <= n <= n_last = min(1023, 1021 - D). The span holds n_last - n_first + 1 pairs: 1,021 at D = 0, 894 at D = 128 and 895 at D = -128. Only the span is correlated, fitted, streamed and summed. The aligned feedback outside it is written as zero.

Farrow resampler
~~~~~~~~~~~~~~~~

Output n at integer lag D and fraction mu is a cubic Lagrange interpolation through a = y[n + D - 1], b = y[n + D], c = y[n + D + 1] and d = y[n + D + 2], computed for each component separately:

* k3 = -a + 3b - 3c + d, k2 = 3a - 6b + 3c, k1 = -2a - 3b + 6c - d, k0 = 6b
* h2 = k2 + ((k3 mu) >>> 16), h1 = k1 + ((h2 mu) >>> 16), h0 = k0 + ((h1 mu) >>> 16)
* z = sat16((h0 43691 + 2^17) >>> 18)

The last step divides by 6 with a constant of 43691 / 2^18, which returns b exactly at mu = 0. The cubic response droops toward half the sample rate. At mu = 0.5 it is 0.1 dB down at 9.0 MHz, 2.2 dB down at 18.4 MHz (0.3 times the sample rate) and 17.5 dB down at 29.0 MHz, the upper edge of the adjacent band. It is flat at mu = 0. The measured ACLR of a flat adjacent band therefore reads 3.1 dB low at mu = 0.5 and 1.9 dB low at mu = 0.25, relative to the continuous signal.

Three-lag correlation and refinement
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

In the refine phase the feedback is resampled at D_1 and mu_1 into z_1[n] over the span of D_1. For l = -1, 0 and +1, c_l = sum of x[n] conj(z_1[n + l]) over n_first + 1 <= n <= n_last - 1, accumulated exactly in 48-bit components. The six components are then shifted right together by the smallest shift e >= 0 that brings each of them into [-32768, 32767], and m_l = (c_l,re >>> e)^2 + (c_l,im >>> e)^2. The parabola of the previous section through m\_-1, m_0 and m\_+1 gives p_2, and the refined delay is tau_2 = tau_1 + p_2. A fraction outside [0, 1) carries into the integer part, so D_2 = tau_2 >>> 16 and mu_2 = tau_2 mod 2^16, and the lag range is checked on D_2.

The register ``DELAY`` reports tau_2 - phi, where phi corrects for the clk_tx phase at the trigger: 0, 21845 or 43691 for the trigger phases 0, 1 and 2 that the interface specification defines (section "Trigger and capture").

Least-squares fit
~~~~~~~~~~~~~~~~~

In the align phase the feedback is resampled at D_2 and mu_2 into z[n], which is written to spectrum banks 2 and 3 for every n (zero outside the span). Over the span:

* S_xz = sum of x[n] conj(z[n]), complex, 48-bit components
* S_zz = sum of z_re[n]^2 + z_im[n]^2, 48-bit unsigned

The gain g = S_xz / S_zz is computed per component as q = min(floor(abs(S_xz) 2^12 / S_zz), 32767), with the sign of that component of S_xz. When S_zz is 0 the gain is 0.

Stream and NMSE
~~~~~~~~~~~~~~~

For n over the span in increasing order the stream carries x[n] and w[n] = g z[n]:

* w_re = sat16((g_re z_re - g_im z_im + 2^11) >>> 12)
* w_im = sat16((g_re z_im + g_im z_re + 2^11) >>> 12)

The same pass sums E = (x_re - w_re)^2 + (x_im - w_im)^2 and P = x_re^2 + x_im^2 over the span. NMSE = min(floor(E 2^24 / P), 2^32 - 1), and 2^32 - 1 when P is 0.

ACLR
~~~~

The aclr phase transforms the aligned feedback in spectrum banks 2 and 3 by the forward transform. Its stage 0 first windows both inputs of each butterfly with the Hann window, from the real part c of the twiddle W^i that the butterfly uses:

* a' = (a (32768 - c) + 2^15) >>> 16 for position i, and b' = (b (32768 + c) + 2^15) >>> 16 for position i + 512, per component

Position i of the result holds bin k = bitrev10(i), taken as signed f = k for k < 512 and k - 1024 otherwise. Each word of the last stage adds its Z_re^2 + Z_im^2 to one of three band sums:

=====  =================  ======================
band   bins               at 61.44 MS/s
=====  =================  ======================
main   -150 <= f <= 150   18.1 MHz centred on DC
upper  184 <= f <= 483    11.0 to 29.0 MHz
lower  -483 <= f <= -184  -29.0 to -11.0 MHz
=====  =================  ======================

ACLR_LOWER = min(floor(P_lower 2^24 / P_main), 2^32 - 1) and ACLR_UPPER likewise, both 2^32 - 1 when P_main is 0.

Clocks
------

========  =========  ======  =================================================
clock     frequency  period  relation
========  =========  ======  =================================================
clk_core  92.16 MHz  10.850  main clock, 3/2 of the sample rate
clk_tx    61.44 MHz  16.275  synchronous, rising edges coincide every 32.55 ns
clk_cfg   46.08 MHz  21.700  synchronous, half of clk_core
clk_orx   61.44 MHz  16.275  asynchronous to all others (nominal frequency)
clk_scan  20 MHz     50.000  scan shift only
========  =========  ======  =================================================

Setup uncertainty is 3% of each period and hold uncertainty is 50 ps. clk_core, clk_tx and clk_cfg are defined with exact ratios, so every path between them is timed. clk_tx to clk_core has a worst setup window of 5.425 ns (a clk_tx edge at 16.275 ns, the clk_core edge at 21.700 ns) and a hold check at coincident edges. The clk_tx launch registers and the clk_core capture registers are placed together at the north edge. clk_cfg to clk_core and back are timed over one clk_core period.

clk_orx crosses into clk_core through an asynchronous FIFO of 8 entries with Gray pointers through ``bit_sync``. Its data words are qualified by the synchronized pointers. The crossing is bounded by set_max_delay -ignore_clock_latency with set_false_path -hold.

In ``shift`` (scan_mode = 1, scan_en = 1) a ``clock_mux`` at the root of each functional domain selects clk_scan, so one clock drives all four domains. Chains cross the domains, and a lockup latch (sky130_fd_sc_hd__dlxtn) is placed wherever a chain passes from one domain's tree to another. The reset synchronizers are bypassed and the SRAM chip selects are held inactive.

Clock gates (``clock_gate``, sky130_fd_sc_hd__sdlclkp) sit on each datapath unit and are enabled by the sequencer for the phases that use the unit. Every gate is held open while the clk_core reset is active and for two clock edges after it. The FIFO read side, the sequencer and the register interface run ungated. The test enable of every gate is scan_en.

Resets
------

Each domain has its own active-low reset input, asserted asynchronously and released through a two-stage ``reset_sync`` on the domain's clock. Registers that feed logic outside their own reset, and registers that drive SRAM pins, are cleared synchronously by a second reset whose assertion is also synchronized, so no logic that is still running sees them change between clock edges. Each reset reaches both sides of every crossing that its domain takes part in, each side through a reset_sync on its own clock. What each reset does alone, and the minimum length of each, are given in the interface specification (section "Resets").

Floorplan
---------

The block fills the channel between the transmit datapath (north) and the observation receiver (south), so the outline is 3:1 with the long side east-west, at 45% starting utilization counted as standard cells plus macros over the core area.

The section "Floorplan derivation" gives the sizes and margins that the floorplan script uses.

.. _floorplan-derivation:

Floorplan derivation
~~~~~~~~~~~~~~~~~~~~

This section is completed with the first synthesis.

Power
-----

The grid has met1 rails, met4 straps and met5 straps at the chip grid's pitch. Signal routing uses met1 to met4 only. Each SRAM's vccd1 and vssd1 join the met4 and met5 grid. The static IR drop must stay under 3% per rail, counting each macro at 6 mW (54 mW for all nine) on top of the logic's power from the workload. The block takes its whole share of the limit, since it has no inner level.

Timing budgets
--------------

=========================  ====================================================================
path                       budget at ss
=========================  ====================================================================
SRAM dout to its register  half a period: 5.425 ns less 0.58 ns read delay (typical plus 10%),
                           0.33 ns uncertainty and setup, so about 4.3 ns of wire
register to SRAM input     a full period
16x16 multiply             two pipeline stages
clk_tx to clk_core         5.425 ns window less 0.49 ns uncertainty
clock latencies            clk_core, clk_tx and clk_cfg within 0.5 ns of each other
clock trees                skew under 0.6 ns, insertion under 3.5 ns, in each functional domain
=========================  ====================================================================

Hold buffers and delay cells must stay under 8% of the standard-cell area.

Cell count
----------

This section is completed with the first synthesis.
