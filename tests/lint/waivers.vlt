`verilator_config

// kit cell declarations, read only for their ports
lint_off -file "*/sky130_fd_sc_hd__blackbox.v"

// outputs left open on purpose
lint_off -rule PINCONNECTEMPTY -file "*rtl/ref_capture.sv" -match "*'rst_n'"
lint_off -rule PINCONNECTEMPTY -file "*rtl/fb_capture.sv" -match "*'rst_n'"
lint_off -rule PINCONNECTEMPTY -file "*rtl/cfg_regs.sv" -match "*'rst_n'"
lint_off -rule PINCONNECTEMPTY -file "*rtl/cfg_regs.sv" -match "*'sync_rst_n'"
lint_off -rule PINCONNECTEMPTY -file "*rtl/tangier_oca.sv" -match "*'rd_data'"
lint_off -rule PINCONNECTEMPTY -file "*rtl/tangier_oca.sv" -match "*'done'"
lint_off -rule PINCONNECTEMPTY -file "*rtl/spare_group.sv"

// inputs and bits that are not read on purpose
lint_off -rule UNUSEDSIGNAL -file "*rtl/tangier_oca.sv" -match "*'scan_in'"
lint_off -rule UNUSEDSIGNAL -file "*rtl/tangier_oca.sv" -match "*'spec?_rdata'"
lint_off -rule UNUSEDSIGNAL -file "*rtl/cfg_regs.sv" -match "*'s_axil_a?addr'?1:0?"
lint_off -rule UNUSEDSIGNAL -file "*rtl/cfg_regs.sv" -match "*'revision_high'?7:1?"
lint_off -rule UNUSEDSIGNAL -file "*rtl/cfg_regs.sv" -match "*'revision_low'?0?"
lint_off -rule UNUSEDSIGNAL -file "*rtl/sram_512x32.sv" -match "*'rd_*'"
lint_off -rule UNUSEDSIGNAL -file "*rtl/sram_512x32.sv" -match "*'dout1'"
lint_off -rule UNUSEDSIGNAL -file "*rtl/multiplier_array.sv" -match "*'refine'"
lint_off -rule UNUSEDSIGNAL -file "*rtl/multiplier_array.sv" -match "*'?_wide'?16?"
lint_off -rule UNUSEDSIGNAL -file "*rtl/ls_fit.sv" -match "*'product'?407:204?"
lint_off -rule UNUSEDSIGNAL -file "*rtl/stream_out.sv" -match "*'product'?407:340,203:0?"
lint_off -rule UNUSEDSIGNAL -file "*rtl/stream_out.sv" -match "*'span_last'?10?"
lint_off -rule UNUSEDSIGNAL -file "*rtl/farrow_resampler.sv" -match "*'h2_sum'?40:37,15:0?"
lint_off -rule UNUSEDSIGNAL -file "*rtl/farrow_resampler.sv" -match "*'h1_sum'?41:38,15:0?"
lint_off -rule UNUSEDSIGNAL -file "*rtl/farrow_resampler.sv" -match "*'h0_sum'?42:38,15:0?"
lint_off -rule UNUSEDSIGNAL -file "*rtl/farrow_resampler.sv" -match "*'z_sum'?17:0?"

// widths extended on purpose
lint_off -rule WIDTHEXPAND -file "*rtl/farrow_resampler.sv" -match "Operator ADD expects 4? bits*SIGNED generates*"
lint_off -rule WIDTHEXPAND -file "*rtl/divider.sv" -match "Operator GTE expects 48 bits on the LHS, but LHS's SEL generates 40 bits."
lint_off -rule WIDTHEXPAND -file "*rtl/multiplier_array.sv" -match "*VARREF 'full' generates 32 bits."

// assertions are disabled by rst_n, which the registers use as an asynchronous reset
lint_off -rule SYNCASYNCNET -file "*rtl/tangier_oca.sv" -match "*'tangier_oca.rst_n'"

// the register interface samples its reset in one register, to stop its state machine on a clock edge
lint_off -rule SYNCASYNCNET -file "*rtl/tangier_oca.sv" -match "*'tangier_oca.cfg_rst_n'"
