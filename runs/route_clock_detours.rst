route_clock_detours
===================

The layouts of this record are made on the RTL frozen at 5bf1709 (netlist 7a4618a33e64) with the floorplan of commit 2fc78dd, which keeps the row rails' via stacks under the removed off-pitch met5 straps. Each judges one idea against the routed clock skew of clk_core (finding C4) or the global-route overflow (finding C5), on the same placement unless stated.

Cause
-----

Routing lengthens some clock branches far more than others. On the first layout of this netlist (s3a below) the flow's own extraction at ss reads clk_core from 3.72 to 4.70 ns after routing, against 3.68 to 3.99 ns at the tree stage. The 94 sinks more than 0.55 ns after the earliest are u_ls_fit's (83), u_lag_correlator's (7) and u_multiplier_array's (4), and all of u_ls_fit's lie under u_fit_clock_gate.u_gate_copy_1. That gate copy stands at (1,838, 796) um, south of u_spec_bank1, and its 83 registers lie north of the macro at y = 1,354 um. The walk of its clock path shows where the time goes:

=====================================================  ==============  ===========  ==========  ==========
net (driver)                                           span (um)       routed (um)  tree (ns)   routed (ns)
=====================================================  ==============  ===========  ==========  ==========
clknet_0 (clkbuf_16 at 1,823, 832)                     497             683          0.436       0.655
clknet_1_0_0 (buf_16 at 1,541, 1,047)                  1,194           1,641        0.491       0.790
clknet_2_0__f (buf_12 at 1,541, 1,175)                 790             1,354        0.384       0.536
=====================================================  ==============  ===========  ==========  ==========

The upper nets of the branch run round the macro and through the channel between u_ref_bank1 and u_spec_bank1, where the global route overflows most, at 1.4 to 1.7 times their span. The placement estimate that balances the tree runs them straight, so the branch arrives 0.7 to 0.8 ns after the rest.

Trials
------

=====  ===================================================================  ==================  =================================  ==========================
run    change                                                               overflow (tracks)   clk_core routed, ss (ns)           setup after routed repair
=====  ===================================================================  ==================  =================================  ==========================
s3a    none (flow of commit 2fc78dd)                                        6,205               3.72 to 4.70                       -1.81 ns (sign-off)
x2     clock nets routed first with a length limit, trees evened out        6,205               3.69 to 4.65                       +0.05 ns (flow)
       on routed wires
x3     soft blockages in every macro channel up to 130 um wide              10,123              not routed                         not routed
x4     placement density 0.32 in place of 0.40                              14,393              not routed                         not routed
x5     padding balanced on global routes of the whole design                6,293               4.52 to 5.56                       -0.57 ns (flow)
x6     x2 with the scan stitching changed (see below)                       6,004               not read                           -0.70 ns (flow)
=====  ===================================================================  ==================  =================================  ==========================

x2 gave each clock net a length limit of 1.15 times its span plus 20 um, which makes the router take it first. The global route came out the same, and the detailed routes of the nets above stayed long (clknet_1_0_0 at 1,549 um for a limit of 1,393 um). The tree repair on routed wires changed no cell in its round. Detailed routing itself came out different, and the routed repair started from -1.53 ns in place of -2.01 ns and met setup in its second round, where s3a ended at -1.90 ns. Only one layout of each was made, so the gain in setup may not repeat on another netlist. x2 is the final layout.

x3 kept the placer out of the channels beside u_ref_bank1, u_spec_bank1 and the twiddle bank, and the cells pushed out of them crowded the mouths instead. x4 spread the cells over more rows and lengthened every wire through the channels. Both raised the overflow, and neither was routed further.

x5 balanced the branches on an estimate from a global route of the whole design, which prices the detours. The target rose in each round, from 5.03 to 5.28 ns, because every round of pads moved the routes, the tree stage added 795 hold buffers and the global route 1,543 more, and the routed skew was 1.04 ns, worse than before.

The crossings check then rejected x2 (u_fb_capture.u_write_reset_sync.release_stages[0], the first stage of a synchronizer, drives scan_lockup_2_1). The stitching orders each clock's flops by place, and it kept a first stage off the end of a chain but not off the end of a clock's group inside one, so that stage fed the lockup latch ahead of the next clock's group. x6 made the stitching keep first stages off the end of every group. That moved the placement, and the routed layout missed setup by 0.70 ns after the routed repair with 99 pins at or over a limit, so it was not kept. The ECO round now mends the order on the routed layout instead: a first stage that drives a lockup latch or a scan_out gate changes places with the flop ahead of it in its chain. On x2 it mended that one stage and left the other 58 as they were.

Sign-off's slack and electrical groups on x2, before and after the ECO round:

==========================  ============================  ======================
figure                      before the ECO round          after it
==========================  ============================  ======================
setup, worst (ns)           +0.047                        +0.040
hold, worst (ns)            +0.097                        +0.097
pins over the slew limit    4 (worst load_slew33508/A,    0
                            0.919 ns)
==========================  ============================  ======================

The first ECO round on x2, without a slew margin, left two antenna buffers at 0.789 and 0.785 ns, because its own extraction reads slews up to 5% under sign-off's. With a tenth of each limit kept in hand it repaired 9 nets with 13 buffers and left none.

Result
------

The routed skew of clk_core stays at about 0.95 ns, and the overflow at about 6,200 tracks. Both come from the channel between u_ref_bank1 and u_spec_bank1 and the mouths around u_spec_bank1, which the clock trees and the data paths to the multiplier lanes share. The fix lies in the floorplan, a wider channel there or u_ls_fit's registers kept south of the macro, which needs a new floorplan and placement and was not made.

Not checked
-----------

x2 was not repeated with another seed, and x6 was not given an ECO round. The placement padding of x3 and x4 was judged at global route only. Non-default rules on the upper clock nets, and a tap on the north side of u_spec_bank1, were not tried.
