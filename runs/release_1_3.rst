release_1_3
===========

Run s6 is the release run of Tangier-OCA 1.3, the layout of release 1.2 with its met5 straps widened to 9.6 um after the ECO round (``runs/power_strap_width.rst``). Commit 71186d3 was cloned into an empty folder and ``make signoff SIGNOFF_ARGS=--record`` was run once, from synthesis to GDS, then the whole sign-off with ``--record``, the floorplan and placement checks, the project's checks, the IR drop with the straps fed at the die's edges and the hand-off views. The placement database is the same as s5's byte for byte, the tree stage printed the same figures, and the final DEF (91daafebe542) differs from s5's only in the met5 straps and their pin shapes. The netlist (793ec6eafb1d) is s5's.

``make signoff`` exited with a failure only because the clock tree check failed on the insertion delays, which ``signoff/pending`` lists. The run took 7,851 s (2 hours 11 minutes) on 15 cores, while the self-test and the views of release 1.2's clone ran beside it for its first 13 minutes.

Sign-off
--------

The sign-off command ended::

    figures: bench_alignment_cycles=26860 synth_cells=51472 die_area_um2=6.8334e+06 core_area_um2=6.5765e+06
      cell_area_um2=6.6431e+05 wire_length_um=4.4128e+06 power_mw=128.28 period_ns=10.85
      setup_slack_ns=1.232 hold_slack_ns=0.092605 timed_endpoints=36916 exceptions=23
    SIGNOFF PASS tangier_oca: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

With ``--record`` the record class writes ``runs/signoff.csv`` instead of comparing with it, and the file from this run is committed. lock was not applicable because the clone stands outside the project's working folder, where the locked limits are kept; they are compared in every landing check. The drc class ended 4,147 s into the run and lvs 2,208 s. The rtl class passed with the same note as in s5, that 2,158 of 24,103 compare points rest on 20,000 random cycles rather than a proof.

Worst slack of each check, from sign-off's report (ns):

==========================  ==============  ==============  ==============
check                       ss_100C_1v60    tt_025C_1v80    ff_n40C_1v95
==========================  ==============  ==============  ==============
setup, func                 +1.232          +2.131          +2.179
recovery, func              +1.532          +3.148          +3.824
output setup, func          +1.763          +3.311          +3.956
hold, func                  +0.445          +0.172          +0.093
removal, func               +0.550          +0.283          +0.176
hold, shift                 +0.445          +0.172          +0.093
==========================  ==============  ==============  ==============

The wider straps over the met4 wires add a little coupling to the supply, so the slacks and the clock arrivals moved by at most 0.01 ns against s5. No pin is over its slew, capacitance or fanout limit, DRC and LVS are clean, and the router left no marker. Sign-off's IR check, which feeds each supply over its pins along the whole straps, read 0.22% (4.0 mV), and power was 128.3 mW, both estimates.

Project checks
--------------

=====================================  ==============  ==============
figure                                 s5              s6
=====================================  ==============  ==============
setup, func, ss (ns)                   +1.234          +1.232
hold, func, ff (ns)                    +0.093          +0.093
clk_core at ss (ns)                    3.764 to 4.253  3.771 to 4.261
clk_core skew at ss (ns)               0.489           0.490
clk_tx, clk_cfg latest at ss (ns)      4.047, 3.914    4.052, 3.918
mean latency spread at ss (ns)         0.176           0.179
hold buffers and delay cells           0.73%           0.73%
least hold at a crossing, ff (ns)      +0.200          +0.201
least crossing setup, ss (ns)          +2.263          +2.260
IR drop, straps fed at the edges       2.57%, 3.02%    1.38%, 1.58%
=====================================  ==============  ==============

The clock tree check failed on the insertion delays only::

    FAIL: clk_core insertion delay 4.261 ns is not under 3.5 ns
    FAIL: clk_tx insertion delay 4.052 ns is not under 3.5 ns
    FAIL: clk_cfg insertion delay 3.918 ns is not under 3.5 ns

The worst clock-pin slew was 0.639, 0.413 and 0.300 ns at ss, tt and ff, on clk_core_repeater_1/A, against the SDC's 0.75 ns. The floorplan check passed every item on the routed placement, the placement check found it legal with both grids whole, the four-state checks and the scan shift of all eight chains passed (1,042 cycles, no wrong or unknown bit), and the hold area, hold crossings and crossing setup steps passed. ``make ir-feed`` read::

    IR FEED ends VDD worst 24.77 mV, 1.38 % of 1.8 V (limit 3 %)
    IR FEED ends VSS worst 28.38 mV, 1.58 % of 1.8 V (limit 3 %)

The s5 figure of that row was read on s5's layout with the same script (VDD, VSS).

The hand-off views were written with the 9.6 um straps as the LEF's supply pins. Every model agreed with flat timing within 0.028 ns in func and 0.030 ns in shift, the clk_core tree of the func models fell from 4.015 to 2.235 to 1.505 ns, and the load test timed every path, with the path into the block missing hold by 1.638 ns at ss in func for the reason given in the integration notes.

Not checked
-----------

No trial of this layout was routed before the release, since its cells and wires are those of s5. The IR drop with the edge feed rests on the SRAMs' typical view and on a uniform activity inside the logic.
