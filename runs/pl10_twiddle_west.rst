pl10_twiddle_west
=================

u_twiddle_bank stayed in the west band on its centre line but moved 200 um west, to x = 760.84 um, which leaves 261 um of logic between it and the spectrum block in front of the middle strip's mouth. A second run put it at the west end (x = 75.44 um), in front of the west pins.

=========================  ==============  ===============  ==============
figure                     pl9 repeat      pl10 (760.84)    west end
=========================  ==============  ===============  ==============
overflow (tracks)          9,967           5,483            9,394
peak                       212%            137%             204%
clk_core setup ss          +1.031 ns       +0.858 ns        +0.687 ns
=========================  ==============  ===============  ==============

With the mouth open the router reports no shortage of real tracks. What overflows is the channel between u_ref_bank1 and u_spec_bank1 from y = 1,100 to 1,300 um (636 and 596 tracks in 100 um bins), the middle strip itself and the corner of the bank over the channel between the capture columns::

    [INFO GRT-9011] Tightest area (1421.4, 1186.8) (1449.0, 1214.4) um: 137% of what detailed routing can fill; 3.0% of the die is above 100%.

At the west end the bank blocks the west pins and the clk_core entry, and the overflow returned to the channels. The bank's place in the band is settled by this run. The rest of the overflow is vertical traffic between the outer strips and the west band, which the next runs give room.
