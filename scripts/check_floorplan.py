#!/usr/bin/env python3
"""Holds a placed tangier_oca DEF and the layout settings to the floorplan and scan rules."""

import argparse
import csv
import fnmatch
import re
import sys
from collections import defaultdict, deque
from pathlib import Path

UTILIZATION = 0.45
UTILIZATION_TOLERANCE = 0.015
PLACED_UTILIZATION_MAX = 0.60
ASPECT = 3.0
ASPECT_TOLERANCE = 0.05
CHANNEL_MIN = 60.0
SPECTRUM_WEST_CHANNEL = 220.0
SPECTRUM_MIDDLE_CHANNEL = 220.0
MIDDLE_STRIP_EXTRA = 40.0
TWIDDLE_CLEARANCE = 200.0
HALO = 10.0
SRAM_PITCH = 6.9
SRAM_TOP_OFFSET = 0.8
SRAM_TOP_TOLERANCE = 0.25
CLOCK_RADIUS = 3500.0
CHAINS = 8
SCAN_EN_FANOUT_MAX = 64
MAX_ROUTING_LAYER = "met4"
# chip grid: met5 straps at a 180 um pitch, VDD centred 45 um above the die's south edge and VSS half a pitch above it
STRAP_PITCH = 180.0
STRAP_CENTRES = {"VDD": 45.0, "VSS": 135.0}
LAYER_ORDER = ["li1", "met1", "met2", "met3", "met4", "met5"]

BANKS = ["u_ref_bank0", "u_ref_bank1", "u_fb_bank0", "u_fb_bank1", "u_twiddle_bank",
         "u_spec_bank0", "u_spec_bank1", "u_spec_bank2", "u_spec_bank3"]
OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "HI", "LO", "COUT", "SUM"}

failures = []


def report(ok, item, detail=""):
    print(f"{'PASS' if ok else 'FAIL'}  {item}" + (f"  {detail}" if detail else ""))
    if not ok:
        failures.append(item)


def unescape(name):
    return name.replace("\\", "")


def read_def(path):
    text = Path(path).read_text()
    design = {"components": {}, "pins": {}, "nets": {}, "rows": [], "blockages": [], "routed_layers": set()}
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    scale = 1.0 / units
    design["units"] = units
    die = list(map(int, re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()))
    design["die"] = [v * scale for v in die]

    for match in re.finditer(r"^ROW \S+ \S+ (\d+) (\d+) (\S+) DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        x, y, orient, count, _, step, _ = match.groups()
        design["rows"].append((int(x) * scale, int(y) * scale, (int(x) + int(count) * int(step)) * scale))

    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S).group(1)
    for match in re.finditer(r"- (\S+) (\S+)(.*?);", section, re.S):
        name, master, rest = match.groups()
        place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", rest)
        component = {"master": master, "placed": bool(place)}
        if place:
            component.update(status=place.group(1), x=int(place.group(2)) * scale,
                             y=int(place.group(3)) * scale, orient=place.group(4))
        design["components"][unescape(name)] = component

    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.M | re.S).group(1)
    for match in re.finditer(r"- (\S+) \+ NET (\S+)(.*?);", section, re.S):
        name, net, rest = match.groups()
        if "+ SPECIAL" in rest:
            continue
        layer = re.search(r"\+ LAYER (\S+)", rest)
        shapes = re.findall(r"\+ LAYER \S+ \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", rest)
        direction = re.search(r"\+ DIRECTION (\w+)", rest)
        place = re.search(r"\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", rest)
        # box in database units, for a single shape in orientation N only
        box = None
        if place and len(shapes) == 1 and place.group(4) == "N":
            x, y = int(place.group(2)), int(place.group(3))
            rect = list(map(int, shapes[0]))
            box = [x + rect[0], y + rect[1], x + rect[2], y + rect[3]]
        design["pins"][unescape(name)] = {
            "net": unescape(net), "layer": layer.group(1) if layer else None,
            "direction": direction.group(1) if direction else "INPUT",
            "x": int(place.group(2)) * scale if place else None,
            "y": int(place.group(3)) * scale if place else None,
            "box": box}

    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.M | re.S).group(1)
    for match in re.finditer(r"- (\S+)(.*?);", section, re.S):
        name, body = match.groups()
        terms = [(unescape(c), p) for c, p in re.findall(r"\( (\S+) (\S+) \)", body.split("+")[0])]
        design["nets"][unescape(name)] = terms
        for layer in re.findall(r"(?:ROUTED|NEW) (\S+)", body):
            design["routed_layers"].add(layer)

    design["straps"] = []
    section = re.search(r"^SPECIALNETS \d+ ;(.*?)^END SPECIALNETS", text, re.M | re.S)
    if section:
        for net in re.split(r"\n\s*- ", section.group(1))[1:]:
            name = net.split()[0]
            for match in re.finditer(r"met5 (\d+) \+ SHAPE STRIPE \( (-?\d+) (-?\d+) \) \( (\S+) (\S+) \)", net):
                width, x0, y0, x1, y1 = match.groups()
                x1 = int(x0) if x1 == "*" else int(x1)
                y1 = int(y0) if y1 == "*" else int(y1)
                design["straps"].append({"net": name, "width": int(width) * scale,
                                         "box": [int(x0) * scale, int(y0) * scale, x1 * scale, y1 * scale]})

    section = re.search(r"^BLOCKAGES \d+ ;(.*?)^END BLOCKAGES", text, re.M | re.S)
    if section:
        for match in re.finditer(r"- PLACEMENT([^;]*?)RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", section.group(1)):
            design["blockages"].append([int(v) * scale for v in match.groups()[1:]])
    return design


def read_lef(paths):
    masters = {}
    for path in paths:
        text = Path(path).read_text()
        for match in re.finditer(r"^\s*MACRO\s+(\S+)(.*?)^\s*END\s+\1\s*$", text, re.M | re.S):
            body = match.group(2)
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            pins = {}
            for pin in re.finditer(r"PIN (\S+)(.*?)END \1", body, re.S):
                direction = re.search(r"DIRECTION (\w+)", pin.group(2))
                rect = re.search(r"RECT\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)", pin.group(2))
                use = re.search(r"USE (\w+)", pin.group(2))
                pins[pin.group(1)] = {
                    "direction": direction.group(1) if direction else "INOUT",
                    "use": use.group(1) if use else "SIGNAL",
                    "rect": list(map(float, rect.groups())) if rect else None}
            masters[match.group(1)] = {"width": float(size.group(1)), "height": float(size.group(2)),
                                       "class": re.search(r"CLASS\s+(\w+)", body).group(1), "pins": pins}
    return masters


def read_config(path):
    settings = {}
    for line in Path(path).read_text().splitlines():
        match = re.match(r"\s*(?:export\s+)?(\w+)\s*[:?]?=\s*(.*)", line)
        if match:
            settings[match.group(1)] = match.group(2).strip()
    return settings


def read_port_edges(path):
    """Edge of every port from the interface specification's port table."""
    edges = {}
    lines = Path(path).read_text().splitlines()
    start = lines.index("Ports")
    for line in lines[start:]:
        fields = re.split(r"\s{2,}", line.strip())
        if len(fields) >= 5 and fields[1] in ("in", "out", "inout"):
            edge = next((f for f in fields if f in ("north", "south", "east", "west")), None)
            for name in re.split(r",\s*", fields[0]):
                edges[name] = edge
        if edges and line.startswith("Port timing"):
            break
    return edges


def box_of(component, master):
    width, height = master["width"], master["height"]
    if component["orient"] in ("W", "E", "FW", "FE"):
        width, height = height, width
    return [component["x"], component["y"], component["x"] + width, component["y"] + height]


def pin_side(rect, master, orient):
    """Side of the placed macro that a LEF pin lies on."""
    cx, cy = (rect[0] + rect[2]) / 2, (rect[1] + rect[3]) / 2
    width, height = master["width"], master["height"]
    distance = {"west": cx, "east": width - cx, "south": cy, "north": height - cy}
    side = min(distance, key=distance.get)
    flip_x = {"west": "east", "east": "west"}
    flip_y = {"south": "north", "north": "south"}
    if orient in ("S", "FN"):
        side = flip_x.get(side, side)
    if orient in ("S", "FS"):
        side = flip_y.get(side, side)
    return side


def check_outline(design, masters, netlist_area):
    x0 = min(r[0] for r in design["rows"])
    y0 = min(r[1] for r in design["rows"])
    x1 = max(r[2] for r in design["rows"])
    y1 = max(r[1] for r in design["rows"]) + 2.72
    core = [x0, y0, x1, y1]
    aspect = (x1 - x0) / (y1 - y0)
    report(abs(aspect - ASPECT) <= ASPECT * ASPECT_TOLERANCE, "outline 3:1, long side east-west",
           f"core {x1 - x0:.1f} x {y1 - y0:.1f} um, {aspect:.2f}:1")
    core_area = (x1 - x0) * (y1 - y0)
    macro_area = sum(masters[c["master"]]["width"] * masters[c["master"]]["height"]
                     for c in design["components"].values() if masters.get(c["master"], {}).get("class") == "BLOCK")
    if netlist_area is None:
        report(False, "starting utilization", "no netlist given")
    else:
        start = (netlist_area + macro_area) / core_area
        report(abs(start - UTILIZATION) <= UTILIZATION_TOLERANCE, "starting utilization 45%",
               f"{100 * start:.1f}% (netlist cells {netlist_area / 1e6:.3f} mm2, macros {macro_area / 1e6:.3f} mm2)")
    return core, core_area, macro_area


def check_placed_utilization(design, masters, core_area, macro_area, areas):
    cells = 0.0
    missing = set()
    for component in design["components"].values():
        master = masters.get(component["master"])
        if master and master["class"] == "BLOCK":
            continue
        if component["master"] in areas:
            cells += areas[component["master"]]
        elif master:
            cells += master["width"] * master["height"]
        else:
            missing.add(component["master"])
    used = (cells + macro_area) / core_area
    report(not missing and used <= PLACED_UTILIZATION_MAX, "placed utilization at most 60%",
           f"{100 * used:.1f}% (cells and taps {cells / 1e6:.3f} mm2)" + (f", unknown {sorted(missing)[:3]}" if missing else ""))


def check_macros(design, masters, core):
    found = {}
    for bank in BANKS:
        names = [n for n, c in design["components"].items()
                 if re.fullmatch(re.escape(bank) + r"[./]u_sram", n)]
        if len(names) != 1:
            report(False, f"macro {bank}", f"found {names}")
            continue
        component = design["components"][names[0]]
        if component["master"] not in masters:
            report(False, f"macro {bank}", f"no LEF for {component['master']}")
            continue
        if not component["placed"] or component["status"] not in ("FIXED", "FIRM"):
            report(False, f"macro {bank} fixed", component.get("status", "unplaced"))
            continue
        found[bank] = (names[0], component, box_of(component, masters[component["master"]]))
    if len(found) != len(BANKS):
        return found

    used = defaultdict(set)
    for net, terms in design["nets"].items():
        tied = any(c != "PIN" and "__conb_" in design["components"][c]["master"] for c, _ in terms)
        if not tied and (len(terms) > 1 or any(c == "PIN" for c, _ in terms)):
            for component, pin in terms:
                used[component].add(pin)

    x0, y0, x1, y1 = core
    eps = 0.01
    for bank, (name, component, box) in found.items():
        master = masters[component["master"]]
        on_grid = all(abs(v * 1000 - round(v * 1000 / 5) * 5) < 1e-6 for v in (component["x"], component["y"]))
        report(on_grid, f"{bank} on the manufacturing grid", f"at ({component['x']:.3f}, {component['y']:.3f})")
        residue = (box[3] - SRAM_TOP_OFFSET) % SRAM_PITCH
        residue = min(residue, SRAM_PITCH - residue)
        report(residue <= SRAM_TOP_TOLERANCE, f"{bank} top edge on the 6.9 um grid",
               f"top {box[3]:.3f} um, {residue:.2f} um off")
        boundary = set()
        if abs(box[0] - x0) < eps:
            boundary.add("west")
        if abs(box[2] - x1) < eps:
            boundary.add("east")
        if abs(box[1] - y0) < eps:
            boundary.add("south")
        if abs(box[3] - y1) < eps:
            boundary.add("north")
        bad = []
        for pin in used[name]:
            lef_pin = master["pins"].get(pin)
            if not lef_pin or lef_pin["use"] in ("POWER", "GROUND") or not lef_pin["rect"]:
                continue
            if pin_side(lef_pin["rect"], master, component["orient"]) in boundary:
                bad.append(pin)
        report(not bad, f"{bank} orientation {component['orient']}: no used pin on a core boundary",
               f"{len(bad)} on it, such as {sorted(bad)[:3]}" if bad else f"{len(used[name])} pins used")

    flush = {
        "u_ref_bank0": ("north", "west"), "u_ref_bank1": ("north",),
        "u_fb_bank0": ("south", "west"), "u_fb_bank1": ("south",),
    }
    for bank, edges in flush.items():
        box = found[bank][2]
        gaps = {"north": y1 - box[3], "south": box[1] - y0, "west": box[0] - x0}
        report(all(abs(gaps[e]) < eps for e in edges), f"{bank} flush with the {' and '.join(edges)} edge",
               ", ".join(f"{e} gap {gaps[e]:.3f} um" for e in edges))
    ref_box = found["u_ref_bank1"][2]
    ref_right = ref_box[2]
    twiddle = found["u_twiddle_bank"][2]
    spectrum = [found[f"u_spec_bank{i}"][2] for i in range(4)]
    spectrum_left = min(b[0] for b in spectrum)
    centre_offset = (twiddle[0] + twiddle[2]) / 2 - (ref_box[0] + ref_box[2]) / 2
    report(abs(centre_offset) < 1.0 and twiddle[1] > found["u_fb_bank1"][2][3] and twiddle[3] < ref_box[1],
           "u_twiddle_bank in the west band, centred under the second capture column",
           f"centre {centre_offset:+.2f} um from the column's")
    report(spectrum_left - twiddle[2] >= TWIDDLE_CLEARANCE, "middle strip's mouth clear of u_twiddle_bank",
           f"{spectrum_left - twiddle[2]:.2f} um from u_twiddle_bank to the spectrum block")
    columns = sorted({round(b[0], 2) for b in spectrum})
    rows = sorted({round(b[1], 2) for b in spectrum})
    strips = [rows[0] - y0, rows[1] - (rows[0] + spectrum[0][3] - spectrum[0][1]), y1 - max(b[3] for b in spectrum)] \
        if len(rows) == 2 else []
    report(len(columns) == 2 and len(rows) == 2 and min(strips or [0]) > 2 * HALO and columns[0] > ref_right,
           "spectrum banks in two rows of two with strips", f"strips {[round(s, 1) for s in strips]} um")
    report(len(strips) == 3 and strips[1] - max(strips[0], strips[2]) >= MIDDLE_STRIP_EXTRA,
           f"middle strip at least {MIDDLE_STRIP_EXTRA:g} um taller than the outer strips")
    if len(columns) == 2:
        west_channel = columns[0] - ref_right
        middle_channel = columns[1] - max(b[2] for b in spectrum if round(b[0], 2) == columns[0])
        report(west_channel >= SPECTRUM_WEST_CHANNEL and middle_channel >= SPECTRUM_MIDDLE_CHANNEL,
               f"channels of {SPECTRUM_WEST_CHANNEL:g} um west of and {SPECTRUM_MIDDLE_CHANNEL:g} um inside the spectrum block",
               f"{west_channel:.2f} and {middle_channel:.2f} um")
    report(x1 - max(b[2] for b in spectrum) > 500, "spectrum banks off the east edge",
           f"{x1 - max(b[2] for b in spectrum):.0f} um to it")

    gaps = []
    boxes = [v[2] for v in found.values()]
    for i, a in enumerate(boxes):
        for b in boxes[i + 1:]:
            dx = max(b[0] - a[2], a[0] - b[2])
            dy = max(b[1] - a[3], a[1] - b[3])
            gaps.append(max(dx, dy))
    report(min(gaps) >= CHANNEL_MIN, "60 um between neighbouring macros", f"least {min(gaps):.2f} um")
    return found


def check_keepouts(design, masters, found, clock_pin):
    macro_boxes = [v[2] for v in found.values()]
    inside = []
    registers_out = []
    for name, component in design["components"].items():
        master = masters.get(component["master"])
        if not master or master["class"] == "BLOCK" or not component["placed"]:
            continue
        box = box_of(component, master)
        for m in macro_boxes:
            if box[0] < m[2] + HALO - 0.01 and box[2] > m[0] - HALO + 0.01 and \
               box[1] < m[3] + HALO - 0.01 and box[3] > m[1] - HALO + 0.01:
                inside.append(name)
                break
        if re.search(r"__(s?df|sedf|edf|dl[xr])", component["master"]) and clock_pin:
            cx, cy = (box[0] + box[2]) / 2, (box[1] + box[3]) / 2
            if abs(cx - clock_pin[0]) + abs(cy - clock_pin[1]) > CLOCK_RADIUS:
                registers_out.append(name)
    report(not inside, f"no cell inside a {HALO:g} um macro halo", f"{len(inside)} inside, such as {inside[:2]}" if inside else "")
    if clock_pin is None:
        report(False, "registers within 3.5 mm of clk_core", "clk_core pin is not placed")
        report(False, "macro clock pins within 3.5 mm of clk_core", "clk_core pin is not placed")
        return
    report(not registers_out, "registers within 3.5 mm of clk_core (x plus y)",
           f"{len(registers_out)} beyond, such as {registers_out[:2]}" if registers_out else "")

    farthest = (0.0, "")
    missing = []
    for bank, (name, component, box) in found.items():
        master = masters[component["master"]]
        for pin in ("clk0", "clk1"):
            rect = master["pins"].get(pin, {}).get("rect")
            if not rect:
                missing.append(f"{bank}/{pin}")
                continue
            x, y = (rect[0] + rect[2]) / 2, (rect[1] + rect[3]) / 2
            if component["orient"] in ("S", "FN"):
                x = master["width"] - x
            if component["orient"] in ("S", "FS"):
                y = master["height"] - y
            reach = abs(box[0] + x - clock_pin[0]) + abs(box[1] + y - clock_pin[1])
            farthest = max(farthest, (reach, f"{bank}/{pin}"))
    report(not missing and farthest[0] <= CLOCK_RADIUS, "macro clock pins within 3.5 mm of clk_core (x plus y)",
           f"no clock pin in the LEF for {missing[:2]}" if missing else f"farthest {farthest[1]} at {farthest[0]:.0f} um")
    east = [b for b in design["blockages"] if b[0] > max(m[2] for m in macro_boxes)]
    report(bool(east), "east-end placement blockage", f"{len(east)} pieces")


def check_spares(design, masters, settings, synthesized):
    pattern = settings.get("SPARE_INSTANCES")
    radius = float(settings.get("SPARE_RADIUS", "nan"))
    if not pattern or radius != radius:
        report(False, "spare groups", "SPARE_INSTANCES or SPARE_RADIUS missing from the flow settings")
        return
    groups = {}
    unfixed = []
    blocked = []
    cells = []
    for name, component in design["components"].items():
        master = masters.get(component["master"])
        if not master or master["class"] == "BLOCK" or not component["placed"]:
            continue
        box = box_of(component, master)
        if fnmatch.fnmatchcase(name, pattern):
            groups.setdefault(name.split(".u_group.")[0], []).append(box)
            if component["status"] not in ("FIXED", "FIRM"):
                unfixed.append(name)
            if any(box[0] < b[2] and box[2] > b[0] and box[1] < b[3] and box[3] > b[1] for b in design["blockages"]):
                blocked.append(name)
        elif not re.search(r"__(fill|tap|decap|diode)", component["master"]):
            cx, cy = (box[0] + box[2]) / 2, (box[1] + box[3]) / 2
            if not any(b[0] <= cx <= b[2] and b[1] <= cy <= b[3] for b in design["blockages"]):
                cells.append((name, cx, cy, name.replace("\\", "") in synthesized))
    count = sum(len(boxes) for boxes in groups.values())
    report(bool(groups) and not unfixed, f"spare cells ({pattern}) fixed",
           f"{len(unfixed)} not fixed, such as {unfixed[:2]}" if unfixed else f"{count} cells in {len(groups)} groups")
    report(bool(groups) and not blocked, "no spare cell under a placement blockage",
           f"{len(blocked)} under one, such as {blocked[:2]}" if blocked else "")
    centres = [(sum((b[0] + b[2]) / 2 for b in boxes) / len(boxes), sum((b[1] + b[3]) / 2 for b in boxes) / len(boxes))
               for boxes in groups.values()]
    # the radius holds for the cells of the synthesized netlist; buffers that the flow adds later follow
    # their wires, and the farthest of them is printed
    farthest = {True: (0.0, ""), False: (0.0, "")}
    for name, x, y, from_netlist in cells:
        gap = min(((x - gx) ** 2 + (y - gy) ** 2) ** 0.5 for gx, gy in centres) if centres else float("inf")
        if gap > farthest[from_netlist][0]:
            farthest[from_netlist] = (gap, name)
    report(bool(centres) and bool(synthesized) and farthest[True][0] <= radius,
           f"every synthesized cell outside the blockages within {radius:g} um of a spare group",
           f"farthest {farthest[True][1]} at {farthest[True][0]:.1f} um")
    print(f"NOTE  farthest cell added by the flow {farthest[False][1]} at {farthest[False][0]:.1f} um from a spare group")


def check_pins(design, edges, settings, found):
    die = design["die"]
    spectrum = [found[f"u_spec_bank{i}"][2] for i in range(4) if f"u_spec_bank{i}" in found]
    wrong = []
    unplaced = []
    layers = {"north": settings.get("IO_PLACER_V"), "south": settings.get("IO_PLACER_V"),
              "east": settings.get("IO_PLACER_H"), "west": settings.get("IO_PLACER_H")}
    for name, pin in design["pins"].items():
        base = re.sub(r"\[\d+\]$", "", name)
        expected = edges.get(base)
        if expected is None:
            wrong.append(f"{name} (not in the port table)")
            continue
        if pin["x"] is None:
            unplaced.append(name)
            continue
        distance = {"west": pin["x"] - die[0], "east": die[2] - pin["x"], "south": pin["y"] - die[1], "north": die[3] - pin["y"]}
        side = min(distance, key=distance.get)
        if side != expected:
            wrong.append(f"{name} on {side}, not {expected}")
        elif pin["layer"] != layers[side]:
            wrong.append(f"{name} on {pin['layer']}, not {layers[side]}")
        elif side in ("north", "south") and spectrum and not (min(b[0] for b in spectrum) <= pin["x"] <= max(b[2] for b in spectrum)):
            wrong.append(f"{name} outside the spectrum strips' span")
    missing = [p for p in edges if not any(re.sub(r"\[\d+\]$", "", n) == p for n in design["pins"])]
    report(not wrong and not unplaced and not missing, "pins on their edges and layers",
           f"{len(design['pins'])} pins" if not (wrong or unplaced or missing)
           else "; ".join((wrong + [f'{u} unplaced' for u in unplaced] + [f'{m} missing' for m in missing])[:4]))


def read_pin_table(path, units):
    """Committed pins as doubled centres and sizes in database units, so that half units stay exact."""
    with open(path, newline="") as table:
        rows = list(csv.DictReader(line for line in table if not line.startswith("#")))
    pins = {}
    for row in rows:
        try:
            centre = [round(2 * units * float(row[k])) for k in ("x", "y")]
            size = [round(2 * units * float(row[k])) for k in ("width", "height")]
        except (KeyError, TypeError, ValueError):
            return None
        pins[row["port"]] = {"layer": row["layer"], "centre": centre, "size": size}
    return pins


def check_pin_positions(design, path):
    units = design["units"]
    table = read_pin_table(path, units)
    if not table:
        report(False, "pins at their committed positions", f"no pin table read from {path}")
        return

    def microns(doubled):
        return f"({doubled[0] / (2 * units):.4f}, {doubled[1] / (2 * units):.4f})"

    wrong = []
    for name, pin in sorted(design["pins"].items()):
        committed = table.get(name)
        if committed is None:
            wrong.append(f"{name} has no committed position")
            continue
        box = pin["box"]
        if box is None:
            wrong.append(f"{name} is not one shape in orientation N")
            continue
        centre = [box[0] + box[2], box[1] + box[3]]
        size = [2 * (box[2] - box[0]), 2 * (box[3] - box[1])]
        if pin["layer"] != committed["layer"] or centre != committed["centre"]:
            wrong.append(f"{name} on {pin['layer']} at {microns(centre)}, committed on {committed['layer']} "
                         f"at {microns(committed['centre'])}")
        elif size != committed["size"]:
            wrong.append(f"{name} is {size[0] / (2 * units):g} by {size[1] / (2 * units):g} um, committed "
                         f"{committed['size'][0] / (2 * units):g} by {committed['size'][1] / (2 * units):g} um")
    missing = [p for p in table if p not in design["pins"]]
    report(not wrong and not missing, "pins at their committed positions",
           f"{len(table)} pins to the database unit" if not (wrong or missing)
           else "; ".join((wrong + [f"{m} missing" for m in missing])[:4]))


def check_layers(design, settings):
    top = settings.get("MAX_ROUTING_LAYER")
    report(top == MAX_ROUTING_LAYER, "MAX_ROUTING_LAYER met4 in the flow settings", f"{top}")
    above = [l for l in design["routed_layers"] if l in LAYER_ORDER and LAYER_ORDER.index(l) > LAYER_ORDER.index(MAX_ROUTING_LAYER)]
    high_pins = [n for n, p in design["pins"].items()
                 if p["layer"] in LAYER_ORDER and LAYER_ORDER.index(p["layer"]) > LAYER_ORDER.index(MAX_ROUTING_LAYER)]
    report(not above and not high_pins, "no signal wire or pin above met4", ", ".join(above + high_pins[:3]))


def check_straps(design):
    die = design["die"]
    wrong = []
    for strap in design["straps"]:
        x0, y0, x1, y1 = strap["box"]
        centre = STRAP_CENTRES.get(strap["net"])
        phase = None if centre is None else (y0 - die[1] - centre) % STRAP_PITCH
        on_pitch = phase is not None and min(phase, STRAP_PITCH - phase) < 0.01
        across = y0 == y1 and x0 <= die[0] + 0.01 and x1 >= die[2] - 0.01
        if not on_pitch or not across:
            wrong.append(f"{strap['net']} at y {y0:.2f} from x {x0:.2f} to {x1:.2f}")
    nets = {strap["net"] for strap in design["straps"]}
    report(nets == set(STRAP_CENTRES), "met5 straps of VDD and VSS", ", ".join(sorted(nets)))
    report(not wrong, f"every met5 strap across the die on the chip grid's {STRAP_PITCH:g} um pitch",
           f"{len(design['straps'])} straps" + (", off: " + "; ".join(wrong[:4]) if wrong else ""))


class Netlist:
    def __init__(self, design, masters):
        self.design = design
        self.masters = masters
        self.pin_net = {}
        self.loads = defaultdict(list)
        self.driver = {}
        for net, terms in design["nets"].items():
            for component, pin in terms:
                self.pin_net[(component, pin)] = net
                if component == "PIN":
                    if design["pins"].get(pin, {}).get("direction") == "OUTPUT":
                        self.loads[net].append((component, pin))
                    else:
                        self.driver[net] = (component, pin)
                elif self.is_output(component, pin):
                    self.driver[net] = (component, pin)
                else:
                    self.loads[net].append((component, pin))

    def master(self, component):
        return self.design["components"][component]["master"]

    def is_output(self, component, pin):
        lef = self.masters.get(self.master(component), {}).get("pins", {}).get(pin)
        if lef:
            return lef["direction"] == "OUTPUT"
        return pin in OUTPUT_PINS

    def kind(self, component):
        return re.sub(r"^sky130_fd_sc_hd__", "", self.master(component))

    def is_buffer(self, component):
        return re.match(r"(clk)?(buf|bufbuf|dlybuf\w*|dlygate\w*|dlymetal\w*)_\d+$", self.kind(component)) is not None

    def is_inverter(self, component):
        return re.match(r"((clk)?inv(lp)?|bufinv)_\d+$", self.kind(component)) is not None

    def clock_root(self, net):
        inverted = False
        for _ in range(64):
            driver = self.driver.get(net)
            if driver is None:
                return None, inverted
            component, pin = driver
            if component == "PIN":
                return pin, inverted
            kind = self.kind(component)
            if self.is_buffer(component):
                net = self.pin_net.get((component, "A"))
            elif self.is_inverter(component):
                net = self.pin_net.get((component, "A"))
                inverted = not inverted
            elif re.match(r"s?dlclkp_\d+$", kind):
                net = self.pin_net.get((component, "CLK"))
            else:
                return component, inverted
        return None, inverted

    def control_source(self, net):
        # repair can put inverter pairs on scan_mode, so its polarity is counted along the way
        inverted = False
        for _ in range(32):
            driver = self.driver.get(net)
            if driver is None or driver[0] == "PIN":
                return driver, inverted
            if self.is_inverter(driver[0]):
                inverted = not inverted
            elif not self.is_buffer(driver[0]):
                return driver, inverted
            net = self.pin_net.get((driver[0], "A"))
        return None, inverted

    def data_source(self, net):
        for _ in range(16):
            driver = self.driver.get(net)
            if driver is None or driver[0] == "PIN":
                return driver
            if not self.is_buffer(driver[0]):
                return driver
            net = self.pin_net.get((driver[0], "A"))
        return None


def check_chains(design, masters, spare_pattern):
    netlist = Netlist(design, masters)
    flops = [n for n, c in design["components"].items() if re.search(r"__s?e?df\w+_\d+$", c["master"])]
    spare = [n for n in flops if spare_pattern and fnmatch.fnmatchcase(n, spare_pattern)]
    plain = [n for n in flops if not re.search(r"__s(e)?df", design["components"][n]["master"]) and n not in spare]
    scan = [n for n in flops if n not in plain and n not in spare]
    report(not plain, "every flop is a scan flop, the spare flops aside",
           f"{len(plain)} plain, such as {plain[:2]}" if plain else f"{len(scan)} scan flops, {len(spare)} spare flops")
    spare_scan = [n for n in spare if re.search(r"__s(e)?df", design["components"][n]["master"])]
    report(not spare_scan, f"spare flops ({spare_pattern}) are plain flops off the chains",
           f"{len(spare_scan)} scan flops, such as {spare_scan[:2]}" if spare_scan else f"{len(spare)} spare flops")

    domain = {}
    for name in scan:
        clock_pin = "CLK" if (name, "CLK") in netlist.pin_net else "CLK_N"
        root, inverted = netlist.clock_root(netlist.pin_net.get((name, clock_pin)))
        domain[name] = (root, inverted ^ (clock_pin == "CLK_N"))

    first_stage = set()
    for name in scan:
        source = netlist.data_source(netlist.pin_net.get((name, "D")))
        if source is None or source[0] == "PIN":
            continue
        if "conb" in netlist.master(source[0]) or (source[0] in domain and domain[source[0]] != domain[name]):
            first_stage.add(name)

    seen = set()
    lengths = []
    lockup_errors = []
    ends = []
    for chain in range(CHAINS):
        port = f"scan_in[{chain}]"
        net = design["pins"].get(port, {}).get("net")
        sequence = []
        ended = False
        broken = ""
        for _ in range(len(scan) + 1000):
            targets = []
            queue = deque([net])
            visited = set()
            while queue:
                current = queue.popleft()
                if current in visited or current is None:
                    continue
                visited.add(current)
                for component, pin in netlist.loads.get(current, []):
                    if component == "PIN" and pin == f"scan_out[{chain}]":
                        targets.append(("end", None))
                    elif component != "PIN" and pin == "SCD":
                        targets.append(("flop", component))
                    elif component != "PIN" and pin == "D" and re.search(r"__dlx", netlist.master(component)):
                        targets.append(("lockup", component))
                    elif component != "PIN" and netlist.is_buffer(component):
                        queue.append(netlist.pin_net.get((component, "X")))
                    elif component != "PIN" and netlist.is_inverter(component):
                        queue.append(netlist.pin_net.get((component, "Y")))
                    elif (component != "PIN" and pin == "A" and re.search(r"__and2_\d+$", netlist.master(component))
                          and netlist.control_source(netlist.pin_net.get((component, "B"))) == (("PIN", "scan_mode"), False)):
                        queue.append(netlist.pin_net.get((component, "X")))
            if len(targets) != 1:
                broken = f"{len(targets)} successors after {sequence[-1] if sequence else port}"
                break
            kind, component = targets[0]
            if kind == "end":
                ended = True
                break
            sequence.append(component)
            net = netlist.pin_net.get((component, "Q"))
        flops_in_chain = [c for c in sequence if c in domain]
        lengths.append(len(flops_in_chain))
        points = [(design["components"][c]["x"], design["components"][c]["y"]) for c in sequence]
        hops = sum(abs(a[0] - b[0]) + abs(a[1] - b[1]) for a, b in zip(points, points[1:]))
        seen.update(flops_in_chain)
        if not ended:
            report(False, f"chain {chain} from scan_in to scan_out", broken or "does not end")
            continue
        for i in range(1, len(sequence)):
            a, b = sequence[i - 1], sequence[i]
            if a in domain and b in domain and domain[a][0] != domain[b][0] and domain[a][1] == domain[b][1]:
                lockup_errors.append(f"chain {chain}: {a} to {b}")
        ends.append(flops_in_chain[-1] if flops_in_chain else None)
        report(True, f"chain {chain} from scan_in to scan_out",
               f"{len(flops_in_chain)} flops, {len(sequence) - len(flops_in_chain)} lockup latches, "
               f"{hops / 1000:.1f} mm between cells")
    report(seen == set(scan), "every scan flop on exactly one chain", f"{len(set(scan) - seen)} left off" if seen != set(scan) else "")
    if lengths:
        report(max(lengths) - min(lengths) <= 1, "chains balanced", f"{min(lengths)} to {max(lengths)} flops")
    report(not lockup_errors, "lockup latch at every change of clock tree", "; ".join(lockup_errors[:2]))
    bad_ends = [e for e in ends if e in first_stage]
    report(not bad_ends, "no chain ends on a synchronizer's first stage",
           f"{len(first_stage)} first stages found" if not bad_ends else ", ".join(bad_ends))

    net = design["pins"].get("scan_en", {}).get("net")
    reached = 0
    widest = 0
    queue = deque([net])
    visited = set()
    while queue:
        current = queue.popleft()
        if current in visited or current is None:
            continue
        visited.add(current)
        loads = netlist.loads.get(current, [])
        widest = max(widest, len(loads))
        for component, pin in loads:
            if component != "PIN" and pin == "SCE":
                reached += 1
            elif component != "PIN" and (netlist.is_buffer(component) or netlist.is_inverter(component)):
                queue.append(netlist.pin_net.get((component, "X")) or netlist.pin_net.get((component, "Y")))
    expected = sum(1 for (c, p) in netlist.pin_net if p == "SCE")
    report(reached == expected and widest <= SCAN_EN_FANOUT_MAX, "scan_en reaches every SCE pin through a buffer tree",
           f"{reached} of {expected} SCE pins, widest net {widest} loads")


def netlist_area(path, areas):
    text = Path(path).read_text()
    total = 0.0
    for master in re.findall(r"^\s*(sky130_fd_sc_hd__\w+)\s+\S+\s*\(", text, re.M):
        total += areas.get(master, 0.0)
    return total


def netlist_names(path):
    return {name.lstrip("\\") for name in re.findall(r"^\s*sky130_fd_sc_hd__\w+\s+(\S+)\s*\(", Path(path).read_text(), re.M)}


def read_areas(paths):
    areas = {}
    for path in paths:
        for match in re.finditer(r'cell\s*\(\s*"?(\w+)"?\s*\)\s*\{.*?\barea\s*:\s*([\d.]+)', Path(path).read_text(), re.S):
            areas.setdefault(match.group(1), float(match.group(2)))
    return areas


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("def_file", type=Path)
    parser.add_argument("--lef", nargs="+", required=True, type=Path)
    parser.add_argument("--liberty", nargs="+", required=True, type=Path)
    parser.add_argument("--config", required=True, type=Path)
    parser.add_argument("--interface", required=True, type=Path)
    parser.add_argument("--pins", required=True, type=Path)
    parser.add_argument("--netlist", type=Path)
    parser.add_argument("--stage", choices=["floorplan", "place"], default="place")
    args = parser.parse_args()

    for path in [args.def_file, args.config, args.interface, args.pins, *args.lef, *args.liberty] + ([args.netlist] if args.netlist else []):
        if not path.is_file():
            print(f"FAIL  input {path} is missing")
            return 1

    design = read_def(args.def_file)
    masters = read_lef(args.lef)
    settings = read_config(args.config)
    edges = read_port_edges(args.interface)
    areas = read_areas(args.liberty)
    unknown = {c["master"] for c in design["components"].values()} - set(masters)
    report(not unknown, "every master has a LEF", ", ".join(sorted(unknown)[:3]))

    start_area = netlist_area(args.netlist, areas) if args.netlist else None
    core, core_area, macro_area = check_outline(design, masters, start_area)
    found = check_macros(design, masters, core)
    clock = design["pins"].get("clk_core")
    clock_pin = (clock["x"], clock["y"]) if clock and clock["x"] is not None else None
    check_keepouts(design, masters, found, clock_pin)
    check_layers(design, settings)
    check_straps(design)
    if args.stage == "place":
        check_placed_utilization(design, masters, core_area, macro_area, areas)
        check_pins(design, edges, settings, found)
        check_pin_positions(design, args.pins)
        check_chains(design, masters, settings.get("SPARE_INSTANCES"))
        check_spares(design, masters, settings, netlist_names(args.netlist) if args.netlist else set())
    else:
        print("NOTE  pins, chains and placed utilization are judged on the placed DEF only")

    print(f"{'FAILED' if failures else 'PASSED'}: {len(failures)} of the items above failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
