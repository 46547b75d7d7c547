pl13_twiddle_centred
====================

The floorplan of pl12 went into ``flow/floorplan.py`` with u_twiddle_bank centred under the second capture column (x = 860.20 um), the east-end steps starting over a macro where they reach one, and a check of every macro clock pin against the clk_core radius. The committed flow ran it with ``make place place-report``.

=========================  ==============  ==============
figure                     place_final     pl13
=========================  ==============  ==============
overflow (tracks)          9,631           1,637
peak                       not kept        121%
clk_core setup ss          +0.72 ns        +0.747 ns
clk_cfg setup ss           +0.360 ns       +0.607 ns
=========================  ==============  ==============

The place_final figures for clk_core are those without the scan_in paths. The router found free tracks on every overflowing edge, and what is left lies in the gaps above and below u_twiddle_bank::

    [INFO GRT-9010] 1427 gcell edges exceed the adjusted capacity by 1637 tracks; all have free tracks.
    [INFO GRT-9011] Tightest area (855.6, 496.8) (883.2, 524.4) um: 121% of what detailed routing can fill; 1.8% of the die is above 100%.

The floorplan check failed on one register::

    FAIL  registers within 3.5 mm of clk_core (x plus y)  1 beyond, such as ['u_farrow_resampler.g_part[0].k1_delay[2][17]$_DFF_P_']

It stands at (2,873.16, 1,460.64) um inside the step that starts at x = 2,777 um. The blockage is soft from detailed placement on, and legalization or repair moved it there after global placement had kept it out.
