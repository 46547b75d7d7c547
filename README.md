# Tangier-OCA

Tangier-OCA is the observation capture and alignment engine of a digital predistortion loop. On a trigger it captures 1,024 reference samples (16-bit I/Q, clk_tx) and 1,024 feedback samples (14-bit I/Q, clk_orx), cross-correlates them by FFT, conjugate product and inverse FFT, refines the delay to a fraction of a sample with a parabola, a cubic Farrow resampler and a three-lag correlation, fits a complex gain, streams the aligned pairs on 64-bit AXI4-Stream and reports NMSE and ACLR over AXI4-Lite. It is one flat block, `tangier_oca`, in sky130hd with nine sky130 SRAM macros, timed at 92.16 MHz at ss_100C_1v60.

![final layout of tangier_oca](runs/layout_final.png)

The design is **not signed off**. `make signoff` has taken it from a clean build to GDS and run the whole sign-off (run s2, recorded in `runs/route_inverter_trunk.rst`), which ended SIGNOFF FAIL: 20 checks passed, rtl, structure, drc, slack and electrical failed, and five more failed only because their pending rows no longer applied. Every miss now stands in `signoff/pending` with its figure. The RTL was frozen at commit 8698d02 and has changed twice since, for the reasons listed in `runs/README.rst`, so the final layout is older than the RTL.

## Targets and results

Figures come from run s2 of the final layout (netlist e1f3f23a193c, layout made by the flow of commit 159353b, which later commits leave unchanged) unless stated. Sign-off extracts the layout itself, with the kit's maximum rules at ss and minimum rules at ff. Figures on paths through the SRAMs rest on their typical-only timing views and are estimates, and so are power and IR drop.

| target | specification | measured | run |
|---|---|---|---|
| alignment, trigger to done | at most 31,000 clk_core cycles | 26,860 | testbench run workload |
| cells | about 37,000 (ceiling 74,000) | 51,527 | synthesis e1f3f23a193c |
| starting utilization | 45% | 45.0% | floorplan of e1f3f23a193c |
| setup, func, ss / tt / ff | met | -0.475 (open) / +1.942 / +2.154 ns | s2 |
| recovery, func, ss | met | -0.150 ns (open) | s2 |
| hold, func, ss / tt / ff | met | +0.442 / +0.209 / +0.101 ns | s2 |
| hold, shift, ss / tt / ff | met | +0.442 / +0.209 / +0.101 ns | s2 |
| slew and capacitance | Liberty's and 0.75 ns | 42 pins over the slew limit and 5 over capacitance at ss (open) | s2 |
| skew per functional domain | under 0.6 ns | clk_core 0.933 (open), clk_tx 0.036, clk_cfg 0.055, clk_orx 0.015 ns | clock tree check on s2's parasitics |
| insertion delay per functional domain | under 3.5 ns | clk_core 4.85, clk_tx 4.18, clk_cfg 3.98 (open), clk_orx 2.05 ns | clock tree check on s2's parasitics |
| clk_core, clk_tx, clk_cfg latency spread at ss | within 0.5 ns | 0.258 ns | clock tree check on s2's parasitics |
| hold buffers and delay cells | under 8% of cell area | 1.08% | hold area check on the final layout |
| signal routing layers | met1 to met4 | met1 to met4, no router marker, no antenna violation | s2 |
| DRC and LVS | clean | 2 npc.2 markers (open), LVS clean | s2 |
| static IR drop | under 3% per rail | 0.22% (4.0 mV, estimate, with the supply fed over every met5 strap) | s2 |

The port budgets (7.3 ns on the reference port, 6.5 ns on the feedback port, 5.4 ns on the stream, 8.7 ns on AXI4-Lite) are in the constraints of both modes and are held by the sign-off command's sdc check, which passed in s2 and passes in every landing check.

## What is closed and what is open

Closed: the specification and interface (`doc/`), the design review table, the bit-exact reference model (`model/`) and its generated cases (`tests/cases/`), the RTL (`rtl/`), the self-checking testbench (twelve runs, all passing, coverage 99.4% of lines and 98.8% of branches, mutant bars 29 of 30 and 19 of 20, both survivors, clock_gate.sv:8 and fft_engine.sv:262, proved equivalent by `make proofs`), the constraints of both modes (`constraints/`), synthesis and its proof of equivalence with the RTL, and the project's own checks of the layout (`scripts/`, `tests/scan/`, `tests/xcheck/`), each seen to fail on a bad input (`make checks-selftest`). In s2, equivalence, gate-level simulation, crossings, LVS, routing, antennas, the power grid, power, IR drop, clocks and the constraints' checks passed.

Built, with misses: the floorplan, power grid, scan stitching and placement, the clock trees, routing, the ECO round, GDS and the hand-off views (`flow/`, `make final`, `make views`).

Open, each with its figure in `signoff/pending`: setup and recovery at ss, slew and capacitance on nets of the ECO round, two npc.2 markers next to and2_0 cells, the rtl check's 32 registers in unreachable states of lag_correlator, the clk_core insertion delay and skew, and the global-route overflow. Three mutants survive, each with its reason in `doc/verification.rst`.

## Using the repository

    make test        # what CI runs: lint, sources, testbench, flow through placement, equivalence, early sign-off
    make lint        # lint of the RTL, failing on any warning not waived in tests/lint/waivers.vlt
    make proofs      # formal proofs in tests/formal/, run in build/formal/
    make synth       # synthesized netlist in build/synth/
    make place       # placed design in build/flow/place/
    make final       # clock trees, routing, the ECO round, DEF, netlist and GDS in build/flow/final/
    make signoff     # the whole sign-off of the final layout, the project's checks and the hand-off views
    make views       # hand-off views in build/flow/views/

`make test` is the test command that `.ci/run` calls. The tools that run each step, and their versions, are listed in `tools/README.rst`. The project needs the sign-off command `signoff`, which judges the design; only its verdict SIGNOFF PASS counts as signed off. The layout runs and their records are in `runs/`.
