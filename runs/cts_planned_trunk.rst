cts_planned_trunk
=================

``flow/clock_trunk.tcl`` builds the planned clk_core trunk by query: the clock mux is moved to the clk_core pin, a clkbuf_16 drives the trunk along the pin's row (y = 780 um), taps stand at the centres of equal shares of the sinks' span (two taps at 923 and 2,526 um for a pitch of 1.5 mm), each gate moves to the tap nearest the median of its sinks, and each tap gets a clkbuf_16 for its ungated sinks. The tree builder then works below the tap buffers, the gates and the clk_tx, clk_cfg and clk_orx muxes only. ``flow/clock_balance.tcl`` pads the early branches with delay cells in front of their root cells, then pads clk_tx and clk_cfg behind their muxes to the clk_core mean.

Cause
-----

The trunk runs east and west, so the router lays it on met3, the horizontal one of the two clock layers (met3 and met4), with met4 for its jogs. Under congestion the router gave up the double-width rule on one segment.


In the first version (r1) the trunk was one net from the driver to all twelve roots. It carried 0.58 pF, so its edge took 0.88 ns at ss and the gates behind it another 0.69 ns. A repeater at the first tap (r2) split it into two segments of about 0.9 and 1.6 mm and sharpened every edge. The r1 setup figures are the scan_in paths into SCD pins, which the functional SDC has since excluded from setup. The later branches are still 7 to 8 levels deep, because each gate's registers spread over up to 2.5 mm of the die and the builder splits them two ways at each upper level.

Results
-------

====================================  ============  ============
figure at ss                          r1 one net    r2 repeated
====================================  ============  ============
clk_core latency (ns)                 4.34 to 4.57  4.31 to 4.53
clk_core skew (ns)                    0.24          0.22
clk_tx, clk_cfg mean (ns)             4.52, 4.47    4.42, 4.38
clk_orx latency (ns)                  2.74 to 2.79  2.77 to 2.81
delay cells in the tree               22            27
worst setup, before repair (ns)       -2.00         -0.34
worst hold at ff, before repair (ns)  -1.74         -1.83
worst setup, after repair (ns)        -2.30         +0.05
worst hold at ff, after repair (ns)   0.02          -0.45
====================================  ============  ============

Latencies are the late arrivals at every register and macro clock pin with the SDC's derates, from placement parasitics. Skew and the spread of the three synchronous means meet the specification (0.6 and 0.5 ns). The insertion delay does not: it is about 1 ns over 3.5 ns. Hold repair with a 0.10 ns margin added 500 buffers and left -0.45 ns at the removal check of u_cfg_reset_sync in shift, where the fix would take setup slack that the repair would not give up. Branch figures before and after padding are in ``tools/logs/route.txt``.

Settings that did not help, judged at the tree on the same placement: the builder without timing (deeper, 4.9 to 5.3 ns), leaves of 40 sinks, the gates' own insertion delays ignored, and repeaters every 0.8 mm along the trunk (5.2 ns, because each adds a level to the far tap).
