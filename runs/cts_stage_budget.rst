cts_stage_budget
================

Release 1.3 (run s6) met every sign-off class, and ``make signoff`` failed only on the project's clock tree check: clk_core reached 3.771 to 4.261 ns at ss, clk_tx 4.052 ns and clk_cfg 3.918 ns, against the specification's 3.5 ns. This record rebuilds the clk_core distribution to a written stage budget (the Tangier-OCA specification, section "Clock tree budget") on the same netlist (7a4618a33e64) and the same placement (placed DEF 41d0656be2a3), and judges each variant at the tree stage by the branch means at ss that ``flow/cts.tcl`` reports (FLW-0954).

Cause
-----

The tree of s6 copied each unit gate once for every tap and half of the core that held at least 32 of its registers, placed every copy beside the trunk and let the tree builder make a tree below it. Before padding its branches spanned 2.57 to 3.95 ns. The latest path (u_fft_clock_gate.u_gate, 496 sinks at tap 4 south), read stage by stage on the tree stage's database:

====================================================  ============
stage                                                 arrival (ns)
====================================================  ============
clock mux output (mux2_2)                             0.352
clkbuf_16 driver and 1,342 um of trunk with 4 loads   1.004
two repeaters and tap 4's clkbuf_8 (10 loads)         1.811
tap cell to the gate's clock pin                      2.150
gate and four levels of the builder, to the register  3.889
====================================================  ============

Below the gate the builder spent 1.74 ns, in levels of 0.32 to 0.39 ns that wandered up to 500 um from the gate, and balancing then padded every other branch up to the latest mean (4.006 ns, 76 pads), so the whole clock followed its latest branch.

Trials
------

Each trial ran the tree stage alone on s6's placement, at 6 to 8 threads. "Latest" is the latest cluster mean before padding. Trials b3, b4, b10 and b13 to b16 printed only their first 1,000 branches, so their median and latest figures are those of that part (the report now prints a summary of all branches).

=====  =======================================================================  ========  ======  ======
trial  tree                                                                     clusters  median  latest
=====  =======================================================================  ========  ======  ======
s6     gate copies beside the trunk, builder trees below them                   50        3.203   3.948
b1     a gate copy for every 64 sinks driving one clkbuf_16, a tap cell a half  180       3.09    4.103
b2     a gate copy for every 16 sinks driving them, ribs of 12, one repeater    685       2.80    3.941
b3     b2 with clusters within 100 um and macro clock pins at the pin           1,302     3.19    3.639
b4     b3 with 12 sinks within 70 um                                            1,843     3.22    4.039
b5     16 sinks within 200 um, ribs of 10, a tap cell a tap and half            865       2.73    3.462
b6     b5 with 20 sinks within 250 um and ribs of 8                             749       2.73    3.589
b7     a tap cell for every 8 ribs, 14 sinks within 180 um                      938       2.66    3.508
b8     b7 with repeaters 1,000 um apart                                         938       2.67    3.488
b9     b7 with inverting ribs on inverted segments and a driver for near taps   938       2.66    3.413
b10    b9 with 10 sinks within 130 um                                           1,319     2.94    3.393
b11    b9 with a clkinv_16 trunk driver, repeaters 1,000 um apart               938       2.75    3.420
b12    b11 with 6 ribs a tap cell and 6 heads a rib                             938       2.81    3.638
b13    clkbuf_16 driver, 5 ribs a tap cell, 12 sinks within 120 um              1,120     2.74    3.625
b14    b13 with the mux sized to mux2_8 and a clkinv_16 driver                  1,120     2.49    3.298
b15    b14 with repeaters 1,200 um apart                                        1,120     2.76    3.209
b16    b15 with the last tap's ribs on the trunk                                1,120     2.76    3.285
b17    b15 with 16 sinks within 150 um and 8 ribs a tap cell                    973       2.634   3.031
b18    b17 with clusters cut by the head's estimated load (0.040 pF)            1,070     2.631   3.052
b19    b18 with heads of 0.036 pF, buf_16 ribs and ribs of 6                    1,225     2.752   3.177
b20    b19 with ribs of 8                                                       1,225     2.667   3.094
b21    b20 with one branch inverter for each repeater's span                    1,225     2.665   3.089
b22    b20 with a branch inverter for each tap, at the repeater before it       1,225     2.477   3.135
b23    b22 without the repeater that fed no tap (trunk sites)                   1,225     2.477   3.029
b24    b23 with a driver of its own for the first site's taps                   1,225     2.529   3.073
=====  =======================================================================  ========  ======  ======

The paths of each trial showed the next cause. In b1 one tap cell drove 21 heads over its half (0.75 ns), and the clkbuf_16 behind each gate took 0.5 to 0.85 ns. In b2 a leaf counted an SRAM's clock pin at the macro's centre, and some clusters spread over hundreds of um, where a gate copy took over 1 ns. Limiting the span (b3, b4) made so many clusters that each tap cell drove 35 ribs. Tap cells for every few ribs (b7) fixed that, and then the trunk and the mux were the largest stages: with a clkinv_16 driver the mux2_2 took 0.54 ns (b11), sized to mux2_8 it took 0.37 ns (b14). Repeaters 1,200 um apart (b15) put the far taps on an inverted segment, where the ribs are inverters. Hanging the last tap's ribs on the trunk (b16) loaded its segment more than it saved.

b17 was routed (r1). On sign-off's parasitics at ss clk_core read 2.540 to 3.053 ns, but sign-off's parasitics class found 157 rib nets with partial parasitics, because each rib driver had its net's name, and its clocks class found 561 clock pins over 150 ps at tt, behind gate copies whose loads passed the 0.046 pF at which sdlclkp_4 reaches 150 ps. b18 named the rib drivers apart and cut the clusters by the head's estimated load (pin capacitance and a wire as long as the box's half perimeter), which keeps sdlclkp_4 within about 130 ps at tt. Its first run read the estimate's wire capacitance in farads per metre as pF per um, made 701 clusters of sinks up to 1 mm apart and reached 3.64 ns, which the script now rejects as implausible. b19 and b20 lowered the head load to 0.036 pF and took buf_16 ribs, and b21 to b23 then split the trunk's load. One branch inverter for each repeater's span (b21) only moved the tap cells of three taps from the through segment to the branch. One branch for each tap (b22) made the middle taps faster (median 2.477 ns) but left the last repeater driving nothing, and b23, whose trunk stops at a site only where taps lie beyond it, removed it.

Routed trials
-------------

Each routed trial went through the flow's route and ECO stages at 6 to 8 threads, and then through sign-off's parasitics, slack, clocks and electrical classes and the project's clock tree check on the parasitics that sign-off extracted. The overflow is that of the last global route before detailed routing.

===  ======================================================================================  ========  ===================  =========  ========================================================================
run  tree                                                                                    overflow  clk_core at ss (ns)  skew (ns)  sign-off classes
===  ======================================================================================  ========  ===================  =========  ========================================================================
r1   b17                                                                                     27        2.540 to 3.053       0.513      parasitics failed (rib nets), clocks failed (561 pins over 150 ps at tt)
r2   b18                                                                                     71        2.767 to 3.536       0.769      clocks failed (55 pins over 150 ps at tt)
r3   b19, padded again in the ECO round                                                      57        not run
r4   b20, padded again in the ECO round                                                      30        3.098 to 3.493       0.394      all four passed, clk_cfg 0.487 ns from clk_core
r5   b23, padded again in the ECO round                                                      31        2.886 to 3.257       0.371      all four passed, slew 0.731 ns at a branch input
r6   r5 without double spacing on the branches                                               40        not run
r7   b24 without double spacing on the branches, clk_tx and clk_cfg padded in the ECO round  30        2.885 to 3.326       0.440      all four passed
===  ======================================================================================  ========  ===================  =========  ========================================================================

r2 showed what the estimate misses. Read stage by stage on sign-off's parasitics, its latest path gained 0.18 ns on the first trunk segment (2,164 um of wire for 1,343 um of span, with jogs on met4), 0.14 ns on the second, which carried the tap cells of three taps, and 0.10 ns on a rib of 1,434 um. The routed delay grew most on the longest wires, so the clusters that the tree stage had padded to the window came out up to 0.77 ns apart. Two changes followed. The ECO round, which already reads the extracted parasitics, pads the clusters into the window once more, and then brings clk_tx and clk_cfg to the window's lower edge (r4 left clk_cfg 0.487 ns from clk_core). And each tap past the first site got its own branch inverter (r5), so that a tap's wire no longer loads the through segment. The three branches that leave the first site run beside the middle strip's mouth, and without double spacing on them the overflow rose to 40 tracks (r6). With the first site's taps on a driver of their own, which lightened the first through segment and its slew, r7 came back to 30 tracks.

Latest path, before and after
-----------------------------

The latest paths of s6 and of r7, stage by stage at ss, against the budget of the specification (section "Clock tree budget"). s6's tree-stage path is that of u_fft_clock_gate.u_gate, its latest branch, and r7's is that of u_multiplier_clock_gate.u_gate_copy_191 at tap 3, whose register u_multiplier_array.g_lane[5].part0[7] is r7's latest sink on sign-off's parasitics.

==============================  ======  ==========================  ================  ==========
stage                           budget  s6, tree stage              r7, tree stage    r7, routed
==============================  ======  ==========================  ================  ==========
pin wire and clock mux          0.50    0.352 (mux2_2)              0.501 (mux2_8)    0.491
trunk driver and first segment  0.65    0.652 (clkbuf_16)           0.538             0.627
repeaters, or tap 3's branch    0.45    0.807 (two repeaters)       0.370             0.449
tap cell                        0.50    0.339 (clkbuf_8, 10 loads)  0.431             0.455
rib                             0.70                                0.552 (buf_16)    0.664
gate copy or gate               0.65    1.739 (gate and 4 levels)   0.609 (12 sinks)  0.639
arrival at the register         3.45    3.889                       3.001             3.325
==============================  ======  ==========================  ================  ==========

Result
------

r7's tree is the flow's clock stage. On s6's placement its clock stage gave branch means of 1.821 to 3.073 ns before padding (median 2.529), and on sign-off's parasitics of the routed layout clk_core reached 2.885 to 3.326 ns at ss with 0.440 ns of skew, clk_tx 3.056 ns and clk_cfg 2.947 ns, a spread of 0.121 ns between the three means, and clock-pin slews of at most 0.677 ns. Sign-off's slack class passed with +0.449 ns of setup and +0.071 ns of hold, and its clocks class passed at tt. The tree has 1,225 clusters (1,019 gate copies and 206 clkbuf_8 leaves), 189 ribs and 26 tap cells, and the two padding rounds add about 1,240 delay cells. Release 1.4 (``runs/release_1_4.rst``) rebuilds it from a fresh clone.

Not checked
-----------

No trial was repeated with another placement seed, and the overflow moved by up to 10 tracks between trees that differed only in their clock wires (r5 and r6). The Liberty figures of the budget use the larger of the rise and fall arcs at one input slew. The first 1,000 branches only were printed in trials b3, b4, b10 and b13 to b16.
