release_1_1
===========

Run s4 is the release run of Tangier-OCA 1.1, the floorplan of route_channel_widths on the RTL frozen at 5bf1709. Commit 58fdac1 was cloned into an empty folder and ``make signoff SIGNOFF_ARGS=--record`` was run once, from synthesis to GDS, then the whole sign-off, the project's checks and the hand-off views. The layout is that of trial y2: the tree stage printed the same figures line for line, and the final DEF (f2d82b81163f) and netlist (7e8eff1470d7) are the same byte for byte.

The run took 103 minutes 23 seconds of wall time on 15 cores, and ``make signoff`` exited with a failure for one reason, the insertion delays in the clock tree check, which ``signoff/pending`` lists. Every other part passed: the sign-off command, the four-state simulations of the RTL and the final netlist, the hold area and hold crossings checks, the scan shift of all eight chains (1,042 cycles, no wrong or unknown bit), and the views with their comparison and load test.

Sign-off
--------

The sign-off command ended::

    SIGNOFF PASS tangier_oca: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
    figures: bench_alignment_cycles=26860 synth_cells=51472 die_area_um2=6.8334e+06 core_area_um2=6.5765e+06
      cell_area_um2=6.4879e+05 wire_length_um=4.132e+06 power_mw=127.1 period_ns=10.85
      setup_slack_ns=0.40126 hold_slack_ns=0.15103 timed_endpoints=36916 exceptions=23

lock was not applicable because the clone stands outside the project's working folder, where the locked limits are kept. They are compared in every landing check. The drc class ended 3,794 s into the run.

Worst slack of each check, from sign-off's timing reports (ns):

==========================  ==============  ==============  ==============
check                       ss_100C_1v60    tt_025C_1v80    ff_n40C_1v95
==========================  ==============  ==============  ==============
setup, func                 +0.401          +1.869          +2.001
recovery, func              +0.593          +2.727          +3.556
output setup, func          +0.865          +2.830          +3.639
hold, func                  +0.560          +0.291          +0.151
removal, func               +0.620          +0.319          +0.200
hold, shift                 +0.560          +0.291          +0.151
==========================  ==============  ==============  ==============

The worst setup end at ss is u_multiplier_array.g_lane[10].part1[19], from u_lag_correlator, and the worst hold end at ff is u_ref_capture.hold_valid. No pin is over its slew, capacitance or fanout limit. Static IR drop was 0.16% on VDD (2.8 mV) and 0.22% on VSS (4.0 mV), and power 127.1 mW, both estimates, since the SRAMs' power comes from their typical view.

=====================================  ==============  ==============
figure                                 s3 (1.0)        s4 (1.1)
=====================================  ==============  ==============
setup, func, ss (ns)                   +0.042          +0.401
hold, func, ff (ns)                    +0.097          +0.151
clk_core at ss (ns)                    3.794 to 4.824  3.653 to 4.139
clk_core skew at ss (ns)               1.029           0.486
global-route overflow (tracks)         6,205           628
hold buffers and delay cells           0.97%           1.41%
=====================================  ==============  ==============

Project checks
--------------

The clock tree check failed on the insertion delays only, as listed::

    domain       sinks  buffers    min_ns   mean_ns    max_ns   skew_ns  result
    clk_core      7385      719     3.653     3.908     4.139     0.486  FAIL
    clk_tx          71       16     3.761     3.770     3.780     0.018  FAIL
    clk_cfg        105        6     3.656     3.660     3.665     0.008  FAIL
    clk_orx        285       29     2.094     2.146     2.163     0.069  PASS
    Mean latency spread of clk_core, clk_tx, clk_cfg: 0.248 ns (bar 0.5 ns)  PASS

The worst clock-pin slew was 0.571 ns on clk_core (clk_core_repeater_1/A) against the SDC's 0.75 ns. The check's runs at tt and ff and in shift were added to ``make checks`` after this run (commit fa09978). They were run once on the same clone and sign-off parasitics afterwards: the worst clock-pin slew was 0.375 and 0.270 ns in func at tt and ff, and 0.571, 0.375 and 0.270 ns on clk_scan in shift at ss, tt and ff, all under 0.75 ns.

Hold buffers and delay cells, from ``make hold-area``::

    sky130_fd_sc_hd__clkbuf_1                buffer named by hold repair (hold\d+)        923       3464.6
    sky130_fd_sc_hd__dlygate4sd3_1           delay cell (sky130_fd_sc_hd__dlygate*)       169       1691.6
    total                                                                                1669       9175.0
    Standard cells (fill, tap and decap excluded): 66602 cells, 648793.5 um2
    Hold share: 1.41 % of the standard-cell area (bar 8 %)

The least hold slack at a crossing of the synchronous clocks is 0.194 ns, clk_tx to clk_core in func at ff (table in the integration notes). At the SRAM input pins 439 of 529 pins have a hold check, and each of the other 90 has its reason. The least hold slack there is 0.723, 0.366 and 0.228 ns at ss, tt and ff, estimates on the typical-only SRAM view.

Hand-off views
--------------

The twelve models agreed with flat timing of the final netlist within 0.018 ns in func and 0.027 ns in shift, against the tolerance of 0.050 ns, and the load test timed a path into and out of the block in each mode at each corner. The clk_core tree delay in the func models is 3.901, 2.193 and 1.441 ns at ss, tt and ff.

Release bars
------------

``signoff run signoff/tangier_oca.toml --release`` was run on the same clone after the run above, at commit 9e86221, whose changes after 58fdac1 touch the project's own checks, the documents, the records and the pending list but not the flow, in 66 minutes, and printed::

    SIGNOFF PASS tangier_oca: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

Its record class compared the run's figures with ``runs/signoff.csv`` and passed. ``signoff/pending`` holds only rows under the project's own keys, the insertion delays and the overflow, which the command does not judge, so the design stays not signed off.

Self-test of the checks
-----------------------

``make checks-selftest`` was run on the clone after the run. Nine of its eleven bad inputs were made there and rejected, and the four made from the placed DEF (a macro off the tile grid, a met5 strap off the pitch, an inverted scan_mode at scan_out_gate_0 and a layout without clock trees) could not be made, because ``make signoff`` goes from the placed database to the tree stage without writing the placed DEF. Those four were run in the trial build of y2, whose final DEF is the same as s4's, on its placed DEF, and were rejected there with the messages that ``doc/verification.rst`` lists.

Not checked
-----------

The IR drop with the met5 straps fed from their ends only, and the setup slack of each crossing.
