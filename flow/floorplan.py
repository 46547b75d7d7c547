#!/usr/bin/env python3
"""Writes the tangier_oca floorplan (die, core, macros, blockages and pins) from the synthesized netlist."""

import argparse
import csv
import json
import math
import re
import sys
from pathlib import Path

SITE_WIDTH = 0.46
ROW_HEIGHT = 2.72
GRID = 0.005

UTILIZATION = 0.45
SPARE_PREFIX = "g_spare["
# the outline is frozen with the netlist of release 1.5 (7a4618a33e64), whose cells it was sized for, so that
# later netlists keep the die, the pins and the straps
OUTLINE_CELL_AREA = 492366.0
ASPECT = 3.0
MIN_MARGIN = 15.0
CHANNEL = 60.0
SPECTRUM_WEST_CHANNEL = 220.0
SPECTRUM_MIDDLE_CHANNEL = 220.0
ROW_SPREAD = 20.0
HALO = 10.0
SOFT_CHANNEL_MAX = 100.0
TWIDDLE_SOUTH_GAP = 76.0

# the router's tiles are 6.9 um, and sram top edges go 0.8 um above a tile line
SRAM_PITCH = 6.9
SRAM_TOP_OFFSET = 0.8
SRAM_TOP_TOLERANCE = 0.25

CLOCK_RADIUS = 3490.0
CLOCK_MARGIN = 80.0
STAIR_HEIGHT = 40.8

PIN_LAYERS = {"north": "met2", "south": "met2", "east": "met3", "west": "met3"}
DATABASE_UNITS = 1000

BANKS = {
    "u_ref_bank0": "north",
    "u_ref_bank1": "north",
    "u_fb_bank0": "south",
    "u_fb_bank1": "south",
    "u_twiddle_bank": "west band, second column",
    "u_spec_bank0": "spectrum",
    "u_spec_bank1": "spectrum",
    "u_spec_bank2": "spectrum",
    "u_spec_bank3": "spectrum",
}

NORTH_PORTS = ("ref_", "clk_tx")
SOUTH_PORTS = ("fb_", "clk_orx")
EAST_PORTS = ("m_axis_",)


def snap(value, step=GRID, mode="nearest"):
    units = value / step
    if mode == "up":
        units = math.ceil(units - 1e-9)
    elif mode == "down":
        units = math.floor(units + 1e-9)
    else:
        units = round(units)
    return round(units * step, 3)


def residue(value):
    return (value - SRAM_TOP_OFFSET) % SRAM_PITCH


def top_error(value):
    r = residue(value)
    return min(r, SRAM_PITCH - r)


def read_liberty_areas(paths):
    areas = {}
    for path in paths:
        text = Path(path).read_text()
        for match in re.finditer(r'cell\s*\(\s*"?([\w$]+)"?\s*\)\s*\{(.*?)\barea\s*:\s*([\d.]+)', text, re.S):
            areas.setdefault(match.group(1), float(match.group(3)))
    return areas


def read_macro_lefs(paths):
    macros = {}
    for path in paths:
        text = Path(path).read_text()
        for match in re.finditer(r"MACRO\s+(\S+)(.*?)END\s+\1", text, re.S):
            body = match.group(2)
            if not re.search(r"CLASS\s+BLOCK", body):
                continue
            width, height = map(float, re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body).groups())
            macros[match.group(1)] = {"width": width, "height": height}
    return macros


def read_netlist(path, top):
    text = Path(path).read_text()
    module = re.search(r"\bmodule\s+%s\b(.*?)\bendmodule" % re.escape(top), text, re.S)
    if not module:
        sys.exit(f"floorplan: module {top} not found in {path}")
    body = module.group(1)
    ports = []
    for direction, width, names in re.findall(r"^\s*(input|output|inout)\s*(\[\s*\d+\s*:\s*\d+\s*\])?\s*([^;]+);", body, re.M):
        bits = None
        if width:
            msb, lsb = map(int, re.findall(r"\d+", width))
            bits = range(min(msb, lsb), max(msb, lsb) + 1)
        for name in (n.strip() for n in names.split(",")):
            if bits is None:
                ports.append(name)
            else:
                ports.extend(f"{name}[{b}]" for b in bits)
    cells = re.findall(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$\[\].]*)\s*\(", body, re.M)
    return ports, cells


def choose_core(total_area, sram_height, least_margin):
    """Row-aligned core bottom and height that put the flush SRAMs' top edges on the SRAM grid."""
    target_height = math.sqrt(total_area / ASPECT)
    first_row = math.ceil(least_margin / ROW_HEIGHT - 1e-9)
    base_rows = round(target_height / ROW_HEIGHT)
    candidates = []
    for row0 in range(first_row, first_row + 8):
        y0 = round(row0 * ROW_HEIGHT, 3)
        if top_error(y0 + sram_height) > SRAM_TOP_TOLERANCE:
            continue
        for rows in range(base_rows - 40, base_rows + 40):
            height = round(rows * ROW_HEIGHT, 3)
            if top_error(y0 + height) > SRAM_TOP_TOLERANCE:
                continue
            candidates.append((abs(height - target_height) + y0 - least_margin, y0, height))
    if not candidates:
        sys.exit("floorplan: no core height puts both SRAM edges on the 6.9 um grid")
    _, y0, height = min(candidates)
    width = snap(total_area / height, SITE_WIDTH, "up")
    return y0, height, width


def place_on_grid(bottom, height):
    """Moves a macro to the nearest position whose top edge sits on the SRAM grid."""
    shift = residue(bottom + height)
    if shift > SRAM_PITCH / 2:
        shift -= SRAM_PITCH
    return snap(bottom - shift)


def read_pin_table(path):
    with open(path, newline="") as table:
        rows = list(csv.DictReader(line for line in table if not line.startswith("#")))
    pins = {}
    for row in rows:
        if row["port"] in pins:
            sys.exit(f"floorplan: {row['port']} appears twice in {path}")
        try:
            centre = [float(row["x"]), float(row["y"])]
            size = [float(row["width"]), float(row["height"])]
        except (TypeError, ValueError):
            sys.exit(f"floorplan: no position for {row['port']} in {path}")
        pins[row["port"]] = {"edge": row["edge"], "layer": row["layer"], "centre": centre, "size": size}
    return pins


def pin_box(pin):
    """Box of a pin in database units; its sides must fall on the database grid."""
    box = []
    for sign in (-1, 1):
        for axis in (0, 1):
            doubled = round(2 * DATABASE_UNITS * pin["centre"][axis]) + sign * round(DATABASE_UNITS * pin["size"][axis])
            if doubled % 2:
                return None
            box.append(doubled // 2)
    return box


def check_pins(ports, table, die):
    """Committed position of every port, on the edge and layer that the port's name gives."""
    missing = [p for p in ports if p not in table]
    extra = [p for p in table if p not in ports]
    if missing or extra:
        sys.exit("floorplan: the pin table does not match the netlist's ports: "
                 + ", ".join([f"{p} missing" for p in missing[:4]] + [f"{p} not a port" for p in extra[:4]]))

    edge_x0, edge_y0, edge_x1, edge_y1 = (round(v * DATABASE_UNITS) for v in die)
    sides = {side: [] for side in PIN_LAYERS}
    for port in ports:
        if port.startswith(NORTH_PORTS):
            side = "north"
        elif port.startswith(SOUTH_PORTS):
            side = "south"
        elif port.startswith(EAST_PORTS):
            side = "east"
        else:
            side = "west"
        pin = table[port]
        box = pin_box(pin)
        if pin["edge"] != side or pin["layer"] != PIN_LAYERS[side]:
            sys.exit(f"floorplan: {port} is committed to the {pin['edge']} edge on {pin['layer']}, "
                     f"not the {side} edge on {PIN_LAYERS[side]}")
        if box is None:
            sys.exit(f"floorplan: {port} has a side off the {1000 / DATABASE_UNITS:g} nm database grid")
        inside = box[0] >= edge_x0 and box[1] >= edge_y0 and box[2] <= edge_x1 and box[3] <= edge_y1
        touching = {"north": box[3] == edge_y1, "south": box[1] == edge_y0,
                    "east": box[2] == edge_x1, "west": box[0] == edge_x0}[side]
        if not inside or not touching:
            sys.exit(f"floorplan: {port} does not sit on the die's {side} edge")
        sides[side].append({"port": port, "layer": pin["layer"], "centre": pin["centre"], "size": pin["size"], "box": box})
    for side, pins in sides.items():
        pins.sort(key=lambda p: p["centre"][0 if side in ("north", "south") else 1])
    return sides


def build(args):
    areas = read_liberty_areas(args.liberty)
    lefs = read_macro_lefs(args.macro_lef)
    ports, cells = read_netlist(args.netlist, args.top)

    cell_area = 0.0
    spare_area = 0.0
    macro_area = 0.0
    missing = set()
    macros = {}
    for master, name in cells:
        name = name.lstrip("\\")
        if name.startswith(SPARE_PREFIX) and master in areas:
            spare_area += areas[master]
        elif master in lefs:
            macro_area += lefs[master]["width"] * lefs[master]["height"]
            macros[name] = master
        elif master in areas:
            cell_area += areas[master]
        else:
            missing.add(master)
    if missing:
        sys.exit("floorplan: no area for " + ", ".join(sorted(missing)))

    roles = {}
    for bank in BANKS:
        found = [n for n in macros if re.fullmatch(re.escape(bank) + r"[./]u_sram", n)]
        if len(found) != 1:
            sys.exit(f"floorplan: expected one macro {bank}.u_sram, found {found}")
        roles[bank] = found[0]
    if len(macros) != len(BANKS):
        sys.exit(f"floorplan: {len(macros)} macros in the netlist, {len(BANKS)} expected")

    size = {bank: lefs[macros[roles[bank]]] for bank in BANKS}
    bank_w = size["u_ref_bank0"]["width"]
    bank_h = size["u_ref_bank0"]["height"]

    total = (OUTLINE_CELL_AREA + macro_area) / UTILIZATION
    y0, height, width = choose_core(total, bank_h, MIN_MARGIN)
    x0 = snap(MIN_MARGIN, SITE_WIDTH, "up")
    x1 = snap(x0 + width, SITE_WIDTH)
    y1 = round(y0 + height, 3)
    die_w = snap(x1 + MIN_MARGIN, SITE_WIDTH, "up")
    die_h = snap(y1 + MIN_MARGIN, SITE_WIDTH, "up")

    channel = snap(CHANNEL, SITE_WIDTH, "up")
    column1 = snap(x0 + bank_w + channel, SITE_WIDTH)
    capture_right = column1 + bank_w
    # wide channels west of and inside the spectrum block, because the vertical traffic between
    # the outer strips, the middle strip and the west band overflowed channels of 60 um, and of
    # 120 and 100 um, and the clock branches to the north strip detoured round the congestion
    spec0 = snap(capture_right + SPECTRUM_WEST_CHANNEL, SITE_WIDTH, "up")
    spec1 = snap(spec0 + bank_w + SPECTRUM_MIDDLE_CHANNEL, SITE_WIDTH, "up")

    # the middle strip carries the west band's traffic to the datapath, so the rows move apart
    strip = (height - 2 * bank_h) / 3
    spec_low = place_on_grid(y0 + strip - ROW_SPREAD, bank_h)
    spec_high = place_on_grid(y1 - strip - bank_h + ROW_SPREAD, bank_h)
    middle = spec_high - (spec_low + bank_h)

    tw = size["u_twiddle_bank"]
    band_low = y0 + bank_h
    band_high = y1 - bank_h
    # twiddle bank under the middle of the second capture column, clear of the channel
    # between the capture columns and of the middle strip's mouth; it is mirrored so that its
    # port 0 faces the wider gap above it, because the gap below already carries u_fb_bank1's
    # port 0 and overflowed with both, and it stands low in the band to widen that upper gap
    tw_y = place_on_grid(band_low + TWIDDLE_SOUTH_GAP, tw["height"])
    tw_x = snap(column1 + (bank_w - tw["width"]) / 2, SITE_WIDTH)

    placement = {
        "u_ref_bank0": (x0, y1 - bank_h, "MY"),
        "u_ref_bank1": (column1, y1 - bank_h, "R0"),
        "u_fb_bank0": (x0, y0, "R180"),
        "u_fb_bank1": (column1, y0, "MX"),
        "u_twiddle_bank": (tw_x, tw_y, "MX"),
        "u_spec_bank0": (spec0, spec_low, "R0"),
        "u_spec_bank1": (spec0, spec_high, "R0"),
        "u_spec_bank2": (spec1, spec_low, "R0"),
        # mirrored, so that clk1 stands at the west end inside the clk_core radius
        "u_spec_bank3": (spec1, spec_high, "MY"),
    }

    boxes = {}
    for bank, (x, y, _) in placement.items():
        boxes[bank] = [round(x, 3), round(y, 3), round(x + size[bank]["width"], 3), round(y + size[bank]["height"], 3)]

    soft = []
    names = list(boxes)
    for i, a in enumerate(names):
        for b in names[i + 1:]:
            left, right = sorted((boxes[a], boxes[b]))
            gap_x = right[0] - left[2]
            overlap_y = (max(left[1], right[1]), min(left[3], right[3]))
            if 0 < gap_x <= SOFT_CHANNEL_MAX and overlap_y[1] > overlap_y[0]:
                soft.append([round(left[2], 3), round(overlap_y[0], 3), round(right[0], 3), round(overlap_y[1], 3)])
            low, high = sorted((boxes[a], boxes[b]), key=lambda box: box[1])
            gap_y = high[1] - low[3]
            overlap_x = (max(low[0], high[0]), min(low[2], high[2]))
            if 0 < gap_y <= SOFT_CHANNEL_MAX and overlap_x[1] > overlap_x[0]:
                soft.append([round(overlap_x[0], 3), round(low[3], 3), round(overlap_x[1], 3), round(high[1], 3)])

    pins = check_pins(ports, read_pin_table(args.pins), [0.0, 0.0, die_w, die_h])

    # the clk_core radius counts from the centre of its pin
    clock_pin = next(tuple(p["centre"]) for side in pins.values() for p in side if p["port"] == "clk_core")
    east = []
    y = y0
    while y < y1 - 1e-6:
        top = min(y + STAIR_HEIGHT, y1)
        reach = max(abs(y - clock_pin[1]), abs(top - clock_pin[1]))
        # a step may start over a macro, so that no register lands east of the macro; the margin
        # covers legalization, which runs after the blockage turns soft and moved a register 65 um into it
        limit = snap(CLOCK_RADIUS - CLOCK_MARGIN - clock_pin[0] - reach, SITE_WIDTH, "down")
        if limit < x1:
            east.append([limit, round(y, 3), x1, round(top, 3)])
        y = top

    return {
        "design": args.top,
        "netlist": str(args.netlist),
        "cell_area_um2": round(cell_area, 1),
        "spare_area_um2": round(spare_area, 1),
        "macro_area_um2": round(macro_area, 1),
        "utilization": UTILIZATION,
        "die": [0.0, 0.0, die_w, die_h],
        "core": [x0, y0, x1, y1],
        "channel_um": channel,
        "halo_um": HALO,
        "strips_um": [round(spec_low - y0, 3), round(middle, 3), round(y1 - spec_high - bank_h, 3)],
        "macros": {bank: {"instance": roles[bank], "master": macros[roles[bank]], "box": boxes[bank],
                          "orient": placement[bank][2], "region": BANKS[bank]} for bank in BANKS},
        "soft_blockages": soft,
        "east_blockages": east,
        "clock_pin": {"name": "clk_core", "location": clock_pin, "radius_um": CLOCK_RADIUS},
        "pin_table": str(args.pins),
        "pins": pins,
    }


def write_tcl(plan, path):
    lines = []
    lines.append("set block [ord::get_db_block]")
    lines.append("")
    lines.append("proc find_bank {block pattern} {")
    lines.append("  set found {}")
    lines.append("  foreach inst [$block getInsts] {")
    lines.append("    if {[[$inst getMaster] getType] eq \"BLOCK\" && [regexp $pattern [$inst getName]]} {")
    lines.append("      lappend found $inst")
    lines.append("    }")
    lines.append("  }")
    lines.append("  if {[llength $found] != 1} {")
    lines.append("    utl::error FLW 901 \"expected one macro matching $pattern, found [llength $found]\"")
    lines.append("  }")
    lines.append("  return [lindex $found 0]")
    lines.append("}")
    lines.append("")
    lines.append("# macros")
    for bank, macro in plan["macros"].items():
        x, y = macro["box"][0], macro["box"][1]
        lines.append(f"set inst [find_bank $block {{^{bank}[./]u_sram$}}]")
        lines.append(f"place_macro -macro_name [$inst getName] -location {{{x} {y}}} -orientation {macro['orient']} -exact")
        lines.append("$inst setPlacementStatus FIRM")
    lines.append("")
    lines.append("# soft blockages in the macro channels")
    for box in plan["soft_blockages"]:
        lines.append(f"[odb::dbBlockage_create $block {' '.join(str(int(round(v * 1000))) for v in box)}] setSoft")
    lines.append("")
    lines.append("# east end, beyond the clk_core radius")
    for box in plan["east_blockages"]:
        lines.append(f"odb::dbBlockage_create $block {' '.join(str(int(round(v * 1000))) for v in box)}")
    lines.append("")
    lines.append("# clk_core entry, fixed because the east-end radius counts from it")
    clock = next(p for side in plan["pins"].values() for p in side if p["port"] == plan["clock_pin"]["name"])
    lines.append(f"place_pin -pin_name {clock['port']} -layer {clock['layer']} -location {{{tcl_numbers(clock['centre'])}}}"
                 f" -pin_size {{{tcl_numbers(clock['size'])}}}")
    Path(path).write_text("\n".join(lines) + "\n")


def tcl_numbers(values):
    return " ".join(f"{v:g}" for v in values)


def write_pins(plan, path):
    lines = []
    lines.append("set block [ord::get_db_block]")
    lines.append("")
    lines.append("# place_pin makes the 0.485 um met2 pins 0.49 um long, so every pin is drawn as its")
    lines.append("# committed box and fixed, which also keeps the pin placer off it")
    lines.append("proc fix_pin {block name layer xmin ymin xmax ymax} {")
    lines.append("  set bterm [$block findBTerm $name]")
    lines.append("  set tech_layer [[$block getTech] findLayer $layer]")
    lines.append("  if {$bterm eq \"NULL\" || $tech_layer eq \"NULL\"} {")
    lines.append("    utl::error FLW 902 \"no port $name or no layer $layer for its committed pin\"")
    lines.append("  }")
    lines.append("  foreach bpin [$bterm getBPins] {")
    lines.append("    odb::dbBPin_destroy $bpin")
    lines.append("  }")
    lines.append("  set bpin [odb::dbBPin_create $bterm]")
    lines.append("  odb::dbBox_create $bpin $tech_layer $xmin $ymin $xmax $ymax")
    lines.append("  $bpin setPlacementStatus FIRM")
    lines.append("}")
    for side in ("north", "south", "east", "west"):
        pins = [p for p in plan["pins"][side] if p["port"] != plan["clock_pin"]["name"]]
        if not pins:
            continue
        lines.append("")
        lines.append(f"# {side} edge")
        for pin in pins:
            lines.append(f"fix_pin $block {{{pin['port']}}} {pin['layer']} {' '.join(str(v) for v in pin['box'])}")
    Path(path).write_text("\n".join(lines) + "\n")


def write_make(plan, path):
    die = " ".join(f"{v:g}" for v in plan["die"])
    core = " ".join(f"{v:g}" for v in plan["core"])
    text = (f"export DIE_AREA = {die}\n"
            f"export CORE_AREA = {core}\n"
            f"export MACRO_PLACE_HALO = {plan['halo_um']:g} {plan['halo_um']:g}\n")
    Path(path).write_text(text)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--netlist", required=True, type=Path)
    parser.add_argument("--top", default="tangier_oca")
    parser.add_argument("--liberty", required=True, nargs="+")
    parser.add_argument("--macro-lef", required=True, nargs="+")
    parser.add_argument("--pins", required=True, type=Path)
    parser.add_argument("--out", required=True, type=Path)
    args = parser.parse_args()

    plan = build(args)
    args.out.mkdir(parents=True, exist_ok=True)
    marker = "generated by flow/floorplan.py"
    write_tcl(plan, args.out / "macros.tcl")
    write_pins(plan, args.out / "pins.tcl")
    write_make(plan, args.out / "floorplan.mk")
    plan["generator"] = marker
    (args.out / "floorplan.json").write_text(json.dumps(plan, indent=1) + "\n")
    for name in ("macros.tcl", "pins.tcl", "floorplan.mk"):
        target = args.out / name
        target.write_text(f"# {marker}\n" + target.read_text())

    die, core = plan["die"], plan["core"]
    used = (plan["cell_area_um2"] + plan["macro_area_um2"]) / ((core[2] - core[0]) * (core[3] - core[1]))
    print(f"floorplan: die {die[2]:g} x {die[3]:g} um, core {core[2] - core[0]:.2f} x {core[3] - core[1]:.2f} um, "
          f"cells {plan['cell_area_um2'] / 1e6:.3f} mm2, macros {plan['macro_area_um2'] / 1e6:.3f} mm2, "
          f"spare cells {plan['spare_area_um2'] / 1e6:.3f} mm2, utilization {100 * used:.1f}%, strips {plan['strips_um']}")


if __name__ == "__main__":
    main()
