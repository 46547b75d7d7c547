# Tangier-OCA

Tangier-OCA is the observation capture and alignment engine of a digital predistortion loop. On a trigger it captures 1,024 reference samples (16-bit I/Q, clk_tx) and 1,024 feedback samples (14-bit I/Q, clk_orx), cross-correlates them by FFT, conjugate product and inverse FFT, refines the delay to a fraction of a sample with a parabola, a cubic Farrow resampler and a three-lag correlation, fits a complex gain, streams the aligned pairs on 64-bit AXI4-Stream and reports NMSE and ACLR over AXI4-Lite. It is one flat block, `tangier_oca`, in sky130hd with nine sky130 SRAM macros, timed at 92.16 MHz at ss_100C_1v60.

![placement of tangier_oca](runs/place_final.png)

The design is **not signed off**. It has been taken through placement in CI and through clock trees, routing and GDS in one routed probe, which sign-off judged only for slack, electrical and clocks. No whole sign-off run has been made yet. Every miss stands in `signoff/pending`.

## Targets and results

Placed figures come from the landing check's layout of commit 470064b (netlist with the registered multiplier select). Routed figures come from the probe recorded in `runs/route_final_placement.rst`, made on the earlier netlist 03f02c4ccb5c and floorplan pl12, so they are an estimate for the current design. Figures on paths through the SRAMs rest on their typical-only timing views and are estimates.

| target | specification | measured | run |
|---|---|---|---|
| alignment, trigger to done | at most 31,000 clk_core cycles | 26,860 | testbench run workload |
| cells | about 37,000 (ceiling 74,000) | 50,483 | first synthesis, 03f02c4ccb5c |
| starting utilization | 45% | 45.0% (48% placed) | landing check, 470064b |
| setup at ss, placed, ideal clocks | met | clk_core +0.41, clk_tx +3.10, clk_cfg +0.52, clk_orx +3.35 ns | landing check, 470064b |
| trial global-route overflow | none | 1,264 tracks | landing check, 470064b |
| setup, func, ss / tt / ff, routed | met | -0.877 / +1.87 / +2.40 ns (open) | routed probe r8 |
| hold, func, ss / tt / ff, routed | met | +0.303 / +0.149 / +0.086 ns | routed probe r8 |
| hold, shift, ss / tt / ff, routed | met | +0.140 / +0.071 / +0.083 ns | routed probe r8 |
| skew per functional domain | under 0.6 ns | clk_core 0.41, clk_tx, clk_cfg, clk_orx under 0.05 ns | routed probe, flow figures |
| insertion delay per functional domain | under 3.5 ns | clk_core 4.64 to 5.05 ns (open), clk_orx 2.05 ns | routed probe, flow figures |
| clk_core, clk_tx, clk_cfg latency spread at ss | within 0.5 ns | 0.51 ns by sign-off (open) | routed probe r8 |
| hold buffers and delay cells | under 8% of cell area | 2.18% | routed probe r8 |
| signal routing layers | met1 to met4 | met1 to met4, 0 router markers, 0 antenna faults | routed probe r8 |
| static IR drop | under 3% per rail | not measured (open) | |

The port budgets (7.3 ns on the reference port, 6.5 ns on the feedback port, 5.4 ns on the stream, 8.7 ns on AXI4-Lite) are in the constraints of both modes and are held by the sign-off command's sdc check, which passes in every landing check.

## What is closed and what is open

Closed: the specification and interface (`doc/`), the design review table, the bit-exact reference model (`model/`) and its generated cases (`tests/cases/`), the whole RTL (`rtl/`), the self-checking testbench (twelve runs, all passing, coverage 99.4% of lines and 99.0% of branches, mutant bars 28 of 30 and 19 of 20), the constraints of both modes (`constraints/`), synthesis and its proof of equivalence with the RTL, and the floorplan, power grid, scan stitching and placement (`flow/`), all checked at every landing.

Open: the clk_core insertion delay, the latency spread, setup at ss and slew on the routed layout, port buffers, the remaining global-route overflow, and the whole sign-off run (`make signoff`), with DRC, LVS, power and IR drop. The RTL is not frozen yet. Three mutants survive, each with its reason in `doc/verification.rst`.

## Using the repository

    make test        # what CI runs: sources, testbench, flow through placement, equivalence, early sign-off
    make synth       # synthesized netlist in build/synth/
    make place       # placed design in build/flow/place/
    make signoff     # the whole sign-off of the final layout

`make test` is the test command that `.ci/run` calls. The tools that run each step, and their versions, are listed in `tools/README.rst`. The project needs the sign-off command `signoff`, which judges the design; only its verdict SIGNOFF PASS counts as signed off. The layout runs and their records are in `runs/`.
