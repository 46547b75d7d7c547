fp2_scan_swap_exceptions
========================

The scan swap replaces each flop by a new instance of its scan twin under the same name. The exceptions of the SDC were bound to the old instances, so every one that named a swapped flop was dropped: 17 warnings in the floorplan log (one is kept in ``tools/logs/layout.txt``), among them the set_max_delay of the feedback FIFO's Gray pointers and data words. The floorplan's written SDC then lacked them, and every later stage timed the crossing as an ordinary path.

The swap hook now reads the stage's SDC again after the swap, so the exceptions bind to the scan flops of the same names. The written SDC was checked for them.

======================================  ======  =====
                                        before  after
======================================  ======  =====
set_max_delay lines in 2_1_floorplan    0       9
set_max_delay lines in 1_synth          9       9
======================================  ======  =====

The run before the fix reached detailed placement at -0.573 ns on clk_core, a figure that rests on the missing exceptions and is not comparable with the later runs.
