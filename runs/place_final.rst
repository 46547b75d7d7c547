place_final
===========

The full netlist (03f02c4ccb5c, 50,483 cells, 7,399 registers) placed through detailed placement with the floorplan of the specification's section "Floorplan derivation", the scan chains stitched, both corners loaded and the functional SDC of the project. ``scripts/check_floorplan.py`` passed every item on the placed DEF, and the sign-off command's early check ended PARTIAL with lock, constrained, exceptions, sdc and placement passed.

===========  =============  ============
clock        setup ss (ns)  hold ff (ns)
===========  =============  ============
clk_core     -1.352         0.064
clk_tx       3.134          0.167
clk_cfg      0.360          0.068
clk_orx      3.261          0.167
===========  =============  ============

Every failing setup path starts at a scan_in port and ends at the SCD pin of the first flop of its chain::

    Startpoint: scan_in[0] (input port clocked by clk_core)
                         10.00   10.00 v input external delay
                  0.12    0.03   11.00 v u_aclr_unit.main_power[40]$_DFFE_PP0P_/SCD (sky130_fd_sc_hd__sdfrtp_1)
                                 -1.35   slack (VIOLATED)

The functional SDC gives scan_in 10 ns on clk_core, on the assumption that scan_in reaches no register. After stitching it does, and the cells' SCD setup check holds whatever scan_en is, so these eight paths are timed in func although they only shift. The same check also puts the clk_cfg worst on an SCD pin. Without them the worst clk_core endpoint is u_farrow_resampler.g_part[1].h0_low[25] at +0.72 ns, inside the stage's target of -0.54 ns. A false path from scan_in in func, like the one to scan_out, removes the artefact.

RTL paths
---------

Before the setup repair at placement (runs pl2 and pl3) these RTL paths failed. They are the ones the repair spends its buffers and sizing on.

======================================================  ==============  =========================================================
endpoints                                               worst (ns)      cause
======================================================  ==============  =========================================================
u_multiplier_array.g_lane[*].high_part, low_part        -1.38           u_sequencer.phase decode drives the operand multiplexers
                                                                        of all lanes in the cycle of the first multiplier stage
u_lag_correlator.sum[4][*]                              -1.01           48-bit accumulation in one cycle
u_divider.remainder[*]                                  -0.64           subtract and select of the shared divider in one cycle
u_ls_fit.sum_imaginary[*]                               -0.36           48-bit accumulation in one cycle
======================================================  ==============  =========================================================

After the repair the lag correlator's sums, the multiplier lanes and the Farrow's Horner stages (h0_low, k3_low, h1_high) hold the 200 worst endpoints, all with 0.72 ns or more to spare.

Congestion
----------

The trial global route, with the clock nets left out, overflows on 2% of the die. The peak is at the lower left corner of u_spec_bank1, where the middle strip meets the channel east of u_twiddle_bank, and all west-band traffic to the datapath passes the gaps above and below u_twiddle_bank::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Congestion
    met2            984124        168558           17.13%             0 /  5 / 4661
    met3            701007        188018           26.82%             3 /  0 / 273
    met4            676512         76444           11.30%             0 /  5 / 4536
    Total          3417933        598665           17.52%             8 / 10 / 9631

The router's verdict on that route is in ``tools/logs/layout.txt``. The picture shows the placement density: the west band, the strips and the datapath area east of the spectrum block are filled, and the east end holds only taps and a few repair buffers.

Scan
----

==========  =====  =======  ===============
chain       flops  lockups  hops (mm)
==========  =====  =======  ===============
0           925    0        18.4
1           925    2        23.9
2           925    2        25.4
3           925    0        20.1
4           925    1        19.7
5           925    1        23.3
6           925    1        23.7
7           924    1        23.3
==========  =====  =======  ===============

scan_en reaches all 7,409 SCE pins through a buffer tree of at most 53 loads on a net.

Not checked
-----------

Hold is judged with ideal clocks, and its misses (-0.37 ns, reset inputs at the reset synchronizers) are left to the clock tree stage. Nothing is routed, so there is no DRC count, no antenna check and no IR drop yet. The shift mode was not timed in the flow, because the functional SDC holds scan_en at 0, and the chains were not flushed in simulation.
