cts_place_final
===============

The planned tree was built again on the latest placement (netlist 03f02c4ccb5c), first as before (r4: two taps, gates at the taps) and then in two variants judged at the tree: gates placed at the median of their own registers instead of at a tap (r5a), and a tap pitch of 1 mm, which gives three taps at 584, 1,712 and 2,840 um (r5b).

Cause
-----

On this placement the gated units spread as widely as before, and the gates whose registers lie mostly east of the spectrum block's middle (lag, multiplier, fft, aclr, peak) came out 1.7 to 2.2 ns later than the ungated branch of the first tap. Padding brought all branches to the latest, so the latest branch alone sets the insertion delay. A gate at its registers' median is farther from the trunk and worse. A third tap shortens the reach of the ungated branches but not of the gated ones.

Results
-------

=====================================  ============  ============  ============
figure at ss, after repair             r4            r5a           r5b
=====================================  ============  ============  ============
taps                                   2             2             3
gates placed                           at taps       at registers  at taps
clk_core latency (ns)                  4.87 to 5.14  5.51 to 5.79  4.83 to 5.02
clk_core skew (ns)                     0.27          0.28          0.20
clk_tx, clk_cfg mean (ns)              4.98, 4.64    5.73, 4.64    4.87, 4.64
clk_orx latency (ns)                   2.75 to 2.77  2.75 to 2.77  2.85 to 2.89
hold buffers                           769           822           599
worst setup (ns)                       -0.86         -1.61         -0.76
total negative setup (ns)              -2.95         -6.05         -3.03
worst hold at ff (ns)                  0.04          0.03          0.02
=====================================  ============  ============  ============

Every setup miss after the repair is a recovery check of a reset port into another domain's synchronizer (u_ref_capture.u_core_reset_sync, u_cfg_regs.u_cfg_reset_sync). These paths are bounded by set_max_delay -ignore_clock_latency, but their 5.4 ns input delay is taken from a reference register, whose own latency of about 5 ns is still counted at the launch. They met before the tree. A shorter tree gains on them one for one.

Skew and the spread of the synchronous means meet the specification. The insertion delay is 1.3 to 1.6 ns over 3.5 ns in every variant, and r4 went on to routing because its database was ready first. The remaining cure is in the placement: keeping each gated unit's registers within about 0.8 mm of one tap would cut the gated branches to four or five levels, and cloning a gate for each tap that holds its registers would do the same without moving them.
