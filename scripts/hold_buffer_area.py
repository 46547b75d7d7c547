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


def matches(name, patterns):
    return any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns)


def main():
    parser = argparse.ArgumentParser(description="Hold buffer and delay cell area against the standard-cell area")
    parser.add_argument("layout", help="DEF, or a flat Verilog netlist (.v)")
    parser.add_argument("--lef", nargs="+", required=True, help="cell and macro LEF files")
    parser.add_argument("--report", help="file for the report")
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

        hold_name = re.compile(args.hold_instance)
        cell_area = 0.0
        cell_count = 0
        hold_area = defaultdict(float)
        hold_count = defaultdict(int)
        recognized = {}
        for name, master in instances:
            area, kind = macros[master]
            if not kind.startswith("CORE") or kind in EXCLUDED_CLASSES or matches(master, EXCLUDED_MASTERS):
                continue
            cell_area += area
            cell_count += 1
            leaf = name.split("/")[-1]
            delay = [pattern for pattern in HOLD_MASTERS if fnmatch.fnmatchcase(master, pattern)]
            if delay:
                recognized[master] = f"delay cell ({delay[0]})"
            elif matches(master, HOLD_BUFFER_MASTERS) and hold_name.fullmatch(leaf):
                recognized[master] = f"buffer named by hold repair ({args.hold_instance})"
            else:
                continue
            hold_area[master] += area
            hold_count[master] += 1
        if cell_count == 0 or cell_area <= 0:
            raise CheckError(f"{args.layout}: no standard cells")
    except CheckError as error:
        print(f"HOLD AREA FAIL: {error}")
        return 1

    total = sum(hold_area.values())
    percent = 100.0 * total / cell_area
    lines.append(f"Hold buffers and delay cells in {Path(args.layout).name}")
    lines.append("")
    width = max([len(text) for text in recognized.values()] + [13])
    lines.append(f"{'master':40s} {'recognized by':{width}s} {'count':>7s} {'area_um2':>12s}")
    for master in sorted(hold_area):
        lines.append(f"{master:40s} {recognized[master]:{width}s} {hold_count[master]:7d} {hold_area[master]:12.1f}")
    lines.append(f"{'total':40s} {'':{width}s} {sum(hold_count.values()):7d} {total:12.1f}")
    lines.append("")
    lines.append(f"Standard cells (fill, tap and decap excluded): {cell_count} cells, {cell_area:.1f} um2")
    verdict = "PASS" if percent < AREA_BAR_PCT else "FAIL"
    lines.append(f"Hold share: {percent:.2f} % of the standard-cell area (bar {AREA_BAR_PCT:.0f} %)")
    lines.append(f"HOLD AREA {verdict}")
    text = "\n".join(lines)
    print(text)
    if args.report:
        Path(args.report).parent.mkdir(parents=True, exist_ok=True)
        Path(args.report).write_text(text + "\n")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
