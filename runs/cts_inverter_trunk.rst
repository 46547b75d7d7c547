cts_inverter_trunk
==================

The planned clkbuf_16 trunk of route_final_placement left clk_core at 4.64 to 5.05 ns at ss, against the specification's 3.5 ns. This record follows the tree of the current netlist (420ac5304f3e) through a set of short trials that stop after the tree is built, each judged by the branch means at ss before padding, and the full tree stage that came of them. The clock paths were read from ``report_checks -format full_clock_expanded`` at the latest sink of the worst branch.

Cause
-----

The routed probe's clock path to an fft_engine register spent its 4.8 ns as follows: 0.36 ns for the port and the clock mux, 0.38 ns for the clkbuf_16 driver, 0.61 and 0.66 ns for two clkbuf_16 repeaters that drove 0.29 and 0.23 pF with 0.45 ns edges, 0.50 ns of padding, 0.33 ns for the gate and 1.97 ns for eight levels below it. The gate served 1,326 registers spread from x = 500 to 3,280 um. Two things were at fault: a two-stage buffer is a slow repeater, and one gate per unit forces a tree across most of the die below it.

The trunk is now a chain of clkinv_16 repeaters. From the kit's ss tables, a clkinv_16 drives 0.15 pF in 0.22 ns where a clkbuf_16 takes 0.43 ns. Each unit gate is copied for every tap and half of the core that holds at least 32 of its registers (37 gates and copies for the 10 unit gates), so that no tree below a gate spans more than one tap's share of a half. Each tap reaches the trunk through one cell of its own, so that a segment carries only the next repeater and the tap cells.

Trials
------

========================================================  ======================  ===========
trial (netlist 420ac5304f3e unless stated)                worst branch mean (ns)  median (ns)
========================================================  ======================  ===========
r8, clkbuf_16 trunk, one gate per unit (03f02c4ccb5c)     4.924                   3.618
x1, inverter trunk, gates hung on the trunk segments      4.122                   3.263
v2, every tap behind a tap cell, clkinv_16 driver         4.178                   3.214
v3, v2 with -distance_between_buffers 1200, 40 sinks      3.970                   3.168
v4, v3 with three bands and the copies among their sinks  4.489                   3.438
p1, v3 with a clkbuf_16 driver and -no_insertion_delay    3.853                   3.140
p3, p1 with spacing alone in the trunk's rule             3.880                   3.163
p4, p3 with a clkinv_16 at the root of each builder tree  3.913                   2.983
p5, p3 with repeaters 1,500 um apart                      3.934                   3.124
========================================================  ======================  ===========

Two trials failed for a reason that the paths show. In v2 the clkinv_16 driver loaded the clock mux with 0.04 pF and its edge took 0.55 ns, so the driver is a clkbuf_16 again, whose input is five times lighter. In v4 each tap cell drove copies spread over the height of the core on one net of 0.58 pF, which took 0.96 ns with a 0.87 ns edge, and the gates behind it took 0.6 ns more, so the copies stay beside the trunk. With -no_insertion_delay the builder no longer lengthens the trees below the early gates to match the late ones, which the flow's own padding does afterwards at less cost. The estimate prices the trunk by its layers, so the trunk's rule (double spacing, p3) does not move these figures, and the rule was kept to lower the coupling.

Results
-------

The full tree stage with the settings of p3 (``make cts``, route/4_cts.log):

==============================  =====================  ============
figure at ss (flow estimate)    route_final_placement  this run
==============================  =====================  ============
netlist                         03f02c4ccb5c           420ac5304f3e
clk_core latency (ns)           4.64 to 5.05           3.80 to 3.99
clk_core skew (ns)              0.41                   0.19
clk_tx, clk_cfg mean (ns)       4.82, 4.60             3.81, 3.95
spread of the three means (ns)  0.29                   0.15
clk_orx latency (ns)            2.02 to 2.05           2.30 to 2.32
delay cells in the tree         35                     91
worst setup, after repair (ns)  -0.86                  +0.11
worst hold, after repair (ns)   +0.04                  +0.10
==============================  =====================  ============

Before padding the 49 branches lie between 2.60 and 3.88 ns, with a median of 3.11 ns. Insertion still exceeds 3.5 ns by about 0.5 ns at the eastern taps. What remains is the distance: 3.3 mm of trunk costs about 1.5 ns at ss and the tree below a copy 1.0 to 1.3 ns, on top of 0.36 ns for the port and mux and 0.36 ns for the gate.

The same stage now buffers every input port but the clocks (130 buf_4 cells) and runs repair_design once with scan_mode and scan_en free of case analysis, so that their nets are sized too (42 nets repaired). Unchecked here: everything after the tree, which the routing records judge.
