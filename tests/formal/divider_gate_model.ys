read_verilog -noblackbox cells.v
blackbox sky130_fd_sc_hd__sdlclkp_4
read_verilog -formal divider_gate_check.sv
read_slang --top divider_gate_proof --ignore-assertions ../../rtl/bit_sync.sv ../../rtl/reset_sync.sv ../../rtl/clock_gate.sv ../../rtl/clock_mux.sv ../../rtl/sram_512x32.sv ../../rtl/sram_256x32.sv ../../rtl/multiplier_array.sv ../../rtl/divider.sv ../../rtl/ref_capture.sv ../../rtl/fb_capture.sv ../../rtl/align_sequencer.sv ../../rtl/fft_engine.sv ../../rtl/spectrum_product.sv ../../rtl/peak_search.sv ../../rtl/farrow_resampler.sv ../../rtl/lag_correlator.sv ../../rtl/ls_fit.sv ../../rtl/stream_out.sv ../../rtl/aclr_unit.sv ../../rtl/cfg_regs.sv ../../rtl/tangier_oca.sv divider_gate_proof.sv
hierarchy -top divider_gate_proof
prep -flatten -top divider_gate_proof

# a cut signal is free at every step, which only adds behaviours, so what holds here holds in the design
# the sequencer's inputs from the captures and the register interface, and data that steers control, are cut
cutpoint w:dut.u_sequencer.trigger_enable w:dut.u_sequencer.software_start w:dut.u_sequencer.tx_reset w:dut.u_sequencer.orx_reset w:dut.u_sequencer.cfg_reset w:dut.u_sequencer.edge_phase
cutpoint w:dut.u_sequencer.ref_done w:dut.u_sequencer.fb_done w:dut.u_sequencer.ref_invalid w:dut.u_sequencer.fb_invalid w:dut.u_sequencer.fifo_overflow w:dut.u_sequencer.ref_first_write w:dut.u_sequencer.fb_first_write
cutpoint w:dut.u_sequencer.elapsed w:dut.u_sequencer.stream_done w:dut.u_sequencer.lag_error
cutpoint w:dut.u_lag_correlator.any_narrow w:dut.u_lag_correlator.any_wide w:dut.u_lag_correlator.sample_valid w:dut.u_lag_correlator.sample_in_span w:dut.u_lag_correlator.sample_last
cutpoint w:dut.u_ls_fit.sample_valid w:dut.u_ls_fit.sample_in_span w:dut.u_ls_fit.sample_last w:dut.u_ls_fit.term_valid w:dut.u_ls_fit.term_last

# the transform engine's counters are cut too, because the prover otherwise counts through 512 butterflies
cutpoint w:dut.u_fft_engine.issue_count w:dut.u_fft_engine.write_count w:dut.u_fft_engine.stage
setundef -undriven -anyseq
dffunmap
opt_clean
write_json ../../build/formal/divider_gate.json
