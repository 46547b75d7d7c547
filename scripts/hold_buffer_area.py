#!/usr/bin/env python3
import argparse
import fnmatch
import re
import sys
from collections import defaultdict
from pathlib import Path

AREA_BAR_PCT = 8.0

HOLD_MASTERS = ["sky130_fd_sc_hd__dlygate*", "sky130_fd_sc_hd__dlymetal*", "sky130_fd_sc_hd__clkdlybuf*"]
HOLD_BUFFER_MASTERS = ["sky130_fd_sc_hd__buf_*", "sky130_fd_sc_hd__clkbuf_*"]
HOLD_INSTANCE = r"hold\d+"

EXCLUDED_CLASSES = {"CORE SPACER", "CORE WELLTAP"}
EXCLUDED_MASTERS = ["*__fill_*", "*__decap_*", "*__tap_*", "*__tapvpwrvgnd_*", "*__tapvgnd*", "*lpflow_decapkapwr*"]


class CheckError(Exception):
    pass


def read_text(path):
    try:
        return Path(path).read_text()
    except OSError as error:
        raise CheckError(f"cannot read {path}: {error.strerror}")


def read_lef(paths):
    macros = {}
    for path in paths:
        text = read_text(path)
        for match in re.finditer(r"^\s*MACRO\s+(\S+)(.*?)^\s*END\s+\1\b", text, re.S | re.M):
            name, body = match.groups()
            size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", body, re.M)
            kind = re.search(r"^\s*CLASS\s+([A-Z ]+?)\s*;", body, re.M)
            if not size:
                raise CheckError(f"{path}: macro {name} has no SIZE")
            macros[name] = (float(size.group(1)) * float(size.group(2)), kind.group(1) if kind else "")
    if not macros:
        raise CheckError("no MACRO in the LEF files given")
    return macros


def read_def(path):
    text = read_text(path)
    if not re.search(r"^END\s+DESIGN\b", text, re.M):
        raise CheckError(f"{path}: no END DESIGN, the file is cut short")
    section = re.search(r"^COMPONENTS\s+(\d+)\s*;(.*?)^END\s+COMPONENTS", text, re.S | re.M)
    if not section:
        raise CheckError(f"{path}: no COMPONENTS section")
    declared = int(section.group(1))
    instances = re.findall(r"^\s*-\s+(\S+)\s+(\S+)", section.group(2), re.M)
    if len(instances) != declared:
        raise CheckError(f"{path}: COMPONENTS declares {declared} instances, {len(instances)} were read")
    return [(name.replace("\\", ""), master) for name, master in instances]


def read_netlist(path):
    text = read_text(path)
    text = re.sub(r"//.*?$|/\*.*?\*/", "", text, flags=re.S | re.M)
    modules = re.findall(r"^\s*module\s+(\S+)", text, re.M)
    if len(modules) != 1:
        raise CheckError(f"{path}: expected one flat module, found {len(modules)}")
    instances = re.findall(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\(", text, re.M)
    keywords = {"module", "input", "output", "inout", "wire", "assign", "reg", "supply0", "supply1"}
    instances = [(name.lstrip("\\"), master) for master, name in instances if master not in keywords]
    return instances


def read_pad_records(paths):
    pads = set()
    for path in paths:
        for number, line in enumerate(read_text(path).splitlines(), 1):
            name = line.strip()
            if not name:
                continue
            if " " in name:
                raise CheckError(f"{path}:{number}: not an instance name: {name}")
            pads.add(name.replace("\\", ""))
    return pads


def matches(name, patterns):
    return any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns)


def main():
    parser = argparse.ArgumentParser(description="Hold buffer and delay cell area against the standard-cell area")
    parser.add_argument("layout", help="DEF, or a flat Verilog netlist (.v)")
    parser.add_argument("--lef", nargs="+", required=True, help="cell and macro LEF files")
    parser.add_argument("--report", help="file for the report")
    parser.add_argument("--clock-pads", nargs="+", required=True,
                        help="the flow's records of the delay cells that it put into the clock trees")
    parser.add_argument("--hold-instance", default=HOLD_INSTANCE,
                        help="regular expression for the names that hold repair gives its buffers")
    args = parser.parse_args()

    lines = []
    try:
        macros = read_lef(args.lef)
        if args.layout.endswith(".v"):
            instances = read_netlist(args.layout)
        else:
            instances = read_def(args.layout)
        if not instances:
            raise CheckError(f"{args.layout}: no instances")
        unknown = sorted({master for _, master in instances if master not in macros})
        if unknown:
            raise CheckError(f"{len(unknown)} masters are in no LEF given: {' '.join(unknown[:8])}")

        pads = read_pad_records(args.clock_pads)
        hold_name = re.compile(args.hold_instance)
        cell_area = 0.0
        cell_count = 0
        hold_area = defaultdict(float)
        hold_count = defaultdict(int)
        pad_found = 0
        for name, master in instances:
            area, kind = macros[master]
            if not kind.startswith("CORE") or kind in EXCLUDED_CLASSES or matches(master, EXCLUDED_MASTERS):
                continue
            cell_area += area
            cell_count += 1
            leaf = name.split("/")[-1]
            delay = [pattern for pattern in HOLD_MASTERS if fnmatch.fnmatchcase(master, pattern)]
            if name in pads:
                role = "clock pad (flow's record)"
                pad_found += 1
            elif delay:
                role = f"delay cell ({delay[0]})"
            elif matches(master, HOLD_BUFFER_MASTERS) and hold_name.fullmatch(leaf):
                role = f"hold buffer ({args.hold_instance})"
            else:
                continue
            hold_area[(master, role)] += area
            hold_count[(master, role)] += 1
        if cell_count == 0 or cell_area <= 0:
            raise CheckError(f"{args.layout}: no standard cells")
    except CheckError as error:
        print(f"HOLD AREA FAIL: {error}")
        return 1

    total = sum(hold_area.values())
    pad_area = sum(area for (master, role), area in hold_area.items() if role.startswith("clock pad"))
    percent = 100.0 * total / cell_area
    lines.append(f"Hold buffers and delay cells in {Path(args.layout).name}")
    lines.append("")
    width = max([len(role) for _, role in hold_area] + [13])
    lines.append(f"{'master':40s} {'recognized as':{width}s} {'count':>7s} {'area_um2':>12s}")
    for master, role in sorted(hold_area):
        lines.append(f"{master:40s} {role:{width}s} {hold_count[(master, role)]:7d} {hold_area[(master, role)]:12.1f}")
    lines.append(f"{'total':40s} {'':{width}s} {sum(hold_count.values()):7d} {total:12.1f}")
    lines.append("")
    lines.append(f"Standard cells (fill, tap and decap excluded): {cell_count} cells, {cell_area:.1f} um2")
    lines.append(f"Clock pads: {len(pads)} in the flow's records, {pad_found} in the layout")
    lines.append(f"Share without the clock pads: {100.0 * (total - pad_area) / cell_area:.2f} %")
    verdict = "PASS" if percent < AREA_BAR_PCT else "FAIL"
    lines.append(f"Hold share: {percent:.2f} % of the standard-cell area, clock pads included (bar {AREA_BAR_PCT:.0f} %)")
    lines.append(f"HOLD AREA {verdict}")
    text = "\n".join(lines)
    print(text)
    if args.report:
        Path(args.report).parent.mkdir(parents=True, exist_ok=True)
        Path(args.report).write_text(text + "\n")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
