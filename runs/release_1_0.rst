release_1_0
===========

Run s3 is the release run of Tangier-OCA 1.0. Commit 2fe84ff was cloned into an empty folder and ``make signoff SIGNOFF_ARGS=--record`` was run once, from synthesis to GDS, then the whole sign-off, the project's checks and the hand-off views. The layout is the same as run x2 of route_clock_detours: the tree stage and the routed repair printed the same figures line for line, and the final DEF is the same byte for byte as that of x2's ECO round.

The run took 108 minutes 44 seconds of wall time on 15 cores (about 30 minutes to the final layout, 65 for the sign-off command and 14 for the project's checks and the views), and ``make signoff`` exited with a failure for two reasons: the clock tree check below, and the scan shift check, whose chain script refused to write into ``build/checks/scan`` because a clone's build folder lies inside the repository. That guard was corrected afterwards (commit b60d678), and the same final netlist then shifted all eight chains, 1,042 cycles, with no wrong or unknown bit. The four-state simulations, the hold area and hold crossings checks, and the views with their comparison and load test passed.

Sign-off
--------

The sign-off command ended::

    SIGNOFF PASS tangier_oca: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
    figures: bench_alignment_cycles=26860 synth_cells=51472 die_area_um2=6.8334e+06 core_area_um2=6.5765e+06
      cell_area_um2=6.5773e+05 wire_length_um=4.3717e+06 power_mw=128.13 period_ns=10.85
      setup_slack_ns=0.041769 hold_slack_ns=0.096557 timed_endpoints=36912 exceptions=23

lock was not applicable because the clone stands outside the project's working folder, where the locked limits are kept, so the limits in ``signoff/`` were not compared with them in this run. They were compared, and equal, in every landing check. The drc class ended 3,868 s into the run.

Worst slack of each check, from sign-off's timing reports (ns):

==========================  ==============  ==============  ==============
check                       ss_100C_1v60    tt_025C_1v80    ff_n40C_1v95
==========================  ==============  ==============  ==============
setup, func                 +0.042          +2.026          +2.125
recovery, func              +0.418          +2.715          +3.540
output setup, func          +0.332          +2.553          +3.462
hold, func                  +0.449          +0.201          +0.097
removal, func               +0.590          +0.291          +0.166
hold, shift                 +0.449          +0.201          +0.097
==========================  ==============  ==============  ==============

The worst setup end is u_multiplier_array.g_lane[2].part0[19] at ss, and the worst hold end u_spectrum_product.x_extended[12] at ff. Static IR drop was 0.16% on VDD (2.8 mV) and 0.22% on VSS (4.0 mV), and power 128.1 mW, both estimates, since the SRAMs' power comes from their typical view.

Project checks
--------------

The clock tree check failed, as listed in ``signoff/pending``::

    domain       sinks  buffers    min_ns   mean_ns    max_ns   skew_ns  result
    clk_core      7383      764     3.794     4.066     4.824     1.029  FAIL
    clk_tx          71       25     4.057     4.097     4.221     0.165  FAIL
    clk_cfg        106       11     3.688     3.725     3.729     0.042  FAIL
    clk_orx        284       16     2.004     2.052     2.057     0.053  PASS
    Mean latency spread of clk_core, clk_tx, clk_cfg: 0.372 ns (bar 0.5 ns)  PASS

The worst clock-pin slew was 0.623 ns on clk_core (clk_core_repeater_1/A) against the SDC's 0.75 ns. The same script was run once more on sign-off's parasitics at tt and ff in func, outside ``make signoff``: the worst clock-pin slew was 0.403 and 0.290 ns, clk_core spanned 2.107 to 2.624 ns and 1.382 to 1.687 ns, and every domain met its skew and insertion targets there. In shift the script stops, because the shift constraints create clk_scan alone, so the clock-pin slew in shift was not measured.

Hold buffers and delay cells, from ``make hold-area``::

    sky130_fd_sc_hd__clkbuf_1                buffer named by hold repair (hold\d+)        358       1343.8
    sky130_fd_sc_hd__dlygate4sd3_1           delay cell (sky130_fd_sc_hd__dlygate*)       146       1461.4
    total                                                                                 970       6357.3
    Standard cells (fill, tap and decap excluded): 65924 cells, 657728.3 um2
    Hold share: 0.97 % of the standard-cell area (bar 8 %)

Hold slack at the crossings of the synchronous clocks, from ``make hold-crossings`` (ns; no path runs between clk_tx and clk_cfg):

=====================  =======  =======  =======  ========  ========  ========
crossing               func ss  func tt  func ff  shift ss  shift tt  shift ff
=====================  =======  =======  =======  ========  ========  ========
clk_tx to clk_core     0.634    0.341    0.199    0.920     0.403     0.188
clk_core to clk_tx     1.098    0.470    0.277    25.260    25.076    25.074
clk_cfg to clk_core    1.182    0.611    0.369    1.103     0.556     0.332
clk_core to clk_cfg    0.802    0.314    0.166    1.012     0.387     0.184
clk_cfg to clk_tx      1.413    0.624    0.373    25.718    25.300    25.215
=====================  =======  =======  =======  ========  ========  ========

At the SRAM input pins, 439 of 529 pins have a hold check, and each of the other 90 has its reason (clock pins, port 1 tied off, write masks tied to 1). The least hold slack is 0.640, 0.331 and 0.221 ns at ss, tt and ff, on u_fb_bank0.u_sram/din0[13]. The figures at ss and ff rest on the typical-only SRAM view with the constraints' 10% derate and are estimates.

Hand-off views
--------------

The twelve models agreed with flat timing of the final netlist within 0.013 ns in func and 0.032 ns in shift, against the tolerance of 0.050 ns, and the load test timed a path into and out of the block in each mode at each corner. The clk_core tree delay in the func models is 4.553, 2.477 and 1.593 ns at ss, tt and ff.

Release bars
------------

``signoff run signoff/tangier_oca.toml --release`` was run on the same clone after the run above, in 71 minutes, and printed::

    SIGNOFF PASS tangier_oca: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

Its record class compared the run's figures with ``runs/signoff.csv`` and passed. ``signoff/pending`` now holds only rows under the project's own keys, the clock tree check's misses and the overflow, which come from the project's checks that the command does not run, so the design stays not signed off.

Not checked
-----------

The clock-pin slew in shift, and the IR drop with the met5 straps fed from their ends only.
