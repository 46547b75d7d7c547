pl8_east_end_taps
=================

The east-end blockage was hard, and the taps under it had been removed, because the detailed placement check refuses fixed cells under a hard blockage. The sign-off command's early check on the placed DEF then failed the tap rule on the empty rows and on five repair buffers at the blockage's edge::

    fail tapped_rows: 48.986 % (at most 2), of the rows lie over 15 um from a tap, as a row at (2764.76, 32.64)
    fail taps: 5 cells lie over 15 um from a tap: rebuffer1095 at (3469.09, 805.12), ...

The taps now stay. The blockage is hard from the floorplan through global placement and the first repair, which keeps every register out of the east end, and ``flow/detail_place_pre.tcl`` makes it soft before detailed placement. A run with a soft blockage from the start also kept the registers out on this netlist, but nothing in the placer holds it to that.

==========================  ==========  ==========
                            before      after
==========================  ==========  ==========
early check, placement      FAIL        PASS
taps under the blockage     0           25,944
registers beyond 3.5 mm     0           0
clk_core WNS (ns)           -1.331      -1.352
overflow                    11256       9631
==========================  ==========  ==========

This run was the first on netlist 03f02c4ccb5c. Its WNS is the scan_in artefact described in place_final.
