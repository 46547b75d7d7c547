power_strap_width
=================

Sign-off's IR check of release run s5 read 0.16% on VDD and 0.22% on VSS. It feeds each supply over the whole length of its met5 straps. The block's met5 straps are its supply pins and run across the die from the west edge to the east edge, and met5 is the kit's top metal, so a chip grid on met5 can join them only where they meet the die's west and east edges. Every layer from li1 to met4 is blocked over the block for the chip. The drop with that feed had not been analysed.

Cause
-----

``scripts/ir_feed.tcl`` solves the static drop of each rail with the straps' pins cut down to their last 1.6 um at each die edge, and the rest of each strap kept as metal. The power is sign-off's total of s5 (128.26 mW). The script gave the nine macros 88.31 mW, the Liberty figure that sign-off's power report prints beside the total, and the cells the rest in proportion to their power at a uniform input activity. Sign-off's total counts each macro at the specification's 6 mW (54.0 mW for nine, from ``power.macro_mw`` in the locked limits) and the cells at 74.26 mW, so the script moved about 34 mW from the cells to the macros. The drop is read at tt (1.8 V), as sign-off reads it. With the feed over the whole strap the script gives 0.16% and 0.18%, close to sign-off's figures, which checks the power and the grid that it reads.

With the end feed the drop rose to 2.57% on VDD and 3.02% on VSS, over the specification's 3%, and it would leave nothing to the chip's own grid, whose drop adds to the block's. The die is 4,434 um long, and a 3.2 um met5 strap has about 40 ohms from end to end. VSS has eight straps against nine of VDD, so each VSS strap carries more current.

Fix
---

A new stage after the ECO round widens every met5 strap to 9.6 um about its centre, with its pin shapes, and the final layout is written from it. met5 carries no signal, so every wire, via and cell stays where the ECO round left it. The same widening in the power grid script (trial p1) changed the global placement from its 200th iteration on, through the placer's routing estimate, and at the tree stage's global route it gave 42 tracks of overflow and a clk_core spread of 4.087 to 4.832 ns (skew 0.745 ns) against s5's 30 tracks and 3.863 to 4.418 ns. The grid is therefore built with 3.2 um straps, which also sets its via4 arrays, and widened after routing.

Drop with the end feed on s5's routed layout (the 6.4 um row scales the met5 sheet resistance instead of the straps, as an estimate):

=========================  =======  =======
met5 strap width           VDD      VSS
=========================  =======  =======
3.2 um, fed over length    0.16%    0.18%
3.2 um                     2.57%    3.02%
6.4 um (estimate)          1.76%    2.04%
9.6 um, widened            1.38%    1.58%
=========================  =======  =======

9.6 um was chosen because the drop falls slowly beyond it, since the met4 straps and the rails then carry most of it, and because it leaves the chip 1.4% of the limit. ``make ir-feed`` then held the final layout to the locked limit with the end feed, inside ``make signoff``. On s5's layout with 3.2 um straps it failed with ``IR FEED FAIL: ends feed over the limit: VSS 3.02 %``.

Edge feed in sign-off
---------------------

Sign-off's ir class accepts feed points, so the sign-off configuration now gives it one point at each end of every met5 strap, on the strap's centre line 0.8 um inside the die (18 on VDD, 16 on VSS). The class then makes the edge-feed check itself, and ``make ir-feed``, its script and its self-test case were removed. On release 1.3's layout it passed (sign-off's ir class with the edge feed points, on release 1.3's layout (run s6's database)):

::

    PASS  ir           2 of 2 items passed, 492 s
            note: static, with ideal supplies: VDD at the 18 points of power.sources; VSS at the 16 points of power.sources

=========================================  =======  =======
9.6 um straps, s6's power                  VDD      VSS
=========================================  =======  =======
sign-off, fed over length                  0.16%    0.22%
project's script, fed at the edges         1.38%    1.58%
sign-off, fed at the edges                 0.84%    0.96%
=========================================  =======  =======

Both edge-feed figures use the same total (128.28 mW). The class counts the macros at 6 mW each (54.0 mW) and spreads the cells' 74.3 mW over the instances by their activity in the workload, where the script gave the SRAMs 88.31 mW in equal shares and spread the rest by a uniform activity. That split puts more current into the macro pins at the spectrum block, which accounts for part of the difference between the two figures; the rest was not traced further. The worst point of both rails is at u_spec_bank0.u_sram.

Not checked
-----------

Every figure rests on the SRAMs' typical view and is an estimate. The script's figures also rest on a uniform activity inside the logic, and sign-off's on the workload. Only one width of the strap in the grid script was placed (p1). The drop at ss (1.60 V) was not computed. The chip's own drop up to the block's edges is the chip's to budget.
