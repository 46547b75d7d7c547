# Tangier-OCA

Tangier-OCA is the observation capture and alignment engine of a digital predistortion loop. On a trigger it captures 1,024 reference samples (16-bit I/Q, clk_tx) and 1,024 feedback samples (14-bit I/Q, clk_orx), cross-correlates them by FFT, conjugate product and inverse FFT, refines the delay to a fraction of a sample with a parabola, a cubic Farrow resampler and a three-lag correlation, fits a complex gain, streams the aligned pairs on 64-bit AXI4-Stream and reports NMSE and ACLR over AXI4-Lite. It is one flat block, `tangier_oca`, in sky130hd with nine sky130 SRAM macros, timed at 92.16 MHz at ss_100C_1v60.

![placement of tangier_oca](runs/place_final.png)

The design is **not signed off**. It has been taken through detailed placement; clock trees, routing, GDS and the whole sign-off run are open.

## Targets and results

| target | specification | measured | run, commit |
|---|---|---|---|
| alignment, trigger to done | at most 31,000 clk_core cycles | 26,860 | testbench run workload, f06f374 |
| cells | about 37,000 (ceiling 74,000) | 50,483 | synthesis, 03f02c4ccb5c netlist, d71fd9c |
| starting utilization | 45% | 45.0% (48.1% after placement) | place_final, 876b1bb |
| clk_core setup at ss, placed | met | +0.72 ns on functional paths (ideal clocks) | place_final, 876b1bb |
| clk_tx, clk_cfg, clk_orx setup at ss, placed | met | +3.13, +0.36, +3.26 ns | place_final, 876b1bb |
| setup and hold, func and shift, ss/tt/ff, routed | met | open: not routed | |
| skew per functional domain | under 0.6 ns | open: no clock tree | |
| insertion delay per functional domain | under 3.5 ns | open: no clock tree | |
| clk_core, clk_tx, clk_cfg latency spread at ss | within 0.5 ns | open: no clock tree | |
| hold buffers and delay cells | under 8% of cell area | open: no hold repair after a tree | |
| signal routing layers | met1 to met4 | met4 set as the top routing layer; not routed | |
| static IR drop | under 3% per rail | open: not routed | |

The port budgets (7.3 ns on the reference port, 6.5 ns on the feedback port, 5.4 ns on the stream, 8.7 ns on AXI4-Lite) are in the constraints of both modes and are held by the sign-off command's sdc check, which passes on the placed design.

## What is closed and what is open

Closed: the specification and interface (`doc/`), the design review table, the bit-exact reference model (`model/`) and its generated cases (`tests/cases/`), the whole RTL (`rtl/`), the self-checking testbench (12 runs, all passing, `tb/`), the constraints of both modes (`constraints/`), synthesis and its proof of equivalence with the RTL, the floorplan, power grid, scan stitching and placement (`flow/`).

Open: mutants and coverage in CI, clock trees, routing, GDS and the whole sign-off. Every miss is listed in `signoff/pending`.

## Using the repository

    make test        # what CI runs: sources, testbench, flow through placement, equivalence, early sign-off
    make synth       # synthesized netlist in build/synth/
    make place       # placed design in build/flow/place/
    make signoff     # the whole sign-off of the final layout

`make test` is the test command that `.ci/run` calls. The tools that run each step, and their versions, are listed in `tools/README.rst`. The project needs the sign-off command `signoff`, which judges the design; only its verdict SIGNOFF PASS counts as signed off. The layout runs and their records are in `runs/`.
