pl3_stitch_after_placement
==========================

The chains were first stitched after the placement without pins. That placement does not know where the ports will be, so the clk_tx and clk_orx flops lay in the middle bands there and moved to the edges afterwards, which stretched the chains. The stitch now runs after the timing-driven global placement with the pins placed.

=================================  ======  ======
                                   before  after
=================================  ======  ======
scan hops, all eight chains (mm)   306     162
lockup latches                     9       7
clk_core WNS (ns)                  -0.991  -1.378
TNS (ns)                           -101.7  -22.7
overflow                           26684   24394
=================================  ======  ======

The worst path is the same multiplier lane register in both runs, placed differently. The scan wires no longer pull flops during global placement, which shows as the lower TNS.
