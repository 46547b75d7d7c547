route_twiddle_gaps
==================

The layouts of this record are made on the RTL frozen at 5bf1709 (netlist 7a4618a33e64) and start from the floorplan of route_channel_widths (run y2, release run s4), whose global route still overflowed by 709 tracks after the tree stage and by 628 before detailed routing.

Cause
-----

The excess of y2 lay in two places. The vertical excess (about 360 tracks) filled the whole width of the 140 um channel between the spectrum columns at its south mouth, y 900 to 990 um, where the transform engine's registers stand in the channel and meet the middle strip. The horizontal excess (about 210 tracks) filled the whole height of the gap under u_twiddle_bank at its west end, x 860 to 1,000 um. Tracing the nets of those gcells through their buffers showed what the gap carries. In R0 the port 0 pins of u_twiddle_bank (data in and out, mask) face down, and the port 0 pins of u_fb_bank1, mirrored, face up, so both rows of about 70 pins shared a gap of 92.5 um, together with the read data of the capture banks on its way to the resampler and 28 feedback port nets from the south pins to the capture registers in the west band. Every wire between the west band and the rest of the block passes above or below the twiddle bank, which fills 397.5 um of the band's 660 um, so the two gaps together are the narrowest cut of the floorplan.

A probe tested whether the met4 straps, whose via stacks lower the capacity of the gcells they cross, were the limit. On y2's tree-stage database with every other met4 strap taken out, the overflow was 603 tracks, and with all of them out 538, with the gap under the twiddle bank unchanged. The straps were kept.

Fix
---

The twiddle bank is mirrored (MX), so that its port 0 faces the wider gap above it and only its port 1 read data the gap below, and it moved 13.8 um down, which leaves 78.72 um below it and 183.98 um above. The channel between the spectrum columns went from 140 to 190 um, and the east-end radius from 3,440 to 3,490 um, which keeps the datapath area east of the spectrum block. The placer's routability mode now aims at 80% of the capacity instead of 100%, because the tree stage and repair add wires after placement. Each idea was judged at a trial global route after the tree stage, several side by side.

=====  ======================================================================  ===========  ========  ==========
run    change against y2's floorplan                                           tree stage   setup at  clk_core
                                                                               overflow     GR (ns)   skew at GR
=====  ======================================================================  ===========  ========  ==========
y2     none                                                                    709          +0.07     0.64
g1     170 um channel (a), twiddle bank flush with the column's east side      636          -0.54     0.76
g2     170 um channel, twiddle 110 um above u_fb_bank1, gap still soft         407          -0.26     0.55
g3     g2 with the twiddle bank flush east                                     556          +0.02     0.61
g4     170 um channel, twiddle bank MX                                         301          +0.21     0.68
g5     g4 with the twiddle 76 um above u_fb_bank1                              197          -0.12     0.75
g6     g4 with the twiddle 62 um above u_fb_bank1                              1,103        -0.34     0.67
g7     g5 with soft blockages in both gaps beside the twiddle bank             4,590        -1.20     0.69
g8     g4 with soft blockages in both gaps                                     950          -0.38     0.77
g9     g5, placer aiming at 90%                                                stopped (b)
g10    g5, placer aiming at 80%                                                97           -0.14     0.53
g11    g5, placer aiming at 70%                                                150          -0.23     0.77
g12    g10 with density limits of 25% over the channel mouths                  669          -0.59     0.50
g13    g10 with a 190 um channel (radius 3,490 um)                             42           +0.53     0.63
g14    g13 with a 230 um channel west of the spectrum block (radius 3,500 um)  140          -0.16     0.54
g15    g13 with the scan_en fanout repair (committed flow)                     30           +0.46     0.56
=====  ======================================================================  ===========  ========  ==========

(a) between the spectrum columns, with the east-end radius at 3,470 um, as in g2 to g12. (b) FLW-0922 in scan stitching, see below. The overflow and the setup slack (func at ss, before any repair) come from a global route of the tree stage's database, and the clk_core skew there is the spread of every register and macro clock pin.

Excess over the adjusted capacity in each 100 um square, H and V together, after the tree stage::

    run y2
    y \ x    700   800   900  1200  1300  1400  1500  1600  1700  2300  2400  2500
     1000       .     .     .     .    12     .     .     .     .     .     3     .
      900       .     .     .     .    20     5    14    23     .   160   203     .
      800       .     .     .     .     .     .     1    20     4    10     4     .
      500       .    65    25     .     .     .     .     .     .     .     .     .
      400       .    82    44     .     .     .     .     .     .     .     .     .

    run g15
    y \ x    700   800   900  1200  1300  1400  1500  1600  1700  2300  2400  2500
     1000       .     .     .     1     .     4     .     .     .     .     .     .
      900       .     2     .     1     4     .     .     6     .     .     .     4
      800       .     .     .     .     .     .     .     1     .     1     .     .
      600       .     .     .     .     .     .     .     .     .     .     .     3
      500       .     1     .     .     .     .     .     .     .     .     1     .
      400       .     1     .     .     .     .     .     .     .     .     .     .

Mirroring the twiddle bank cleared the gap below it (g4). Each placement differs in more than its change, and the results scatter: moving the bank 14 um further down (g6) or keeping cells out of the gap above it (g7, g8) sent the overflow up to 950 to 4,590 tracks, because the logic next to the pins of the gap moved away from them and its wires crossed the cut anyway. Density limits at the channel mouths (g12) moved the congestion into the limited squares and made the clock later by 0.4 ns. The aim of 80% (g10) roughly halved g5's overflow, and 70% (g11) did not improve on it.

g10 was routed and taken through sign-off's slack and electrical classes: 60 tracks before detailed routing, setup +0.784 ns and hold +0.102 ns, no pin over a limit, and clk_core from 3.807 to 4.294 ns at ss on the clock tree check. g13 reached 40 tracks before detailed routing, but its placement failed the floorplan check: setup repair in placement had put 83 SCE loads of the scan_en tree on one inverter (rebuffer1206), against 64. Placement repair now repairs fanout to 64 loads once more after setup repair (g15, widest scan_en net 56 loads), which only adds buffers after detailed placement, so g15 shares g13's global placement.

Result
------

g15 was made again from a fresh clone as release run s5 (``runs/release_1_2.rst``), with the same final DEF. Its global route overflows by 30 tracks before detailed routing, on 30 gcell edges one track over each, against 628 in s4, and detailed routing closes with no router marker. Sign-off gave setup +1.234 ns at ss and hold +0.093 ns at ff. The clock spread further with the logic: clk_core reaches its sinks from 3.764 to 4.253 ns at ss, against 3.653 to 4.139 ns in s4, and the skew stays at 0.489 ns.

Scan stitch
-----------

The scan stitch stopped g9 (FLW-0922) because the last domain group of chain 2 held only first stages of synchronizers, and the stitch looked for another end only inside that group. It now moves the nearest group of the same edge that holds another flop behind such a group. g9's placement then stitched, with every chain check of the floorplan check passing (54 first stages, none at a chain's end), and the placement of g15 is unchanged by it.

Not checked
-----------

No trial was repeated with another seed, and only g10, g13 and g15 were routed.
