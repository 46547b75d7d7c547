release_1_8
===========

Run s11 is the release run of Tangier-OCA 1.8: the RTL of commit 66c8cfa, which mends two reset and capture faults of release 1.7 (design review, findings A4 and A5), on release 1.7's pins, straps, spare plan and clock tree construction, with the channel between the spectrum columns widened from 190 to 220 um. The register interface now masks the core events in a register of their own, core_events, from which IRQ_STATUS and irq both take them, and one register gives both AXI4-Lite responses. A feedback capture that would open with more than one word waiting in the FIFO ends as a full FIFO and writes nothing. The changes need registers and logic, so the layout was made again rather than changed by ECO, and no ECO script or patch was written.

Commit 28b4d10 was cloned into an empty folder beside the project's working folder and ``make signoff SIGNOFF_ARGS=--record`` was run once, from synthesis to GDS, then the whole sign-off with ``--record``, the four-state and reset structure checks on the final netlist, the floorplan and placement checks, the project's checks and the hand-off views. The synthesized netlist is baa7e3bbc878, the final DEF 1f1654667c72 and the final netlist 67a43e8b5b81. Trial a3, run from a work tree of its own with the same inputs, gave the same final DEF byte for byte.

``make signoff`` passed: the sign-off command, the checks on the final netlist, the floorplan and placement checks on the routed placement, every project check and the hand-off views. The run took 6,350 s (1 hour 46 minutes) on 15 cores. The reset structure check on the final netlist was called with its netlist and report on the command line, which the layout stamps counted as changed settings, so the floorplan and placement were made twice more within the run. Both came out as before, the final DEF was the one that sign-off had judged, and commit 4d7a2fd leaves those settings out of the stamps.

``signoff run signoff/tangier_oca.toml --release`` was then run on the same build, after the sign-off record of the first run had been committed, beside ``make checks-selftest``, ``make rtl-equivalence``, a landing check and the reports below, and ended in 3,577 s::

    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS tangier_oca: 30 passed; not applicable: frozen, rebuilt, levels, faults

Its figures equal those of the first run, and the record class found them within the tolerance of the ``runs/signoff.csv`` that the first run wrote.

A first release run from commit 5bce411 was stopped after sign-off's structure class failed::

    fail constant_output: 2 constant outputs not listed under [[allow]] what = "constant_output": s_axil_bresp[0], s_axil_rresp[0]

The slave answers OKAY (0) or SLVERR (2) only, and with both responses in one register bit 0 became a tie. It is now listed as allowed, with that reason, and the load test leaves both pins out. The hand-off models of trial a3 then missed flat timing by 0.43 ns at bit 1 of both responses (func, ss), because one register drove both pins and a model takes each output with its own load alone. The ECO round now gives each output that shares its net with another a buf_4 beside its pin, and the comparison and the load test passed at every corner.

Sign-off
--------

The sign-off command ended::

    figures: bench_alignment_cycles=26860 synth_cells=52944 die_area_um2=6.8334e+06 core_area_um2=6.5765e+06
      cell_area_um2=6.7843e+05 wire_length_um=4.4132e+06 power_mw=130.06 period_ns=10.85
      setup_slack_ns=0.53429 hold_slack_ns=0.057443 timed_endpoints=37232 exceptions=23
    SIGNOFF PASS tangier_oca: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The lock class compared the locked limits and the locked testbench and passed, and the testbench passed unchanged on the RTL and both netlists. The rtl class passed with the note that 2,172 of 24,109 compare points rest on 20,000 random cycles rather than a proof (2,161 in s10).

Worst slack of each check, from sign-off's reports (ns), with s10's in brackets:

==================  ===============  ===============  ===============
check               ss_100C_1v60     tt_025C_1v80     ff_n40C_1v95
==================  ===============  ===============  ===============
setup, func         +0.534 (+0.531)  +2.734 (+2.699)  +3.682 (+3.665)
recovery, func      +2.744 (+3.011)  +3.911 (+3.980)  +4.336 (+4.379)
hold, func          +0.422 (+0.478)  +0.194 (+0.187)  +0.088 (+0.086)
removal, func       +0.575 (+0.568)  +0.294 (+0.283)  +0.185 (+0.171)
hold, shift         +0.256 (+0.387)  +0.138 (+0.137)  +0.057 (+0.073)
==================  ===============  ===============  ===============

The worst setup path at ss runs from the resampler into the shared multipliers, from u_farrow_resampler.sample_z[5] to u_multiplier_array.g_lane[8].part1[19]. The worst recovery path at ss is the reset crossing from rst_tx_n's synchronized assertion on clk_tx (u_ref_capture.u_tx_reset_sync.assert_stages[1]) into the clk_core synchronizer of the reference crossing. The least hold, +0.057 ns in shift at ff, is from s_axil_awaddr[9] into u_cfg_regs.request_word[7]. No pin is over its slew, capacitance or fanout limit, DRC and LVS are clean, and the router left no marker. The IR check read 0.85% on VDD and 0.96% on VSS (17.4 mV), on 130.06 mW of power (130.72 mW in s10), of which the clock group is 12.99 mW (13.21 mW) and the nine SRAMs 54.0 mW at the specification's 6 mW each. Both are estimates.

Project checks
--------------

====================================  ==============  ==============
figure                                s10             s11
====================================  ==============  ==============
cells, sign-off's count               53,127          52,944
spare cells, share of cell area       1.70%           1.70%
farthest synthesized cell from        145.9 um        144.0 um
a spare group
clock group of sign-off's power (mW)  13.21           12.99
block power (mW)                      130.72          130.06
clk_core at ss (ns)                   2.845 to 3.345  2.834 to 3.333
clk_core skew at ss (ns)              0.500           0.499
clk_tx, clk_cfg latest at ss (ns)     2.967, 2.959    2.974, 3.054
mean latency spread at ss (ns)        0.103           0.078
worst clock-pin slew, ss (ns)         0.651           0.689
hold share, clock pads included       1.22%           1.33%
hold share without the clock pads     0.84%           0.84%
least hold at a crossing, ff (ns)     +0.136          +0.115
least hold at an SRAM pin, ff (ns)    +0.156          +0.190
least crossing setup, ss (ns)         +1.974          +1.250
global-route overflow (gcell edges)   286             71
IR drop, VDD and VSS                  0.85%, 0.98%    0.85%, 0.96%
====================================  ==============  ==============

The clock tree check passed in both modes at every corner::

    domain       sinks  buffers    min_ns   mean_ns    max_ns   skew_ns  result
    clk_core      7384     2053     2.834     3.047     3.333     0.499  PASS
    clk_tx          71       19     2.960     2.968     2.974     0.014  PASS
    clk_cfg        110       14     2.965     3.046     3.054     0.090  PASS
    clk_orx        282       36     1.759     1.767     1.774     0.015  PASS
    Mean latency spread of clk_core, clk_tx, clk_cfg: 0.078 ns (bar 0.5 ns)  PASS

The worst clock-pin slew, 0.689 ns at ss, is at the input of tap 2's branch inverter, against the SDC's 0.75 ns. The hold area check counted 594 clock pads among 1,735 cells and 9,045 um2, 1.33% of the standard-cell area (0.84% without the pads). The floorplan check passed every item on the routed placement, the spare cells' included (all 1,440 fixed, none under a blockage, the farthest synthesized cell 144.0 um from a group). The placement check found it legal, the four-state checks passed on the RTL and the final netlist, the reset structure check passed on the final netlist, and the scan shift passed through all eight chains of 978 flops (1,042 cycles) with the spare flops off them. The hold check passed at every crossing and SRAM pin, least +0.115 ns from clk_core to clk_cfg in shift at ff (u_cfg_regs.ack_rdata[17] into s_axil_rdata[17]), +0.217 ns from clk_tx to clk_core in func at ff, and +0.190 ns at the SRAM pins (estimate). The crossing setup report's least slack was +1.250 ns at ss, from the request's word address to the read data register of the register interface (clk_cfg to clk_core). Every hand-off model agreed with flat timing within 0.022 ns, the clk_core tree of the func models fell from 3.108 to 1.796 to 1.222 ns, and the load test met every path with release 1.7's insertion table, which the integration notes held at the release commit. With the table brought to s11 it met every path again, least hold 0.426 ns in func and 0.314 ns in shift at ff.

On the same build ``make setup-margin`` counted 18,654 endpoints in func at ss, 7 of them with less than 0.62 ns of setup slack, 206 with less than 0.93 ns and 843 with less than 1.24 ns. ``make rtl-equivalence`` proved the netlist baa7e3bbc878 equal to the RTL of 66c8cfa, the frozen commit from this release on, and the equiv class proved it equal to the RTL of the release commit. ``make checks-selftest`` rejected 18 of its 18 bad inputs in 8 minutes 51 s, beside the release class run below, and the reset structure check's own self-test rejected 3 of 3 faults in the landing check.
Global-route overflow
---------------------

Release 1.7's final global route overflowed on 286 gcell edges (461 tracks) where release 1.6's had 105. The new netlist was first laid out with release 1.7's floorplan and settings (trial b0), and three changes aimed at its overflow were then each judged at the global route before detailed routing, side by side at eight threads each, in work trees of their own. The two that met the listed 105 edges there were taken to the final layout and through sign-off's parasitics, slack, clocks and electrical classes. The overflow is that of the final global route (``congestion_antennas.rpt``, which the route stage writes last, after the repair on routed wires), as in ``signoff/pending``.

b0 overflowed on 201 gcell edges (258 tracks). 96 of them lay at the east end of the west band and in the channel west of the spectrum block (x 1,100 to 1,662 um, y 750 to 1,109 um), most of them horizontal, and 47 at the mouth of the channel between the spectrum columns (x 2,300 to 2,600 um, y 540 to 680 um), where 45 vertical edges in the channel's top 28 um were short of a track or two. Cells took 31% of the area in the channel's top 150 um, as much as in the middle strip, but about three quarters of the nets on those edges had a pin in the channel and ran up into the middle strip, so the whole channel's upward traffic met at its top.

- a1 capped the cell density at 20% in the top 150 um of the channel between the spectrum columns and at 25% at the east end of the west band, with partial placement blockages. The caps held (4% of each area placed), but the cells they kept out crowded the band just west of them, and the global route before detailed routing overflowed on 405 edges (598 tracks), 295 of them at the west end. It was stopped there.
- a2 had the placer swell cells where its trial routes pass 70% of the capacity, not 80%. The channel's top was nearly clear (2 edges), and the final global route overflowed on 101 edges (124 tracks), 62 of them at the west end. Sign-off's electrical class failed it: four clock pins of the clk_core taps saw 0.783 ns of slew at ss against the SDC's 0.75 ns. Setup was +0.182 ns and hold +0.048 ns.
- a3 widened the channel between the spectrum columns from 190 to 220 um, moving the east column 30 um east with the east-end radius unchanged. The final global route overflowed on 71 edges (80 tracks): 31 at the west end, 23 in the middle strip, 9 in the west band, 6 at the channel's mouth and 2 elsewhere, 63 of them one track over. Sign-off's parasitics, slack, clocks and electrical classes passed, with setup +0.534 ns and hold +0.056 ns.

=====  =====================================  ===============  ============  =================  =================
trial  change against release 1.7             before detailed  final global  setup, hold at ss  sign-off
                                              routing          route         and ff (ns)        classes
=====  =====================================  ===============  ============  =================  =================
b0     none                                   165 / 182        201 / 258     not run            not run
a1     density caps at both hot spots         405 / 598        not routed    not run            not run
a2     routability aim 70%                    70 / 77          101 / 124     +0.182, +0.048     electrical failed
a3     channel between the columns at 220 um  44 / 47          71 / 80       +0.534, +0.056     4 of 4 passed
=====  =====================================  ===============  ============  =================  =================

Overflow in gcell edges and tracks. The release takes a3's floorplan. Its overflow stays listed in ``signoff/pending`` against the review's zero, and detailed routing closes it with no marker.

What changed
------------

The reset structure check exempted a reset synchronizer's stages as sources, so it passed release 1.7's register interface, in which the clk_cfg view of the core reset reached IRQ_STATUS, irq and both responses through logic. It now holds every value that a reset changes between clock edges, the reset ports and synchronizer stages included, to one sampling register among those that run on through the reset, and it found no other case in the design. Its self-test synthesizes release 1.7's register interface (``tests/cases/checks/cfg_regs_event_mask.patch``) and the check names the reset view's release stage and its four samplers.

Moving the event mask into a register delays IRQ_STATUS and irq by one clk_cfg edge. The testbench's reset_capture run then met, at a new phase of clk_orx, a FIFO that a burst of clk_orx had filled before the trigger, and FB_FIRST took a word from before the trigger (``clk_orx faster than clk_core at the trigger: FB_FIRST 027ef071 is neither 0 nor feedback sample 25129``). That was a fault of release 1.7 as well, which the run's earlier phase had not shown, and finding A5 records it.

The netlist has 183 cells fewer than s10's (53,127 to 52,944). Setup and hold held within 0.06 ns but hold in shift at ss, which lost 0.131 ns on a scan input path (scan_in[3] into u_farrow_resampler.g_part[0].k3_high[22]). Recovery at ss lost 0.267 ns, the least crossing setup 0.724 ns and the least crossing hold 0.021 ns, all met with margin. The hold share rose from 1.22% to 1.33%, because the ECO round placed 401 clock pads where s10's placed 275.

Not checked
-----------

Each trial was one placement, and no layout was repeated with another placement seed, so the overflow of a2 and a3 may differ by more than their changes. The remaining overflow lies mostly at the east end of the west band, which no trial aimed at. The clock power and the IR drop rest on the SRAMs' typical views and the workload's activity. The ID register still reads 0x0CA1_0001, because the locked testbench holds that value, so firmware cannot tell release 1.8 from release 1.7 by ID.
