#!/usr/bin/env python3
"""Moves the flops behind each clock gate cell to the gate's clock with its enable, and cuts the flops of other clocks."""
import json
import sys

GATE_CELL = "sky130_fd_sc_hd__sdlclkp_4"
WITH_ENABLE = {"$dff": "$dffe", "$adff": "$adffe", "$aldff": "$aldffe", "$dffsr": "$dffsre"}

if len(sys.argv) != 5:
    sys.exit("usage: single_clock.py IN.json OUT.json TOP CLOCK")
source, target, top, clock_name = sys.argv[1:5]
design = json.load(open(source))
module = design["modules"][top]
cells = module["cells"]
clock = module["ports"][clock_name]["bits"][0]
used = [bits for net in module["netnames"].values() for bits in [net["bits"]]]
used += [bits for cell in cells.values() for bits in cell["connections"].values()]
fresh = 1 + max(bit for bits in used for bit in bits if isinstance(bit, int))


def new_bit():
    global fresh
    fresh += 1
    return fresh - 1


# the cell's latch is open while the clock is low, so a gated flop takes an edge exactly when the
# enable held before it is high
gated = {}
for name, cell in list(cells.items()):
    if cell["type"] != GATE_CELL:
        continue
    pins = cell["connections"]
    if pins["CLK"] != [clock]:
        sys.exit(f"{name}: the gate is not on {clock_name}")
    enable = new_bit()
    cells[f"{name}$enable"] = {
        "type": "$or", "parameters": {"A_SIGNED": 0, "B_SIGNED": 0, "A_WIDTH": 1, "B_WIDTH": 1, "Y_WIDTH": 1},
        "attributes": {}, "port_directions": {"A": "input", "B": "input", "Y": "output"},
        "connections": {"A": pins["GATE"], "B": pins["SCE"], "Y": [enable]}}
    gated[pins["GCLK"][0]] = enable
    del cells[name]

moved = cut = 0
for name, cell in list(cells.items()):
    kind = cell["type"]
    if kind in ("$dlatch", "$adlatch", "$dlatchsr", "$sr"):
        sys.exit(f"{name}: a {kind} is left in the model")
    if "CLK" not in cell["connections"]:
        continue
    if kind not in WITH_ENABLE:
        sys.exit(f"{name}: {kind} is not a plain flop; run dffunmap first")
    bit = cell["connections"]["CLK"][0]
    if bit == clock:
        continue
    if bit in gated:
        cell["type"] = WITH_ENABLE[kind]
        cell["connections"]["CLK"] = [clock]
        cell["connections"]["EN"] = [gated[bit]]
        cell["port_directions"]["EN"] = "input"
        cell["parameters"]["EN_POLARITY"] = 1
        moved += 1
        continue
    width = len(cell["connections"]["Q"])
    cells[name] = {"type": "$anyseq", "parameters": {"WIDTH": width}, "attributes": {},
                   "port_directions": {"Y": "output"}, "connections": {"Y": cell["connections"]["Q"]}}
    cut += 1

json.dump(design, open(target, "w"))
print(f"single_clock: {len(gated)} gates, {moved} gated flops moved to {clock_name}, {cut} flops of other clocks cut")
