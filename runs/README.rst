Layout runs
===========

``runs.csv`` holds one row for each layout run that decided something. Slacks are in ns at ss_100C_1v60 (setup, worst clk_core endpoint) and at ff_n40C_1v95 (hold, worst endpoint), from the placed database with ideal clocks and placement parasitics. Overflow is the total of a trial global route run on the placed design with the clock nets left out, since they have no tree yet. Area is the cell, tap and macro area, and utilization is that area over the core. No run has been routed, so no DRC count exists yet.

Each run has a short record named after it. ``place_final.png`` shows the placement density of the last run.
