cts_clock_power
===============

Release 1.4 (run s7) is signed off, but the clock group of sign-off's power report rose from 10.4 mW in release 1.3 to 28.0 mW, and the block's total from 128.3 to 146.4 mW. This record rebuilds the clk_core distribution to a clock power budget (the Tangier-OCA specification, section "Clock power budget") on the same netlist (7a4618a33e64) and the same placement as release 1.4, and holds every target of release 1.4 on sign-off's parasitics.

Cause
-----

Sign-off's per-instance power table of s7 (power class, workload activity, tt), summed by the role in each instance's name:

=========================  =====  =====  ====================
role                       cells  mW     toggling every cycle
=========================  =====  =====  ====================
ribs (buf_16, clkinv_16)   189    10.10  10.10
pads                       1,180  6.44   6.44
gate copies (sdlclkp_4)    1,029  5.15   3.61
ungated heads (clkbuf_8)   196    2.95   2.95
tap cells (clkbuf_16)      26     1.79   1.79
other trees, trunk, muxes  62     1.54   1.54
total                      2,682  27.97  26.42
=========================  =====  =====  ====================

Every gate copy of s7 was a leaf head, so the trunk, the tap cells, the ribs, the pads and the gate copies' clock pins ran every cycle, and only the gate copies' outputs (1.54 mW of switching) stopped with their unit. Eight of the ten unit gates are enabled less than a fifth of the workload (fft 0.677, divider 0.201, aclr 0.163, peak 0.161, multiplier 0.098, fit 0.067, farrow 0.066, lag 0.035, product 0.032, stream 0.032). The pads balanced each early cluster on its own into a window of 0.15 ns, 938 at the tree stage and about 240 more in the ECO round, and the buf_16 ribs drew 20 uW each of internal power against 6 uW for a clkinv_16.

Fix
---

Each gated rib gets a gate copy of its own beside its rib inverter, and its heads and clusters hang below it, so a rib stops with its unit. The ribs are clkinv_16 and the heads clkinv_4, whose two inversions cancel. Tap cells carry up to eight loads, a gate copy or an ungated rib's inverter, and are clkinv_16 where the trunk is inverted, so that every gate copy sees the true clock. Padding moves up the tree: each tap cell, then each rib, then each cluster is padded to within 0.10, 0.15 and 0.25 ns of the latest cluster, each judged by its latest cluster, with a pad chosen by its delay into the load that it drives. The clock tree budget was rewritten for the new stages (specification, section "Clock tree budget").

Trials
------

Each trial ran the tree stage alone on release 1.4's placement, at four to eight threads. The power is that of the clock tree read the way sign-off reads it: the tt Liberty, the tree stage's estimated parasitics, the clock domains' rates and each unit gate's enabled share from s7's workload activity. The same script gives 27.965 mW on s7's routed layout with sign-off's parasitics, against sign-off's 27.962 mW, and 26.97 mW on s7's tree stage.

=====  =====================================================================  ==============  ==============  ====  =====
trial  tree                                                                   before padding  after padding   pads  mW
=====  =====================================================================  ==============  ==============  ====  =====
s7     release 1.4's tree stage                                               1.821 to 3.073  2.749 to 3.073  938   26.97
g1     gated ribs, pads by their nominal delay, each round's target anew      1.754 to 3.049  3.180 to 3.585  1156  13.12
g2     pads by their delay into the load, the first round's target kept       1.754 to 3.049  2.493 to 2.983  113   11.98
g3     g2 without padding                                                     1.754 to 3.049  1.754 to 3.049  5     11.48
g4     g2 with pads allowed past the target by the window less the tolerance  1.754 to 3.049  2.622 to 2.983  182   12.24
g5     g4 with clkinv_8 heads                                                 1.814 to 3.103  2.617 to 3.045  168   14.07
g6     g4 with ribs of six heads                                              1.857 to 3.006  2.593 to 2.956  172   14.00
g7     g4 with a clkinv_8 for each rib of at most 0.10 pF                     1.752 to 3.047  2.598 to 2.967  187   12.23
=====  =====================================================================  ==============  ==============  ====  =====

g1 padded each rib in front of its clkinv_16 with cells chosen by their delay into a light load. A clkdlybuf4s25_1 into the inverter's 0.038 pF took about 0.9 ns where 0.46 ns was expected, its slow edge slowed the inverter as well, and since each round took the latest cluster anew, the target rose from 2.899 to 3.931 ns over four rounds and the clusters ended at 3.180 to 3.585 ns. Its stage report showed the latest path through two such pads. g2 chose each pad by a fixed part and a part per pF of the load from the Liberty tables, took cells of drive 2 in front of loads over 0.015 pF, put a gated rib's pad in front of its gate copy's clock pin, and kept the first round's target. It left 0.49 ns of spread, because a cluster with a gap under 0.29 ns, the smallest pad's delay into a clkinv_4, could not be padded. g4 lets a pad pass its target by the window less the 0.08 ns tolerance, which keeps it below the latest cluster, and the spread fell to 0.36 ns. g4 with windows of 0.10 ns for the ribs and 0.20 ns for the clusters made the same pads, because the overshoot makes a pad's choice depend on the latest cluster only, and was stopped. g3's stage report gave the unpadded latest path: mux 0.499 ns, trunk driver, first segment and tap 4's branch to 1.511 ns, tap cell 0.456 ns, gate copy 0.490 ns, rib and head 0.591 ns, 3.048 ns in all. g5 and g6 cost about 1.8 mW more, g5 because a clkinv_8 head doubles the rib's load and g6 because shorter ribs need 30 more gate copies and ribs, and g7 sized down only 19 ribs and saved nothing, so g4 was kept.

Routed trials
-------------

g4 and g6 went through the flow's route and ECO stages at six to seven threads and then through sign-off's parasitics, slack, clocks, electrical and power classes and the project's clock tree check on the parasitics that sign-off extracted. The overflow is the number of gcell edges over capacity in the last global route before detailed routing.

===  ====  ========  ===================  =========  ==========  ==========  ================  ================
run  tree  overflow  clk_core at ss (ns)  skew (ns)  clock (mW)  total (mW)  setup, hold (ns)  sign-off classes
===  ====  ========  ===================  =========  ==========  ==========  ================  ================
s7   r7    30        2.885 to 3.326       0.440      27.96       146.45      +0.449, +0.071    all five passed
q1   g4    47        2.750 to 3.259       0.509      12.35       130.35      +0.587, +0.057    all five passed
q2   g6    60        2.842 to 3.374       0.532      14.66       132.80      +0.815, +0.049    all five passed
===  ====  ========  ===================  =========  ==========  ==========  ================  ================

In the ECO round q1 padded 159 clusters into the window on the extracted wires, where the clusters had spread from 2.666 to 3.168 ns, and q2 padded 481, because its routed spread reached 2.640 to 3.271 ns. q1's clock tree check read clk_tx 3.070 ns, clk_cfg 2.913 ns and clk_orx 2.018 ns, a spread of the three synchronous means of 0.158 ns and a worst clock-pin slew of 0.632 ns (q2 0.724 ns), and it passed at every corner in both modes. q1 became the flow's clock stage, and release 1.5 (``runs/release_1_5.rst``) rebuilt it from a fresh clone to the same final DEF.

Latest path, before and after
-----------------------------

The latest clk_core path on sign-off's parasitics at ss, stage by stage, against the budget of the specification. s7's is that of u_multiplier_array.g_lane[5].part0[7], q1's that of u_stream_out.z[15] behind u_stream_clock_gate.u_gate_copy_9 at tap 3, whose rib carries 0.515 pF.

==================================  ======  =======================  ===========================
stage                               budget  s7                       q1
==================================  ======  =======================  ===========================
pin wire and clock mux              0.50    0.491                    0.491
trunk driver, segment, branch 1.10  1.076   1.044
tap cell                            0.45    0.455                    0.382
gate copy                           0.55                             0.462
rib and head                        0.85    1.303 (buf_16, sdlclkp)  0.880 (clkinv_16, clkinv_4)
arrival at the register             3.45    3.325                    3.259
==================================  ======  =======================  ===========================

Clock power, before and after
-----------------------------

Sign-off's power class, by role:

========================  =======  =======
role                      s7 (mW)  q1 (mW)
========================  =======  =======
clock muxes               0.05     0.05
trunk and branches        0.49     0.49
tap cells                 1.79     0.82
ribs                      10.10    3.75
gates and gate copies     5.15     1.01
heads                     2.95     3.60
pads                      6.44     1.69
clk_tx, clk_cfg, clk_orx  1.00     0.95
clock group               27.96    12.35
toggling every cycle      26.42    7.93
block total               146.45   130.35
========================  =======  =======

The block's total fell by 16.10 mW, 0.5 mW more than the clock group's 15.61 mW, because the tree's lighter loads also eased the repair. The heads rose, because every cluster now has a head of its own, where 1,029 of s7's heads were gate copies.

What got worse, and why
-----------------------

The overflow before detailed routing rose from 30 to 47 gcell edges (36 to 56 tracks). Trees that differed only in their clock wires gave 30 to 71 edges in the earlier record, and detailed routing again closed with no marker. Hold at ff fell from +0.096 to +0.057 ns in func and from +0.071 to +0.057 ns in shift, the least hold at a crossing from +0.153 to +0.145 ns (clk_core to clk_tx, func, ff, at a scan input behind a lockup latch), and the least hold at an SRAM pin from +0.195 to +0.185 ns at ff (estimate), each still positive. The early clusters that the tree stage padded in s7 are now padded whole at a tap or a rib, so the clock arrivals at the two ends of a short path differ more often, and the hold repair added 0.07 points of area for it. These are the cost of 15.6 mW, which the chip saves twice.

Not checked
-----------

No trial was repeated with another placement seed. The trials' power rests on s7's activity, whose gate enables do not depend on the tree. Every power figure rests on the SRAMs' typical view and is an estimate.
