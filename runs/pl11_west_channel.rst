pl11_west_channel
=================

The spectrum block moved 60 um east, which makes the channel between the capture banks and the spectrum block 120.06 um wide, and its rows moved 20 um apart, which makes the strips 200.22, 259.66 and 200.32 um. u_twiddle_bank stood at x = 840.88 um. u_spec_bank3 was mirrored (MY), because in R0 its clk1 pin would be 3,505 um from the clk_core pin.

A first try without the wider middle strip stopped in scan stitching, before any figure::

    [ERROR FLW-0922] scan: chain 3 can only end on a synchronizer

The stitcher moves a chain's last flop only within the last clock group, and the split by height left that group with first stages alone. The floorplan did not cause it, but any placement can meet it.

=========================  ==============  ==========
figure                     pl10            pl11
=========================  ==============  ==========
overflow (tracks)          5,483           2,871
peak                       137%            130%
clk_core setup ss          +0.858 ns       +1.061 ns
clk_cfg setup ss           +0.367 ns       +0.348 ns
=========================  ==============  ==========

The channel west of the spectrum block now carries its traffic. 60% of what is left lies in the channel between the spectrum columns, from y = 200 to 600 um (349 tracks in the worst 100 um bin). The worst clk_cfg path is a shift path from a lockup latch to an SCD pin, and the functional clk_cfg paths have more than 6 ns to spare.
