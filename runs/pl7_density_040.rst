pl7_density_040
===============

At a placement density of 0.55 the logic was packed into the strips and the datapath area while much of the west band stayed empty, and the trial global route overflowed at the mouths of the channels around u_twiddle_bank and u_spec_bank1. Lower densities spread the cells over the free rows.

============================  ======  ======  ======
PLACE_DENSITY                 0.55    0.45    0.40
============================  ======  ======  ======
clk_core WNS (ns)             0.480   0.587   0.621
overflow                      20109   17357   14710
cell, tap and macro area      3.052   3.067   3.057
(mm2)
============================  ======  ======  ======

The flow keeps 0.40. The congestion table of the 0.55 run shows the shortage on the vertical layers, through the channels::

    met2            984124        156359           15.89%             0 / 12 / 9290
    met4            676512         78148           11.55%             0 /  6 / 9788
