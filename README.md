# Tangier-OCA

Tangier-OCA is the observation capture and alignment engine of a digital predistortion loop. On a trigger it captures 1,024 reference samples (16-bit I/Q, clk_tx) and 1,024 feedback samples (14-bit I/Q, clk_orx), cross-correlates them by FFT, conjugate product and inverse FFT, refines the delay to a fraction of a sample with a parabola, a cubic Farrow resampler and a three-lag correlation, fits a complex gain, streams the aligned pairs on 64-bit AXI4-Stream and reports NMSE and ACLR over AXI4-Lite. It is one flat block, `tangier_oca`, in sky130hd with nine sky130 SRAM macros, timed at 92.16 MHz at ss_100C_1v60.

![final layout of tangier_oca](runs/layout_final.png)

This is release 1.5, made from commit 9a97b39. `make signoff SIGNOFF_ARGS=--record`, run once from a fresh clone with an empty build folder (run s8, recorded in `runs/release_1_5.rst`), took it to GDS and through every check in 1 hour 37 minutes: the sign-off command ended SIGNOFF PASS with 29 classes passed, and the project's own checks, the clock tree check among them, and the hand-off views passed. `signoff run signoff/tangier_oca.toml --release` on the same build then ended SIGNOFF PASS with 30 classes, its record class holding the run to `runs/signoff.csv`. The design is signed off. Release 1.5 keeps the netlist, floorplan, pins and met5 straps of release 1.4 and rebuilds the clk_core tree to a clock power budget (`runs/cts_clock_power.rst`): each gated rib has a gate copy of its own, so that the tree below stops with its unit, and early parts of the tree are padded whole. The clock group of sign-off's power report falls from 27.96 to 12.35 mW and the block from 146.45 to 130.35 mW. One item stays open in `signoff/pending`: the global route before detailed routing overflows on 47 gcell edges (56 tracks), where the review asks zero, and detailed routing closes with no marker. The RTL is frozen at commit 5bf1709.

## Targets and results

Figures come from run s8 (commit 9a97b39, netlist 7a4618a33e64, final DEF a6b4bdec2920) unless stated. Sign-off extracts the layout itself, with the kit's maximum rules at ss and minimum rules at ff. Figures on paths through the SRAMs rest on their typical-only timing views and are estimates, and so are power and IR drop.

| target | specification | measured | run |
|---|---|---|---|
| alignment, trigger to done | at most 31,000 clk_core cycles | 26,860 | testbench run workload in s8 |
| cells | about 37,000 (ceiling 74,000) | 51,472 | synthesis in s8 |
| starting utilization | 45% | 45.0% | floorplan in s8 |
| setup, func, ss / tt / ff | met | +0.587 / +1.538 / +1.778 ns | s8 |
| recovery, func, ss | met | +2.475 ns | s8 |
| hold, func, ss / tt / ff | met | +0.439 / +0.149 / +0.057 ns | s8 |
| hold, shift, ss / tt / ff | met | +0.286 / +0.128 / +0.057 ns | s8 |
| slew and capacitance | Liberty's and 0.75 ns | no pin over a limit | s8 |
| skew per functional domain | under 0.6 ns | clk_core 0.509, clk_tx 0.022, clk_cfg 0.073, clk_orx 0.029 ns | clock tree check on s8's parasitics |
| insertion delay per functional domain | under 3.5 ns | clk_core 3.259, clk_tx 3.088, clk_cfg 2.921, clk_orx 2.024 ns | clock tree check on s8's parasitics |
| clk_core, clk_tx, clk_cfg latency spread at ss | within 0.5 ns | 0.158 ns | clock tree check on s8's parasitics |
| clock-pin slew, func, ss / tt / ff | 0.75 ns | 0.632 / 0.418 / 0.313 ns | clock tree check on s8's parasitics |
| clock-pin slew, shift, ss / tt / ff | 0.75 ns | 0.632 / 0.418 / 0.313 ns | clock tree check on s8's parasitics |
| hold buffers and delay cells | under 8% of cell area | 1.12% with the 350 clock pads (1,529 cells, 7,536 um2); 0.82% without them | hold area check on s8 |
| hold at the crossings of clk_core, clk_tx, clk_cfg | reported | least +0.145 ns (clk_core to clk_tx in func at ff) | hold crossings check on s8 |
| hold at the SRAM input pins | reported | least +0.185 ns at ff (estimate), 439 of 529 pins timed, 90 with their reason | hold crossings check on s8 |
| signal routing layers | met1 to met4 | met1 to met4, no router marker, no antenna violation; global-route overflow on 47 gcell edges, 56 tracks (open) | s8 |
| DRC and LVS | clean | clean | s8 |
| static IR drop | under 3% per rail | 0.97% (17.5 mV) with the straps fed at the die's edges (estimate) | sign-off's ir class in s8 |
| clock power, workload at tt | clock group at most 16 mW (clock power budget) | 130.35 mW, of which the clock group 12.35 mW (146.45 and 27.96 mW in s7) and the nine SRAMs 54.0 mW at 6 mW each (estimate) | sign-off's power class in s8 |

The worst setup path at ss is functional, from u_farrow_resampler.g_part[1].h0[3] into u_farrow_resampler.g_part[1].h0_low[23] (+0.587 ns). The worst path into a scan input at ss, from the clk_orx lockup latch scan_lockup_1_1 into the scan input of u_cfg_regs.s_axil_rresp[0], which set the figure of release 1.4 at +0.449 ns, now has +0.86 ns, and it sets the worst setup at tt and ff. The port budgets (7.3 ns on the reference port, 6.5 ns on the feedback port, 5.4 ns on the stream, 8.7 ns on AXI4-Lite) are in the constraints of both modes and are held by the sign-off command's sdc check, which passed in s8 and passes in every landing check.

## What is closed and what is open

Passed in the sign-off command: run s8 ended SIGNOFF PASS with 29 classes passed, among them the locked limits and the locked testbench, the testbench on the RTL and the netlists, coverage, mutants, equivalence, the rtl check, crossings, setup and hold in both modes at ss, tt and ff, clock slew at tt, slew and capacitance, placement, routing, antennas, the power grid, power, IR drop with the met5 straps fed only at the die's west and east edges (the only feed a chip can give on this kit, whose top metal is met5), DRC and LVS (`runs/release_1_5.rst`).

Closed besides: the specification and interface (`doc/`), the design review table (`doc/design_review.rst`, findings R1 to R12, S1 to S3, C1 to C11, P1 and P2, each with its test or run), the bit-exact reference model (`model/`) and its generated cases (`tests/cases/`), the RTL (`rtl/`) and its lint, the self-checking testbench (twelve runs, all passing, mutant bars 29 of 30 and 19 of 20, both survivors proved equivalent by `make proofs`), the constraints of both modes (`constraints/`), the project's own checks, each seen to fail on a bad input (`make checks-selftest`, 15 of 15 rejected on s8's build), the insertion delays, skews and latency spread of the clock trees, measured by the project's clock tree check, the clock power budget (`runs/cts_clock_power.rst`), the hold-buffer area with the clock pads counted from the flow's records, the hold and setup reports at the crossings and the hold report at the SRAM pins, the pin positions, which the floorplan script fixes and the floorplan check holds, and the hand-off views with their comparison against flat timing and their load test (`doc/integration.rst`).

Open, with its figure in `signoff/pending`: the global route overflows on 47 gcell edges before detailed routing, 56 tracks in all (40 edges one track over, six two and one four), at the corners of u_spec_bank0 and u_spec_bank1 round the middle strip's mouth, at the north-east corner of u_twiddle_bank and in the channel between the spectrum columns. It was 30 edges (36 tracks) in release 1.4 and 628 edges in release 1.1, and fell after the twiddle bank was mirrored, the channel between the spectrum columns widened to 190 um and the placer set to aim at 80% of the routing capacity (`runs/route_twiddle_gaps.rst`); five further floorplans did not lower it (`runs/route_macro_tiles.rst`), trees that differ only in their clock wires move it between 30 and 71 edges, and detailed routing closes with no marker.

## Using the repository

    make test             # what CI runs: lint, sources, testbench, flow through placement, equivalence, early sign-off
    make lint             # lint of the RTL, failing on any warning not waived in tests/lint/waivers.vlt
    make proofs           # formal proofs in tests/formal/, run in build/formal/
    make synth            # synthesized netlist in build/synth/
    make place            # placed design in build/flow/place/
    make final            # clock trees, routing, the ECO round, DEF, netlist and GDS in build/flow/final/
    make signoff          # the whole sign-off of the final layout, the project's checks and the hand-off views
    make views            # hand-off views in build/flow/views/, with the models' comparison and the load test
    make checks-selftest  # each of the project's own checks run on a bad input, which it must reject

`make test` is the test command that `.ci/run` calls. The tools that run each step, and their versions, are listed in `tools/README.rst`. The project needs the sign-off command `signoff`, which judges the design; only its verdict SIGNOFF PASS counts as signed off. The layout runs and their records are in `runs/`, and the integration notes for the chip are in `doc/integration.rst`.
