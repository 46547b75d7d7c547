release_1_4
===========

Run s7 is the release run of Tangier-OCA 1.4: release 1.3's netlist, floorplan, pins and met5 straps with the clk_core tree rebuilt to the stage budget of the specification (``runs/cts_stage_budget.rst``). Commit cb2fc57 was cloned into an empty folder beside the project's working folder and ``make signoff SIGNOFF_ARGS=--record`` was run once, from synthesis to GDS, then the whole sign-off with ``--record``, the floorplan and placement checks, the project's checks and the hand-off views. The floorplan now fixes every pin at release 1.3's position, and the placement came out as release 1.3's with only the pins' status turned from PLACED to FIXED. The tree stage, the route and the ECO round printed the same figures as trial r7. The final DEF is e3bb8036558d and the netlist 4e356045f77c.

``make signoff`` passed: the sign-off command, the floorplan and placement checks on the routed placement, every project check and the hand-off views. The run took 6,596 s (1 hour 50 minutes) on 15 cores, while the landing check of the same commit ran beside it for its first 8 minutes. ``signoff run signoff/tangier_oca.toml --release`` was then run on the same build, beside the project checks and views of ``make signoff`` for its first 35 minutes, and ended in 3,319 s::

    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS tangier_oca: 30 passed; not applicable: frozen, rebuilt, levels, faults

Its figures equal those of the first run, and the record class found them within 2% of the ``runs/signoff.csv`` that the first run wrote.

Sign-off
--------

The sign-off command ended::

    figures: bench_alignment_cycles=26860 synth_cells=51472 die_area_um2=6.8334e+06 core_area_um2=6.5765e+06
      cell_area_um2=7.058e+05 wire_length_um=4.5375e+06 power_mw=146.45 period_ns=10.85
      setup_slack_ns=0.44932 hold_slack_ns=0.071275 timed_endpoints=38900 exceptions=23
    SIGNOFF PASS tangier_oca: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

With ``--record`` the record class writes ``runs/signoff.csv`` instead of comparing with it, and the file from this run is committed. The lock class compared the locked limits and passed, since the clone stood beside the working folder. The drc class ended 3,462 s into the run and lvs 1,985 s. The rtl class passed with the note that 2,160 of 24,103 compare points rest on 20,000 random cycles rather than a proof.

Worst slack of each check, from sign-off's report (ns):

==========================  ==============  ==============  ==============
check                       ss_100C_1v60    tt_025C_1v80    ff_n40C_1v95
==========================  ==============  ==============  ==============
setup, func                 +0.449          +1.278          +1.611
recovery, func              +1.488          +3.528          +4.072
output setup, func          +0.536          +2.681          +3.566
hold, func                  +0.470          +0.204          +0.096
removal, func               +0.526          +0.258          +0.155
hold, shift                 +0.325          +0.159          +0.071
==========================  ==============  ==============  ==============

The worst setup path at ss is a scan path timed in func, from the lockup latch scan_lockup_1_1 on clk_orx into the scan input of u_cfg_regs.s_axil_rresp[0] on clk_cfg. It lost 0.78 ns against s6 because clk_cfg is now padded to the clk_core window's lower edge in the ECO round. The worst output setup, +0.536 ns, fell from +1.763 ns for the same reason on the clk_core side. No pin is over its slew, capacitance or fanout limit, DRC and LVS are clean, and the router left no marker. Sign-off's clocks class held every register clock pin within 150 ps at tt (worst 142.9 ps). The IR check with a feed point at each end of every met5 strap read 0.92% on VDD and 1.06% on VSS (19.0 mV), on 146.4 mW of power, of which the clock tree is 28.0 mW against 10.4 mW in s6. Both are estimates.

Project checks
--------------

=====================================  ==============  ==============
figure                                 s6              s7
=====================================  ==============  ==============
setup, func, ss (ns)                   +1.232          +0.449
hold, func, ff (ns)                    +0.093          +0.096
hold, shift, ff (ns)                   +0.093          +0.071
clk_core at ss (ns)                    3.771 to 4.261  2.885 to 3.326
clk_core skew at ss (ns)               0.490           0.440
clk_tx, clk_cfg latest at ss (ns)      4.052, 3.918    3.056, 2.947
mean latency spread at ss (ns)         0.179           0.121
worst clock-pin slew, ss (ns)          0.639           0.677
hold buffers and delay cells           0.73%           1.73%
least hold at a crossing, ff (ns)      +0.201          +0.153
least crossing setup, ss (ns)          +2.260          +2.235
global-route overflow (tracks)         30              30
=====================================  ==============  ==============

The clock tree check passed in both modes at every corner::

    domain       sinks  buffers    min_ns   mean_ns    max_ns   skew_ns  result
    clk_core      7383      901     2.885     3.064     3.326     0.440  PASS
    clk_tx          71       14     3.002     3.011     3.056     0.054  PASS
    clk_cfg        107       14     2.875     2.943     2.947     0.072  PASS
    clk_orx        284       28     2.358     2.366     2.375     0.017  PASS
    Mean latency spread of clk_core, clk_tx, clk_cfg: 0.121 ns (bar 0.5 ns)  PASS

The worst clock-pin slew, 0.677 ns at ss, is at the input of tap 2's branch inverter, against the SDC's 0.75 ns. The hold area check counted 1,798 cells and 12,233 um2, 1.73% of the standard-cell area: 716 clock delay cells, 696 of them pads of the two padding rounds, and 135 delay cells and 947 buffers of hold repair. It does not count the 488 clkbuf_2 clock pads, which it recognizes neither as delay cells nor as hold buffers. With them the share is 2.08%, under the 8% bar. The floorplan check passed every item on the routed placement, the pins included, the placement check found it legal with both grids whole, the four-state checks passed on the RTL and the final netlist, and the scan shift passed through all eight chains (1,042 cycles). The hold check passed at every crossing and SRAM pin, least +0.153 ns from clk_tx to clk_core in func at ff and +0.195 ns at the SRAM pins (estimate), and the crossing setup report's least slack was +2.235 ns at ss (clk_core to clk_cfg, scan input), with the reference crossing at +2.361 ns. Every hand-off model agreed with flat timing within 0.018 ns in func and 0.032 ns in shift, the clk_core tree of the func models fell from 3.105 to 1.796 to 1.205 ns, and the load test timed every path. Its path into the block now holds in func (+1.193 ns at ss) and misses in shift by 1.581 ns at ss, for the reason given in the integration notes.

Not checked
-----------

No layout was repeated with another placement seed. The clock power of the new tree (28.0 mW) and the IR drop rest on the SRAMs' typical views and the workload's activity.
