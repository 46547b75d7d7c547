release_1_7
===========

Run s10 is the release run of Tangier-OCA 1.7: release 1.6's floorplan, pins, straps, spare plan and clock tree construction on the RTL of commit b41d0a1, which mends the register interface's resets (design review, findings A1 to A3). The AXI4-Lite state machine is cleared on clock edges only, irq comes from a register, the register interface drops clk_core events while it sees clk_core in reset, and BUSY is cleared synchronously. The change needs registers and logic of its own, so it was taken through a new layout run rather than an ECO on release 1.6's database. No ECO script or patch was written for it.

Commit 43920eb was cloned into an empty folder beside the project's working folder and ``make signoff SIGNOFF_ARGS=--record`` was run once, from synthesis to GDS, then the whole sign-off with ``--record``, the floorplan and placement checks, the project's checks and the hand-off views. The synthesized netlist is eeb7bf3e356d, the final DEF 2c82f9ff1180 and the final netlist 3f2469c9eb0c. Trial t1, run from the working folder on the same RTL about an hour earlier, gave the same final DEF byte for byte, and its sign-off classes parasitics, slack, clocks, electrical, power and routing had passed.

``make signoff`` passed: the sign-off command, the floorplan and placement checks on the routed placement, every project check, the reset structure check on the final netlist among them, and the hand-off views. The run took 5,636 s (1 hour 34 minutes) on 15 cores, while a landing check ran beside it for its first 10 minutes. ``signoff run signoff/tangier_oca.toml --release`` was then run on the same build, after the sign-off record of the first run had been committed, beside ``make checks-selftest`` and the reports below, and ended in 3,316 s::

    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS tangier_oca: 30 passed; not applicable: frozen, rebuilt, levels, faults

Its figures equal those of the first run, and the record class found them within the tolerance of the ``runs/signoff.csv`` that the first run wrote.

Sign-off
--------

The sign-off command ended::

    figures: bench_alignment_cycles=26860 synth_cells=53127 die_area_um2=6.8334e+06 core_area_um2=6.5765e+06
      cell_area_um2=6.7881e+05 wire_length_um=4.5111e+06 power_mw=130.72 period_ns=10.85
      setup_slack_ns=0.53097 hold_slack_ns=0.072843 timed_endpoints=37216 exceptions=23
    SIGNOFF PASS tangier_oca: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The lock class compared the locked limits and the locked testbench and passed, and the testbench passed unchanged on the RTL and both netlists. The drc class ended 2,881 s into the run and lvs 1,539 s. The rtl class passed with the note that 2,161 of 24,109 compare points rest on 20,000 random cycles rather than a proof (2,155 of 24,103 in s9).

Worst slack of each check, from sign-off's reports (ns), with s9's in brackets:

==================  ===============  ===============  ===============
check               ss_100C_1v60     tt_025C_1v80     ff_n40C_1v95
==================  ===============  ===============  ===============
setup, func         +0.531 (+0.276)  +2.699 (+2.634)  +3.665 (+3.547)
recovery, func      +3.011 (+1.285)  +3.980 (+3.879)  +4.379 (+4.294)
hold, func          +0.478 (+0.401)  +0.187 (+0.160)  +0.086 (+0.074)
removal, func       +0.568 (+0.474)  +0.283 (+0.294)  +0.171 (+0.182)
hold, shift         +0.387 (+0.226)  +0.137 (+0.109)  +0.073 (+0.045)
==================  ===============  ===============  ===============

The worst setup path at ss runs inside the shared multipliers, from u_multiplier_array.g_lane[9].part1[1] to u_multiplier_array.g_lane[9].full[31]. The worst recovery path at ss is now a reset crossing, from rst_tx_n's synchronized assertion on clk_tx (u_ref_capture.u_tx_reset_sync.assert_stages[1]) into the clk_core synchronizer of the reference crossing, and no path of the clk_core reset tree comes within 3 ns. No pin is over its slew, capacitance or fanout limit, DRC and LVS are clean, and the router left no marker. The IR check read 0.85% on VDD and 0.98% on VSS (17.6 mV), on 130.72 mW of power (130.05 mW in s9), of which the clock group is 13.21 mW (13.16 mW) and the nine SRAMs 54.0 mW at the specification's 6 mW each. Both are estimates.

Project checks
--------------

====================================  ==============  ==============
figure                                s9              s10
====================================  ==============  ==============
cells, sign-off's count               52,928          53,127
spare cells, share of cell area       1.72%           1.70%
farthest synthesized cell from        149.8 um        145.9 um
a spare group
clock group of sign-off's power (mW)  13.16           13.21
block power (mW)                      130.05          130.72
clk_core at ss (ns)                   2.932 to 3.437  2.845 to 3.345
clk_core skew at ss (ns)              0.505           0.500
clk_tx, clk_cfg latest at ss (ns)     3.009, 3.016    2.967, 2.959
mean latency spread at ss (ns)        0.116           0.103
worst clock-pin slew, ss (ns)         0.705           0.651
hold share, clock pads included       1.70%           1.22%
hold share without the clock pads     0.91%           0.84%
least hold at a crossing, ff (ns)     +0.156          +0.136
least hold at an SRAM pin, ff (ns)    +0.190          +0.156
least crossing setup, ss (ns)         +2.253          +1.974
global-route overflow (gcell edges)   105             286
IR drop, VDD and VSS                  0.85%, 0.98%    0.85%, 0.98%
====================================  ==============  ==============

The clock tree check passed in both modes at every corner::

    domain       sinks  buffers    min_ns   mean_ns    max_ns   skew_ns  result
    clk_core      7385     1872     2.845     3.053     3.345     0.500  PASS
    clk_tx          71       19     2.946     2.951     2.967     0.021  PASS
    clk_cfg        110       19     2.841     2.950     2.959     0.119  PASS
    clk_orx        282       37     1.817     1.825     1.848     0.031  PASS
    Mean latency spread of clk_core, clk_tx, clk_cfg: 0.103 ns (bar 0.5 ns)  PASS

The worst clock-pin slew, 0.651 ns at ss, is at the input of tap 2's branch inverter, against the SDC's 0.75 ns. The ECO round padded 274 clk_core clusters and one clk_cfg cluster, where s9's padded 644, and with the 174 pads of the clock stage the hold area check counted 449 clock pads among 1,639 cells and 8,277 um2, 1.22% of the standard-cell area (0.84% without the pads). The floorplan check passed every item on the routed placement, the spare cells' included (all 1,440 fixed, none under a blockage, the farthest synthesized cell 145.9 um from a group). The placement check found it legal, the four-state checks passed on the RTL and the final netlist, the reset structure check passed on the final netlist (8,123 registers), and the scan shift passed through all eight chains of 978 flops (1,042 cycles) with the spare flops off them. The hold check passed at every crossing and SRAM pin, least +0.136 ns from clk_tx to clk_core in func at ff and +0.156 ns at the SRAM pins (estimate), and the crossing setup report's least slack was +1.974 ns at ss, from the request's word address to the read data register of the register interface (clk_cfg to clk_core). Every hand-off model agreed with flat timing within 0.032 ns in func and 0.035 ns in shift, the clk_core tree of the func models fell from 3.124 to 1.821 to 1.245 ns, and the load test met every path with the insertion table of release 1.6, which the integration notes held at that commit. With the table brought to s10 it met every path again, least hold 0.431 ns in func and 0.275 ns in shift at ff.

On the same build ``make setup-margin`` counted 18,646 endpoints in func at ss, 6 of them with less than 0.62 ns of setup slack, 310 with less than 0.93 ns and 864 with less than 1.24 ns. ``make rtl-equivalence`` proved the netlist eeb7bf3e356d equal to the RTL of b41d0a1, the frozen commit from this release on, and the equiv class proved it equal to the RTL of the release commit. ``make checks-selftest`` rejected 18 of its 18 bad inputs in 9 minutes 48 s, beside the release class run below, and the reset structure check's own self-test rejected the register interface before the mend for both faults in the landing check of the release commit.

What changed
------------

The reset mend adds two registers (cfg_reset_seen and irq) and moves BUSY from the asynchronous to the synchronous reset, and synthesis gave 199 cells more (52,928 to 53,127). Every slack of sign-off improved but removal at tt and ff, which lost 0.011 ns, the clock tree and the hold area improved, and the ECO round padded fewer clusters, because the placement came out in another state. In the same way the global route's overflow rose from 105 to 286 gcell edges (461 tracks). 201 of them lie at the mouth of the channel between the spectrum columns, where it meets the middle strip at the top of the lower banks (x 2,300 to 2,560 um, y 540 to 680 um), crossed by about 740 nets of the shared multipliers, the transform engine and the twiddle bank's read data. s9's overflow lay mostly in the middle strip and at its west mouth. Only 5 of the 286 edges lie within 30 um of a spare group, as 5 of 105 did in s9. Detailed routing closed with no marker, and sign-off's routing and drc classes passed. The least crossing hold fell from +0.156 to +0.136 ns, the SRAM pin hold from +0.190 to +0.156 ns and the least crossing setup from +2.253 to +1.974 ns, all met.

Not checked
-----------

No layout was repeated with another placement seed, and no trial aimed at the overflow was run for this release. The clock power and the IR drop rest on the SRAMs' typical views and the workload's activity. The ID register still reads 0x0CA1_0001, because the locked testbench holds that value, so firmware cannot tell release 1.7 from release 1.6 by ID.
