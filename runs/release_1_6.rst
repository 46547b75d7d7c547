release_1_6
===========

Run s9 is the release run of Tangier-OCA 1.6: release 1.5's design with 96 groups of spare cells and the metal-programmable revision field, the east-end blockage counted from the clk_core pin, and the pins, met5 straps and clock tree construction of release 1.5. Commit 591541d was cloned into an empty folder beside the project's working folder and ``make signoff SIGNOFF_ARGS=--record`` was run once, from synthesis to GDS, then the whole sign-off with ``--record``, the floorplan and placement checks, the project's checks and the hand-off views. The placement, the plan of the spare groups and the final DEF came out byte for byte as those of trial sp4 of the run record spare_cells. The synthesized netlist is c8333ef313f1, the final DEF 9d338b9e289b and the final netlist 28a75a92e84c.

``make signoff`` passed: the sign-off command, the floorplan and placement checks on the routed placement, every project check and the hand-off views. The run took 5,008 s (1 hour 23 minutes) on 15 cores, while the project's checks of trial sp4 and a landing check ran beside it for its first 40 minutes. ``signoff run signoff/tangier_oca.toml --release`` was then run on the same build, beside ``make checks-selftest`` and the reports below, and ended in 2,861 s::

    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS tangier_oca: 30 passed; not applicable: frozen, rebuilt, levels, faults

Its figures equal those of the first run, and the record class found them within 2% of the ``runs/signoff.csv`` that the first run wrote.

Sign-off
--------

The sign-off command ended::

    figures: bench_alignment_cycles=26860 synth_cells=52928 die_area_um2=6.8334e+06 core_area_um2=6.5765e+06
      cell_area_um2=6.7176e+05 wire_length_um=4.3056e+06 power_mw=130.05 period_ns=10.85
      setup_slack_ns=0.27641 hold_slack_ns=0.045113 timed_endpoints=37226 exceptions=23
    SIGNOFF PASS tangier_oca: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

With ``--record`` the record class writes ``runs/signoff.csv`` instead of comparing with it, and the file from this run is committed. The lock class compared the locked limits and the locked testbench and passed. The drc class ended 2,644 s into the run and lvs 1,502 s. The rtl class passed with the note that 2,155 of 24,103 compare points rest on 20,000 random cycles rather than a proof (2,188 in s8). The equiv and rtl classes, the testbench on both netlists, the structure class and the crossing class all passed with the spare cells in both the RTL and the netlists, and the frozen class is not applicable, since this configuration freezes nothing.

Worst slack of each check, from sign-off's report (ns), with s8's in brackets:

==================  ===============  ===============  ===============
check               ss_100C_1v60     tt_025C_1v80     ff_n40C_1v95
==================  ===============  ===============  ===============
setup, func         +0.276 (+0.587)  +2.634 (+1.538)  +3.547 (+1.778)
recovery, func      +1.285 (+2.475)  +3.879 (+3.700)  +4.294 (+4.177)
hold, func          +0.401 (+0.439)  +0.160 (+0.149)  +0.074 (+0.057)
removal, func       +0.474 (+0.539)  +0.294 (+0.275)  +0.182 (+0.171)
hold, shift         +0.226 (+0.286)  +0.109 (+0.128)  +0.045 (+0.057)
==================  ===============  ===============  ===============

The worst setup path at ss runs from u_multiplier_array.g_lane[4].full[1] into the lag correlator's accumulator u_lag_correlator.sum[2][47]. The worst recovery path at ss runs from the clk_core reset synchronizer u_core_reset_sync.release_stages[1] through 19 buffers to u_peak_search.candidate_mag[12]. The scan path of s8 and s7 through a clk_orx lockup latch no longer sets the figure at tt and ff, because no chain now passes from clk_tx into clk_cfg or clk_core and the chain order moved. No pin is over its slew, capacitance or fanout limit, DRC and LVS are clean, and the router left no marker. The IR check with a feed point at each end of every met5 strap read 0.85% on VDD and 0.98% on VSS (17.6 mV), on 130.05 mW of power (130.35 mW in s8), of which the clock group is 13.16 mW (12.35 mW) and the nine SRAMs 54.0 mW at the specification's 6 mW each. Both are estimates.

Project checks
--------------

====================================  ==============  ==============
figure                                s8              s9
====================================  ==============  ==============
spare cells, share of cell area       none            1.72%
farthest synthesized cell from        none            149.8 um
a spare group
clock group of sign-off's power (mW)  12.35           13.16
block power (mW)                      130.35          130.05
clk_core at ss (ns)                   2.750 to 3.259  2.932 to 3.437
clk_core skew at ss (ns)              0.509           0.505
clk_tx, clk_cfg latest at ss (ns)     3.088, 2.921    3.009, 3.016
mean latency spread at ss (ns)        0.158           0.116
worst clock-pin slew, ss (ns)         0.632           0.705
hold share, clock pads included       1.12%           1.70%
hold share without the clock pads     0.82%           0.91%
least hold at a crossing, ff (ns)     +0.145          +0.156
least hold at an SRAM pin, ff (ns)    +0.185          +0.190
least crossing setup, ss (ns)         +1.980          +2.253
global-route overflow (gcell edges)   47              105
IR drop, VDD and VSS                  0.85%, 0.97%    0.85%, 0.98%
====================================  ==============  ==============

The clock tree check passed in both modes at every corner::

    domain       sinks  buffers    min_ns   mean_ns    max_ns   skew_ns  result
    clk_core      7385     2095     2.932     3.115     3.437     0.505  PASS
    clk_tx          71       11     2.992     2.999     3.009     0.017  PASS
    clk_cfg        109       22     2.919     3.003     3.016     0.097  PASS
    clk_orx        282       42     1.681     1.690     1.697     0.016  PASS
    Mean latency spread of clk_core, clk_tx, clk_cfg: 0.116 ns (bar 0.5 ns)  PASS

The worst clock-pin slew, 0.705 ns at ss, is at the input of tap 2's branch inverter, against the SDC's 0.75 ns. The hold area check counted 2,102 cells and 11,391 um2, 1.70% of the standard-cell area, of which the 825 clock pads that the clock stage and the ECO round recorded are 0.79 points; without them the share is 0.91%. The floorplan check passed every item on the routed placement, the spare cells' included (all 1,440 fixed, none under a blockage, every synthesized cell outside the blockages within 150 um of a group, the farthest at 149.8 um). The placement check found it legal with both grids whole, the four-state checks passed on the RTL and the final netlist, and the scan shift passed through all eight chains (1,042 cycles) with the 96 spare flops off them. The hold check passed at every crossing and SRAM pin, least +0.156 ns from clk_core to clk_cfg in shift at ff and +0.190 ns at the SRAM pins (estimate), and the crossing setup report's least slack was +2.253 ns at ss, from clk_cfg to clk_core. Every hand-off model agreed with flat timing within 0.038 ns in func and 0.046 ns in shift, the clk_core tree of the func models fell from 3.211 to 1.851 to 1.270 ns, and the load test met every path, with the top's registers at the insertion table of release 1.5, which the integration notes held at that commit. With the table brought to s9 it met every path again, least hold 0.417 ns in func and 0.409 ns in shift at ff (integration notes, section "Load test").

``make setup-margin`` on the same build counted 18,651 endpoints in func at ss, 40 of them with less than 0.62 ns of setup slack, 329 with less than 0.93 ns and 909 with less than 1.24 ns, the slack that an ECO wire to a spare group 100, 150 and 200 um away costs a drive-1 gate. ``make checks-selftest`` then rejected 17 of its 18 bad inputs in 7 minutes 45 s. The load test's hold case raised ref_valid's hold arc by 2.5 ns, within the 3.26 ns of slack that s9's model has there, and passed. The case now raises it by 10 ns, and the whole self-test, run again on the same build, rejected 18 of 18 (``doc/verification.rst``, section "Self-test"). ``make rtl-equivalence`` proved the netlist c8333ef313f1 equal to the RTL of release 1.5 (commit 87de74f), and ``make equivalence`` proved it equal to this release's RTL.

What got worse
--------------

Against s8, the setup slack at ss fell from +0.587 to +0.276 ns, the recovery slack from +2.475 to +1.285 ns, hold in shift at ff from +0.057 to +0.045 ns, the latest clk_core sink rose from 3.259 to 3.437 ns, the worst clock-pin slew from 0.632 to 0.705 ns, the clock group from 12.35 to 13.16 mW, the hold share from 1.12% to 1.70% and the global route's overflow from 47 to 105 edges. Every one is met but the overflow, which stays the open item that it was. Two causes lie behind them. The netlist and blockage of this release left the timing-driven placement in another state, which holds about a quarter more cell area in the middle strip between the spectrum banks, lengthens the multiplier-to-accumulator paths and the reset distribution, and overflows more (run record spare_cells). And the latest clk_core clusters (clk_core_leaf_464 to clk_core_leaf_473, multiplier lanes in the north strip above u_spec_bank1) arrived 0.40 ns later on the routed wires than at the tree stage (3.352 against 2.951 ns), against 0.19 ns for s8's latest, so the ECO round padded 644 clusters up to them where s8's padded 159. The clock group rose by 0.81 mW with them and the clock pads' share of the hold area from 0.30 to 0.79 points, while the block's total power fell by 0.30 mW.

Not checked
-----------

No layout was repeated with another placement seed. The clock power and the IR drop rest on the SRAMs' typical views and the workload's activity. The routes to the latest clusters were not traced beyond their arrival times.
