cts_clustered_gates
===================

The inverter trunk of cts_inverter_trunk left clk_core at 3.80 to 3.99 ns at ss after the tree stage, and routing took it to 4.85 ns with 0.93 ns of skew (sign-off run s2). This record is the fourth attempt at the 3.5 ns insertion target. It changes the floorplan's clk_core radius and the tree's levels, and judges each arrangement at the tree stage, before padding, by the branch means at ss that ``flow/cts.tcl`` prints (FLW-0951).

Budget
------

The clock path of s2's latest sink (``u_multiplier_array.g_lane[11].full[1]``, tap 3 north) was read from sign-off's SPEF at ss and from the tree stage's estimate:

========================================  ===============  ===============
stage                                     tree stage (ns)  routed, s2 (ns)
========================================  ===============  ===============
port, clock mux                           0.356            0.344
clkbuf_16 driver and first trunk segment  0.64             0.72
repeater, tap cell (x = 1,938 um)         0.79             0.89
two padding cells                         0.40             0.40
clock gate copy (369 sinks)               0.38             0.38
six levels of the builder below the gate  1.59             2.11
arrival at the register                   4.16             4.85
========================================  ===============  ===============

Below the gate, the builder's tree ran from the gate at y = 794 um up to a clkinv_16 at (2,042, 1,389) above u_spec_bank1 and back down to leaves at y = 816 to 832 um. That net crossed the macro, which the estimate prices as a straight wire and the router takes round it: its wire delay grew from 0.014 to 0.201 ns and its edge from 0.27 to 0.63 ns, and the levels after it lost another 0.3 ns. The other branches moved by -0.10 to +0.10 ns, so this detour is the cause of the routed skew. Six levels below a gate cost more than the 3.3 mm trunk (about 1.5 ns), so the trials below cut the levels.

Trials
------

Netlist 0fbd43461c53 (the index decode of lag_correlator, before the register interface change). The placements are x0 (radius 3,500 um, the floorplan of s2) and x1 (radius 3,300 um, registers west of x = 3,220 um at the pin's height). A cluster is a group of one gate's sinks cut in two along its longer side until it holds no more than the stated number of sinks, with its gate copy or root buffer at its centre.

======================================================================  =====  ========  =====  ======  ==================
trial                                                                   place  branches  min    median  max before padding
======================================================================  =====  ========  =====  ======  ==================
t14, the tree of s2 (copies by tap and half, beside the trunk)          x1     50        2.628  3.127   3.802
t1, clusters of 40, the builder also on the tap nets                    x0     210       2.902  3.927   5.118
t4, clusters of 40, region buffers of 8 loads on the tap nets           x0     210       3.084  3.659   5.134
t5, t4 with repeaters 750 um apart                                      x0     210       2.791  3.499   5.801
t6, t5                                                                  x1     210       2.759  3.310   6.136
t7, clusters of 24 driven by the copy alone, region buffers of 8        x0     528       2.978  4.082   5.717
t8, t7 with clusters of 32                                              x0     473       3.017  3.956   5.833
t9, t7                                                                  x1     512       3.131  3.590   5.179
t10, t9 with region buffers of 16 and clkbuf_16 or clkinv_16 tap cells  x1     512       2.646  3.243   4.356
t11, t10 with clusters of 16                                            x1     649       2.619  3.251   4.163
t12, t10                                                                x0     528       2.549  3.459   4.771
t13, the tree of s2 with sinks beyond a macro in groups of their own    x1     58        2.663  3.395   4.617
======================================================================  =====  ========  =====  ======  ==================

Every clustered tree lowered the median and raised the latest branch. The paths show why. In t1 the builder made five levels over 42 loads of one tap net and wandered from (2,102, 892) to (1,541, 1,000) um. In t9 a clkinv_8 tap cell drove 32 region buffers with a 2.31 ns edge. In t10 and t11 the tap cells were stronger, but a copy that drives 16 to 24 registers takes 0.6 to 0.8 ns with an sdlclkp_4, which is as much as the builder's leaf level it replaces. t13 placed the far groups' copies beyond the macro, and their clock nets crossed it instead. The smaller radius alone (t14 against 3.880 ns for the same tree on x0 in cts_inverter_trunk) gained 0.08 ns.

Result
------

The tree of s2 on the 3,300 um radius was kept. On the final netlist (7a4618a33e64) the tree stage gave these figures at ss, first with the floorplan of commit e592c9e and then with that of commit 2fc78dd, whose grid keeps the row rails' via stacks under the removed met5 straps and which moved the placement slightly:

============================  ==================  ============  ============
figure (flow estimate)        cts_inverter_trunk  e592c9e       2fc78dd
============================  ==================  ============  ============
branches before padding (ns)  2.60 to 3.88        2.56 to 4.12  2.52 to 3.93
clk_core after padding (ns)   3.80 to 3.99        3.98 to 4.25  3.69 to 4.00
clk_tx, clk_cfg mean (ns)     3.81, 3.95          4.14, 4.06    3.83, 3.75
clock pads                    91                  95            81
============================  ==================  ============  ============

The latest branch was u_lag_clock_gate.u_gate_copy_1 (230 sinks, 4.11 ns) on the first placement and u_fit_clock_gate.u_gate_copy_1 (83 sinks, 3.93 ns) on the second, where the trial netlist had 3.80 ns at most on the same floorplan, so the figure depends on where placement puts one unit's registers. The insertion target stays listed. What limits it is the fixed part of the path (port, mux, driver and gate, about 1.4 ns at ss), 3.3 mm of trunk at about 0.45 ns per mm, and a tree below each copy that the builder makes four to six levels deep, which no arrangement tried here made shallower without slowing the nets above it.

The balance script now counts bufbuf cells as tree cells (commit 675cf8c). Before the fix, the input of such a cell was counted as a sink of the branch above it. No tree built here holds a bufbuf cell, so the fix was shown on a case: on the tree-stage database of the final netlist, the leaf buffer clkbuf_leaf_1_u_fit_clock_gate_u_gate_copy_1_clock (a buf_2 with 3 registers) was swapped for a bufbuf_8 in a session of its own, and the sinks below the net above it were counted with the script's procedures::

    sinks below clknet_2_0__f_u_fit_clock_gate_u_gate_copy_1_clock: 27
    sinks below ..., bufbuf counted as a tree cell: 27
    sinks below ..., with the match before the fix: 25 (clkbuf_leaf_1_u_fit_clock_gate_u_gate_copy_1_clock/A)

Before the fix the branch lost its three registers and gained the bufbuf's input pin as a false sink.

Not checked
-----------

No clustered tree was routed, so the routed skew of t10 or t11 is not known. Gate copies placed in a channel beside a macro, and a trunk on the north or south strips, were not tried.
