release_1_5
===========

Run s8 is the release run of Tangier-OCA 1.5: release 1.4's netlist, floorplan, pins and met5 straps with the clk_core tree rebuilt to the clock power budget of the specification (``runs/cts_clock_power.rst``). Commit 9a97b39 was cloned into an empty folder beside the project's working folder and ``make signoff SIGNOFF_ARGS=--record`` was run once, from synthesis to GDS, then the whole sign-off with ``--record``, the floorplan and placement checks, the project's checks and the hand-off views. The placement came out as release 1.4's, and the tree stage, the route and the ECO round printed the same figures as trial q1, whose final DEF it reproduced byte for byte. The final DEF is a6b4bdec2920 and the netlist 14574282d475.

``make signoff`` passed: the sign-off command, the floorplan and placement checks on the routed placement, every project check and the hand-off views. The run took 5,829 s (1 hour 37 minutes) on 15 cores, while the trials' sign-off classes ran beside it for its first 25 minutes. ``signoff run signoff/tangier_oca.toml --release`` was then run on the same build, beside the project checks and views of ``make signoff`` for its first 30 minutes and ``make checks-selftest`` later, and ended in 2,757 s::

    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS tangier_oca: 30 passed; not applicable: frozen, rebuilt, levels, faults

Its figures equal those of the first run, and the record class found them within 2% of the ``runs/signoff.csv`` that the first run wrote.

Sign-off
--------

The sign-off command ended::

    figures: bench_alignment_cycles=26860 synth_cells=51472 die_area_um2=6.8334e+06 core_area_um2=6.5765e+06
      cell_area_um2=6.7021e+05 wire_length_um=4.4916e+06 power_mw=130.35 period_ns=10.85
      setup_slack_ns=0.5871 hold_slack_ns=0.056581 timed_endpoints=37180 exceptions=23
    SIGNOFF PASS tangier_oca: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

With ``--record`` the record class writes ``runs/signoff.csv`` instead of comparing with it, and the file from this run is committed. The lock class compared the locked limits and the locked testbench and passed. The drc class ended 3,153 s into the run and lvs 1,688 s. The rtl class passed with the note that 2,188 of 24,103 compare points rest on 20,000 random cycles rather than a proof (2,160 in s7).

Worst slack of each check, from sign-off's report (ns), with s7's in brackets:

==================  ===============  ===============  ===============
check               ss_100C_1v60     tt_025C_1v80     ff_n40C_1v95
==================  ===============  ===============  ===============
setup, func         +0.587 (+0.449)  +1.538 (+1.278)  +1.778 (+1.611)
recovery, func      +2.475 (+1.488)  +3.700 (+3.528)  +4.177 (+4.072)
output setup, func  +1.444 (+0.536)  +3.175 (+2.680)  +3.876 (+3.566)
hold, func          +0.439 (+0.470)  +0.149 (+0.204)  +0.057 (+0.096)
removal, func       +0.539 (+0.526)  +0.275 (+0.258)  +0.171 (+0.155)
hold, shift         +0.286 (+0.405)  +0.128 (+0.159)  +0.057 (+0.071)
==================  ===============  ===============  ===============

The worst setup path at ss is functional, from u_farrow_resampler.g_part[1].h0[3] into u_farrow_resampler.g_part[1].h0_low[23]. The scan path that set s7's figure, from the clk_orx lockup latch scan_lockup_1_1 into the scan input of u_cfg_regs.s_axil_rresp[0] on clk_cfg, has +0.86 ns at ss (+0.45 in s7), mostly because clk_orx, which launches it, now reaches its registers 0.35 ns earlier (2.018 against 2.366 ns at ss), and it still sets the worst setup at tt and ff. In s7 the worst path into a functional pin at ss was the output m_axis_tdata[17] (+0.52 ns) and the worst into a register's data pin +0.99 ns (u_multiplier_array.g_lane[11].full[31]). The worst hold at ff, in both modes, is the scan input of u_ref_capture.received_data[11] behind received_data[9]. No pin is over its slew, capacitance or fanout limit, DRC and LVS are clean, and the router left no marker. Sign-off's clocks class held every register clock pin within 150 ps at tt (worst 123.8 ps, 142.9 ps in s7). The IR check with a feed point at each end of every met5 strap read 0.85% on VDD and 0.97% on VSS (17.5 mV), on 130.35 mW of power (146.45 mW in s7), of which the clock group is 12.35 mW (27.96 mW) and the nine SRAMs 54.0 mW at the specification's 6 mW each. Both are estimates.

Project checks
--------------

====================================  ==============  ==============
figure                                s7              s8
====================================  ==============  ==============
clock group of sign-off's power (mW)  27.96           12.35
block power (mW)                      146.45          130.35
clk_core at ss (ns)                   2.885 to 3.326  2.750 to 3.259
clk_core skew at ss (ns)              0.440           0.509
clk_tx, clk_cfg latest at ss (ns)     3.056, 2.947    3.088, 2.921
mean latency spread at ss (ns)        0.121           0.158
worst clock-pin slew, ss (ns)         0.677           0.632
hold share, clock pads included       2.08%           1.12%
hold share without the clock pads     0.75%           0.82%
least hold at a crossing, ff (ns)     +0.153          +0.145
least hold at an SRAM pin, ff (ns)    +0.195          +0.185
least crossing setup, ss (ns)         +2.235          +1.980
global-route overflow (gcell edges)   30              47
IR drop, VDD and VSS                  0.92%, 1.06%    0.85%, 0.97%
====================================  ==============  ==============

The clock tree check passed in both modes at every corner::

    domain       sinks  buffers    min_ns   mean_ns    max_ns   skew_ns  result
    clk_core      7383     1767     2.750     2.974     3.259     0.509  PASS
    clk_tx          71       17     3.066     3.070     3.088     0.022  PASS
    clk_cfg        107       22     2.848     2.913     2.921     0.073  PASS
    clk_orx        284       20     1.995     2.018     2.024     0.029  PASS
    Mean latency spread of clk_core, clk_tx, clk_cfg: 0.158 ns (bar 0.5 ns)  PASS

The worst clock-pin slew, 0.632 ns at ss, is at the input of tap 2's branch inverter, against the SDC's 0.75 ns. The hold area check counted 1,529 cells and 7,536 um2, 1.12% of the standard-cell area, of which the 350 clock pads that the clock stage and the ECO round recorded are 0.30 points; without them the share is 0.82%. The floorplan check passed every item on the routed placement, the pins included, the placement check found it legal with both grids whole, the four-state checks passed on the RTL and the final netlist, and the scan shift passed through all eight chains (1,042 cycles). The hold check passed at every crossing and SRAM pin, least +0.145 ns from clk_core to clk_tx in func at ff (a scan input behind a lockup latch) and +0.185 ns at the SRAM pins (estimate), and the crossing setup report's least slack was +1.980 ns at ss, the reference crossing. Every hand-off model agreed with flat timing within 0.016 ns in func and 0.042 ns in shift, the clk_core tree of the func models fell from 3.039 to 1.772 to 1.211 ns, and the load test timed every path. Its path into the block now misses hold in func as well (-0.787 ns at ss), because s8's hold repair left less delay on ref_valid's input path than s7's, for the reason given in the integration notes.

``make checks-selftest`` then ran on the same build, for the first time since its cases changed in release 1.4, and rejected 15 of 15 bad inputs in 5 minutes 17 s (``doc/verification.rst``, section "Self-test").

What got worse
--------------

Hold at ff, the least hold at a crossing and at an SRAM pin, the least crossing setup and the overflow are worse than in s7, and every one is met or, for the overflow, stays the open item that it was. Their causes and the 15.6 mW that pays for them are given in ``runs/cts_clock_power.rst``.

Not checked
-----------

No layout was repeated with another placement seed. The clock power and the IR drop rest on the SRAMs' typical views and the workload's activity. The cause of the shorter input path of ref_valid was not traced beyond the hold repair's cells.
