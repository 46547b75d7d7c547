Tangier-OCA integration notes
=============================

``tangier_oca`` is one hard block of 4,434.40 by 1,541.00 um in sky130hd. It fills the channel between the transmit datapath to the north and the observation receiver to the south, with its long side east-west. The sizes are derived in the Tangier-OCA specification (section "Floorplan derivation"), and the ports are specified in the Tangier-OCA interface specification (section "Ports").

The figures below are those of sign-off run s11 of the final layout of release 1.8 (DEF 1f1654667c72, netlist 67a43e8b5b81, recorded in the run record release_1_8), with the parasitics that sign-off extracted. Its pins and met5 straps are those of release 1.3, its floorplan that of release 1.5 with the east-end blockage counted from the clk_core pin and the channel between the spectrum columns widened to 220 um, and its clk_core tree is built to the stage and power budgets of the Tangier-OCA specification (sections "Clock tree budget" and "Clock power budget"). The SRAM macros have a typical timing view only, so every figure at ss or ff that rests on a path through an SRAM or into its pins is an estimate, and so are the power and the IR drop. Such figures are marked below.

Outline and pins
----------------

Every signal pin lies on the die edge that the interface specification's port table gives it, on met2 at the north and south edges and on met3 at the east and west edges. The pin positions are committed and stay those of release 1.3, so the chip's channels can be planned on them. The floorplan script places every pin at its committed position and fixes it there, and the pin placer leaves fixed pins in place. The floorplan check fails when a pin's layer, centre or size differs from its committed position by one database unit (0.001 um).

=====  =================================  ====  =======================  ============  =====  ==========  ==========
edge   ports                              pins  centres (um)             pitch (um)    layer  width (um)  depth (um)
=====  =================================  ====  =======================  ============  =====  ==========  ==========
north  clk_tx, ref_i, ref_q, ref_valid    34    x 1,662.67 to 1,693.03   0.92          met2   0.14        0.485
south  clk_orx, fb_i, fb_q, fb_valid      30    x 1,662.67 to 1,689.35   0.92          met2   0.14        0.485
east   m_axis_*                           67    y 738.82 to 1,195.78     1.36 or more  met3   0.30        0.80
west   all others                         133   y 460.02 to 1,099.22     1.36 or more  met3   0.30        0.80
=====  =================================  ====  =======================  ============  =====  ==========  ==========

Centres are measured from the die's lower left corner. The width is taken along the edge and the depth into the die from the edge, so the centres of the north pins lie at y = 1,540.7575 um, those of the south pins at y = 0.2425 um, and those of the east and west pins at x = 4,434.00 and 0.40 um. The north and south pins stand in one row at two met2 tracks apart. The east and west pins stand in groups at two met3 tracks apart, with gaps of up to 310 um between the groups. The section "Pin positions" gives the position of every pin. The block's clock tree counts its reach from the clk_core pin, at y = 779.62 um on the west edge.

Power
-----

The block's supply pins are its met5 straps, 9.6 um wide, which run east-west across the whole die.

===  =======================================  ======  ==========
net  strap centres (um above the south edge)  straps  pitch (um)
===  =======================================  ======  ==========
VDD  45 + 180 k                               9       180
VSS  135 + 180 k                              8       180
===  =======================================  ======  ==========

The chip grid's met5 pitch is 180 um. The block must be placed with its south edge on a multiple of 180 um of the chip grid, so that its straps continue the chip's straps of the same net. Inside the block, met4 straps at 54.28 um and met1 rails carry the supply down to the cells, and the nine SRAMs take vccd1 and vssd1 from the met5 straps that cross their supply rings.

met5 is the kit's top metal and the block blocks every layer below it, so the chip can feed the straps only where they meet the block's west and east edges, by continuing its own met5 straps into them at both edges. Sign-off's IR check is given that feed, a point on each strap's centre line 0.8 um inside the die at both ends. It read 0.85% on VDD and 0.96% (17.4 mV) on VSS at tt on the power of 130.06 mW that sign-off computed in release run s11, an estimate. That power counts the nine SRAMs at the specification's 6 mW each (54.0 mW) and the cells at 76.06 mW, of which the clock group is 12.99 mW. Release 1.7 read 0.85% and 0.98% on 130.72 mW, with a clock group of 13.21 mW. The straps were widened from 3.2 to 9.6 um for this feed, since the project's earlier estimate put VSS at 3.02% with 3.2 um straps (run record power_strap_width). The chip's grid therefore has 2.0% of the specification's 3% left for its own drop up to the block's edges, on each rail and at both edges.

Routing
-------

Signal wires use met1 to met4 only. met5 over the block is the supply grid, so the chip routes no signal over the block. The east end of the block, beyond 3.5 mm (x plus y) from the clk_core pin, holds no cells, only the stream's wires to the east pins and the grid.

Clocks
------

clk_core, clk_tx and clk_cfg come from one source with exact ratios (92.16, 61.44 and 46.08 MHz), and their rising edges must coincide at the block's pins. The block times every path between them, so it needs them phase-aligned at its pins, within the hold slack of the crossings below. clk_orx is asynchronous to the others, and clk_scan runs only in shift.

The block's trees are balanced against each other, so that the mean arrivals of clk_core, clk_tx and clk_cfg at their registers lie within 0.5 ns. The chip balances its own clock tree to the block's pins with the insertion delays below, so that its registers that exchange data with the block see each clock at the mean insertion after the edge at the block's pin. The delays are the late arrivals of the rising edge at the register clock pins, with the constraints' derate and the interface specification's buf_4 driving each clock pin. The mean is the reference from which every port budget counts, and the load test reads it from this table (section "Load test").

========  ============  =============  =========  ===========
clock     corner        earliest (ns)  mean (ns)  latest (ns)
========  ============  =============  =========  ===========
clk_core  ss_100C_1v60  2.834          3.047      3.333
clk_core  tt_025C_1v80  1.558          1.716      1.922
clk_core  ff_n40C_1v95  1.040          1.158      1.306
clk_tx    ss_100C_1v60  2.960          2.968      2.974
clk_tx    tt_025C_1v80  1.661          1.683      1.687
clk_tx    ff_n40C_1v95  1.101          1.124      1.129
clk_cfg   ss_100C_1v60  2.965          3.046      3.054
clk_cfg   tt_025C_1v80  1.643          1.693      1.699
clk_cfg   ff_n40C_1v95  1.091          1.129      1.134
clk_orx   ss_100C_1v60  1.759          1.767      1.774
clk_orx   tt_025C_1v80  1.000          1.004      1.008
clk_orx   ff_n40C_1v95  0.674          0.677      0.680
clk_scan  ss_100C_1v60  4.642          4.863      5.285
clk_scan  tt_025C_1v80  2.573          2.734      2.960
clk_scan  ff_n40C_1v95  1.711          1.829      1.977
========  ============  =============  =========  ===========

In shift, clk_scan reaches every register through the four clock muxes and the same trees. In func at ss every functional domain meets the specification's 3.5 ns of insertion and 0.6 ns of skew (clk_core 0.499 ns, latest 3.333 ns), and the means of clk_core, clk_tx and clk_cfg lie within 0.078 ns. The figures come from the project's clock tree check on sign-off's parasitics of each corner in release run s11.

Crossings of the synchronous clocks
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

clk_tx to clk_core is the timed crossing of the reference samples. A clk_tx register launches at a clk_tx edge and the clk_core register captures at the next clk_core edge, so the worst setup window is 5.425 ns (clk_tx edge at 16.275 ns, clk_core edge at 21.700 ns), and hold is checked at coincident edges. The launch and capture registers stand together at the north edge. The hold slack of each crossing, per direction, is given below for both modes (``make hold-crossings``). No path runs from clk_tx to clk_cfg. From clk_cfg to clk_tx only a scan chain passes, through a lockup latch into the scan input of u_ref_capture.u_tx_reset_sync.release_stages[1], and from clk_core to clk_tx likewise, into scan inputs of the reference capture (the worst at u_ref_capture.hold_data[12]).

===================  =======  =======  =======  ========  ========  ========
crossing             func ss  func tt  func ff  shift ss  shift tt  shift ff
===================  =======  =======  =======  ========  ========  ========
clk_tx to clk_core   0.829    0.408    0.217    1.112     0.544     0.294
clk_core to clk_tx   0.895    0.414    0.242    25.014    24.940    24.942
clk_cfg to clk_core  1.264    0.560    0.301    1.258     0.594     0.328
clk_core to clk_cfg  0.998    0.478    0.279    0.641     0.236     0.115
clk_cfg to clk_tx    1.246    0.548    0.321    25.469    25.163    25.080
===================  =======  =======  =======  ========  ========  ========

The figures are hold slacks in ns with the constraints' 50 ps hold uncertainty. In shift the paths from clk_core to clk_tx start at a lockup latch, which opens on the other edge of clk_scan. The setup slack of each crossing in func is given below (``make crossing-setup`` on sign-off's parasitics of s11), as the worst path of each pair of clocks, apart for the data inputs, the scan inputs (the paths through the lockup latches, timed in func as well) and the reset synchronizers' recovery.

===================  ==========  =====  =====  =====
crossing             end         ss     tt     ff
===================  ==========  =====  =====  =====
clk_tx to clk_core   data        2.300  3.681  4.209
clk_tx to clk_core   recovery    2.744  3.911  4.336
clk_core to clk_tx   scan input  2.911  3.933  4.335
clk_cfg to clk_core  data        1.250  6.027  7.758
clk_cfg to clk_core  recovery    5.551  7.962  8.905
clk_core to clk_cfg  data        6.759  8.436  9.113
clk_core to clk_cfg  scan input  2.404  3.511  3.988
clk_core to clk_cfg  recovery    6.841  8.355  8.978
clk_cfg to clk_tx    scan input  2.577  3.801  4.261
===================  ==========  =====  =====  =====


The figures are setup slacks in ns with the constraints' uncertainties. The reference crossing (clk_tx to clk_core, data) keeps 2.300 ns of its 5.425 ns window at ss. A phase offset between two clock pins moves these slacks one for one. At ff the block allows clk_core to reach its pin at most 0.217 ns after clk_tx and 0.242 ns before it, and at most 0.301 ns after clk_cfg and 0.115 ns before it (the last in shift).

clk_orx and the feedback FIFO
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

clk_orx needs no phase relation to any other clock, and it may run at any frequency near its nominal 61.44 MHz. The feedback samples cross into clk_core through an asynchronous FIFO of 8 entries. Its write and read pointers are Gray coded and each bit enters a two-stage synchronizer on the other clock, and a data word is read only after the synchronized write pointer shows it. The constraints bound every path of the crossing to 10.85 ns without clock latency and check no hold on it, and the chip must declare clk_orx asynchronous to clk_core, clk_tx and clk_cfg.

Resets
------

Each domain has its own active-low reset, which may be asserted at any time and must be released synchronously to its own clock within the port budget of 5.4 ns after the mean clock arrival. All clocks must run while a reset is low, and each reset must stay low for at least its minimum length (Tangier-OCA interface specification, section "Resets"). The four resets need no order. A trigger or a write of START is refused until the synchronizers of every reset have released, at most 14 clk_core cycles after the last reset rises.

==========  ========  ==================  ======================================
reset       clock     minimum length      also released into
==========  ========  ==================  ======================================
rst_core_n  clk_core  16 clk_core cycles  the FIFO's write side, on clk_orx
rst_tx_n    clk_tx    16 clk_tx cycles    the reference crossing's clk_core side
rst_cfg_n   clk_cfg   16 clk_cfg cycles   the register interface's clk_core side
rst_orx_n   clk_orx   16 clk_orx cycles   the FIFO's read side, on clk_core
==========  ========  ==================  ======================================

A reset also enters a synchronizer on the other clock of each crossing of its domain. That path is bounded without clock latency to the reset's 5.4 ns port budget plus one period of that clock (16.25 ns into clk_core, 21.675 ns into clk_orx), counted from the launching edge of the reset's own clock, and has no hold check.

Scan
----

The block has eight scan chains from scan_in[k] to scan_out[k], all on the west edge. In shift (scan_mode and scan_en high) clk_scan drives all four functional domains through the clock muxes, and lockup latches stand wherever a chain passes from one domain's tree to another, so the chip can shift every chain on clk_scan alone. scan_mode is static, and it also bypasses the reset synchronizers and holds the SRAM chip selects inactive. scan_en and scan_in have 10 ns of input budget and scan_out 10 ns of output budget on clk_scan (20 MHz). Outside scan_mode every scan_out is held low.

=====  =====  =======
chain  flops  latches
=====  =====  =======
0      978    1
1      978    2
2      978    2
3      978    0
4      978    1
5      978    1
6      978    2
7      978    1
=====  =====  =======

The chains are stitched by location at every layout, so their order is read from the chain report that ``make scan-shift`` writes (``build/checks/scan/scan_chains.rpt``), never fixed in the chip's test program.

Spare cells and metal revision
------------------------------

The layout carries 96 groups of spare cells for fixes that change the metal layers alone. Each group holds two inverters, two buffers, NAND2, NAND3, NOR2, NOR3, AOI21, OAI21, XOR2, XNOR2, a 2:1 mux and a dfrtp_1 flop, with every input tied to the group's own conb_1 and every output open (Tangier-OCA specification, section "Spare cells"). The cells are named ``g_spare[N].u_group.u_CELL``, with N from 0 to 95 and CELL one of inv_2, inv_4, buf_2, buf_8, nand2, nand3, nor2, nor3, a21oi, o21ai, xor2, xnor2, mux2, flop and tie, so that the pattern ``g_spare*`` matches all of them and no other cell. Every cell of the synthesized netlist outside the east-end and channel blockages lies within 150 um of a group (144.0 um at most in release run s11). Buffers that the flow added later follow their wires and may lie farther, up to 175 um for the stream's repeaters at the east-end blockage. The final DEF gives each group's position. The spare flops are not on a scan chain.

The ID register's METAL_REVISION field (interface specification, section "Register map") comes from eight tie cells, ``u_cfg_regs.u_revision_tie_B.u_tie`` for bit B, in the west band next to the register interface. Each offers HI and LO, and the bit is wired to the one that gives its value, 0x01 in this release.

A fix that uses them is made on the routed database of this release, not by a new layout. It takes the gates it needs from the nearest groups, cuts their inputs from the tie net and joins them and their outputs to the nets of the fix, and cuts the connections that the fix replaces, in met1 to met4 and their vias only. A new revision value moves each changed bit's wire from one pin of its tie cell to the other. A path that the fix lengthens loses setup slack to the ECO wire, about 0.93 ns at ss for a drive-1 gate 150 um away and 0.62 ns at 100 um. In release run s11, 206 of the 18,654 endpoints timed in func at ss (1.10%) have less than 0.93 ns of setup slack and 7 (0.04%) less than 0.62 ns (``make setup-margin``, which lists every endpoint's slack in ``build/checks/setup_margin/func_ss.txt``), so a fix on one of those paths takes a nearer group or drives the wire from a buf_8. Half the placed cells lie within about 67 um of a group's centre. The RTL of this release and its scripts stay as they are, so that make rebuilds the base layout. The fix is a script on that database, with any RTL or test change as a patch that make applies to a copy, and it has a sign-off configuration of its own with the same limits, its own targets and a ``[frozen]`` table whose start is this release's final DEF and whose keep list holds ``base_layers`` (the same cells in the same places, fill included), so that sign-off's frozen class proves the change is in metal alone.

Hand-off views
--------------

The block is handed to chip integration as the files below, which ``make views`` writes into ``build/flow/views/`` from the final layout, the routed database or, where an ECO round was run, its result. Each file is made again when the content of one of its inputs changes, and the target fails when a view fails its own checks, the models' comparison with flat timing or the load test.

===================================  ==========================================================  ========================
file                                 contents                                                    make target
===================================  ==========================================================  ========================
tangier_oca.lef                      outline, signal pins with their antenna data, supply pins   ``make views``
                                     and blockages
tangier_oca_func.sdc                 constraints of the functional mode, standing alone          ``make views``
tangier_oca_shift.sdc                constraints of shift mode, standing alone                   ``make views``
tangier_oca_<mode>_<corner>.lib      timing model of each mode at each of the three corners      ``make views``
tangier_oca_<mode>_boundary.sdc      exceptions at the ports, for the top that reads the models  ``make views``
tangier_oca_<corner>.spef            parasitics of the final layout at each corner               ``make views``
tangier_oca.v                        netlist of the final layout                                 ``make views``
compare/<mode>_<corner>/compare.txt  the models against flat timing, in the views' work folder   ``make views-compare``
load/<mode>_<corner>.txt             the load test of the views and its top, in the views' work  ``make views-load-test``
                                     folder
===================================  ==========================================================  ========================

Abstract
~~~~~~~~

All layers from li1 to met4 are blocked over the whole outline, and the chip routes nothing across the block below met5. The VDD and VSS straps on met5 are the supply pins, at the centres given in the section "Power". The rest of met5 is blocked up to one met5 spacing (1.6 um) from each supply pin. The chip grid can then continue the straps, while no chip signal crosses the block. The signal pins carry the antenna areas of their nets, which the chip's antenna repair needs.

The step fails unless the LEF has a pin for every port, every signal pin touches the edge of the port table on that edge's layer, a blockage covers met1 to met5, and a full-width VDD and VSS strap, as wide as the final layout's straps (9.6 um), stands at every grid position inside the outline and at no other. A met5 shape of a supply net that is not part of such a strap is reported as a warning.

Constraints
~~~~~~~~~~~

Each mode's SDC is written out on the final layout from the constraints in ``constraints/``, so that it sources no file and holds no variable or loop. The port budgets of the block count from the mean clock arrival at the registers of each port. In the hand-off SDC each such budget names its reference pin, the register whose clock arrival is nearest the mean at ss, tt and ff together, with the three corners loaded in one session. Sign-off, which loads one corner at a time, may pick another register whose arrival differs by a few ps. The files end with set_propagated_clock on every clock, since the trees are built, and keep set_driving_cell and set_load of the interface specification.

Timing models
~~~~~~~~~~~~~

Each model is written in a session of its own, with only that corner's sky130_fd_sc_hd Liberty and the SRAMs' view loaded, because with several corners in one session the fast model takes the slow corner's delays and would hide hold misses at the top. Each session times the final layout with its mode's hand-off SDC, without set_driving_cell, on the handed-over SPEF of its corner. The top gives the block's inputs their own drivers.

============  =============================  ============  ===========================
corner        cell Liberty                   SRAM Liberty  extraction rules of the kit
============  =============================  ============  ===========================
ss_100C_1v60  sky130_fd_sc_hd__ss_100C_1v60  TT_1p8V_25C   rules.openrcx.sky130A.max
tt_025C_1v80  sky130_fd_sc_hd__tt_025C_1v80  TT_1p8V_25C   rules.openrcx.sky130A.nom
ff_n40C_1v95  sky130_fd_sc_hd__ff_n40C_1v95  TT_1p8V_25C   rules.openrcx.sky130A.min
============  =============================  ============  ===========================

The arcs carry the block's on-chip-variation derate: cell and net delays 0.95 early and 1.05 late, and the SRAM cells 0.90 and 1.10. The top must not derate the model again. The router's model writer derates the check arcs itself, and the clock-to-output arcs are scaled by the derate afterwards, since every cell and net of those paths has the same factor. The clock tree delays at the clock pins carry no derate. The header comment of each model states the derate, the layout, the origin of its parasitics and the changes below.

The model writer leaves out path exceptions with -to or -through. The step therefore times again every port that an exception names, and corrects the model where the exceptions change a check at the port.

- An arc whose check the exceptions remove is taken out: in ``func`` the hold arcs of rst_tx_n, rst_cfg_n and rst_orx_n to clk_core and of rst_core_n to clk_orx. The setup arcs of scan_in, whose setup is false, were never written.
- An arc whose check is replaced by a bound without clock latency becomes the delay inside the block from the pin to the synchronizer plus its recovery time, taken from the writer's table at an ideal clock transition. These are the setup arcs of the same four resets into the other domain's synchronizer, and the bound itself goes into ``tangier_oca_func_boundary.sdc``, as set_max_delay -ignore_clock_latency through the block's pin to the capturing clock. The top sets ``tangier_oca_instance`` to the block's instance and reads that file, and then times the bound as the block does.

Shift mode has no exceptions, so its boundary file holds none.

Each model is compared with flat timing of the final netlist on the same SPEF (``make views-compare``). Both sides take the mode's hand-off SDC with each port budget counted from the ideal clock edge, since the reference pins exist only in the netlist. The model side drops the derates and every exception inside the block and reads the boundary file. For every port and clock the worst setup and hold slack of the two must agree within 0.050 ns. The tolerance is the hold uncertainty of the constraints, the margin that every hold check at the top keeps. The model and the flat timing come from two timers on the same parasitics and differ by their delay calculation and the interpolation of the model's tables. A larger difference would eat more than the uncertainty that the top already keeps for the block's hold.

=====  ============  ============  ============
mode   ss_100C_1v60  tt_025C_1v80  ff_n40C_1v95
=====  ============  ============  ============
func   0.015         0.009         0.006
shift  0.022         0.013         0.010
=====  ============  ============  ============

The table gives the largest difference in ns over the setup and hold figures of the ports, 482 in ``func`` and 502 in ``shift``, in release run s11. Every model whose path passes through an SRAM is an estimate at ss and ff.

The step also fails if a model's nominal temperature and voltage are not those of its corner, if a model has no clock-to-output arc, or if the clk_core tree delay of the ``func`` models does not fall from ss to tt to ff (3.108, 1.796 and 1.222 ns in s11).

Interface timing
~~~~~~~~~~~~~~~~

The tables below give the arcs of the six models at the block's ports. Every arc counts from the rising clock edge at the block's clock pin, so it contains the block's own clock tree, which the models carry at each clock pin without derate (first table). These tree delays lie 5 to 8% below the table of the section "Clocks", which gives late arrivals with the derate and the buf_4 drive. A chip register that exchanges data with the block sees the clock at the mean insertion M of that section, and its paths are then timed as follows.

=========  =====  ======================================================
path       check  condition
=========  =====  ======================================================
into       setup  M + d_max + S <= T - U_setup
into       hold   M + d_min >= H + U_hold
out of     setup  Q_latest + d_max + t_setup <= T + M - U_setup
out of     hold   Q_earliest + d_min >= M + t_hold + U_hold
=========  =====  ======================================================

Here d is the chip's delay from its register's clock pin to the block's input pin, or from the block's output pin to its register's data pin, S and H are the setup and hold arcs, Q is the clock-to-output delay, T is the period, U the chip's uncertainty and t the setup or hold time of the chip's register.

Each entry is the worst pin of its group, named where the group has more than one pin. For the inputs this is the largest setup and hold arc, and for the outputs the latest and the earliest clock-to-output delay. A "setup, bound" row is the delay inside the block from a reset pin to the synchronizer of another domain plus its recovery time, which the top times against the bound in the boundary SDC without clock latency (section "Timing models"). The arcs are read at 0.05 ns of transition on the clock and data pins, about what the interface specification's buf_4 gives, and the clock-to-output delays at 10 fF besides the pin's own capacitance. The pins that the load test leaves out are left out here as well.

Clock tree delay from each clock pin to the registers, rising edge (ns):

========  =====  ==============  ==============  ==============
clock     mode   ss_100C_1v60    tt_025C_1v80    ff_n40C_1v95
========  =====  ==============  ==============  ==============
clk_cfg   func   2.801 to 2.887  1.559 to 1.612  1.038 to 1.079
clk_core  func   2.654 to 3.129  1.467 to 1.813  0.983 to 1.236
clk_orx   func   1.633 to 1.647  0.937 to 0.945  0.635 to 0.640
clk_tx    func   2.797 to 2.810  1.576 to 1.601  1.048 to 1.074
clk_scan  shift  4.107 to 4.706  2.284 to 2.642  1.523 to 1.776
========  =====  ==============  ==============  ==============

Setup and hold arcs of the inputs in ``func``, the worst pin of each group (ns):

=======================  ========  ============  ========================  ========================  ========================
ports                    clock     check         ss_100C_1v60              tt_025C_1v80              ff_n40C_1v95
=======================  ========  ============  ========================  ========================  ========================
ref_valid, ref_i, ref_q  clk_tx    setup         0.751 (ref_q[11])         0.142 (ref_i[5])          0.051 (ref_i[5])
ref_valid, ref_i, ref_q  clk_tx    hold          0.929 (ref_i[15])         0.642 (ref_i[15])         0.436 (ref_i[15])
fb_valid, fb_i, fb_q     clk_orx   setup         1.884 (fb_q[3])           0.898 (fb_q[3])           0.509 (fb_q[3])
fb_valid, fb_i, fb_q     clk_orx   hold          0.191 (fb_i[1])           0.120 (fb_i[1])           0.119 (fb_i[1])
m_axis_tready            clk_core  setup         1.043                     0.673                     0.275
m_axis_tready            clk_core  hold          1.220                     0.815                     0.488
trigger                  clk_core  setup         -1.080                    -0.735                    -0.541
trigger                  clk_core  hold          1.832                     1.102                     0.770
s_axil_* inputs          clk_cfg   setup         1.451 (s_axil_wvalid)     0.528 (s_axil_wvalid)     0.260 (s_axil_wvalid)
s_axil_* inputs          clk_cfg   hold          1.834 (s_axil_wdata[29])  1.110 (s_axil_awaddr[9])  0.776 (s_axil_awaddr[9])
rst_core_n               clk_core  setup         -1.024                    -0.641                    -0.416
rst_core_n               clk_core  hold          2.102                     1.194                     0.803
rst_core_n               clk_orx   setup, bound  2.489                     1.294                     0.863
rst_tx_n                 clk_tx    setup         -0.324                    -0.203                    -0.117
rst_tx_n                 clk_tx    hold          1.048                     0.591                     0.374
rst_tx_n                 clk_core  setup, bound  2.592                     1.452                     0.986
rst_cfg_n                clk_cfg   setup         -0.603                    -0.393                    -0.245
rst_cfg_n                clk_cfg   hold          1.356                     0.786                     0.504
rst_cfg_n                clk_core  setup, bound  2.218                     1.184                     0.811
rst_orx_n                clk_orx   setup         0.786                     0.323                     0.205
rst_orx_n                clk_orx   hold          -0.095                    0.038                     0.031
rst_orx_n                clk_core  setup, bound  1.174                     0.647                     0.426
scan_in                  clk_core  hold          2.260 (scan_in[3])        1.258 (scan_in[3])        0.857 (scan_in[3])
=======================  ========  ============  ========================  ========================  ========================

Clock-to-output delays in ``func``, the latest and the earliest pin of each group (ns):

=========================================  ========  ========  ========================  ========================  ========================
ports                                      clock     delay     ss_100C_1v60              tt_025C_1v80              ff_n40C_1v95
=========================================  ========  ========  ========================  ========================  ========================
m_axis_tdata, m_axis_tvalid, m_axis_tlast  clk_core  latest    7.224 (m_axis_tdata[34])  3.895 (m_axis_tdata[34])  2.522 (m_axis_tdata[34])
m_axis_tdata, m_axis_tvalid, m_axis_tlast  clk_core  earliest  4.848 (m_axis_tdata[32])  2.702 (m_axis_tdata[61])  1.772 (m_axis_tdata[61])
s_axil_* outputs                           clk_cfg   latest    5.724 (s_axil_rvalid)     3.049 (s_axil_rvalid)     2.029 (s_axil_rvalid)
s_axil_* outputs                           clk_cfg   earliest  4.429 (s_axil_rdata[27])  2.403 (s_axil_rdata[27])  1.583 (s_axil_rdata[6])
irq                                        clk_cfg   latest    5.317                     2.854                     1.905
irq                                        clk_cfg   earliest  4.790                     2.561                     1.694
=========================================  ========  ========  ========================  ========================  ========================

Setup and hold arcs of the inputs in ``shift``, the worst pin of each group (ns):

===============  ========  =====  ========================  ========================  ========================
ports            clock     check  ss_100C_1v60              tt_025C_1v80              ff_n40C_1v95
===============  ========  =====  ========================  ========================  ========================
scan_in          clk_scan  setup  -1.364 (scan_in[1])       -0.845 (scan_in[1])       -0.627 (scan_in[1])
scan_in          clk_scan  hold   3.785 (scan_in[3])        2.115 (scan_in[3])        1.424 (scan_in[3])
ref_*            clk_scan  setup  -1.050 (ref_q[11])        -0.848 (ref_i[5])         -0.593 (ref_i[5])
ref_*            clk_scan  hold   2.919 (ref_i[15])         1.736 (ref_i[15])         1.147 (ref_i[15])
fb_*             clk_scan  setup  -0.667 (fb_q[3])          -0.483 (fb_q[3])          -0.389 (fb_q[3])
fb_*             clk_scan  hold   3.011 (fb_i[1])           1.647 (fb_i[1])           1.112 (fb_i[1])
m_axis_tready    clk_scan  setup  -0.338                    -0.103                    -0.238
m_axis_tready    clk_scan  hold   2.746                     1.673                     1.055
s_axil_* inputs  clk_scan  setup  -0.075 (s_axil_wvalid)    -0.368 (s_axil_wvalid)    -0.337 (s_axil_wvalid)
s_axil_* inputs  clk_scan  hold   3.520 (s_axil_wdata[29])  2.100 (s_axil_awaddr[9])  1.435 (s_axil_awaddr[9])
trigger          clk_scan  setup  -2.460                    -1.511                    -1.054
trigger          clk_scan  hold   3.357                     1.960                     1.337
rst_*            clk_scan  setup  5.400 (rst_core_n)        2.744 (rst_core_n)        1.640 (rst_core_n)
rst_*            clk_scan  hold   3.767 (rst_orx_n)         2.125 (rst_orx_n)         1.421 (rst_orx_n)
===============  ========  =====  ========================  ========================  ========================

Clock-to-output delays in ``shift``, the latest and the earliest pin of each group (ns):

================  ========  ========  ========================  ========================  ========================
ports             clock     delay     ss_100C_1v60              tt_025C_1v80              ff_n40C_1v95
================  ========  ========  ========================  ========================  ========================
scan_out          clk_scan  latest    7.326 (scan_out[7])       4.037 (scan_out[7])       2.642 (scan_out[7])
scan_out          clk_scan  earliest  5.607 (scan_out[3])       3.058 (scan_out[3])       2.027 (scan_out[3])
m_axis_* outputs  clk_scan  latest    8.752 (m_axis_tdata[34])  4.754 (m_axis_tdata[34])  3.090 (m_axis_tdata[34])
m_axis_* outputs  clk_scan  earliest  6.229 (m_axis_tdata[32])  3.479 (m_axis_tdata[61])  2.284 (m_axis_tdata[61])
s_axil_* outputs  clk_scan  latest    7.409 (s_axil_rvalid)     4.039 (s_axil_rvalid)     2.689 (s_axil_rvalid)
s_axil_* outputs  clk_scan  earliest  5.955 (s_axil_rdata[27])  3.300 (s_axil_rdata[27])  2.179 (s_axil_rdata[6])
irq               clk_scan  latest    7.002                     3.843                     2.563
irq               clk_scan  earliest  6.316                     3.458                     2.290
================  ========  ========  ========================  ========================  ========================

The tables are printed by ``python3 scripts/interface_timing.py --groups tests/cases/views/ports.txt build/flow/views/tangier_oca_*.lib`` from the six models of release run s11, and are printed again for each release.

The hold arc at ref_valid is the late clk_tx arrival at its port register, u_ref_capture.port_valid, plus that flop's hold time less the early delay from the pin to the flop's D input (3.07 - 0.21 - 1.39 ns at ss in release run s8), so it moves one for one with the delay that hold repair leaves on the input path. It was -0.51 ns at ss in release 1.4, 1.473 ns in release 1.5 and 0.384 ns in release 1.6 and 0.804 ns in release 1.7, and is 0.429 ns in s11. The constraints bound it from above only, since the minimum input delay of 0.0 ns from the mean clk_tx arrival lets it rise by the block's own hold slack at the pin (1.262 ns at ss and 0.395 ns at ff in s8), and that is the bound a chip needs. A chip that clocks its registers at the mean insertion meets hold at ref_valid anywhere below it, so the constraints need no tighter bound, which would only add hold buffers to the block.

Load test
~~~~~~~~~

``make views-load-test`` times each model under a test top, in each mode at each corner. The test builds the top from the port groups of ``tests/cases/views/ports.txt`` and reads the technology and cell LEF, the block's LEF, the corner's cell Liberty, the model and the mode's boundary SDC. Every timed pin of the block gets a sky130_fd_sc_hd__dfxtp_1 on its group's clock, which launches into an input pin or captures from an output pin. The top clocks these registers as the section "Clocks" tells the chip to. Each clock reaches the block's pin through the interface specification's buf_4 and propagates into the model, while the registers take the clock from a port of their own and see it at the mean insertion delay of that clock and corner. The test reads the mean from the table of that section and sets it as clock latency on the registers' clock pins. The top keeps the block's uncertainties and loads each output with 10 fF.

The registers have a clock port of their own because the 253 register pins of shift mode, hung on the net of the block's clock pin, would load its buf_4 with 0.45 pF and delay the block's clock by 1.36 ns at ss. Hold at scan_in[5] would then miss by 0.125 ns, a miss that a chip with its own clock tree does not have.

Each pin must be timed for every check of its group and meet it. The checks are setup and hold against the group's clock, and for each reset in ``func`` also the bound into the other domain's synchronizer. scan_in has a hold check only in ``func``, because the constraints make its setup false there. The test fails on a negative slack, a check that is not timed, a pin in no group, a group that names no pin and a clock that the table of the section "Clocks" lacks at the corner. The pins below are left out.

=========================================  =====  ==========================================================
pins                                       mode   reason
=========================================  =====  ==========================================================
clk_scan                                   func   not a clock in func
clk_core, clk_tx, clk_cfg, clk_orx         shift  the clock muxes select clk_scan
scan_mode, scan_en                         both   held by case analysis, so the models have no arcs
scan_out                                   func   held low by scan_mode, so the model has no arc
s_axil_araddr[1:0], s_axil_awaddr[1:0]     both   the register interface decodes word addresses from bit 2 up
s_axil_bresp[0], s_axil_rresp[0]           both   tied low, because the slave answers OKAY or SLVERR only
=========================================  =====  ==========================================================

The report gives one line for each group, check and direction with the worst pin and its slack, then a FAIL line for each pin that misses or is not timed, and ends with ``LOAD TEST PASS`` or ``LOAD TEST FAIL`` and the mode and corner. The top of each run is written beside its report. On the six models of release run s11, with the table of the section "Clocks" brought to s11, every pin met both checks. The least slacks were:

=====  ============  ==========================  =======================
mode   corner        least setup (ns)            least hold (ns)
=====  ============  ==========================  =======================
func   ss_100C_1v60  5.793 (m_axis_tready)       1.318 (scan_in[3])
func   tt_025C_1v80  7.839 (m_axis_tready)       0.693 (scan_in[3])
func   ff_n40C_1v95  8.905 (m_axis_tready)       0.426 (scan_in[3])
shift  ss_100C_1v60  37.989 (rst_core_n)         1.182 (scan_out[3])
shift  tt_025C_1v80  42.915 (rst_core_n)         0.531 (scan_out[3])
shift  ff_n40C_1v95  44.970 (rst_core_n)         0.314 (scan_out[3])
=====  ============  ==========================  =======================

The test top of release 1.5 clocked its registers straight from the clock ports with no latency and timed one path into the block and one out of it in each mode. The block's trees then delayed the capture inside the block by their whole insertion, and its paths into the block missed hold. The hold slack of the same pins on release 1.5's models, in ns, under the earlier and the present top:

=====  =============  ======  ============  ============  ============  ============
mode   pin            check   earlier, ss   now, ss       earlier, ff   now, ff
=====  =============  ======  ============  ============  ============  ============
func   ref_valid      hold    -0.787        2.191         -0.389        0.692
func   m_axis_tvalid  hold    5.532         2.610         1.984         0.841
shift  scan_in[0]     hold    -1.613        2.952         -0.720        0.973
shift  scan_out[0]    hold    7.480         2.849         2.743         0.964
=====  =============  ======  ============  ============  ============  ============

Parasitics and netlist
~~~~~~~~~~~~~~~~~~~~~~

Sign-off's SPEF of a corner is handed over only when sign-off was run on the final layout, which the flow checks by comparing sign-off's exported DEF with the final DEF byte for byte. Otherwise the flow extracts the layout itself with the kit's rules of that corner and the kit's typical resistance of each cut, as sign-off does. The netlist is the final one, with fill, tap and decap instances among its cells.

Estimates
---------

The SRAMs' typical view is used at every corner with the constraints' 10% derate. The following figures rest on it and are estimates: every model arc at ss and ff whose path passes through an SRAM, the hold slack at the SRAM input pins at ss and ff (least 0.156 ns at ff, on din0[9] of u_fb_bank0), and the power and IR drop.

Open items
----------

- The chains, the reference pins of the hand-off SDC and every figure above are those of s11, and change with the next layout. The pin positions do not.

Pin positions
-------------

The tables give the centre of every signal pin along its edge, in um from the die's lower left corner, in order of position down each column. The committed table, ``flow/pins.csv``, also holds the other coordinate, the layer and the size of each pin, and the floorplan script places the pins from it.

North edge
~~~~~~~~~~

=========  ========  =========  ========  =========  ========  =========  ========
port       x (um)    port       x (um)    port       x (um)    port       x (um)
=========  ========  =========  ========  =========  ========  =========  ========
clk_tx     1,662.67  ref_i[2]   1,670.95  ref_q[10]  1,679.23  ref_q[4]   1,687.51
ref_i[0]   1,663.59  ref_i[3]   1,671.87  ref_q[11]  1,680.15  ref_q[5]   1,688.43
ref_i[10]  1,664.51  ref_i[4]   1,672.79  ref_q[12]  1,681.07  ref_q[6]   1,689.35
ref_i[11]  1,665.43  ref_i[5]   1,673.71  ref_q[13]  1,681.99  ref_q[7]   1,690.27
ref_i[12]  1,666.35  ref_i[6]   1,674.63  ref_q[14]  1,682.91  ref_q[8]   1,691.19
ref_i[13]  1,667.27  ref_i[7]   1,675.55  ref_q[15]  1,683.83  ref_q[9]   1,692.11
ref_i[14]  1,668.19  ref_i[8]   1,676.47  ref_q[1]   1,684.75  ref_valid  1,693.03
ref_i[15]  1,669.11  ref_i[9]   1,677.39  ref_q[2]   1,685.67
ref_i[1]   1,670.03  ref_q[0]   1,678.31  ref_q[3]   1,686.59
=========  ========  =========  ========  =========  ========  =========  ========

South edge
~~~~~~~~~~

========  ========  ========  ========  ========  ========  ========  ========
port      x (um)    port      x (um)    port      x (um)    port      x (um)
========  ========  ========  ========  ========  ========  ========  ========
clk_orx   1,662.67  fb_i[3]   1,670.03  fb_q[10]  1,677.39  fb_q[5]   1,684.75
fb_i[0]   1,663.59  fb_i[4]   1,670.95  fb_q[11]  1,678.31  fb_q[6]   1,685.67
fb_i[10]  1,664.51  fb_i[5]   1,671.87  fb_q[12]  1,679.23  fb_q[7]   1,686.59
fb_i[11]  1,665.43  fb_i[6]   1,672.79  fb_q[13]  1,680.15  fb_q[8]   1,687.51
fb_i[12]  1,666.35  fb_i[7]   1,673.71  fb_q[1]   1,681.07  fb_q[9]   1,688.43
fb_i[13]  1,667.27  fb_i[8]   1,674.63  fb_q[2]   1,681.99  fb_valid  1,689.35
fb_i[1]   1,668.19  fb_i[9]   1,675.55  fb_q[3]   1,682.91
fb_i[2]   1,669.11  fb_q[0]   1,676.47  fb_q[4]   1,683.83
========  ========  ========  ========  ========  ========  ========  ========

East edge
~~~~~~~~~

================  ========  ================  ========  ================  ========  ================  ========
port              y (um)    port              y (um)    port              y (um)    port              y (um)
================  ========  ================  ========  ================  ========  ================  ========
m_axis_tready     738.82    m_axis_tdata[40]  1,129.14  m_axis_tdata[41]  1,152.26  m_axis_tdata[11]  1,175.38
m_axis_tvalid     741.54    m_axis_tdata[53]  1,130.50  m_axis_tdata[63]  1,153.62  m_axis_tdata[4]   1,176.74
m_axis_tlast      800.02    m_axis_tdata[60]  1,131.86  m_axis_tdata[25]  1,154.98  m_axis_tdata[18]  1,178.10
m_axis_tdata[45]  1,110.10  m_axis_tdata[48]  1,133.22  m_axis_tdata[8]   1,156.34  m_axis_tdata[26]  1,179.46
m_axis_tdata[33]  1,111.46  m_axis_tdata[2]   1,134.58  m_axis_tdata[16]  1,157.70  m_axis_tdata[51]  1,180.82
m_axis_tdata[43]  1,112.82  m_axis_tdata[29]  1,135.94  m_axis_tdata[6]   1,159.06  m_axis_tdata[19]  1,182.18
m_axis_tdata[35]  1,114.18  m_axis_tdata[52]  1,137.30  m_axis_tdata[56]  1,160.42  m_axis_tdata[13]  1,183.54
m_axis_tdata[12]  1,115.54  m_axis_tdata[57]  1,138.66  m_axis_tdata[54]  1,161.78  m_axis_tdata[31]  1,184.90
m_axis_tdata[42]  1,116.90  m_axis_tdata[28]  1,140.02  m_axis_tdata[58]  1,163.14  m_axis_tdata[21]  1,186.26
m_axis_tdata[47]  1,118.26  m_axis_tdata[10]  1,141.38  m_axis_tdata[46]  1,164.50  m_axis_tdata[17]  1,187.62
m_axis_tdata[39]  1,119.62  m_axis_tdata[0]   1,142.74  m_axis_tdata[37]  1,165.86  m_axis_tdata[27]  1,188.98
m_axis_tdata[59]  1,120.98  m_axis_tdata[61]  1,144.10  m_axis_tdata[5]   1,167.22  m_axis_tdata[20]  1,190.34
m_axis_tdata[34]  1,122.34  m_axis_tdata[7]   1,145.46  m_axis_tdata[14]  1,168.58  m_axis_tdata[62]  1,191.70
m_axis_tdata[32]  1,123.70  m_axis_tdata[50]  1,146.82  m_axis_tdata[49]  1,169.94  m_axis_tdata[3]   1,193.06
m_axis_tdata[30]  1,125.06  m_axis_tdata[44]  1,148.18  m_axis_tdata[38]  1,171.30  m_axis_tdata[1]   1,194.42
m_axis_tdata[55]  1,126.42  m_axis_tdata[9]   1,149.54  m_axis_tdata[23]  1,172.66  m_axis_tdata[15]  1,195.78
m_axis_tdata[24]  1,127.78  m_axis_tdata[36]  1,150.90  m_axis_tdata[22]  1,174.02
================  ========  ================  ========  ================  ========  ================  ========

West edge
~~~~~~~~~

=================  ========  =================  ========  =================  ========  =================  ========
port               y (um)    port               y (um)    port               y (um)    port               y (um)
=================  ========  =================  ========  =================  ========  =================  ========
s_axil_wvalid      460.02    s_axil_bresp[1]    506.26    s_axil_rdata[23]   552.50    s_axil_wdata[26]   955.06
s_axil_awvalid     461.38    s_axil_rdata[1]    507.62    s_axil_rdata[19]   553.86    s_axil_wdata[12]   963.22
s_axil_bready      462.74    s_axil_bvalid      508.98    s_axil_wdata[1]    555.22    s_axil_wdata[30]   1,009.46
s_axil_araddr[3]   464.10    s_axil_rvalid      510.34    irq                556.58    s_axil_wdata[31]   1,012.18
s_axil_awaddr[3]   465.46    s_axil_rdata[2]    511.70    clk_cfg            557.94    scan_in[7]         1,040.74
s_axil_awaddr[4]   466.82    s_axil_rdata[12]   513.06    rst_cfg_n          559.30    scan_in[6]         1,042.10
s_axil_araddr[4]   468.18    s_axil_rdata[13]   514.42    trigger            560.66    scan_in[5]         1,043.46
s_axil_awaddr[2]   469.54    s_axil_rdata[10]   515.78    rst_core_n         562.02    scan_in[4]         1,044.82
s_axil_araddr[2]   470.90    s_axil_rdata[9]    517.14    rst_orx_n          563.38    scan_in[3]         1,046.18
s_axil_awaddr[5]   472.26    s_axil_rdata[15]   518.50    rst_tx_n           564.74    scan_in[2]         1,047.54
s_axil_araddr[5]   473.62    s_axil_rdata[11]   519.86    clk_scan           566.10    scan_in[1]         1,048.90
s_axil_awaddr[10]  474.98    s_axil_rdata[16]   521.22    scan_mode          718.42    scan_in[0]         1,050.26
s_axil_araddr[10]  476.34    s_axil_wdata[2]    522.58    scan_en            766.02    s_axil_awaddr[1]   1,051.62
s_axil_awaddr[11]  477.70    s_axil_rdata[25]   523.94    clk_core           779.62    s_axil_awaddr[0]   1,052.98
s_axil_araddr[11]  479.06    s_axil_rdata[27]   525.30    s_axil_wdata[7]    915.62    s_axil_araddr[1]   1,054.34
s_axil_awaddr[9]   480.42    s_axil_rdata[24]   526.66    s_axil_wdata[4]    925.14    s_axil_wdata[5]    1,073.38
s_axil_araddr[9]   481.78    s_axil_rdata[31]   528.02    s_axil_wdata[23]   926.50    s_axil_wdata[14]   1,080.18
s_axil_awaddr[7]   483.14    s_axil_rdata[28]   529.38    s_axil_wdata[27]   927.86    s_axil_wdata[15]   1,081.54
s_axil_araddr[7]   484.50    s_axil_rdata[30]   530.74    s_axil_wdata[9]    931.94    s_axil_wdata[13]   1,082.90
s_axil_rready      485.86    s_axil_rdata[26]   532.10    s_axil_wdata[21]   933.30    s_axil_wdata[11]   1,084.26
s_axil_awaddr[8]   487.22    s_axil_rdata[6]    533.46    s_axil_wdata[20]   934.66    s_axil_wdata[25]   1,085.62
s_axil_araddr[8]   488.58    s_axil_rdata[8]    534.82    s_axil_wstrb[2]    937.38    s_axil_wdata[18]   1,086.98
s_axil_awaddr[6]   489.94    s_axil_rdata[7]    536.18    s_axil_wdata[16]   938.74    s_axil_araddr[0]   1,088.34
s_axil_araddr[6]   491.30    s_axil_rdata[14]   537.54    s_axil_wstrb[3]    940.10    scan_out[7]        1,089.70
s_axil_arready     492.66    s_axil_rdata[22]   538.90    s_axil_wdata[8]    941.46    scan_out[6]        1,091.06
s_axil_bresp[0]    494.02    s_axil_rdata[18]   540.26    s_axil_wdata[24]   942.82    scan_out[5]        1,092.42
s_axil_awready     495.38    s_axil_rdata[0]    541.62    s_axil_wdata[29]   944.18    scan_out[4]        1,093.78
s_axil_wdata[3]    496.74    s_axil_rdata[5]    542.98    s_axil_wstrb[1]    945.54    scan_out[3]        1,095.14
s_axil_wstrb[0]    498.10    s_axil_rdata[20]   544.34    s_axil_wdata[17]   946.90    scan_out[2]        1,096.50
s_axil_arvalid     499.46    s_axil_rdata[21]   545.70    s_axil_wdata[10]   948.26    scan_out[1]        1,097.86
s_axil_rresp[0]    500.82    s_axil_rdata[29]   547.06    s_axil_wdata[19]   949.62    scan_out[0]        1,099.22
s_axil_wready      502.18    s_axil_rdata[3]    548.42    s_axil_wdata[28]   950.98
s_axil_rresp[1]    503.54    s_axil_rdata[4]    549.78    s_axil_wdata[6]    952.34
s_axil_wdata[0]    504.90    s_axil_rdata[17]   551.14    s_axil_wdata[22]   953.70
=================  ========  =================  ========  =================  ========  =================  ========
