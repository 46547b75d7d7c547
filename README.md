# Tangier-OCA

Tangier-OCA is the observation capture and alignment engine of a digital predistortion loop. On a trigger it captures 1,024 reference samples (16-bit I/Q, clk_tx) and 1,024 feedback samples (14-bit I/Q, clk_orx), cross-correlates them by FFT, conjugate product and inverse FFT, refines the delay to a fraction of a sample with a parabola, a cubic Farrow resampler and a three-lag correlation, fits a complex gain, streams the aligned pairs on 64-bit AXI4-Stream and reports NMSE and ACLR over AXI4-Lite. It is one flat block, `tangier_oca`, in sky130hd with nine sky130 SRAM macros, timed at 92.16 MHz at ss_100C_1v60.

![final layout of tangier_oca](runs/layout_final.png)

This is release 1.3, made from commit 71186d3. The design is **not signed off**: the insertion delays, which only the project's own clock tree check measures, miss the specification's 3.5 ns, and the global route still overflows by 30 tracks. `make signoff SIGNOFF_ARGS=--record`, run once from a fresh clone with an empty build folder (run s6, recorded in `runs/release_1_3.rst`), took it to GDS and through every check in 2 hours 11 minutes. The sign-off command ended SIGNOFF PASS with every class passed, and `make signoff` failed only on the clock tree check's insertion delays. Release 1.3 is release 1.2's layout with the met5 straps widened to 9.6 um, because a chip can feed them only at the die's edges (`runs/power_strap_width.rst`). The misses that remain stand in `signoff/pending` with their figures: the insertion delays and the global-route overflow. The RTL is frozen at commit 5bf1709.

## Targets and results

Figures come from run s6 (commit 71186d3, netlist 7a4618a33e64) unless stated. Sign-off extracts the layout itself, with the kit's maximum rules at ss and minimum rules at ff. Figures on paths through the SRAMs rest on their typical-only timing views and are estimates, and so are power and IR drop.

| target | specification | measured | run |
|---|---|---|---|
| alignment, trigger to done | at most 31,000 clk_core cycles | 26,860 | testbench run workload in s6 |
| cells | about 37,000 (ceiling 74,000) | 51,472 | synthesis in s6 |
| starting utilization | 45% | 45.0% | floorplan in s6 |
| setup, func, ss / tt / ff | met | +1.232 / +2.131 / +2.179 ns | s6 |
| recovery, func, ss | met | +1.532 ns | s6 |
| hold, func, ss / tt / ff | met | +0.445 / +0.172 / +0.093 ns | s6 |
| hold, shift, ss / tt / ff | met | +0.445 / +0.172 / +0.093 ns | s6 |
| slew and capacitance | Liberty's and 0.75 ns | no pin over a limit | s6 |
| skew per functional domain | under 0.6 ns | clk_core 0.490, clk_tx 0.047, clk_cfg 0.073, clk_orx 0.050 ns | clock tree check on s6's parasitics |
| insertion delay per functional domain | under 3.5 ns | clk_core 4.261, clk_tx 4.052, clk_cfg 3.918 (open), clk_orx 1.999 ns | clock tree check on s6's parasitics |
| clk_core, clk_tx, clk_cfg latency spread at ss | within 0.5 ns | 0.179 ns | clock tree check on s6's parasitics |
| clock-pin slew, func, ss / tt / ff | 0.75 ns | 0.639 / 0.413 / 0.300 ns | clock tree check on s6's parasitics |
| clock-pin slew, shift, ss / tt / ff | 0.75 ns | 0.639 / 0.413 / 0.300 ns | clock tree check on s6's parasitics |
| hold buffers and delay cells | under 8% of cell area | 0.73% (774 cells, 4,871 um2) | hold area check on s6 |
| hold at the crossings of clk_core, clk_tx, clk_cfg | reported | least +0.201 ns (clk_core to clk_tx in func at ff) | hold crossings check on s6 |
| hold at the SRAM input pins | reported | least +0.157 ns at ff (estimate), 439 of 529 pins timed, 90 with their reason | hold crossings check on s6 |
| signal routing layers | met1 to met4 | met1 to met4, no router marker, no antenna violation; global-route overflow 30 tracks (open) | s6 |
| DRC and LVS | clean | clean | s6 |
| static IR drop | under 3% per rail | 0.84% VDD, 0.96% VSS with the straps fed at the die's edges | sign-off's ir class with the edge feed points, on release 1.3's layout (run s6's database) |

The port budgets (7.3 ns on the reference port, 6.5 ns on the feedback port, 5.4 ns on the stream, 8.7 ns on AXI4-Lite) are in the constraints of both modes and are held by the sign-off command's sdc check, which passed in s6 and passes in every landing check.

## What is closed and what is open

Passed in the sign-off command: run s6 ended SIGNOFF PASS with 28 classes passed, among them the testbench on the RTL and the netlists, coverage, mutants, equivalence, the rtl check, crossings, setup and hold in both modes at ss, tt and ff, slew and capacitance, placement, routing, antennas, the power grid, IR drop, DRC and LVS. The locked limits were not compared in that run, because the clone stood outside the project's working folder, and are compared in every landing check (`runs/release_1_3.rst`). Run s6 fed each supply over its pins, the whole length of the met5 straps, and read 0.22%. A chip on this kit can feed the straps only at the die's west and east edges, because met5 is the top metal, so the sign-off configuration now gives the ir class a feed point at each end of every strap. With that feed it read 0.84% on VDD and 0.96% on VSS (sign-off's ir class with the edge feed points, on release 1.3's layout (run s6's database)).

Closed besides: the specification and interface (`doc/`), the design review table (`doc/design_review.rst`, findings R1 to R12, S1 to S3 and C1 to C10 and P1, each with its test or run), the bit-exact reference model (`model/`) and its generated cases (`tests/cases/`), the RTL (`rtl/`) and its lint, the self-checking testbench (twelve runs, all passing, mutant bars 29 of 30 and 19 of 20, both survivors proved equivalent by `make proofs`), the constraints of both modes (`constraints/`), the project's own checks, each seen to fail on a bad input (`make checks-selftest`), the clk_core skew (0.490 ns), the hold-buffer area, the hold and setup reports at the crossings and the hold report at the SRAM pins, and the hand-off views with their comparison against flat timing and their load test (`doc/integration.rst`).

Open, each with its figure in `signoff/pending`: the insertion delays of clk_core, clk_tx and clk_cfg at ss, measured by the project's clock tree check, after four tree structures and two floorplans (`runs/cts_clustered_gates.rst`, `runs/route_channel_widths.rst`, `runs/route_twiddle_gaps.rst`); the cause is 3.3 mm of clock trunk from the west pin, a gate and a tree four to six levels deep, and the best figure was release 1.1's (clk_core 4.139 ns). The global route overflows by 30 tracks, one track on each of 30 gcell edges at macro edges, against 628 in release 1.1, after the twiddle bank was mirrored, the channel between the spectrum columns widened to 190 um and the placer set to aim at 80% of the routing capacity (`runs/route_twiddle_gaps.rst`); five further floorplans did not lower it (`runs/route_macro_tiles.rst`), and detailed routing closes with no marker. Because of the clock tree check, `make signoff` exits with a failure, and the design is not signed off.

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
