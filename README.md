# Tangier-OCA

Tangier-OCA is the observation capture and alignment engine of a digital predistortion loop. On a trigger it captures 1,024 reference samples (16-bit I/Q, clk_tx) and 1,024 feedback samples (14-bit I/Q, clk_orx), cross-correlates them by FFT, conjugate product and inverse FFT, refines the delay to a fraction of a sample with a parabola, a cubic Farrow resampler and a three-lag correlation, fits a complex gain, streams the aligned pairs on 64-bit AXI4-Stream and reports NMSE and ACLR over AXI4-Lite. It is one flat block, `tangier_oca`, in sky130hd with nine sky130 SRAM macros, timed at 92.16 MHz at ss_100C_1v60.

![final layout of tangier_oca](runs/layout_final.png)

This is release 1.6, made from commit 591541d. `make signoff SIGNOFF_ARGS=--record`, run once from a fresh clone with an empty build folder (run s9, recorded in `runs/release_1_6.rst`), took it to GDS and through every check in 1 hour 23 minutes: the sign-off command ended SIGNOFF PASS with 29 classes passed, and the project's own checks, the clock tree check among them, and the hand-off views passed. `signoff run signoff/tangier_oca.toml --release` on the same build then ended SIGNOFF PASS with 30 classes, its record class holding the run to `runs/signoff.csv`. The design is signed off. Release 1.6 makes the base layers ready for fixes in metal alone: 96 groups of spare cells (1,440 cells, 1.7% of the standard-cell area), placed by cell density within 150 um of every cell and kept from RTL to GDS, and an ID register whose low byte, METAL_REVISION, comes from eight tie cells of its own (`doc/spec.rst`, section "Spare cells", and `doc/integration.rst`, section "Spare cells and metal revision"). The function is that of release 1.5, which `make rtl-equivalence` proves, and the locked testbench passes unchanged. The pins, the met5 straps and the construction of the clock trees are those of release 1.5, and the east-end blockage now counts from the clk_core pin. One item stays open in `signoff/pending`: the global route before detailed routing overflows on 105 gcell edges (124 tracks), up from 47, where the review asks zero, and detailed routing closes with no marker (`runs/spare_cells.rst`). The RTL is frozen at commit 02d45ef.

## Targets and results

Figures come from run s9 (commit 591541d, netlist c8333ef313f1, final DEF 9d338b9e289b) unless stated, with s8's of release 1.5 in brackets where they differ. The commits after 591541d change documents, reports and a self-test case, and no input of the layout. Sign-off extracts the layout itself, with the kit's maximum rules at ss and minimum rules at ff. Figures on paths through the SRAMs rest on their typical-only timing views and are estimates, and so are power and IR drop.

| target | specification | measured | run |
|---|---|---|---|
| alignment, trigger to done | at most 31,000 clk_core cycles | 26,860 | testbench run workload in s9 |
| cells | about 37,000 (ceiling 74,000) | 52,928, of which 1,440 spare cells (51,472) | synthesis in s9 |
| starting utilization | 45% | 45.2% with the spare cells (45.0%) | floorplan in s9 |
| spare cells | 1 to 2% of the cell area, every cell within the derived radius | 1.72% (11,531 of 671,757 um2), 96 groups, every synthesized cell within 150 um (farthest 149.8 um) | floorplan check in s9 |
| setup, func, ss / tt / ff | met | +0.276 / +2.634 / +3.547 ns (+0.587 / +1.538 / +1.778) | s9 |
| recovery, func, ss | met | +1.285 ns (+2.475) | s9 |
| hold, func, ss / tt / ff | met | +0.401 / +0.160 / +0.074 ns (+0.439 / +0.149 / +0.057) | s9 |
| hold, shift, ss / tt / ff | met | +0.226 / +0.109 / +0.045 ns (+0.286 / +0.128 / +0.057) | s9 |
| slew and capacitance | Liberty's and 0.75 ns | no pin over a limit | s9 |
| skew per functional domain | under 0.6 ns | clk_core 0.505, clk_tx 0.017, clk_cfg 0.097, clk_orx 0.016 ns (0.509, 0.022, 0.073, 0.029) | clock tree check on s9's parasitics |
| insertion delay per functional domain | under 3.5 ns | clk_core 3.437, clk_tx 3.009, clk_cfg 3.016, clk_orx 1.697 ns (3.259, 3.088, 2.921, 2.024) | clock tree check on s9's parasitics |
| clk_core, clk_tx, clk_cfg latency spread at ss | within 0.5 ns | 0.116 ns (0.158) | clock tree check on s9's parasitics |
| clock-pin slew, func, ss / tt / ff | 0.75 ns | 0.705 / 0.485 / 0.367 ns (0.632 / 0.418 / 0.313) | clock tree check on s9's parasitics |
| clock-pin slew, shift, ss / tt / ff | 0.75 ns | 0.705 / 0.485 / 0.367 ns (0.632 / 0.418 / 0.313) | clock tree check on s9's parasitics |
| hold buffers and delay cells | under 8% of cell area | 1.70% with the 825 clock pads (2,102 cells, 11,391 um2); 0.91% without them (1.12% and 0.82%) | hold area check on s9 |
| hold at the crossings of clk_core, clk_tx, clk_cfg | reported | least +0.156 ns (clk_core to clk_cfg in shift at ff) (+0.145) | hold crossings check on s9 |
| hold at the SRAM input pins | reported | least +0.190 ns at ff (estimate) (+0.185) | hold crossings check on s9 |
| signal routing layers | met1 to met4 | met1 to met4, no router marker, no antenna violation; global-route overflow on 105 gcell edges, 124 tracks (open; 47 and 56) | s9 |
| DRC and LVS | clean | clean | s9 |
| static IR drop | under 3% per rail | 0.85% on VDD, 0.98% (17.6 mV) on VSS with the straps fed at the die's edges (estimate) (0.85%, 0.97%) | sign-off's ir class in s9 |
| clock power, workload at tt | clock group at most 16 mW (clock power budget) | 130.05 mW, of which the clock group 13.16 mW (130.35 and 12.35 mW) and the nine SRAMs 54.0 mW at 6 mW each (estimate) | sign-off's power class in s9 |

The worst setup path at ss runs from u_multiplier_array.g_lane[4].full[1] into the lag correlator's accumulator u_lag_correlator.sum[2][47] (+0.276 ns). It and the other figures that are worse than in s8 are explained in `runs/release_1_6.rst`: the new netlist and blockage left the timing-driven placement in another state, which holds a quarter more cell area in the middle strip between the spectrum banks, and the latest clk_core clusters, in the north strip above u_spec_bank1, arrived 0.40 ns later on the routed wires than at the tree stage (0.19 ns in s8), so the ECO round padded 644 clusters up to them. The port budgets (7.3 ns on the reference port, 6.5 ns on the feedback port, 5.4 ns on the stream, 8.7 ns on AXI4-Lite) are in the constraints of both modes and are held by the sign-off command's sdc check, which passed in s9 and passes in every landing check.

## What is closed and what is open

Passed in the sign-off command: run s9 ended SIGNOFF PASS with 29 classes passed, among them the locked limits and the locked testbench, the testbench on the RTL and the netlists, coverage, mutants, equivalence, the rtl check, crossings, setup and hold in both modes at ss, tt and ff, clock slew at tt, slew and capacitance, placement, routing, antennas, the power grid, power, IR drop with the met5 straps fed only at the die's west and east edges (the only feed a chip can give on this kit, whose top metal is met5), DRC and LVS (`runs/release_1_6.rst`).

Closed besides: the specification and interface (`doc/`), the design review table (`doc/design_review.rst`, findings R1 to R12, S1 to S3, C1 to C11, P1, P2, E1 and E2, each with its test or run), the bit-exact reference model (`model/`) and its generated cases (`tests/cases/`), the RTL (`rtl/`) and its lint, the proof that it keeps release 1.5's function (`make rtl-equivalence`), the self-checking testbench (twelve runs, all passing, mutant bars 29 of 30 and 19 of 20, both survivors proved equivalent by `make proofs`), the constraints of both modes (`constraints/`), the project's own checks, each seen to fail on a bad input (`make checks-selftest` rejected 17 of 18 on s9's build; its one miss, a load-test case whose bad model was not bad enough for s9's slack, now raises the arc by 10 ns, and the run again rejected 18 of 18), the spare cells' placement, which the floorplan check holds to the radius, the insertion delays, skews and latency spread of the clock trees, measured by the project's clock tree check, the clock power budget (`runs/cts_clock_power.rst`), the hold-buffer area with the clock pads counted from the flow's records, the hold and setup reports at the crossings and the hold report at the SRAM pins, the pin positions, which the floorplan script fixes and the floorplan check holds, and the hand-off views with their comparison against flat timing, the interface timing that the models give and a load test that clocks the top's registers as the integration notes ask of the chip and meets every path (`doc/integration.rst`).

Open, with its figure in `signoff/pending`: the global route overflows on 105 gcell edges before detailed routing, 124 tracks in all (89 edges one track over, fifteen two and one five), in the middle strip, at its west mouth by the lower-left corner of u_spec_bank1, at the north-east corner of u_twiddle_bank and in the channel between the spectrum columns. It was 47 edges (56 tracks) in release 1.5 and 30 in release 1.4. Ten placements of the spare groups gave 69 to 389 edges, and the same RTL without spare cells gave 767, so the overflow follows the state that the timing-driven placement ends in, not the groups, which lie within 30 um of five of the edges (`runs/spare_cells.rst`). Detailed routing closes with no marker.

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
    make rtl-equivalence  # the synthesized netlist proved equal to release 1.5's RTL (FROZEN_COMMIT)
    make setup-margin     # setup slack of every endpoint at ss, against the cost of an ECO wire to a spare group

`make test` is the test command that `.ci/run` calls. The tools that run each step, and their versions, are listed in `tools/README.rst`. The project needs the sign-off command `signoff`, which judges the design; only its verdict SIGNOFF PASS counts as signed off. The layout runs and their records are in `runs/`, and the integration notes for the chip are in `doc/integration.rst`.
