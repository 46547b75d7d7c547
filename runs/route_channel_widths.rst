route_channel_widths
====================

The layouts of this record are made on the RTL frozen at 5bf1709 (netlist 7a4618a33e64). They follow route_clock_detours, whose routed clk_core skew stayed at about 1.0 ns and whose global route overflowed by about 6,200 tracks, both at the channel between u_ref_bank1 and u_spec_bank1.

Cause
-----

The congestion report of the final global route of run s3 puts the excess in two places. The vertical excess lies in the 120 um channel between u_ref_bank1 and u_spec_bank1 (x 1,400 to 1,600 um, y 900 to 1,400 um), through which every wire from the west band and the middle strip to the north strip and to the port 0 pins of u_ref_bank1 passes. The horizontal excess lies in the 129 um gap between u_twiddle_bank and u_ref_bank1, which leads into that channel. The clock branches to the north strip took the same channel, and the router ran them round the crowded part, so they arrived late (route_clock_detours). The floorplan, not the tree, was the limit.

Excess over the adjusted capacity in each 100 um square, summed from the report of the last global route before detailed routing (H and V together, x and y of the square's lower-left corner in um)::

    run s3
    y \ x     700   800   900  1000  1100  1200  1300  1400  1500  1600  ...  2200  2300
      1300      .     .     .     .     .     .     .   204   173     2          3     2
      1200      .     .     .     .     .     .     .   558   494     .         17     9
      1100      .     9    13    12    28    32    13   604   556     .         20    16
      1000      .    72   157   163   391   334   208   206   204     .         92    53
       900      .    22    22    37    79    86   259   103   140     .        436   289
       800      .     .     .     .     .     .    46    47   102    15         31    38
       500      .    68    74    56    15    10    35     .     8     .          3     9

    run y2 (final floorplan)
    y \ x     700   800   900  1000  1100  1200  1300  1400  1500  1600  ...  2300  2400
      1000      .     .     .     .     .     .     8     .     .     .          1     1
       900      .     .     .     .     .     .    16     .    15    19        129   226
       800      .     .     .     .     .     .     .     .     1    15          7     3
       500      .    64    25     .     .     .     .     .     .     .          .     .
       400      .    80    38     .     .     .     .     .     .     .          .     .

Fix
---

The channel west of the spectrum block went from 120 to 220 um and the channel between the spectrum columns from 100 to 140 um. The twiddle bank moved down in the west band, from 134 um above u_fb_bank1 to 92.5 um, which leaves 170 um below u_ref_bank1. The west spectrum column moved 100 um east and the east column 140 um, so the east-end radius went from 3,300 to 3,440 um, which keeps the datapath area as it was. Each idea was judged at placement and at a trial global route after the tree stage, several side by side, and only y2 was routed.

==========  ========================================================  =========  ===========  ==========  ==========
run         change against s3's floorplan                             placed     tree stage   setup at    clk_core
                                                                      overflow   overflow     GR (ns)     skew at GR
==========  ========================================================  =========  ===========  ==========  ==========
s3          none                                                      3,852      6,205 (a)    not read    1.03 (b)
y1          channels 220 and 100 um, twiddle centred, radius 3,400    233        265          -0.67       0.96
y2          channels 220 and 140 um, twiddle low, radius 3,440        204        709          +0.07       0.64
y3          y2, gates beyond a spectrum bank at the channel's mouth   204        337          -0.04       0.78
z1          channels 220 and 180 um, twiddle centred, radius 3,480    129        391          -0.66       1.04
z2          y2 with the twiddle 115 um above u_fb_bank1               340        682          -0.43       0.76
w1          y2 with cells allowed under the twiddle bank              343        1,071        -1.24       0.80
w2          y2 with a 170 um channel between the columns              250        323          -0.39       0.58
w3          y2 with a 160 um channel and the twiddle at 104 um        114        425          -0.50       0.88
==========  ========================================================  =========  ===========  ==========  ==========

(a) the final global route, (b) sign-off's parasitics. The placed overflow is that of the placement report's trial route with the clock nets left out, and the tree-stage figures come from a global route of the tree stage's database before any repair, with func at ss only and parasitics from the global routes. The clk_core skew there is the spread of every register and macro clock pin.

y3 tried a change to the trunk: a gate copy or root buffer whose registers lie beyond a spectrum bank stood at that bank's channel mouth instead of beside the trunk, so that its tree would not be estimated across the macro. It halved the overflow on y2's placement but spread the clock further (336 pins more than 0.55 ns after the earliest, against 22), because the long nets from the taps to the mouths ran through the same channels. It was not kept.

The trials differ by more than their changes, because each change moves the whole placement. y2 had the best setup and the least skew at global route and was routed with the committed flow.

Result
------

y2 routed with no router marker. Its global route still overflows: 713 tracks after the tree stage and 628 before detailed routing, at the south mouth of the channel between the spectrum columns and at the west end of the gap under the twiddle bank. The flow's own extraction at ss (maximum rules) gave these clock figures on the routed layout:

=========  ================  ================
clock      s3 (sign-off)     y2 (flow)
=========  ================  ================
clk_core   3.794 to 4.824    3.561 to 3.986
clk_tx     4.057 to 4.221    3.745 to 3.757
clk_cfg    3.688 to 3.729    3.662 to 3.670
=========  ================  ================

Sign-off's slack and electrical groups on y2's final layout after the ECO round passed with setup +0.401 ns and hold +0.151 ns, against +0.042 and +0.097 ns in s3.

Not checked
-----------

Only y2 was routed, and none of the trials was repeated with another seed. The placement floorplan check first failed on y2's placement, because repair had put an inverter pair on scan_mode ahead of the scan_out gates and the check followed only buffers there; it now follows inverters on that input and counts their polarity.
