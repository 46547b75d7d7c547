# Tangier-OCA

Tangier-OCA is the observation capture and alignment engine of a digital predistortion loop. On a trigger it captures 1,024 reference samples (16-bit I/Q, clk_tx) and 1,024 feedback samples (14-bit I/Q, clk_orx), cross-correlates them by FFT, conjugate product and inverse FFT, refines the delay to a fraction of a sample with a parabola, a cubic Farrow resampler and a three-lag correlation, fits a complex gain, streams the aligned pairs on 64-bit AXI4-Stream and reports NMSE and ACLR over AXI4-Lite. It is one flat block, `tangier_oca`, in sky130hd with nine sky130 SRAM macros, timed at 92.16 MHz at ss_100C_1v60.

![final layout of tangier_oca](runs/layout_final.png)

This is release 1.4, made from commit cb2fc57. `make signoff SIGNOFF_ARGS=--record`, run once from a fresh clone with an empty build folder (run s7, recorded in `runs/release_1_4.rst`), took it to GDS and through every check in 1 hour 50 minutes: the sign-off command ended SIGNOFF PASS with 29 classes passed, and the project's own checks, the clock tree check among them, and the hand-off views passed. `signoff run signoff/tangier_oca.toml --release` on the same build then ended SIGNOFF PASS with 30 classes, its record class holding the run to `runs/signoff.csv`. The design is signed off. Release 1.4 keeps the netlist, floorplan, pins and met5 straps of release 1.3 and rebuilds the clk_core tree to a stage budget (`runs/cts_stage_budget.rst`), which brings the insertion delays under the specification's 3.5 ns. One item stays open in `signoff/pending`: the global route before detailed routing overflows by 30 tracks, where the review asks zero, and detailed routing closes with no marker. The RTL is frozen at commit 5bf1709.

## Targets and results

Figures come from run s7 (commit cb2fc57, netlist 7a4618a33e64) unless stated. Sign-off extracts the layout itself, with the kit's maximum rules at ss and minimum rules at ff. Figures on paths through the SRAMs rest on their typical-only timing views and are estimates, and so are power and IR drop.

| target | specification | measured | run |
|---|---|---|---|
| alignment, trigger to done | at most 31,000 clk_core cycles | 26,860 | testbench run workload in s7 |
| cells | about 37,000 (ceiling 74,000) | 51,472 | synthesis in s7 |
| starting utilization | 45% | 45.0% | floorplan in s7 |
| setup, func, ss / tt / ff | met | +0.449 / +1.278 / +1.611 ns | s7 |
| recovery, func, ss | met | +1.488 ns | s7 |
| hold, func, ss / tt / ff | met | +0.470 / +0.204 / +0.096 ns | s7 |
| hold, shift, ss / tt / ff | met | +0.325 / +0.159 / +0.071 ns | s7 |
| slew and capacitance | Liberty's and 0.75 ns | no pin over a limit | s7 |
| skew per functional domain | under 0.6 ns | clk_core 0.440, clk_tx 0.054, clk_cfg 0.072, clk_orx 0.017 ns | clock tree check on s7's parasitics |
| insertion delay per functional domain | under 3.5 ns | clk_core 3.326, clk_tx 3.056, clk_cfg 2.947, clk_orx 2.375 ns | clock tree check on s7's parasitics |
| clk_core, clk_tx, clk_cfg latency spread at ss | within 0.5 ns | 0.121 ns | clock tree check on s7's parasitics |
| clock-pin slew, func, ss / tt / ff | 0.75 ns | 0.677 / 0.465 / 0.352 ns | clock tree check on s7's parasitics |
| clock-pin slew, shift, ss / tt / ff | 0.75 ns | 0.677 / 0.465 / 0.352 ns | clock tree check on s7's parasitics |
| hold buffers and delay cells | under 8% of cell area | 1.73% (1,798 cells, 12,233 um2); 2.08% with the 488 clkbuf_2 clock pads | hold area check on s7 |
| hold at the crossings of clk_core, clk_tx, clk_cfg | reported | least +0.153 ns (clk_tx to clk_core in func at ff) | hold crossings check on s7 |
| hold at the SRAM input pins | reported | least +0.195 ns at ff (estimate), 439 of 529 pins timed, 90 with their reason | hold crossings check on s7 |
| signal routing layers | met1 to met4 | met1 to met4, no router marker, no antenna violation; global-route overflow 30 tracks (open) | s7 |
| DRC and LVS | clean | clean | s7 |
| static IR drop | under 3% per rail | 1.06% (19.0 mV) with the straps fed at the die's edges (estimate) | sign-off's ir class in s7 |

The port budgets (7.3 ns on the reference port, 6.5 ns on the feedback port, 5.4 ns on the stream, 8.7 ns on AXI4-Lite) are in the constraints of both modes and are held by the sign-off command's sdc check, which passed in s7 and passes in every landing check.

## What is closed and what is open

Passed in the sign-off command: run s7 ended SIGNOFF PASS with 29 classes passed, among them the locked limits, the testbench on the RTL and the netlists, coverage, mutants, equivalence, the rtl check, crossings, setup and hold in both modes at ss, tt and ff, clock slew at tt, slew and capacitance, placement, routing, antennas, the power grid, IR drop with the met5 straps fed only at the die's west and east edges (the only feed a chip can give on this kit, whose top metal is met5), DRC and LVS (`runs/release_1_4.rst`).

Closed besides: the specification and interface (`doc/`), the design review table (`doc/design_review.rst`, findings R1 to R12, S1 to S3, C1 to C11 and P1, each with its test or run), the bit-exact reference model (`model/`) and its generated cases (`tests/cases/`), the RTL (`rtl/`) and its lint, the self-checking testbench (twelve runs, all passing, mutant bars 29 of 30 and 19 of 20, both survivors proved equivalent by `make proofs`), the constraints of both modes (`constraints/`), the project's own checks, each seen to fail on a bad input (`make checks-selftest`), the insertion delays, skews and latency spread of the clock trees, measured by the project's clock tree check after the clk_core tree was rebuilt to a stage budget (`runs/cts_stage_budget.rst`), the hold-buffer area, the hold and setup reports at the crossings and the hold report at the SRAM pins, the pin positions, which the floorplan script fixes and the floorplan check holds, and the hand-off views with their comparison against flat timing and their load test (`doc/integration.rst`).

Open, with its figure in `signoff/pending`: the global route overflows by 30 tracks before detailed routing, one track on each of 30 gcell edges at macro edges, against 628 in release 1.1, after the twiddle bank was mirrored, the channel between the spectrum columns widened to 190 um and the placer set to aim at 80% of the routing capacity (`runs/route_twiddle_gaps.rst`); five further floorplans did not lower it (`runs/route_macro_tiles.rst`), and detailed routing closes with no marker.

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
