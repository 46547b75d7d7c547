pl12_spectrum_channels
======================

The second spectrum column moved a further 40 um east, so the channel between the spectrum columns is 100.28 um. The rest is as in pl11. A run with the spectrum block moved only 40 um at its west side gave 1,038 tracks and +0.567 ns on clk_core and was not kept.

=========================  ==============  ==========
figure                     pl11            pl12
=========================  ==============  ==========
overflow (tracks)          2,871           779
peak                       130%            116%
clk_core setup ss          +1.061 ns       +0.917 ns
clk_cfg setup ss           +0.348 ns       +0.390 ns
=========================  ==============  ==========

What overflows now lies around u_twiddle_bank, in the 134 um gap below its lower-left corner, where the channel between the capture columns opens, and in the 129 um gap above it::

    [INFO GRT-9011] Tightest area (869.4, 510.6) (897.0, 538.2) um: 116% of what detailed routing can fill; 1.4% of the die is above 100%.

The floorplan check failed on 13 registers beyond the clk_core radius. The east-end blockage began 10 um east of any macro that a step reached into, and u_spec_bank2 and u_spec_bank3 now reach past the radius near the north and south edges, so registers could be placed east of them. The steps now start over the macro.
