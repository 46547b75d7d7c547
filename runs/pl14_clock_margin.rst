pl14_clock_margin
=================

The east-end blockage of pl13 now starts 80 um inside the clk_core radius, from x = 2,673 um at the north and south edges to x = 3,391 um level with the pin, so that legalization in the soft blockage cannot carry a register beyond the radius. This is the floorplan of the specification's section "Floorplan derivation", run with ``make place place-report`` and checked with ``make check-floorplan check-place``, which both pass.

=========================  ==============  ==============  ==============
figure                     place_final     pl13            pl14
=========================  ==============  ==============  ==============
overflow (tracks)          9,631           1,637           3,852
peak                       not kept        121%            174%
clk_core setup ss          +0.72 ns        +0.747 ns       +0.394 ns
clk_cfg setup ss           +0.360 ns       +0.607 ns       +0.632 ns
hold ff                    -0.37 ns        -0.29 ns        -0.36 ns
registers beyond radius    0               1               0
utilization                48.1%           48.2%           48.1%
=========================  ==============  ==============  ==============

The margin takes about 0.12 mm2 from the datapath area east of the spectrum block, so the datapath spreads into the north strip and the channel west of the spectrum block, where the overflow returned::

    [WARNING GRT-9012] 1% of the die asks for more than detailed routing can fill, up to 174% near (1559.4, 1255.8) um. With 1570 tracks over 115% and 0 gcell edges short of free tracks (0.8 tracks a crowded gcell)
    [WARNING GRT-0115] Global routing finished with congestion. Check the congestion regions in the DRC Viewer.

The worst clk_core path now runs from u_core_reset_sync to u_fft_engine.mode_inverse, at +0.394 ns, below the +0.72 ns of place_final. The overflow is 60% lower than before, but it is not removed.

Not checked
-----------

No global route with the clock nets in was run on this floorplan, and no clock tree was built on it. A margin smaller than 80 um, or north and south pin spans that end where the blockage begins, were not tried. The scan stitcher can stop with FLW-0922 on a placement whose last clock group of a chain holds only synchronizer first stages, as one trial of pl11 did.
