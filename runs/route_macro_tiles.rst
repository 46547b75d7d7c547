route_macro_tiles
=================

The layouts of this record are made on the RTL frozen at 5bf1709 (netlist 7a4618a33e64) and start from the floorplan of release run s5 (commit 9b04bae), whose global route overflows by 30 tracks before detailed routing, one track over each of 30 gcell edges.

Cause
-----

On s5's tree-stage database the trial global route gives the same 30 tracks. They lie in six places, each at a macro corner or beside a macro side:

================================================  ======  =====================================
place                                             tracks  gcells (x, y in um)
================================================  ======  =====================================
u_spec_bank1, south-west corner (middle strip's   7       1621 to 1662, 883 to 911
mouth)
gap above u_twiddle_bank, east end                6       1269 to 1359, 917 to 1014
gaps beside u_twiddle_bank, west end              4       862 to 869, 462 to 980
u_ref_bank1, south-east corner                    4       1407 to 1442, 1076 to 1104
u_spec_bank2, north-west corner                   4       2497 to 2539, 593 to 662
u_spec_bank3, south-west corner                   4       2518 to 2539, 904 to 911
middle strip, east end                            1       2332, 849
================================================  ======  =====================================

Tracing the 94 nets of the first place through their buffers showed the traffic of the middle strip's mouth: the resampler's sample registers in the west band (21 nets), the correlator's operand registers, which the placer puts north-west of the mouth at x 1,600 to 1,650 um because they also feed the north strip (19), the stream registers (5), the scan_en tree and u_spec_bank1's port 0 address pins, which stand at that corner. Most of the gcells along the spectrum banks' west sides are partly covered by the bank (u_spec_bank2 and u_spec_bank3 cover 3.68 um of the 6.9 um gcell at x 2,532.3 um, u_spec_bank1 0.92 um at x 1,656 um), which lowers the capacity of the gcell column that carries the mouth's traffic.

The global router ends its extra rounds at the tenth in every run, with all 30 edges short by one track against the adjusted capacity and free tracks left on each (GRT-9010). ``check_routability`` on the same database says that the design will route::

    [INFO GRT-9041] The design will route. The tightest area, (1656.0, 179.4) (1683.6, 207.0) um,
    asks for 106% of what detailed routing fills with ease; 1% of the die asks for over 100%, and
    what passes 115% adds up to 1 tracks.

Probes on the fixed placement
-----------------------------

These change only the global route of s5's tree-stage database, so they separate the router from the placement.

===========================================================================  =========
probe                                                                        overflow
===========================================================================  =========
as in the flow                                                               30
``-congestion_iterations`` 50 and 150 (extra rounds still end at the tenth)  30
a second and a third global route in the same session                        30
``-critical_nets_percentage 0`` (no timing weights)                          27
gcell grid offset (``-grid_origin``) by half a gcell, and by 5.16 um in y    30
padding of 2 sites on every cell within 7 um of an overflowing gcell, then   30, 31, 37
detailed placement and a new route, three rounds
padding of 4 sites within 7 um, and of 2 sites within 14 um                  not finished
===========================================================================  =========

Padding the cells next to the hot gcells did not lower the overflow, because most of those gcells lie in the macro halos, where no cell stands, and carry wires that pass through. The last probe was stopped once the first showed the trend.

Floorplan trials
----------------

Each trial is a new placement and tree stage from the floorplan script, judged at the tree stage's trial global route, as in route_twiddle_gaps.

=====  ===============================================================  ========  ========  ===========
run    change against s5's floorplan                                    overflow  setup at  clk_core at
                                                                                  GR (ns)   GR (ns)
=====  ===============================================================  ========  ========  ===========
s5     none (the tree stage of release run s5)                          30        +0.46     3.863-4.418
h1     second capture column and both spectrum columns on a gcell       137       -0.01     3.682-4.314
       line, u_twiddle_bank's east side on a gcell line (x 858.82 um)
h2     h1 with u_twiddle_bank's west side on a gcell line (x 862.5 um)  183       -0.18     3.927-4.585
h3     spectrum rows 6.9 um further apart (middle strip 273.5 um)       373       -0.42     3.755-4.487
h4     spectrum rows 13.8 um further apart (middle strip 287.3 um)      43        -0.19     3.859-4.381
h5     only the spectrum columns on a gcell line (x 1,662.9 and         207       -0.23     3.634-4.256
       2,539.2 um)
=====  ===============================================================  ========  ========  ===========

The setup slack is that of func at ss before any repair, and the clk_core figures are the earliest and latest register or macro clock pin on the trial global route's parasitics.

No trial improved on s5. Putting the macro sides on gcell lines removed the partly covered gcells, but every new placement moved the logic round the twiddle bank and the spectrum channel, and the overflow came back in larger amounts elsewhere: in the gap under the twiddle bank in h1 to h3 (up to 32 tracks in one 100 um square) and in the channel between the spectrum columns in h2 and h5 (up to 73). Pulling the spectrum rows apart gave the mouth more height, but at 6.9 um it crowded the gap above the twiddle bank (h3, about 260 tracks from x 800 to 1,200 um), and at 13.8 um the mouth corners kept about the same excess as s5 (h4). Run pl5_tile_aligned_columns had seen the same on an early floorplan.

Result
------

The floorplan of s5 stays, and the global-route overflow of 30 tracks before detailed routing stays listed in ``signoff/pending``. It was lowered from 6,460 tracks (s2) by three floorplans (s3, s4, s5), and five more floorplans and six router probes did not lower it further. Detailed routing of s5 closes with no router marker, and sign-off's routing and DRC classes pass on it.

Not checked
-----------

No trial was routed, and none was repeated with another placement seed. The trials scatter by more than their changes, as in route_twiddle_gaps, so one placement of each says little about the change itself.
