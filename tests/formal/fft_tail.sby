[options]
mode prove
depth 4

[engines]
smtbmc z3

[script]
read_verilog -formal fft_tail_check.sv
read_slang --top fft_tail_proof --ignore-assertions fft_engine.sv fft_tail_proof.sv
hierarchy -top fft_tail_proof
prep -flatten -top fft_tail_proof

[files]
fft_tail_check.sv
fft_tail_proof.sv
../../rtl/fft_engine.sv
