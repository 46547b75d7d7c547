cts_stock_tree
==============

The tree builder was run on the placed design (netlist 7a1b99c44d05) with its own settings and a skew limit of 0.3 ns, to measure what an unplanned tree costs. It built one tree from the clk_core port through the clock mux and the ten unit clock gates, which the placer had left beside the sequencer at x = 1.1 mm. Every gated branch had to reach from there to registers up to 2.3 mm away, and the deepest branch had 17 levels.

=========================  ============  ===========
figure at ss               before tree   stock tree
=========================  ============  ===========
clk_core latency (ns)      ideal         3.87 to 4.48
clk_tx latency (ns)        ideal         1.68 to 1.86
clk_cfg latency (ns)       ideal         1.36 to 1.55
worst setup (ns)           -1.55         -1.96
worst hold at ff (ns)      0.04          -2.34
=========================  ============  ===========

The hold miss is the crossing from clk_tx and clk_cfg into clk_core, whose registers see the clock 2.5 ns later than the launching ones. clk_core is 1 ns over the specification's 3.5 ns, and clk_tx and clk_cfg are 2.5 to 3 ns short of it, so the stock tree was not taken further. The setup figure includes the scan_in paths into SCD pins, which the functional SDC has since excluded from setup.
