# Tangier-OCA

Tangier-OCA is the observation capture and alignment engine of a digital predistortion loop. On a trigger it captures 1,024 reference samples (16-bit I/Q, clk_tx) and 1,024 feedback samples (14-bit I/Q, clk_orx), cross-correlates them by FFT, conjugate product and inverse FFT, refines the delay to a fraction of a sample with a parabola, a cubic Farrow resampler and a three-lag correlation, fits a complex gain, streams the aligned pairs on 64-bit AXI4-Stream and reports NMSE and ACLR over AXI4-Lite. It is one flat block, `tangier_oca`, in sky130hd with nine sky130 SRAM macros, timed at 92.16 MHz at ss_100C_1v60.

![final layout of tangier_oca](runs/layout_final.png)

This is release 1.7, made from commit 43920eb. `make signoff SIGNOFF_ARGS=--record`, run once from a fresh clone with an empty build folder (run s10, recorded in `runs/release_1_7.rst`), took it to GDS and through every check in 1 hour 34 minutes: the sign-off command ended SIGNOFF PASS with 29 classes passed, and the project's own checks, the clock tree check among them, and the hand-off views passed. `signoff run signoff/tangier_oca.toml --release` on the same build then ended SIGNOFF PASS with 30 classes, its record class holding the run to `runs/signoff.csv`. The design is signed off. Release 1.7 mends the resets of the register interface (`doc/design_review.rst`, findings A1 to A3): the AXI4-Lite state machine is cleared on clock edges only, so that rst_cfg_n can no longer start a twiddle write that was never accepted, irq comes from a register, and neither the clk_core events nor BUSY can change between edges after rst_core_n falls. A check of the synthesized netlist's reset structure (`make reset-structure`) holds the design to these rules in CI and in `make signoff`. The interface specification states nine more outcomes at the ports. The floorplan, pins, straps, spare cells and clock tree construction are those of release 1.6, and the layout was made again. One item stays open in `signoff/pending`: the global route before detailed routing overflows on 286 gcell edges (461 tracks), up from 105, where the review asks zero, and detailed routing closes with no marker. The RTL is frozen at commit b41d0a1.

## Targets and results

Figures come from run s10 (commit 43920eb, netlist eeb7bf3e356d, final DEF 2c82f9ff1180) unless stated, with s9's of release 1.6 in brackets where they differ. The commits after 43920eb change documents, records and the sign-off record, and no input of the layout. Sign-off extracts the layout itself, with the kit's maximum rules at ss and minimum rules at ff. Figures on paths through the SRAMs rest on their typical-only timing views and are estimates, and so are power and IR drop.

| target | specification | measured | run |
|---|---|---|---|
| alignment, trigger to done | at most 31,000 clk_core cycles | 26,860 | testbench run workload in s10 |
| cells | about 37,000 (ceiling 74,000) | 53,127, of which 1,440 spare cells (52,928) | synthesis in s10 |
| starting utilization | 45% | 45.2% with the spare cells | floorplan in s10 |
| spare cells | 1 to 2% of the cell area, every cell within the derived radius | 1.70% (11,531 of 678,812 um2), 96 groups, every synthesized cell within 150 um (farthest 145.9 um) | floorplan check in s10 |
| setup, func, ss / tt / ff | met | +0.531 / +2.699 / +3.665 ns (+0.276 / +2.634 / +3.547) | s10 |
| recovery, func, ss | met | +3.011 ns (+1.285) | s10 |
| hold, func, ss / tt / ff | met | +0.478 / +0.187 / +0.086 ns (+0.401 / +0.160 / +0.074) | s10 |
| hold, shift, ss / tt / ff | met | +0.387 / +0.137 / +0.073 ns (+0.226 / +0.109 / +0.045) | s10 |
| slew and capacitance | Liberty's and 0.75 ns | no pin over a limit | s10 |
| skew per functional domain | under 0.6 ns | clk_core 0.500, clk_tx 0.021, clk_cfg 0.119, clk_orx 0.031 ns (0.505, 0.017, 0.097, 0.016) | clock tree check on s10's parasitics |
| insertion delay per functional domain | under 3.5 ns | clk_core 3.345, clk_tx 2.967, clk_cfg 2.959, clk_orx 1.848 ns (3.437, 3.009, 3.016, 1.697) | clock tree check on s10's parasitics |
| clk_core, clk_tx, clk_cfg latency spread at ss | within 0.5 ns | 0.103 ns (0.116) | clock tree check on s10's parasitics |
| clock-pin slew, func, ss / tt / ff | 0.75 ns | 0.651 / 0.445 / 0.335 ns (0.705 / 0.485 / 0.367) | clock tree check on s10's parasitics |
| clock-pin slew, shift, ss / tt / ff | 0.75 ns | 0.651 / 0.445 / 0.335 ns (0.705 / 0.485 / 0.367) | clock tree check on s10's parasitics |
| hold buffers and delay cells | under 8% of cell area | 1.22% with the 449 clock pads (1,639 cells, 8,277 um2); 0.84% without them (1.70% and 0.91%) | hold area check on s10 |
| hold at the crossings of clk_core, clk_tx, clk_cfg | reported | least +0.136 ns (clk_tx to clk_core in func at ff) (+0.156) | hold crossings check on s10 |
| hold at the SRAM input pins | reported | least +0.156 ns at ff (estimate) (+0.190) | hold crossings check on s10 |
| signal routing layers | met1 to met4 | met1 to met4, no router marker, no antenna violation; global-route overflow on 286 gcell edges, 461 tracks (open; 105 and 124) | s10 |
| DRC and LVS | clean | clean | s10 |
| static IR drop | under 3% per rail | 0.85% on VDD, 0.98% (17.6 mV) on VSS with the straps fed at the die's edges (estimate) | sign-off's ir class in s10 |
| clock power, workload at tt | clock group at most 16 mW (clock power budget) | 130.72 mW, of which the clock group 13.21 mW (130.05 and 13.16 mW) and the nine SRAMs 54.0 mW at 6 mW each (estimate) | sign-off's power class in s10 |

The worst setup path at ss runs inside the shared multipliers, from u_multiplier_array.g_lane[9].part1[1] to u_multiplier_array.g_lane[9].full[31] (+0.531 ns). The port budgets (7.3 ns on the reference port, 6.5 ns on the feedback port, 5.4 ns on the stream, 8.7 ns on AXI4-Lite) are in the constraints of both modes and are held by the sign-off command's sdc check, which passed in s10 and passes in every landing check.

## What is closed and what is open

Passed in the sign-off command: run s10 ended SIGNOFF PASS with 29 classes passed, among them the locked limits and the locked testbench, the testbench on the RTL and the netlists, coverage, mutants, equivalence, the rtl check, crossings, setup and hold in both modes at ss, tt and ff, clock slew at tt, slew and capacitance, placement, routing, antennas, the power grid, power, IR drop with the met5 straps fed only at the die's west and east edges (the only feed a chip can give on this kit, whose top metal is met5), DRC and LVS (`runs/release_1_7.rst`).

Closed besides: the specification and interface (`doc/`), the design review table (`doc/design_review.rst`, findings R1 to R12, S1 to S3, C1 to C11, P1, P2, E1, E2 and A1 to A3, each with its test or run), the bit-exact reference model (`model/`) and its generated cases (`tests/cases/`), the RTL (`rtl/`) and its lint, the reset structure check of the netlists (`make reset-structure`, in CI with its self-test, which rejects the register interface as it stood before the mend), the self-checking testbench (twelve runs, all passing, mutant bars 29 of 30 and 19 of 20, both survivors proved equivalent by `make proofs`), the constraints of both modes (`constraints/`), the project's own checks, each seen to fail on a bad input (`make checks-selftest` on s10's build), the spare cells' placement, which the floorplan check holds to the radius, the insertion delays, skews and latency spread of the clock trees, measured by the project's clock tree check, the clock power budget (`runs/cts_clock_power.rst`), the hold-buffer area with the clock pads counted from the flow's records, the hold and setup reports at the crossings and the hold report at the SRAM pins, the pin positions, which the floorplan script fixes and the floorplan check holds, and the hand-off views with their comparison against flat timing, the interface timing that the models give and a load test that clocks the top's registers as the integration notes ask of the chip and meets every path (`doc/integration.rst`).

Open, with its figure in `signoff/pending`: the global route overflows on 286 gcell edges before detailed routing, 461 tracks in all (152 edges one track over, 100 two, 27 three and 7 four). 201 of them lie at the mouth of the channel between the spectrum columns, at the top of the lower banks, and 51 in the west band. It was 105 edges in release 1.6, 47 in release 1.5 and 30 in release 1.4. Release 1.6's netlist gave 69 to 389 edges over ten placements of the spare groups, and this netlist, 199 cells larger, moved the hot spot, which is read as the overflow following the state that the timing-driven placement ends in (not proven). The spare groups lie within 30 um of five of the edges (`runs/spare_cells.rst`, `runs/release_1_7.rst`). Detailed routing closes with no marker.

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
    make rtl-equivalence  # the synthesized netlist proved equal to the frozen RTL (FROZEN_COMMIT, b41d0a1)
    make reset-structure  # the synthesized netlist held to the reset rules of the specification
    make setup-margin     # setup slack of every endpoint at ss, against the cost of an ECO wire to a spare group

`make test` is the test command that `.ci/run` calls. The tools that run each step, and their versions, are listed in `tools/README.rst`. The project needs the sign-off command `signoff`, which judges the design; only its verdict SIGNOFF PASS counts as signed off. The layout runs and their records are in `runs/`, and the integration notes for the chip are in `doc/integration.rst`.
