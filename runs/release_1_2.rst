release_1_2
===========

Run s5 is the release run of Tangier-OCA 1.2, the floorplan of route_twiddle_gaps on the RTL frozen at 5bf1709. Commit 9b04bae was cloned into an empty folder and ``make signoff`` was run once, from synthesis to GDS, then the whole sign-off, the project's checks and the hand-off views. The layout is that of trial g15: the tree stage printed the same figures line for line, and the final DEF (d3185b794a47) and netlist (793ec6eafb1d) are the same byte for byte.

The run took 110 minutes of wall time on 15 cores, while a trial's sign-off ran beside it for the first 20 minutes. ``make signoff`` exited with a failure for two reasons. The sign-off command failed its record class, because ``runs/signoff.csv`` still held the figures of s4, and the clock tree check failed on the insertion delays, which ``signoff/pending`` lists. Every other part passed: the four-state simulations of the RTL and the final netlist, the hold area and hold crossings checks, the scan shift of all eight chains (1,042 cycles, no wrong or unknown bit), and the views with their comparison and load test.

Sign-off
--------

The sign-off command ended::

    FAIL  record       13 of 16 items passed, 0 s
            fail cell_area_um2: 6.6431e+05, recorded as 6.4879e+05 (within 1.3e+04)
            fail setup_slack_ns: 1.2335, recorded as 0.40126 (within 0.217)
            fail wire_length_um: 4.4128e+06, recorded as 4.132e+06 (within 8.26e+04)
    figures: bench_alignment_cycles=26860 synth_cells=51472 die_area_um2=6.8334e+06 core_area_um2=6.5765e+06
      cell_area_um2=6.6431e+05 wire_length_um=4.4128e+06 power_mw=128.26 period_ns=10.85
      setup_slack_ns=1.2335 hold_slack_ns=0.092567 timed_endpoints=36916 exceptions=23
    SIGNOFF FAIL tangier_oca (not signed off): 28 passed; failed: record; not applicable: lock, frozen, rebuilt, levels, faults

The three figures moved with the new floorplan, as intended, and a run with ``--record`` on the same clone renews ``runs/signoff.csv`` (below). lock was not applicable because the clone stands outside the project's working folder, where the locked limits are kept. They are compared in every landing check. The drc class ended 3,486 s into the run. The rtl class passed with the note that 2,158 of 24,103 compare points rest on 20,000 random cycles rather than a proof. Whether s4 carried the same note was not recorded.

Worst slack of each check, from sign-off's report (ns):

==========================  ==============  ==============  ==============
check                       ss_100C_1v60    tt_025C_1v80    ff_n40C_1v95
==========================  ==============  ==============  ==============
setup, func                 +1.234          +2.134          +2.181
recovery, func              +1.532          +3.148          +3.825
output setup, func          +1.762          +3.311          +3.956
hold, func                  +0.444          +0.171          +0.093
removal, func               +0.550          +0.282          +0.176
hold, shift                 +0.444          +0.171          +0.093
==========================  ==============  ==============  ==============

The worst setup end at ss is u_multiplier_array.g_lane[2].part0[19], from u_lag_correlator, and the worst hold end at ff is the scan input of u_fft_engine.pass_im[8]. No pin is over its slew, capacitance or fanout limit. Static IR drop was 0.16% on VDD (2.8 mV) and 0.22% on VSS (4.0 mV), and power 128.3 mW, both estimates, since the SRAMs' power comes from their typical view.

=====================================  ==============  ==============
figure                                 s4 (1.1)        s5 (1.2)
=====================================  ==============  ==============
setup, func, ss (ns)                   +0.401          +1.234
hold, func, ff (ns)                    +0.151          +0.093
clk_core at ss (ns)                    3.653 to 4.139  3.764 to 4.253
clk_core skew at ss (ns)               0.486           0.489
global-route overflow (tracks)         628             30
hold buffers and delay cells           1.41%           0.73%
wire length (m)                        4.13            4.41
=====================================  ==============  ==============

Project checks
--------------

The clock tree check failed on the insertion delays only, as listed::

    domain       sinks  buffers    min_ns   mean_ns    max_ns   skew_ns  result
    clk_core      7383      738     3.764     4.083     4.253     0.489  FAIL
    clk_tx          71       12     4.001     4.008     4.047     0.045  FAIL
    clk_cfg        107       21     3.841     3.907     3.914     0.073  FAIL
    clk_orx        284       14     1.940     1.984     1.990     0.050  PASS
    Mean latency spread of clk_core, clk_tx, clk_cfg: 0.176 ns (bar 0.5 ns)  PASS

The worst clock-pin slew was 0.637, 0.412 and 0.299 ns in func at ss, tt and ff, and the same on clk_scan in shift, all on clk_core_repeater_1/A, against the SDC's 0.75 ns. The latest clk_core sink is 0.11 ns later than in s4, because the placer's aim of 80% spreads the logic further (4.41 against 4.13 m of wire).

Hold buffers and delay cells, from ``make hold-area``::

    total                                                                                 774       4870.9
    Standard cells (fill, tap and decap excluded): 67820 cells, 664312.1 um2
    Hold share: 0.73 % of the standard-cell area (bar 8 %)

The least hold slack at a crossing of the synchronous clocks was +0.200 ns, at ff from clk_core to clk_tx in func (a lockup latch into u_ref_capture.hold_data[9]) and from clk_core to clk_cfg in shift. The least at an SRAM input pin was +0.156 ns at ff on addr0[7] of u_spec_bank0, an estimate. The models agreed with flat timing within 0.028 ns in func and 0.030 ns in shift, and the load test timed every path.

Record
------

``signoff run signoff/tangier_oca.toml --record`` was run afterwards on the same clone and build, with nothing rebuilt, and took about 74 minutes. It ended::

    SIGNOFF PASS tangier_oca: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

with the same figures as the first run, and its ``runs/signoff.csv`` is committed, so that the record class of later runs compares with s5.

Checks made later on the same clone
-----------------------------------

``make check-floorplan check-place``, which ``make signoff`` did not run at that time, was run on the clone's placement (placed DEF 8d9cab27, the same as trial g15's). All 66 items of the floorplan check passed, among them the chains (977 to 978 flops, a lockup latch at every change of clock tree, no chain ending on a synchronizer's first stage) and the scan_en tree (widest net 56 loads), and the placement check reported a legal placement with both grids whole. ``make signoff`` now runs both.

The setup slack of each crossing of the synchronous clocks was read in func at ss, tt and ff on sign-off's parasitics with ``make crossing-setup``, which ``make checks`` now runs too. The least was +2.263 ns at ss, from clk_core into a scan input of u_cfg_regs, and the reference crossing from clk_tx to clk_core kept +2.360 ns. The table is in "Tangier-OCA integration notes", section "Clocks".

``make checks-selftest`` was run on the same clone with the new crossing setup case and rejected all 14 bad inputs (table in "Tangier-OCA verification", section "Checks of the layout").
