kind = "block"
kit = "sky130hd"

# about 37,000 planned; the ceiling is twice that, since synthesis settings alone move the count by half
cells = 74000

[limits]
ir_drop_pct = 3

# corners are the kit's defaults: ss_100C_1v60, tt_025C_1v80, ff_n40C_1v95

# synchronous clocks
[[timing.clock]]
name = ["clk_core"]
modes = ["func"]
period_ns = 10.85
uncertainty_ns = [0.05, 0.3255]

[[timing.clock]]
name = ["clk_tx"]
modes = ["func"]
period_ns = 16.275
uncertainty_ns = [0.05, 0.48825]

[[timing.clock]]
name = ["clk_cfg"]
modes = ["func"]
period_ns = 21.7
uncertainty_ns = [0.05, 0.651]

# asynchronous clock
[[timing.clock]]
name = ["clk_orx"]
modes = ["func"]
period_ns = 16.275
uncertainty_ns = [0.05, 0.48825]

# scan shift
[[timing.clock]]
name = ["clk_scan"]
modes = ["shift"]
period_ns = 50.0
uncertainty_ns = [0.05, 1.5]

# reference port
[[timing.port]]
name = ["ref_*"]
modes = ["func"]
input_ns = [0.0, 7.3]

# feedback port
[[timing.port]]
name = ["fb_*"]
modes = ["func"]
input_ns = [0.0, 6.5]

# aligned stream
[[timing.port]]
name = ["m_axis_*"]
modes = ["func"]
input_ns = [0.0, 5.4]
output_ns = [0.0, 5.4]

# configuration
[[timing.port]]
name = ["s_axil_*"]
modes = ["func"]
input_ns = [0.0, 8.7]
output_ns = [0.0, 8.7]

[routing]
top_layer = "met4"
top_supply_layer = "met5"

# each SRAM counts at 6 mW when active
[power.macro_mw]
sky130_sram_2kbyte_1rw1r_32x512_8 = 6.0
sky130_sram_1kbyte_1rw1r_32x256_8 = 6.0

# one alignment, trigger to done, with one butterfly
[[goal]]
figure = "bench_alignment_cycles"
max = 31000

# outline: 3:1 at 45% starting utilization (standard cells of the synthesized
# netlist plus the nine macros over the core); the frozen netlist gives a die
# of about 6.84 mm2, and this bound keeps the outline from growing to ease closure
[[goal]]
figure = "die_area_um2"
max = 6900000
