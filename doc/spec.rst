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

In functional mode the clock of a gated unit runs only in the sequencer phases that the Tangier-OCA microarchitecture lists for its gate (section "Sequencer") and while the gates are held open around a clk_core reset. In each of those phases its first edge is the clk_core edge after the one that enters the phase, and its last is the edge that ends the phase. At every other edge the unit's clock stays low, so its registers hold their values, its results and port registers included.

Resets
------

Each domain has its own active-low reset input, asserted asynchronously and released through a two-stage ``reset_sync`` on the domain's clock. Registers that feed logic outside their own reset, and registers that drive SRAM pins, are cleared synchronously by a second reset whose assertion is also synchronized, so no logic that is still running sees them change between clock edges. A register that a reset clears at once therefore feeds, through logic, only registers that the same reset clears at once, a single synchronizing register, or data registers that no reset clears. Any value that a reset changes between clock edges, a reset synchronizer's output included, reaches at most one register that runs on through that reset, because two such registers can take the change at different edges and disagree for a cycle. A register that the second reset clears may sample it only where nothing that runs on through the reset acts on the result. An output that must fall as soon as its reset asserts (the AXI4-Lite readies, valids and responses) is a register that the logic behind it never reads back. Every output that another clock samples asynchronously comes straight from a register. Each reset reaches both sides of every crossing that its domain takes part in, each side through a reset_sync on its own clock. What each reset does alone, and the minimum length of each, are given in the interface specification (section "Resets").

Floorplan
---------

The block fills the channel between the transmit datapath (north) and the observation receiver (south), so the outline is 3:1 with the long side east-west, at 45% starting utilization counted as standard cells plus macros over the core area.

The section "Floorplan derivation" gives the sizes and margins that the floorplan script uses.

.. _floorplan-derivation:

Floorplan derivation
~~~~~~~~~~~~~~~~~~~~

The arrangement follows the data flow. Reference samples enter at the north edge and feedback samples at the south edge, and both are written into the capture banks in the west. The transform engine moves data from the capture banks into the four spectrum banks east of them and works in the strips above, between and below those banks. The resampler, correlator, fit and ACLR units read both groups of banks from the datapath area east of the spectrum block, and the stream leaves at the east edge. The register interface, the sequencer and the capture logic sit in the west band between the capture banks, next to the west pins and the clock entries. The twiddle bank also stands in the west band, near cfg_regs, which writes it, and away from the mouth of the middle strip, through which the west band's traffic to the strips and the datapath passes.

``flow/floorplan.py`` derives every size below from the synthesized netlist and the macros' LEF, and writes the macro placement, the blockages, the pin constraints and the die and core areas into ``build/f2/floorplan/``. The outline is that of the netlist 7a4618a33e64, of 51,472 cells and 7,822 registers, and the section "Cell count" gives the current netlist.

Core and die
^^^^^^^^^^^^

The outline is sized for the cell area of the netlist 7a4618a33e64, the sum of the ss_100C_1v60 Liberty areas of its cells, 0.492 mm2. The nine macros add 2.467 mm2 (eight banks of 683.10 by 416.54 um and one of 479.78 by 397.50 um). At 45% utilization the core is 6.576 mm2, which at 3:1 gives a height of 1,481 um. The floorplan script keeps that cell area as a constant, so that later netlists keep the die, the pins and the met5 straps. The current netlist has 0.494 mm2 of cells for the function and 0.012 mm2 of spare cells, a starting utilization of 45.2%.

The global router works in tiles of 6.9 um, and an SRAM whose top edge lies 0.8 um above a tile line routes, while edges 2.5 and 3.6 um above one overflowed. Every SRAM top edge is therefore placed within 0.25 um of that position. The capture banks are flush with both the north and the south core edges, and the rows are 2.72 um high, so the core must start on a row whose position plus 416.54 um meets the rule and end on a row that meets it too. The nearest such height is 549 rows (1,493.28 um), starting 12 rows (32.64 um) above the die's south edge. The width is the area over that height, rounded up to whole 0.46 um sites, 4,404.04 um, which makes the core 2.95:1. The die is 4,434.40 by 1,541.00 um. Scan flops, taps and the repairs of placement and the tree stage raise the utilization to 48.6% in the final layout (run s5). The placer spreads the cells at a target density of 0.40, the lowest of the densities tried and the one with the least overflow in a trial global route. Its routability mode swells cells wherever its trial routes need more than 80% of the capacity, not the default 100%, because the tree stage and repair add wires after placement, and at 100% the global route after the tree stage overflowed at the west ends of the gaps beside the twiddle bank.

======  ===========  ==========================================================================
edge    margin (um)  reason
======  ===========  ==========================================================================
north   15.08        ties of port 1 of the ref banks (clk1 and two addr1 pins on the flush edge)
south   32.64        the same for the fb banks, widened to the first row that meets the tile rule
west    15.18        ties of port 1 of both bank 0 instances (five addr1 pins and csb1)
east    15.18        the stream pins' wires
======  ===========  ==========================================================================

Port 1 of a capture bank is unused and tied, eleven inputs a bank. The orientation rule turns its pins towards the core boundary, so each tie leaves the pin into the margin and reaches its tie cell in a channel. A margin of 15 um holds 16 met4 or 22 met3 tracks, enough for a track for every tie of a bank.

Macros
^^^^^^

In R0 each macro has port 0 on its south edge (data, mask and part of the address) and its west edge (address, clk0, csb0 and web0), and port 1 on its north and east edges. Each macro is turned so that every pin in use faces logic or a channel and no pin in use lies on a core edge.

==============  ====================  ========  ========  ===========  ==========================================
instance        region                x (um)    y (um)    orientation  pins in use face
==============  ====================  ========  ========  ===========  ==========================================
u_ref_bank0     north-west, flush     15.18     1109.38   MY           west band and the channel to u_ref_bank1
u_ref_bank1     north, flush          758.54    1109.38   R0           west band and the channel to u_ref_bank0
u_fb_bank0      south-west, flush     15.18     32.64     R180         west band and the channel to u_fb_bank1
u_fb_bank1      south, flush          758.54    32.64     MX           west band and the channel to u_fb_bank0
u_twiddle_bank  west band, low        860.20    527.90    MX           west band on every side
u_spec_bank0    spectrum, south-west  1661.98   232.86    R0           south and middle strips, channels
u_spec_bank1    spectrum, north-west  1661.98   909.06    R0           middle and north strips, channels
u_spec_bank2    spectrum, south-east  2565.42   232.86    R0           south and middle strips, channel, datapath
u_spec_bank3    spectrum, north-east  2565.42   909.06    MY           middle and north strips, channel, datapath
==============  ====================  ========  ========  ===========  ==========================================

Positions are the lower-left corners of the placed macros. The twiddle bank is centred under the second capture column, 101.66 um from either side of it, so that it stands clear of the channel between the capture columns and leaves 322.00 um of logic between itself and the spectrum block. Every wire between the west band and the rest of the block passes above or below it, and the gaps beside it are the busiest cut of the floorplan. It is mirrored (MX), so that its port 0 (data, mask and part of the address) faces the gap above it and its port 1 read data the gap below, which also holds the port 0 pins of u_fb_bank1. It stands 78.72 um above u_fb_bank1 and 183.98 um below u_ref_bank1, on the tile rule. In R0 with 92.52 um below it, both port 0 rows shared the lower gap and the global route after the tree stage overflowed at its west end, and centred on the band's height it left too little room above for the wires to the port 0 pins of u_ref_bank1 and to the north strip. The gap below is narrower than 100 um and gets a soft blockage, so it carries only wires. When the twiddle bank stood at the east end of the west band, the global route overflowed at the cut from its lower-left corner to the lower-right corner of u_spec_bank1, because the whole west band reached the middle strip only through the 60 um channel in front of it.

The spectrum rows are moved 20 um from an even split towards the core edges before the tile rule is applied, so the strips are 200.22 um (south), 259.66 um (middle) and 200.32 um (north). The middle strip carries the west band's traffic to the datapath as well as the transform engine. u_spec_bank3 is mirrored (MY) so that its clk1 pin stands at its west end, 3,140 um from the clk_core pin, instead of 3,765 um at its east end. The spectrum block's east edge is 1,171 um from the core's east edge.

Channels and halo
^^^^^^^^^^^^^^^^^

The two capture columns are 60.26 um apart (131 sites). The channel between the capture banks and the spectrum block is 220.34 um (479 sites), and the channel between the two spectrum columns is 220.34 um (479 sites). Both carry the vertical traffic between the outer strips, the middle strip and the west band, and the second also holds much of the transform engine. At 60 um they overflowed. At 120 and 100 um the global route after the tree stage still overflowed by about 6,200 tracks, most of it in the channel beside u_ref_bank1, and the clock branches to the north strip that ran round the crowded channel arrived up to 0.8 ns after the rest once routed. At 140 um the channel between the spectrum columns overflowed at its mouths on the middle strip, and at 190 um the final global route overflowed on 201 gcell edges, 45 of them in the top 28 um of that channel, where its vertical traffic meets the middle strip (run record release_1_8). Rows are cut 10 um around every macro, which keeps cells off the macro pins and leaves 40 um of rows in a channel, well above the 14 um under which a row piece gets no tap. A soft placement blockage covers every channel where two macros face each other across less than 100 um, because the placer otherwise fills the channels and global routing overflows at their mouths. Only the channels between the capture columns and the gap below the twiddle bank are that narrow now. Repair buffers may still be placed there.

East end
^^^^^^^^

Every clk_core sink must lie within 3.5 mm of the clk_core pin, counted as x plus y, and that includes the clock pins of the macros. The farthest of those is clk0 of u_spec_bank3, 3,419 um away. The pin is fixed on the west edge at y = 779.62 um, on the met3 track nearest the middle of the west band (779.28 um). A placement blockage covers the core beyond 3,410 um from the pin's centre (0.40, 779.62 um), which is 3,490 um less a margin of 80 um, in steps of 40.8 um (15 rows), from x = 2,662 um at the south edge and 2,663 um at the north edge to x = 3,381 um level with the pin. Releases 1.3 to 1.5 measured the blockage from the band's middle at the die edge, which put the edges of 20 of the 37 steps one or two sites (0.46 or 0.92 um) further east than the pin allows, and release 1.6 measures it from the pin. The distance of 3,490 um kept the datapath area east of the spectrum block as large as it was before the channels were first widened, and the channel between the spectrum columns took 30 um of it when it went from 190 to 220 um. A step may start over a macro, because the spectrum block's east edge lies beyond the radius near the north and south edges, and a trial whose steps began east of the macro placed 13 registers beyond the radius. The 80 um margin covers legalization, which runs after the blockage has turned soft and once moved a register 65 um into it. The blockage is hard up to global placement, so that the timing-driven placer can pull no register into it, and soft from detailed placement on, because the taps under a hard blockage fail the placement check. Repair and clock buffers may therefore stand there later. Every input port but the clocks gets a buf_4 at its pin once the tree is built. Output buffers are left out, because the repair keeps a port buffer at its first size and the stream's output buffers would stand at the blockage, 900 um from their pins. An output that shares its net with another output (bit 1 of bresp and rresp, which one register drives) gets a buf_4 beside its pin in the ECO round, because a timing model takes each output with its own load alone and would miss the other pin's.

Pins
^^^^

=====  ================================  ===============================  =====
edge   ports                             span (um)                        layer
=====  ================================  ===============================  =====
north  ref_valid, ref_i, ref_q, clk_tx   x 1,661.98 to 3,248.52           met2
south  fb_valid, fb_i, fb_q, clk_orx     x 1,661.98 to 3,248.52           met2
east   m_axis_*                          y 32.64 to 1,525.92              met3
west   all others                        y 459.18 to 1,099.38             met3
=====  ================================  ===============================  =====

The north and south spans lie above and below the spectrum block's strips, and the west span is the west band less the halo. Every pin is fixed at the position that release 1.3 gave it inside its span, so that a chip can plan its channels on the pins. The Tangier-OCA integration notes list the positions (section "Pin positions").

Power grid
^^^^^^^^^^

The met1 rails (0.48 um) follow the rows. The met4 straps are 1.6 um wide at a pitch of 54.28 um (59 met4 tracks). The met5 straps stand at the chip grid's pitch of 180 um, with VDD centred 45 um and VSS 135 um above the die's south edge plus a multiple of the pitch, and they run to the die edges as the block's supply pins. The grid is built with 3.2 um straps, and a stage after the ECO round widens them to 9.6 um, because met5 is the kit's top metal and a chip can feed them only at the die's west and east edges. Fed there, a 3.2 um strap of 4,434 um has about 40 ohms from end to end, and the drop reached 3.02% on VSS, while at 9.6 um it is 1.58%. Widening them in the grid script changed the global placement, so they are widened after routing, where met5 carries no signal. Each SRAM joins the grid where met5 straps cross the met4 sides of its supply ring, and every macro is crossed by at least two straps of each net. Taps (sky130_fd_sc_hd__tapvpwrvgnd_1) stand in a checkerboard 14 um apart, so every cell is within the kit's 15 um of a tap.

Scan chains
^^^^^^^^^^^

Every flop is replaced by its scan twin of the same drive after the floorplan. After global placement the scan flops are split by height into eight chains, from scan_in[k] to scan_out[k], whose lengths differ by one flop at most. In each chain the flops are grouped by clock tree (the clock mux at each domain root), falling-edge groups first and then in the order clk_core, clk_cfg, clk_orx, clk_tx, and each group is ordered in lanes of 40 um that alternate direction, so that it starts and ends at its west side. The order keeps every chain from passing from clk_tx into clk_core or clk_cfg, because the lockup latch of such a step opens on a falling edge of clk_tx, which a rising edge of clk_core or clk_cfg follows by only 2.7125 ns at the closest, and the paths through the lockup latches are timed in func as well. The steps between the synchronous trees that the order allows have at least 5.425 ns. A lockup latch (sky130_fd_sc_hd__dlxtn, clocked by the launching flop's clock) is placed wherever a chain passes from one tree to another. A chain never ends on the first stage of a synchronizer, which is a flop whose D comes from a flop of another tree or from a tie cell. The RTL declares the scan ports and ties scan_out low, and the stitch removes that tie and drives each scan_out from the last flop of its chain. scan_en reaches every SCE pin, of the flops and of the clock gates, through a buffer tree with at most 64 loads on a net.

Spare cells
^^^^^^^^^^^

The block carries 96 groups of spare cells, so that a fault found after tape-out can be fixed by a change of the metal layers alone. The RTL instantiates them (module spare_group, instances ``g_spare[0].u_group`` to ``g_spare[95].u_group``), so synthesis, the rtl and equiv classes of sign-off and the testbench on the netlist all see the same cells as the layout. Every group holds the cells that common fixes need.

===================  =====  =======================================================
cell                 sites  use
===================  =====  =======================================================
inv_2, inv_4         3, 5   inverters of two drives
buf_2, buf_8         4, 12  buffers of two drives, buf_8 for a long ECO wire
nand2_2, nand3_1     5, 4   two- and three-input NAND
nor2_2, nor3_1       5, 4   two- and three-input NOR
a21oi_1, o21ai_1     4, 4   AND-OR-invert and OR-AND-invert
xor2_1, xnor2_1      7, 7   XOR and XNOR
mux2_1               9      2:1 mux
dfrtp_1              20     flop with asynchronous reset, the family of the registers
conb_1               3      tie cell with both levels (HI and LO), one free site each side
===================  =====  =======================================================

A group is 15 cells, 120.1 um2 of Liberty area and 98 sites, laid out as four rows of about 25 sites (11.5 by 10.9 um). Every input is tied to the group's conb_1, to LO except the flop's RESET_B, which is tied to HI, so the flop's clock is held low and its reset inactive. Every output is left open. A fix reconnects inputs to the nets of the fix, or to the other level of the tie, and takes outputs to their loads, all in metal.

The radius is chosen first. An ECO gate taken from a group R away from the logic it fixes adds, at worst, a wire of about 1.41 R (x plus y) from the path's driver to the group and another back to the load. With the flow's met1 capacitance of 0.172 fF per um, a dfxtp_1 output that drives nand2_2 through that wire, which drives a flop's D through the other, loses 0.62 ns of setup slack at ss at R = 100 um, 0.93 ns at 150 um and 1.24 ns at 200 um, against the same two cells side by side (OpenSTA on the ss_100C_1v60 Liberty with the wire as a lumped load, whose own resistance adds under 10 ps). The radius is 150 um. Paths with less margin than that take a group nearer than the farthest one, or drive the ECO wire from the group's buf_8. The section "Spare cells and metal revision" of the Tangier-OCA integration notes gives the setup margin of the layout's paths against these figures.

The count follows from the radius and the area. Reaching every cell within 150 um takes 72 to 79 groups on the placements tried, since the logic lies in strips and channels between the macros, and the further groups follow the cell density. 96 groups are 1,440 cells and 11,531 um2, which is 1.7% of the standard cells of the final layout without fill, tap and decap cells, inside the 1 to 2% that a chip team expects.

The spare cells take part in global placement like any other cell. Before detailed placement ``flow/spare_plan.py`` reads the centre and area of every other placed cell and the bounding box of every signal net, and chooses the group centres on a 20 um grid. A centre must keep the group's footprint 5 um clear of the macro halos and the blockages and 80 um from every macro corner, where the global route overflowed in release 1.5. The wire demand of each candidate is estimated from the nets' bounding boxes (RUDY, summed within 15 um), and candidates above its 60th percentile are taken only to reach cells that no other candidate reaches. First the plan adds, one at a time, the candidate that brings the most cell area that is still uncovered within the radius, until every cell is within it. Then it gives each further group to the group with the most cell area nearest to it, and places it near the centroid of the farther half of that area, so that the groups follow the cell density. Among the candidates near a target it takes the one with the least cell area within 15 um, which displaces the fewest cells. Cells under a blockage (the stream's repeaters in the east end and the repeaters in the narrow channels) are not counted, and no group stands there. The plan fails if any other cell lies beyond the radius. ``flow/spare_place.tcl`` then lays each group out in four rows beside the taps and fixes it, so that detailed placement moves the other cells round it and no later step moves it. The run record spare_cells gives the trials behind these settings and the overflow that the groups cost.

The spare cells and the revision's tie cells (interface specification, section "Register map") are kept from RTL to GDS. Synthesis has them as don't-touch, the floorplan stage marks them and the nets between them don't-touch, so that no repair, buffering or tie split changes them, and fill fills round them. The spare flops keep the plain dfrtp_1 and stay off the scan chains. The floorplan check and the scan shift check know them by the name pattern ``g_spare*`` and still fail on any other flop that is not on a chain.

Clock tree
^^^^^^^^^^

clk_core reaches its 7,383 sinks through a planned tree, built by ``flow/clock_trunk.tcl`` in the flow's clock stage from the placed sinks, found by query. The pin, at y = 779.62 um on the west edge, enters the clk_core clock mux, which the flow sizes up to mux2_8 because it drives two clkinv_16 inverters beside the pin. One drives the trunk, which runs east along the pin's row through the west band and the middle strip and stops at a site every 1,200 um as long as taps lie beyond it. The other drives the taps of the first 1,200 um. Taps stand at the centres of six equal shares of the sinks' span, about 550 um apart. A middle site holds a clkinv_16 repeater for the trunk and one clkinv_16 branch for each tap up to the next site, which drives only the wire out to that tap. The taps of the last site hang on the trunk's last segment. So no segment carries another tap's wire, and the through segments carry only the inverters of the next site. A tap carries tap cells of up to eight loads each, a load being a gate copy or an ungated rib's inverter. A tap cell is a clkbuf_16 where the trunk's clock is true and a clkinv_16 where it is inverted (the first site's taps), so that every tap cell puts out the true clock.

A cluster holds at most 16 sinks of one unit gate, or of the ungated sinks, and no more load than its head can drive with an edge of 150 ps at tt. Clusters are found by cutting a gate's sinks in two along the longer side of their box until both limits hold, with the load estimated as the sinks' pin capacitance and a wire as long as the box's half perimeter, at most 0.036 pF. The head of a cluster is a clkinv_4 at its centre that drives its sinks directly. A rib is a clkinv_16 beside the trunk at its tap that drives one wire out to up to eight heads of one unit gate, or of the ungated sinks, in its half of the core, north or south of the trunk. A gated rib is driven by a copy of its unit's clock gate (sdlclkp_4, with the gate's enable and test enable), which stands beside the rib's inverter and hangs on a tap cell. While a unit is idle its ribs, heads and clusters therefore stand still, and only the gate copies' clock pins toggle. The rib's and the head's inversions cancel, and an inverter draws a fraction of a buffer's internal power.

The early parts of the tree are padded with clock delay cells at the highest level that can take the delay, each judged by its latest cluster's mean arrival at ss. First each tap cell is padded in front of its input to within 0.10 ns of the latest cluster, then each rib, in front of its gate copy's clock pin or its ungated inverter, to within 0.15 ns, and last each cluster, in front of its head, to within 0.25 ns. A pad is chosen by its delay into the load that it drives, and may pass its target by up to the window less the 0.08 ns tolerance, because the smallest pad takes about 0.25 ns. So the latest cluster carries no pad and no pad delays a cluster past it. clk_tx and clk_cfg are padded behind their muxes to the clk_core mean. The tree stage pads on the placement's estimate, and the ECO round pads the clusters once more on the extracted wires, which add most delay to the long ribs and trunk segments, and brings clk_tx and clk_cfg to the padded clk_core mean. Both stages record the pads that they insert, and the hold area check counts them as delay cells. The trees of clk_tx, clk_cfg and clk_orx are built by the tree builder.

Clock tree budget
^^^^^^^^^^^^^^^^^

The budget holds the latest clk_core register within 3.5 ns of the pin at ss on sign-off's parasitics. The farthest sinks lie about 3,300 um east of the pin and 700 um north or south of the trunk, so a path passes the mux, one or two trunk stages, a tap cell, a gate copy, a rib of up to 700 um and a head. Each stage's delay is read from the ss_100C_1v60 Liberty at an input slew of 0.3 to 0.4 ns, with 0.215 fF per um of clock wire (the estimate's met3 figure), and the load that each stage may drive follows from its share of the budget. Routing adds about a fifth to every wire, because the slow corner's extraction rules and the routed detours give more capacitance than the estimate, so each stage's share is set for the routed wire.

==================================  ==========================================  ============  ===========
stage                               load it may drive                           Liberty (ns)  budget (ns)
==================================  ==========================================  ============  ===========
pin wire and clock mux (mux2_8)     two clkinv_16 inputs (0.077 pF)                           0.50
trunk driver and through segment    1,340 um (0.29 pF), the next site's         0.50          0.65
(clkinv_16)                         inverters (0.15 pF)
branch or last segment (clkinv_16)  up to 1,100 um (0.24 pF), 8 tap cells       0.44          0.45
                                    (0.06 pF)
tap cell (clkbuf_16)                8 gate copies (0.04 pF) and 50 um           0.46          0.45
gate copy (sdlclkp_4)               its rib inverter (0.038 pF) and 20 um       0.56          0.55
rib (clkinv_16)                     700 um (0.15 pF), 8 heads (0.08 pF)         0.38          0.55
head (clkinv_4)                     16 sinks within 0.036 pF                    0.25          0.30
total                                                                                         3.45
==================================  ==========================================  ============  ===========

The mux has no table figure, because the Liberty arc from A0 includes the select's path. Its share is the flow estimate of the mux with its two loads. An ungated rib hangs on its tap cell without a gate copy, so a tap cell that drives eight rib inverters (0.30 pF) may take 0.67 ns and stays within the pair's 1.00 ns. The rib's share is larger than its table figure because the routed rib wire is the longest wire below the trunk and its resistance counts there. Elsewhere the wire resistance does not count: 1,340 um of met3 has about 210 ohms, which adds 0.03 ns to a segment, so the clock wires keep the default width. The through segments have double spacing, while the branches keep the default rule, because three of them leave the first site beside the middle strip's mouth, where global routing is tightest. The loads above set the tree's settings in ``flow/route.mk``: the site spacing, eight loads a tap cell, eight heads a rib, and 16 sinks within 0.036 pF a cluster. The budget leaves 0.05 ns of margin below 3.5 ns, and the cluster window of 0.25 ns, with about 0.25 ns that routing adds to the spread, leaves the skew under 0.6 ns.

Clock power budget
^^^^^^^^^^^^^^^^^^

The chip carries two blocks, so the clock distribution is held to 16 mW in the clock group of sign-off's power report (tt, workload activity). The clock group holds every cell whose output carries a clock: trees, gates, muxes and pads. A register's own clock pin counts in the sequential group. The power that a tree draws is mostly the switching of its wires and of the pins that they reach, and the internal power of its cells, both once for each edge. So what toggles every cycle costs in full, and what stands behind a unit gate costs in proportion to the gate's enabled share of the workload:

============  ==============  ==========  ==============
unit gate     enabled share   clusters    ribs
============  ==============  ==========  ==============
fft           0.677           198         31
aclr          0.163           114         21
peak          0.161           27          5
divider       0.201           18          4
multiplier    0.098           220         32
fit           0.067           67          12
farrow        0.066           192         30
lag           0.035           128         20
product       0.032           9           4
stream        0.032           56          10
ungated       1               196         32 (no gate)
============  ==============  ==========  ==============

The enabled share is the gate's output toggle rate against its clock's in the workload. Eight of the ten units are enabled less than a fifth of the time, so gating a rib and everything below it saves most of the tree. The budget by role, against the tree of release 1.4, from the per-instance table of sign-off's power class (workload activity, tt):

===========================  ==========================  =====  =============================  =====
role                         release 1.4 (s7)            mW     this tree                      mW
===========================  ==========================  =====  =============================  =====
clock muxes                  4 muxes                     0.05   4 muxes                        0.05
trunk and branches           6 clkinv_16                 0.49   6 clkinv_16                    0.49
tap cells                    26 clkbuf_16                1.79   24 clkbuf_16, 12 clkinv_16     0.82
ribs                         130 buf_16, 59 clkinv_16    10.10  201 clkinv_16                  3.75
gates and gate copies        1,029 sdlclkp_4, as heads   5.15   169 sdlclkp_4, as rib drivers  1.01
heads                        196 clkbuf_8, ungated only  2.95   1,225 clkinv_4                 3.60
pads                         1,180                       6.44   343                            1.69
clk_tx, clk_cfg and clk_orx  52 cells                    1.00   56 cells                       0.95
total                                                    27.97                                 12.36
toggling every cycle                                     26.42                                 7.93
===========================  ==========================  =====  =============================  =====

The figures of this tree are those of its routed layout on sign-off's tt parasitics (trial g4 of ``runs/cts_clock_power.rst``). The share that toggles every cycle counts every cell whose input runs with the clock, less the switching of a gate copy's output.

Each choice was paid for in the clock tree budget. A gate copy above its rib adds a stage, which the inverting rib and head repay: on the latest routed path the tap cell, gate copy, rib and head take 1.72 ns, against 1.76 ns for the tap cell, rib and gate copy head of release 1.4, because a clkinv_4 head takes about 0.25 ns where an sdlclkp_4 head took 0.64 ns. Gating at the tap instead, with the gate driving eight ribs, would load the sdlclkp_4 with 0.30 pF and cost about 0.6 ns. Padding a tap or a rib whole replaces several head pads with one, and the cluster window of 0.25 ns, set by the skew limit less the routed spread, leaves fewer clusters to pad than 0.15 ns did. A rib's pad stands in front of its gate copy's clock pin, which is a light load, so it toggles every cycle, while a cluster's pad stands behind the gate.

Checks
^^^^^^

``scripts/check_floorplan.py`` holds a placed DEF and ``flow/config.mk`` to the rules of this section, to the port edges of the interface specification and to the committed pin positions. It counts the core as the extent of the rows. Beyond the figures above it allows a starting utilization of 45% within 1.5 points, an outline within 5% of 3:1 and a placed utilization of at most 60%, and it requires MAX_ROUTING_LAYER = met4, no signal pin above met4 and no cell inside a macro halo. Every spare cell must be fixed and clear of the blockages, every cell of the synthesized netlist outside the blockages must lie within 150 um of a spare group, and every flop but the spare flops must be on a chain. The twiddle bank must be centred under the second capture column within 1 um and stand at least 200 um from the spectrum block, the channels west of and inside the spectrum block must each be at least 220 um wide, and the middle strip must be at least 40 um taller than the outer strips. ``make check-floorplan`` runs it.

Power
-----

The grid has met1 rails, met4 straps and met5 straps at the chip grid's pitch. Signal routing uses met1 to met4 only. Each SRAM's vccd1 and vssd1 join the met4 and met5 grid. The static IR drop must stay under 3% per rail, counting each macro at 6 mW (54 mW for all nine) on top of the logic's power from the workload. The block has no inner level, but the chip's grid feeds the met5 straps at the die's edges and its drop adds to the block's, so sign-off's IR check feeds each strap at those two edges only and holds the block's drop with that feed to the limit, and what it leaves below 3% is the chip's.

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

The first synthesis of the complete RTL at ss_100C_1v60 (netlist 03f02c4ccb5c) gives 50,483 cells and 7,399 registers, 0.475 mm2 of standard cells, with 0.26 ns of setup slack by the synthesis estimate. A second synthesis that keeps the unit borders for counting gives the figures below (50,093 cells in all).

=====================  ======  =====================================
unit                   cells   main contents
=====================  ======  =====================================
multiplier_array       11,924  twelve shared 16x16 multipliers
farrow_resampler        9,845  Horner multiplies, window, reads
fft_engine              9,081  butterfly, squarers, twiddles, routing
lag_correlator          4,985  three 48-bit complex accumulators
aclr_unit               4,851  four window multipliers, band sums
ls_fit                  2,081  fit and NMSE sums
top-level logic         1,697  bank routing by phase, divider mux
cfg_regs                1,460  AXI4-Lite, registers, handshake
divider                   956  72 by 48 bit restoring divider
fb_capture                685  port registers, FIFO
stream_out                679  gain correction, skid buffer
peak_search               507  peak and neighbours
SRAM wrappers             432  read-data registers
ref_capture               372  port registers, holding register
align_sequencer           332  phases, gates, counters
spectrum_product          103  operand order
=====================  ======  =====================================

The netlist of release 1.5 (7a4618a33e64) had 51,472 cells, 7,822 registers and 0.492 mm2 of standard cells. The shared multipliers form four partial products of 16 by 4 bits in their first stage instead of two of 16 by 8, and every lane keeps its own copy of the select register, because the routed layouts of the earlier netlist missed setup at ss by up to 1 ns on those lanes (run record route_inverter_trunk). That added 421 registers and about 1,370 cells to multiplier_array, and the slew limit on the whole design, which synthesis reads as well, about 440 buffers more.

The current netlist (baa7e3bbc878) has 52,944 cells and 7,920 registers. Of these, 1,440 cells and 96 registers are the spare cells (section "Spare cells"), and 51,504 cells, 7,824 registers and 0.494 mm2 serve the function, among them the eight tie cells of the metal revision in cfg_regs.

The count is 39% above the planned 37,000 with one butterfly, because the resampler needs six wide multipliers of its own and the window of the ACLR transform four more, beyond the shared array. A second butterfly would add a second complex multiplier, two more squarers, the four-bank mapping and its routing, roughly 5,000 cells, and move the count further from the plan. ``BUTTERFLIES`` is therefore 1, which meets the cycle limit with 4,140 cycles to spare (26,860 cycles measured by the testbench's workload run, against 31,000). The specification's ceiling of 74,000 cells is met.
