include = "signoff/tangier_oca.limits.toml"
design = "design.json"

# clk_core, clk_tx and clk_cfg come from one source with exact ratios and are timed together
related_clocks = [["clk_core", "clk_tx", "clk_cfg"]]

# signoff run -D layout=FOLDER judges another layout of the same netlist
[vars]
layout = "build/flow/final"

[files]
synth = "build/synth/tangier_oca.v"
def = "$layout/tangier_oca.def"
gds = "$layout/tangier_oca.gds"

[[mode]]
name = "func"
sdc = ["constraints/tangier_oca_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tangier_oca_shift.sdc"]

[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "build/f2/views/sky130_sram_2kbyte_1rw1r_32x512_8.lef"
model = ["tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.sv"]

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef = "build/f2/views/sky130_sram_1kbyte_1rw1r_32x256_8.lef"
model = ["tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.sv"]

# feed points at both ends of each met5 strap, on its centre line 0.8 um inside the die
# met5 is the top metal and the block blocks every layer below it, so the chip's grid can reach the straps only at the west and east edges
[power]
sources.VDD = [
    ["met5", 0.8, 1485.0], ["met5", 4433.6, 1485.0],
    ["met5", 0.8, 1305.0], ["met5", 4433.6, 1305.0],
    ["met5", 0.8, 1125.0], ["met5", 4433.6, 1125.0],
    ["met5", 0.8, 945.0], ["met5", 4433.6, 945.0],
    ["met5", 0.8, 765.0], ["met5", 4433.6, 765.0],
    ["met5", 0.8, 585.0], ["met5", 4433.6, 585.0],
    ["met5", 0.8, 405.0], ["met5", 4433.6, 405.0],
    ["met5", 0.8, 225.0], ["met5", 4433.6, 225.0],
    ["met5", 0.8, 45.0], ["met5", 4433.6, 45.0],
]
sources.VSS = [
    ["met5", 0.8, 1395.0], ["met5", 4433.6, 1395.0],
    ["met5", 0.8, 1215.0], ["met5", 4433.6, 1215.0],
    ["met5", 0.8, 1035.0], ["met5", 4433.6, 1035.0],
    ["met5", 0.8, 855.0], ["met5", 4433.6, 855.0],
    ["met5", 0.8, 675.0], ["met5", 4433.6, 675.0],
    ["met5", 0.8, 495.0], ["met5", 4433.6, 495.0],
    ["met5", 0.8, 315.0], ["met5", 4433.6, 315.0],
    ["met5", 0.8, 135.0], ["met5", 4433.6, 135.0],
]

# port budgets that the locked limits leave to the specification (interface specification, "Port timing")
[[timing.port]]
name = ["trigger"]
modes = ["func"]
input_ns = [0.0, 5.4]

[[timing.port]]
name = ["irq"]
modes = ["func"]
output_ns = [0.0, 10.85]

[[timing.port]]
name = ["rst_core_n", "rst_tx_n", "rst_cfg_n", "rst_orx_n"]
modes = ["func"]
input_ns = [0.0, 5.4]

[[timing.port]]
name = ["scan_in"]
input_ns = [0.0, 10.0]

[[timing.port]]
name = ["scan_en"]
modes = ["shift"]
input_ns = [0.0, 10.0]

[[timing.port]]
name = ["scan_out"]
output_ns = [0.0, 10.0]

[[timing.port]]
name = ["trigger", "m_axis_*", "ref_*", "fb_*", "s_axil_*", "rst_*", "irq"]
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

[[timing.port]]
name = ["*"]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 10

# SRAM pins whose Liberty limit no cell meets
[[timing.macro_pin]]
name = ["u_*.u_sram/addr0", "u_*.u_sram/addr1", "u_*.u_sram/wmask0"]
reason = "the kit's SRAM views limit these pins to 0.04 ns, which no cell drives; the SDC's limit of 0.75 ns on the design holds instead"

# scan is stitched in the layout
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the chains are stitched after global placement; the RTL declares the scan ports and ties scan_out low"

# lockup latches of the scan chains
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "a chain that passes from one clock tree to another goes through a lockup latch (sky130_fd_sc_hd__dlxtn) clocked by the earlier tree"

# the register interface gives two responses only
[[allow]]
what = "constant_output"
names = ["s_axil_bresp[0]", "s_axil_rresp[0]"]
reason = "the slave answers OKAY (0) or SLVERR (2) and no other response, so bit 0 of bresp and rresp is tied to 0 (interface specification, section \"AXI4-Lite\")"

# the register interface decodes whole words
[[allow]]
what = "unread_input"
names = ["s_axil_awaddr[0]", "s_axil_awaddr[1]", "s_axil_araddr[0]", "s_axil_araddr[1]"]
reason = "the registers are 32 bits wide and the interface ignores the byte offset, bits 1:0 of both addresses (interface specification, section \"Register map\")"

# crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_fb_capture.write_gray", "u_fb_capture.read_gray", "u_fb_capture.overflow_toggle"]
reason = "feedback FIFO Gray pointers and overflow toggle, each bit into a two-stage bit_sync"

[[crossing]]
scheme = "qualified"
from = ["u_fb_capture.entries*"]
reason = "feedback FIFO words, read only where the synchronized write pointer shows them"

[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_tx_n", "rst_cfg_n", "rst_orx_n", "u_fb_capture.u_write_reset_sync.assert_stages"]
modes = ["func"]
reason = "asserted asynchronously, released through a two-stage reset_sync on each clock"

[[crossing]]
scheme = "other"
from = ["rst_core_n", "rst_tx_n", "rst_cfg_n", "rst_orx_n"]
modes = ["shift"]
reason = "scan_mode bypasses the reset synchronizers, and the tester holds every reset inactive while the chains shift"
