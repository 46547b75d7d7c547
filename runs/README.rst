Layout runs
===========

``runs.csv`` holds one row for each layout run that decided something. For placed runs the slacks are in ns at ss_100C_1v60 (setup, worst clk_core endpoint) and at ff_n40C_1v95 (hold, worst endpoint), from the placed database with ideal clocks and placement parasitics, and the overflow is that of a trial global route with the clock nets left out. For clock-tree runs they are the flow's figures after the tree stage's repair. The trials of route_channel_widths, route_twiddle_gaps and route_macro_tiles that stop at a trial global route give the setup slack of func at ss on the global routes, before any repair there, and that route's overflow. For routed runs they are sign-off's, from its own extraction, with the worst of every mode and check (setup, recovery, hold, removal), and the DRC count is the router's markers after detailed routing, or the kit's deck where sign-off ran it. Area is the cell, tap and macro area, and utilization is that area over the core.

``signoff.csv`` is written by the sign-off command from the last run made with ``--record``, release run s11, and its record class compares later runs with it. Each run has a short record named after it. ``place_final.png`` shows the placement density of the last placed run, and ``layout_final.png`` the final layout, both drawn by ``scripts/layout_map.py`` with a white square on each spare group.

RTL freeze
----------

The RTL was first frozen at commit 8698d02, the split of the shared multipliers' first stage that the routed layouts of route_inverter_trunk called for, and sign-off runs s1 and s2 were made on it. A change to ``rtl/`` after a freeze needs a reason from a report, a review finding or a failing test, which its commit message and run record give. The first two changes below answer findings C1 and C2 of the design review, and the RTL was frozen again at commit 5bf1709 (netlist 7a4618a33e64), on which every later layout up to release 1.5 was made. The third answers finding E1 and keeps the function, which ``make rtl-equivalence`` proves against commit 87de74f, and release 1.6 is made on it (netlist c8333ef313f1). The fourth answers findings A1 to A3, mends the register interface's resets and changes the function only around resets, and release 1.7 is made on it. The fifth answers findings A4 and A5 and changes the function only around resets and at a capture that clk_orx outruns, and release 1.8 is made on it.

=======  ====================================================================  ====================
commit   change after the freeze                                               record
=======  ====================================================================  ====================
3567f5f  explicit decode of the parabola's magnitude index in lag_correlator   route_inverter_trunk
5bf1709  clk_cfg view of the core reset, asserted as soon as rst_core_n falls  rtl_core_reset_view
02d45ef  96 spare cell groups, and METAL_REVISION from tie cells in cfg_regs   release_1_6
b41d0a1  register interface stopped on clock edges at rst_cfg_n, irq from a    release_1_7
         register, core events masked and BUSY cleared synchronously
66c8cfa  core events masked in a register of their own, both AXI4-Lite         release_1_8
         responses from one register, a capture refused on a FIFO backlog
=======  ====================================================================  ====================
