[options]
mode prove

[engines]
abc pdr

[script]
read_json divider_gate_single.json
prep -top divider_gate_proof

[files]
../../build/formal/divider_gate_single.json
