[options]
mode prove
depth 8
multiclock on

[engines]
smtbmc z3

[script]
read_verilog -noblackbox cells.v
read_slang --top divider_clock_proof clock_gate.sv divider.sv divider_clock_proof.sv
hierarchy -top divider_clock_proof
prep -flatten -top divider_clock_proof

[files]
cells.v
divider_clock_proof.sv
../../rtl/clock_gate.sv
../../rtl/divider.sv
