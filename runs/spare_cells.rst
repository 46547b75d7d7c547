spare_cells
===========

Release 1.6 adds 96 groups of spare cells and a metal-programmable revision field to release 1.5's design (Tangier-OCA specification, section "Spare cells"), and derives the east-end blockage from the clk_core pin. The groups change the placement, so this record judges where they go by the overflow of the final global route, which release run s8 left at 47 gcell edges (56 tracks), and by timing. The netlist is c8333ef313f1 in every trial but sp10. Each trial ran the flow from synthesis to the final DEF at eight threads (sp2 and sp3 at six), in a worktree of its own. The overflow is the count of edges and tracks over capacity in the final global route (``congestion_antennas.rpt``).

First placement
---------------

sp1 placed the groups by coverage and cell density alone, 40 um from the macro corners. The final global route overflowed on 81 gcell edges (93 tracks). The new edges lay in the middle strip between u_spec_bank0 and u_spec_bank1 (x 1,730 to 2,000 um, y 750 to 905 um) and at the corners of the channel between the spectrum columns, where the plan had put 13 groups. Sign-off's parasitics, slack, clocks, electrical, power, structure and crossings classes were run on sp1. All passed but slack, which missed setup at ss by 0.110 ns on one path, from the lockup latch scan_lockup_6_1 (clocked by clk_tx) into the scan input of u_cfg_regs.request_wdata[25] (clk_cfg).

::

    fail setup/func/ss_100C_1v60: -0.10962 ns (at least 0), scan_lockup_6_1/Q to u_cfg_regs.request_wdata[25]$_DFFE_PP_/SCD;
         1 of 17188 endpoints miss, by 0.1096 ns in all
    figures: power_mw=130.51 period_ns=10.85 setup_slack_ns=-0.10962 hold_slack_ns=0.071719

The chain stitch ordered each chain's domains by size, so chain 6 ran from clk_core into clk_tx and then into clk_cfg. A lockup latch opens on the falling edge of the tree before it, and a clk_cfg rising edge follows a clk_tx falling edge by only 2.7125 ns at the closest (at 40.6875 and 43.4 ns), where s8's chains passed only from clk_cfg into clk_tx (5.425 ns). The stitch now orders the domains clk_core, clk_cfg, clk_orx, clk_tx after the falling-edge groups, so that no chain passes from clk_tx into clk_core or clk_cfg.

Room in the congestion map
--------------------------

The plan then took the nets' wire demand into account, estimated from their bounding boxes on the global placement (RUDY), and kept the groups out of the busiest part of it except where a cell could be reached from nowhere else. sp2 kept them below the 75th percentile and 60 um from the macro corners, sp3 below the 60th percentile and 80 um from the corners, both still with the chains ordered by size. sp4 is sp3 with the fixed domain order. sp5 tried the 50th percentile, where 88 groups were needed to reach every cell and the plan found no room near the share of one group and stopped. The plan now passes over such a group.

Three trials then asked whether the groups' own area raised the overflow. In sp6 the spare cells waited, fixed, on a macro through global placement, so that the placer spread the logic as it would without them, and the plan placed them afterwards. sp7 added a partial blockage of 28% density over the middle strip to that. sp8 placed the groups after global placement and spread the placement again round them with an incremental global placement, and sp9 did the same without parking them. Each was worse than sp4. Last, sp10 built the same RTL with no spare groups at all (SPARE_GROUPS = 0) and the release's floorplan, and overflowed on 767 edges.

=====  =============================================  =====  ==============  ====================  ====================
trial  groups                                         room   groups to       final overflow        setup at ss (ns)
                                                      (pct)  reach all       (edges / tracks)
=====  =============================================  =====  ==============  ====================  ====================
s8     none (release 1.5)                             none   none            47 / 56               +0.587 (sign-off)
sp1    placed after global placement, corners 40 um   none   73              81 / 93               -0.110 (sign-off)
sp2    as sp1, corners 60 um                          75     74              76 / 88               not run
sp3    as sp1, corners 80 um                          60     79              69 / 80               -0.07 (flow, ECO)
sp4    as sp3, domain order of the chains             60     79              105 / 124             +0.276 (sign-off)
sp5    as sp4                                         50     88, stopped     not placed            not run
sp6    parked on a macro through global placement     60     72              263 / 318             not run
sp7    as sp6, middle strip capped at 28%             60     72              389 / 478             not run
sp8    as sp6, incremental global placement after     60     78              185 / 236             not run
sp9    as sp4, incremental global placement after     60     78              110 / 124             -0.04 (flow, route)
sp10   no spare cells                                 none   none            767 / 881             not run
=====  =============================================  =====  ==============  ====================  ====================

Diagnosis
---------

The overflow is not made by the groups. The same RTL without them overflowed most of all, and the groups stand away from the overflowed edges: in sp4, 5 of the 105 edges lie within 30 um of a group's centre, and in sp1 10 of 81. What moves it is the placement of the logic. Against s8's placement, sp4's placed design holds 26% more cell area in the middle strip (0.321 against 0.255 of the strip's area) and 35% more in the channel between the spectrum columns, and about the same in the west band, although the netlist differs from s8's only by the eight revision tie cells, the spare cells and a few cells of cfg_regs, and the east-end blockage by one or two sites. The timing-driven global placement ends in a different state for such a change, and the global route's overflow ranges over an order of magnitude between these states, as it moved between 30 and 71 edges for clock trees alone on one placement (run record cts_clock_power).

The release keeps sp4's settings (the 60th percentile, 80 um from the corners, the fixed domain order of the chains), the best of the trials that met timing, and its overflow of 105 edges stays the open item that it was at 47. Detailed routing closed with no marker in sp4. sp4's setup at ss fell to +0.276 ns, on the path from u_multiplier_array.g_lane[4].full[1] into the lag correlator's accumulator u_lag_correlator.sum[2][47], which the new placement lengthened.

Not done
--------

No trial was repeated with another placement seed, the groups' footprint (four rows of 25 sites) was not varied, and no floorplan change was tried against the middle strip's load beyond sp7's partial blockage.
