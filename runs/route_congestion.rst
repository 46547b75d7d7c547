route_congestion
================

The first global route of the planned tree (r2, netlist 7a1b99c44d05) used the layer adjustments that the closing notes give for a flat block with SRAMs (met1 0.45, met2 0.35, met3 0.15, met4 0.10). It ended with overflow, so the stage stopped before detailed routing, as it is meant to.

Cause
-----

The router names one cut it cannot cross: the edge from (966, 587) to (2,174, 890) um, along u_twiddle_bank and the west ends of u_spec_bank0 and u_spec_bank1, which 1,107 nets must cross over 749 tracks. All traffic from the west band to the spectrum strips and the datapath area passes there. The trunk of clk_core also runs along y = 780 um through this gap, and the router dropped its double-width rule to save tracks. The peak lies at the lower left corner of u_spec_bank1, where the placement's own trial route peaked too.

Results
-------

Trial global routes of the same tree, with overflow allowed, compared the adjustments.

==========================================  ===================  ======================
adjustments met1, met2, met3, met4          overflow (tracks)    tracks over 115% of room
==========================================  ===================  ======================
0.45, 0.35, 0.15, 0.10                      27,993               not reported
0.30, 0.20, 0.10, 0.05                      not reported         11,220
0.20 on every layer (the platform's)        not reported         9,663
==========================================  ===================  ======================

The flow keeps 0.20 on every layer. No adjustment removes the overflow, because the shortage is at one cut between macros and not spread over the die. The cure lies in the floorplan or the placement: a wider gap at u_twiddle_bank, the twiddle bank moved off the west band's centre line, or fewer cells around the cut. Until then a route can be made only with ``ROUTE_ALLOW_CONGESTION=1``, to measure timing and the router's markers, and such a layout is not for sign-off.
