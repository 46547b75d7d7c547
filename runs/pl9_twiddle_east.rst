pl9_twiddle_east
================

The floorplan of place_final was first placed again with the current constraints, which leave scan_in out of functional setup. It gave a trial global route overflow of 9,967 tracks, with clk_core at +1.031 ns and clk_cfg at +0.364 ns. The overflow lies in the channel between the capture banks and the spectrum block, from y = 600 to 1,300 um, and in the channel between the spectrum columns from y = 900 to 1,300 um::

    [WARNING GRT-9012] 2% of the die asks for more than detailed routing can fill, up to 212% near (1407.6, 869.4) um.
    [INFO GRT-9011] Tightest area (1407.6, 869.4) (1435.2, 897.0) um: 212% of what detailed routing can fill; 1.9% of the die is above 100%.

This run took u_twiddle_bank out of the west band and placed it east of the spectrum block, 60.26 um from u_spec_bank2, at y = 348.50 um in R0. Its two clock pins are 3,448 and 3,473 um from the clk_core pin, so it cannot stand level with u_spec_bank3 or lower beside u_spec_bank2 without one of them leaving the 3.5 mm radius. It still covers 76 um of the middle strip's east mouth.

==================  ==============  ==========
figure              pl9 repeat      pl9
==================  ==============  ==========
overflow (tracks)   9,967           7,256
peak                212%            139%
clk_core setup ss   +1.031 ns       +0.565 ns
clk_cfg setup ss    +0.364 ns       +0.329 ns
==================  ==============  ==========

The router no longer reports a shortage of real tracks (GRT-9010, all edges have free tracks), but the overflow moved into the south half of the channel between the spectrum columns, and the datapath lost the area nearest the clk_core pin, which cost 0.47 ns of clk_core slack. The bank was therefore kept in the west band.
