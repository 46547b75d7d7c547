# Tangier-OCA

Tangier-OCA is the observation capture and alignment engine of a digital predistortion loop. On a trigger it captures 1,024 reference samples (16-bit I/Q, clk_tx) and 1,024 feedback samples (14-bit I/Q, clk_orx), cross-correlates them by FFT, conjugate product and inverse FFT, refines the delay to a fraction of a sample with a parabola, a cubic Farrow resampler and a three-lag correlation, fits a complex gain, streams the aligned pairs on 64-bit AXI4-Stream and reports NMSE and ACLR over AXI4-Lite. It is one flat block, `tangier_oca`, in sky130hd with nine sky130 SRAM macros, timed at 92.16 MHz at ss_100C_1v60.

![final layout of tangier_oca](runs/layout_final.png)

This is release 1.8, made from commit 28b4d10. `make signoff SIGNOFF_ARGS=--record`, run once from a fresh clone with an empty build folder (run s11, recorded in `runs/release_1_8.rst`), took it to GDS and through every check in 1 hour 46 minutes: the sign-off command ended SIGNOFF PASS with 29 classes passed, and the project's own checks, the clock tree check among them, and the hand-off views passed. `signoff run signoff/tangier_oca.toml --release` on the same build then ended SIGNOFF PASS with 30 classes, its record class holding the run to `runs/signoff.csv`. The design is signed off. Release 1.8 mends two faults of release 1.7 (`doc/design_review.rst`, findings A4 and A5). A fall of rst_core_n near the clk_cfg edge that sampled an event could raise irq for one cycle with IRQ_STATUS clear. The events are now masked in a register of their own, from which IRQ_STATUS and irq both take them, and both AXI4-Lite responses come from one register. A feedback capture that would open on a FIFO filled before the trigger now ends as a full FIFO and writes no stale word. The reset structure check (`make reset-structure`) now holds every value that a reset changes between clock edges, synchronizer stages included, to one sampling register that runs on through the reset, and its self-test rejects release 1.7's register interface. The channel between the spectrum columns is 220 um wide instead of 190 um, which took the overflow of the global route before detailed routing from 286 gcell edges in release 1.7 (201 on this netlist with the old floorplan) to 71 (80 tracks). That overflow stays open in `signoff/pending`, where the review asks zero, and detailed routing closes with no marker. The RTL is frozen at commit 66c8cfa.

## Targets and results

Figures come from run s11 (commit 28b4d10, netlist baa7e3bbc878, final DEF 1f1654667c72) unless stated, with s10's of release 1.7 in brackets where they differ. The commits after 28b4d10 change documents, records, the sign-off record and the layout stamps' list of settings, and no input of the layout. Sign-off extracts the layout itself, with the kit's maximum rules at ss and minimum rules at ff. Figures on paths through the SRAMs rest on their typical-only timing views and are estimates, and so are power and IR drop.

| target | specification | measured | run |
|---|---|---|---|
| alignment, trigger to done | at most 31,000 clk_core cycles | 26,860 | testbench run workload in s11 |
| cells | about 37,000 (ceiling 74,000) | 52,944, of which 1,440 spare cells (53,127) | synthesis in s11 |
| starting utilization | 45% | 45.2% with the spare cells | floorplan in s11 |
| spare cells | 1 to 2% of the cell area, every cell within the derived radius | 1.70% (11,531 of 678,427 um2), 96 groups, every synthesized cell within 150 um (farthest 144.0 um) | floorplan check in s11 |
| setup, func, ss / tt / ff | met | +0.534 / +2.734 / +3.682 ns (+0.531 / +2.699 / +3.665) | s11 |
| recovery, func, ss | met | +2.744 ns (+3.011) | s11 |
| hold, func, ss / tt / ff | met | +0.422 / +0.194 / +0.088 ns (+0.478 / +0.187 / +0.086) | s11 |
| hold, shift, ss / tt / ff | met | +0.256 / +0.138 / +0.057 ns (+0.387 / +0.137 / +0.073) | s11 |
| slew and capacitance | Liberty's and 0.75 ns | no pin over a limit | s11 |
| skew per functional domain | under 0.6 ns | clk_core 0.499, clk_tx 0.014, clk_cfg 0.090, clk_orx 0.015 ns (0.500, 0.021, 0.119, 0.031) | clock tree check on s11's parasitics |
| insertion delay per functional domain | under 3.5 ns | clk_core 3.333, clk_tx 2.974, clk_cfg 3.054, clk_orx 1.774 ns (3.345, 2.967, 2.959, 1.848) | clock tree check on s11's parasitics |
| clk_core, clk_tx, clk_cfg latency spread at ss | within 0.5 ns | 0.078 ns (0.103) | clock tree check on s11's parasitics |
| clock-pin slew, func, ss / tt / ff | 0.75 ns | 0.689 / 0.466 / 0.349 ns (0.651 / 0.445 / 0.335) | clock tree check on s11's parasitics |
| clock-pin slew, shift, ss / tt / ff | 0.75 ns | 0.689 / 0.466 / 0.349 ns (0.651 / 0.445 / 0.335) | clock tree check on s11's parasitics |
| hold buffers and delay cells | under 8% of cell area | 1.33% with the 594 clock pads (1,735 cells, 9,045 um2), 0.84% without them (1.22% and 0.84%) | hold area check on s11 |
| hold at the crossings of clk_core, clk_tx, clk_cfg | reported | least +0.115 ns (clk_core to clk_cfg in shift at ff), +0.217 ns in func (+0.136) | hold crossings check on s11 |
| hold at the SRAM input pins | reported | least +0.190 ns at ff (estimate) (+0.156) | hold crossings check on s11 |
| signal routing layers | met1 to met4 | met1 to met4, no router marker, no antenna violation, global-route overflow on 71 gcell edges, 80 tracks (open, 286 and 461) | s11 |
| DRC and LVS | clean | clean | s11 |
| static IR drop | under 3% per rail | 0.85% on VDD, 0.96% (17.4 mV) on VSS with the straps fed at the die's edges (estimate) | sign-off's ir class in s11 |
| clock power, workload at tt | clock group at most 16 mW (clock power budget) | 130.06 mW, of which the clock group 12.99 mW (130.72 and 13.21 mW) and the nine SRAMs 54.0 mW at 6 mW each (estimate) | sign-off's power class in s11 |

The worst setup path at ss runs from the resampler into the shared multipliers, from u_farrow_resampler.sample_z[5] to u_multiplier_array.g_lane[8].part1[19] (+0.534 ns). The port budgets (7.3 ns on the reference port, 6.5 ns on the feedback port, 5.4 ns on the stream, 8.7 ns on AXI4-Lite) are in the constraints of both modes and are held by the sign-off command's sdc check, which passed in s11 and passes in every landing check.

## What is closed and what is open

Passed in the sign-off command: run s11 ended SIGNOFF PASS with 29 classes passed, among them the locked limits and the locked testbench, the testbench on the RTL and the netlists, coverage, mutants, equivalence, the rtl check, crossings, setup and hold in both modes at ss, tt and ff, clock slew at tt, slew and capacitance, placement, routing, antennas, the power grid, power, IR drop with the met5 straps fed only at the die's west and east edges (the only feed a chip can give on this kit, whose top metal is met5), DRC and LVS (`runs/release_1_8.rst`).

Closed besides: the specification and interface (`doc/`), the design review table (`doc/design_review.rst`, findings R1 to R12, S1 to S3, C1 to C11, P1, P2, E1, E2 and A1 to A5, each with its test or run), the bit-exact reference model (`model/`) and its generated cases (`tests/cases/`), the RTL (`rtl/`) and its lint, the reset structure check of the netlists (`make reset-structure`, in CI with its self-test, which rejects the register interface as it stood before each of its two mends), the self-checking testbench (twelve runs, all passing, mutant bars 29 of 30 and 19 of 20, both survivors proved equivalent by `make proofs`), the constraints of both modes (`constraints/`), the project's own checks, each seen to fail on a bad input (`make checks-selftest` on s11's build), the spare cells' placement, which the floorplan check holds to the radius, the insertion delays, skews and latency spread of the clock trees, measured by the project's clock tree check, the clock power budget (`runs/cts_clock_power.rst`), the hold-buffer area with the clock pads counted from the flow's records, the hold and setup reports at the crossings and the hold report at the SRAM pins, the pin positions, which the floorplan script fixes and the floorplan check holds, and the hand-off views with their comparison against flat timing, the interface timing that the models give and a load test that clocks the top's registers as the integration notes ask of the chip and meets every path (`doc/integration.rst`).

Open, with its figure in `signoff/pending`: the global route overflows on 71 gcell edges before detailed routing, 80 tracks in all (63 edges one track over, 7 two and 1 three). 31 of them lie at the east end of the west band and in the channel west of the spectrum block, 23 in the middle strip, 9 in the west band and 6 at the mouth of the channel between the spectrum columns. It was 286 edges in release 1.7, 105 in release 1.6, 47 in release 1.5 and 30 in release 1.4. On this netlist release 1.7's floorplan gave 201 edges, density caps at both hot spots 405, a routability aim of 70% 101 edges with clock pins over their slew limit, and the channel between the spectrum columns at 220 um 71 (`runs/release_1_8.rst`). Detailed routing closes with no marker.

## Using the repository

    make test             # what CI runs: lint, reset structure, sources, testbench, flow through placement, equivalence, early sign-off
    make lint             # lint of the RTL, failing on any warning not waived in tests/lint/waivers.vlt
    make proofs           # formal proofs in tests/formal/, run in build/formal/
    make synth            # synthesized netlist in build/synth/
    make place            # placed design in build/flow/place/
    make final            # clock trees, routing, the ECO round, DEF, netlist and GDS in build/flow/final/
    make signoff          # the whole sign-off of the final layout, the project's checks and the hand-off views
    make views            # hand-off views in build/flow/views/, with the models' comparison and the load test
    make checks-selftest  # each of the project's own checks run on a bad input, which it must reject
    make rtl-equivalence  # the synthesized netlist proved equal to the frozen RTL (FROZEN_COMMIT, 66c8cfa)
    make reset-structure  # the synthesized netlist held to the reset rules of the specification
    make setup-margin     # setup slack of every endpoint at ss, against the cost of an ECO wire to a spare group

`make test` is the test command that `.ci/run` calls. The tools that run each step, and their versions, are listed in `tools/README.rst`. The project needs the sign-off command `signoff`, which judges the design; only its verdict SIGNOFF PASS counts as signed off. The layout runs and their records are in `runs/`, and the integration notes for the chip are in `doc/integration.rst`.
