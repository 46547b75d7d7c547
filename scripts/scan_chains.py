#!/usr/bin/env python3
"""Traces the scan chains of a flat gate-level tangier_oca netlist for the shift simulation."""

import argparse
import fnmatch
import re
import sys
from pathlib import Path

CHAINS = 8
CELL_PREFIX = "sky130_fd_sc_hd__"

SCAN_FLOP = re.compile(r"s(e)?df[a-z]+_\d+")
PLAIN_FLOP = re.compile(r"e?df[a-z]+_\d+")
LATCH = re.compile(r"dlx[a-z]+_\d+")
BUFFER = re.compile(r"(clk)?(buf|bufbuf|dlybuf\w*|dlygate\w*|dlymetal\w*|clkdlybuf\w*)_\d+")
INVERTER = re.compile(r"((clk)?inv(lp)?|bufinv)_\d+")
# the and gate in front of each scan_out, which scan_mode opens
SCAN_OUT_GATE = re.compile(r"and2_\d+")
CLOCK_GATE = re.compile(r"s?dlclkp_\d+")
CLOCK_MUX = re.compile(r"mux2_\d+")

# pins that drive their net; every other pin of a cell is taken as a load
OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "HI", "LO", "COUT", "SUM", "dout0", "dout1"}
DEPTH_LIMIT = 256
PROBLEMS_SHOWN = 12

TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/)
  | (?P<attribute>\(\*.*?\*\))
  | (?P<escaped>\\\S+)
  | (?P<number>\d*'[sS]?[bBoOdDhH]\s*[0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<symbol>[()\[\]{};:,.=#])
""", re.S | re.X)
SIMPLE_NAME = re.compile(r"[A-Za-z_][A-Za-z0-9_$]*")
DECLARATIONS = {"input", "output", "inout", "wire", "tri", "supply0", "supply1"}


class ChainError(Exception):
    pass


class Tokens:
    def __init__(self, text, path):
        self.text = text
        self.path = path
        self.stream = self.scan()
        self.ahead = []

    def scan(self):
        position = 0
        for match in TOKEN.finditer(self.text):
            if match.start() != position:
                break
            position = match.end()
            kind = match.lastgroup
            if kind in ("space", "comment", "attribute"):
                continue
            value = match.group()
            if kind == "escaped":
                value = value[1:]
                if SIMPLE_NAME.fullmatch(value):
                    kind = "name"
            yield kind, value, match.start()
        if position != len(self.text):
            self.fail_at(position, "unexpected text")
        while True:
            yield "end", "", len(self.text)

    def fail_at(self, position, message):
        line = self.text.count("\n", 0, position) + 1
        excerpt = self.text[position:position + 40].split("\n")[0]
        raise ChainError(f"{self.path}:{line}: {message} at '{excerpt}'")

    def peek(self):
        if not self.ahead:
            self.ahead.append(next(self.stream))
        return self.ahead[0]

    def take(self):
        item = self.peek()
        self.ahead.pop()
        return item

    def expect(self, value):
        kind, text, position = self.take()
        if text != value or kind not in ("symbol", "name"):
            self.fail_at(position, f"expected '{value}'")
        return text

    def identifier(self):
        kind, text, position = self.take()
        if kind not in ("name", "escaped"):
            self.fail_at(position, "expected a name")
        return text

    def integer(self):
        kind, text, position = self.take()
        if kind != "number" or not text.isdigit():
            self.fail_at(position, "expected a bit index")
        return int(text)

    def here(self):
        return self.peek()[2]


class Netlist:
    def __init__(self, path):
        self.path = path
        self.ports = {}
        self.widths = {}
        self.instances = {}
        self.parent = {}
        self.module = None

    # nets
    def root(self, net):
        while self.parent.get(net, net) != net:
            self.parent[net] = self.parent.get(self.parent[net], self.parent[net])
            net = self.parent[net]
        return net

    def join(self, first, second):
        a, b = self.root(first), self.root(second)
        if a != b:
            self.parent[b] = a

    def declare(self, name, bounds):
        self.widths[name] = bounds

    def bits(self, name, bounds=None):
        if bounds is None:
            bounds = self.widths.get(name)
        if bounds is None:
            return [name]
        high, low = bounds
        step = -1 if high >= low else 1
        return [f"{name}[{i}]" for i in range(high, low + step, step)]

    # parser
    def read(self):
        try:
            text = Path(self.path).read_text()
        except OSError as error:
            raise ChainError(f"cannot read {self.path}: {error.strerror}")
        tokens = Tokens(text, self.path)
        while tokens.peek()[0] != "end":
            kind, value, position = tokens.take()
            if value != "module":
                tokens.fail_at(position, "expected 'module'")
            if self.module is not None:
                tokens.fail_at(position, "a second module; the netlist must be flat")
            self.module = tokens.identifier()
            self.header(tokens)
            self.body(tokens)
        if self.module is None:
            raise ChainError(f"{self.path}: no module")

    def header(self, tokens):
        if tokens.peek()[1] == "#":
            tokens.fail_at(tokens.here(), "parameters on the top module")
        tokens.expect("(")
        while tokens.peek()[1] != ")":
            if tokens.peek()[1] in ("input", "output", "inout"):
                tokens.fail_at(tokens.here(), "port declarations in the header")
            tokens.identifier()
            if tokens.peek()[1] == ",":
                tokens.take()
        tokens.expect(")")
        tokens.expect(";")

    def range_of(self, tokens):
        if tokens.peek()[1] != "[":
            return None
        tokens.take()
        high = tokens.integer()
        tokens.expect(":")
        low = tokens.integer()
        tokens.expect("]")
        return high, low

    def body(self, tokens):
        while True:
            kind, value, position = tokens.peek()
            if kind == "end":
                tokens.fail_at(position, "no endmodule")
            if value == "endmodule":
                tokens.take()
                return
            if kind == "name" and value in DECLARATIONS:
                self.declaration(tokens)
            elif kind == "name" and value == "assign":
                self.assignment(tokens)
            elif kind in ("name", "escaped"):
                self.instance(tokens)
            else:
                tokens.fail_at(position, "unexpected statement")

    def declaration(self, tokens):
        kind = tokens.take()[1]
        if tokens.peek()[1] in ("wire", "logic", "reg"):
            tokens.take()
        if tokens.peek()[1] == "signed":
            tokens.take()
        bounds = self.range_of(tokens)
        while True:
            name = tokens.identifier()
            self.declare(name, bounds)
            if kind in ("input", "output", "inout"):
                for bit in self.bits(name, bounds):
                    self.ports[bit] = kind
            if kind in ("supply0", "supply1"):
                for bit in self.bits(name, bounds):
                    self.join(kind, bit)
            separator = tokens.take()
            if separator[1] == ";":
                return
            if separator[1] != ",":
                tokens.fail_at(separator[2], "expected ',' or ';'")

    def expression(self, tokens):
        """Bits of a connection, most significant first, with a one-bit constant as const:VALUE."""
        kind, value, position = tokens.peek()
        if value == "{":
            tokens.take()
            bits = []
            while True:
                bits += self.expression(tokens)
                separator = tokens.take()
                if separator[1] == "}":
                    return bits
                if separator[1] != ",":
                    tokens.fail_at(separator[2], "expected ',' or '}'")
        if kind == "number":
            tokens.take()
            match = re.fullmatch(r"(\d*)'[sS]?([bBoOdDhH])\s*(\S+)", value)
            if not match:
                tokens.fail_at(position, "a constant without a width")
            width = int(match.group(1) or 32)
            return [f"const:{match.group(3)}"] * width if width == 1 else [None] * width
        name = tokens.identifier()
        if tokens.peek()[1] != "[":
            if name not in self.widths:
                tokens.fail_at(position, f"net {name} is not declared")
            return self.bits(name)
        tokens.take()
        high = tokens.integer()
        if tokens.peek()[1] == ":":
            tokens.take()
            low = tokens.integer()
            tokens.expect("]")
            return self.bits(name, (high, low))
        tokens.expect("]")
        return [f"{name}[{high}]"]

    def assignment(self, tokens):
        tokens.expect("assign")
        position = tokens.here()
        left = self.expression(tokens)
        tokens.expect("=")
        right = self.expression(tokens)
        tokens.expect(";")
        if len(left) != len(right):
            tokens.fail_at(position, "assignment of unequal widths")
        for target, source in zip(left, right):
            if target is None or source is None:
                tokens.fail_at(position, "assignment to or from a constant of several bits")
            self.join(source, target)

    def instance(self, tokens):
        master = tokens.identifier()
        if tokens.peek()[1] == "#":
            tokens.fail_at(tokens.here(), "parameters on an instance")
        position = tokens.here()
        name = tokens.identifier()
        if tokens.peek()[1] == "[":
            tokens.fail_at(tokens.here(), "an instance array")
        if name in self.instances:
            tokens.fail_at(position, f"instance {name} appears twice")
        tokens.expect("(")
        pins = {}
        while tokens.peek()[1] != ")":
            if tokens.peek()[1] != ".":
                tokens.fail_at(tokens.here(), "a connection by position")
            tokens.take()
            pin = tokens.identifier()
            tokens.expect("(")
            bits = [] if tokens.peek()[1] == ")" else self.expression(tokens)
            tokens.expect(")")
            if len(bits) == 1:
                pins[pin] = bits[0]
            else:
                for index, bit in enumerate(reversed(bits)):
                    pins[f"{pin}[{index}]"] = bit
            if tokens.peek()[1] == ",":
                tokens.take()
        tokens.expect(")")
        tokens.expect(";")
        self.instances[name] = (master, pins)

    # connectivity
    def build(self):
        self.drivers = {}
        self.loads = {}
        for name, (master, pins) in self.instances.items():
            for pin, net in pins.items():
                if net is None or net.startswith("const:"):
                    continue
                net = self.root(net)
                table = self.drivers if pin.split("[")[0] in OUTPUT_PINS else self.loads
                table.setdefault(net, []).append((name, pin))
        for port, direction in self.ports.items():
            net = self.root(port)
            table = self.drivers if direction == "input" else self.loads
            table.setdefault(net, []).append((None, port))
        for supply in ("supply0", "supply1"):
            self.drivers.setdefault(self.root(supply), []).append((None, supply))

    def net(self, instance, pin):
        net = self.instances[instance][1].get(pin)
        if net is None or net.startswith("const:"):
            return net
        return self.root(net)

    def kind(self, instance):
        master = self.instances[instance][0]
        return master[len(CELL_PREFIX):] if master.startswith(CELL_PREFIX) else ""

    def driver(self, net):
        found = self.drivers.get(net, [])
        if len(found) > 1:
            names = ", ".join(f"{i or 'port'} {p}" for i, p in found[:3])
            raise ChainError(f"net {net} has {len(found)} drivers ({names})")
        return found[0] if found else None


def describe(netlist, driver):
    instance, pin = driver
    if instance is None:
        return f"port {pin}"
    return f"{instance} ({netlist.instances[instance][0]}) pin {pin}"


def trace_back(netlist, net, elements):
    """Chain element that drives a net through buffers and inverters, and the inversions on the way."""
    inversions = 0
    start = net
    for _ in range(DEPTH_LIMIT):
        if net is None:
            return None, inversions, "unconnected"
        if net.startswith("const:"):
            return None, inversions, f"tied to a constant ({net[6:]})"
        driver = netlist.driver(net)
        if driver is None:
            return None, inversions, f"net {net} has no driver"
        instance, pin = driver
        if instance is None:
            if re.fullmatch(r"scan_in\[\d+\]", pin):
                return pin, inversions, ""
            return None, inversions, f"driven by {describe(netlist, driver)}"
        kind = netlist.kind(instance)
        if instance in elements and pin in ("Q", "Q_N"):
            return instance, inversions + (pin == "Q_N"), ""
        if BUFFER.fullmatch(kind) and pin == "X":
            net = netlist.net(instance, "A")
        elif INVERTER.fullmatch(kind) and pin == "Y":
            net = netlist.net(instance, "A")
            inversions += 1
        elif SCAN_OUT_GATE.fullmatch(kind) and pin == "X":
            select, select_inverted, reason = scan_mode_source(netlist, netlist.net(instance, "B"))
            if select is None or select_inverted:
                return None, inversions, f"driven by {describe(netlist, driver)}, whose B is not scan_mode ({reason or 'inverted'})"
            net = netlist.net(instance, "A")
        else:
            return None, inversions, f"driven by {describe(netlist, driver)}"
    raise ChainError(f"no chain element within {DEPTH_LIMIT} cells of net {start}")


def clock_edge(netlist, flop):
    """Edge of clk_scan that a flop captures on in shift mode: 0 rising, 1 falling."""
    pins = netlist.instances[flop][1]
    inverted = "CLK_N" in pins
    net = netlist.net(flop, "CLK_N" if inverted else "CLK")
    for _ in range(DEPTH_LIMIT):
        if net is None or net.startswith("const:"):
            break
        driver = netlist.driver(net)
        if driver is None:
            break
        instance, pin = driver
        if instance is None:
            if pin == "clk_scan":
                return int(inverted)
            raise ChainError(f"{flop} is clocked from port {pin} in shift mode, not from clk_scan")
        kind = netlist.kind(instance)
        if BUFFER.fullmatch(kind):
            net = netlist.net(instance, "A")
        elif INVERTER.fullmatch(kind):
            net = netlist.net(instance, "A")
            inverted = not inverted
        elif CLOCK_GATE.fullmatch(kind):
            net = netlist.net(instance, "CLK")
        elif CLOCK_MUX.fullmatch(kind):
            select, select_inverted, reason = scan_mode_source(netlist, netlist.net(instance, "S"))
            if select is None:
                raise ChainError(f"clock mux {instance} before {flop} is not selected by scan_mode: {reason}")
            net = netlist.net(instance, "A0" if select_inverted else "A1")
        else:
            raise ChainError(f"{flop} is clocked through {describe(netlist, driver)}, which shift mode cannot pass")
    raise ChainError(f"the clock of {flop} cannot be traced to clk_scan")


def scan_mode_source(netlist, net):
    inverted = False
    for _ in range(DEPTH_LIMIT):
        if net is None or net.startswith("const:"):
            return None, inverted, "unconnected or tied"
        driver = netlist.driver(net)
        if driver is None:
            return None, inverted, f"net {net} has no driver"
        instance, pin = driver
        if instance is None:
            return (pin, inverted, "") if pin == "scan_mode" else (None, inverted, f"driven by port {pin}")
        kind = netlist.kind(instance)
        if BUFFER.fullmatch(kind):
            net = netlist.net(instance, "A")
        elif INVERTER.fullmatch(kind):
            net = netlist.net(instance, "A")
            inverted = not inverted
        else:
            return None, inverted, f"driven by {describe(netlist, driver)}"
    return None, inverted, "too deep"


def trace_chains(netlist, spare_pattern=None):
    flops = []
    plain = []
    latches = []
    for name, (master, pins) in netlist.instances.items():
        kind = netlist.kind(name)
        if SCAN_FLOP.fullmatch(kind):
            flops.append(name)
        elif PLAIN_FLOP.fullmatch(kind) and not (spare_pattern and fnmatch.fnmatchcase(name, spare_pattern)):
            plain.append(name)
        elif LATCH.fullmatch(kind):
            latches.append(name)
    if not flops:
        raise ChainError(f"{netlist.path}: no scan flops")
    if plain:
        raise ChainError(f"{len(plain)} flops are not scan flops, such as {plain[0]}")
    for chain in range(CHAINS):
        for port in (f"scan_in[{chain}]", f"scan_out[{chain}]"):
            if port not in netlist.ports:
                raise ChainError(f"{netlist.path}: no port {port}")

    # every scan input and latch input traced back to the element that drives it
    elements = set(flops) | set(latches)
    problems = []
    successors = {}
    for flop in flops:
        if netlist.net(flop, "SCD") is None:
            problems.append(f"SCD of {flop} is unconnected")
            continue
        source, inversions, reason = trace_back(netlist, netlist.net(flop, "SCD"), elements)
        if source is None:
            problems.append(f"SCD of {flop} is {reason}" if reason.startswith("tied") else f"SCD of {flop}: {reason}")
            continue
        successors.setdefault(source, []).append((flop, inversions))
    for latch in latches:
        source, inversions, reason = trace_back(netlist, netlist.net(latch, "D"), elements)
        if source is None:
            if latch.startswith("scan_lockup"):
                problems.append(f"D of lockup latch {latch}: {reason}")
            else:
                elements.discard(latch)
            continue
        successors.setdefault(source, []).append((latch, inversions))
    for chain in range(CHAINS):
        port = f"scan_out[{chain}]"
        source, inversions, reason = trace_back(netlist, netlist.root(port), elements)
        if source is None:
            problems.append(f"{port}: {reason}")
            continue
        successors.setdefault(source, []).append((port, inversions))

    # each chain followed from its input
    chains = []
    owner = {}
    for chain in range(CHAINS):
        current = f"scan_in[{chain}]"
        members = []
        inversions = 0
        while True:
            following = successors.get(current, [])
            if len(following) != 1:
                if following:
                    problem = f"forks at {current} into {', '.join(name for name, _ in following[:3])}"
                else:
                    problem = f"stops at {current} after {len(members)} cells"
                problems.append(f"chain {chain} does not reach scan_out[{chain}]: it {problem}")
                break
            current, step = following[0]
            inversions += step
            if current.startswith("scan_out["):
                if current != f"scan_out[{chain}]":
                    problems.append(f"chain {chain} ends at {current}, not at scan_out[{chain}]")
                break
            if current in owner:
                problems.append(f"{current} is reached twice, by chain {owner[current]} and by chain {chain}")
                break
            owner[current] = chain
            members.append(current)
        chains.append((members, inversions % 2))
    off = [f for f in flops if f not in owner]
    if off:
        problems.append(f"{len(off)} of {len(flops)} scan flops are on no chain, such as {off[0]}")
    if problems:
        shown = problems[:PROBLEMS_SHOWN]
        if len(problems) > len(shown):
            shown.append(f"and {len(problems) - len(shown)} more")
        raise ChainError("\n  ".join([f"{len(problems)} faults"] + shown))
    return chains, set(flops)


def shift_delay(netlist, members, flops):
    """Cycles from a bit set after a rising edge of clk_scan to its appearance at scan_out."""
    half_cycles = 0
    falling = 0
    for member in members:
        if member not in flops:
            continue
        edge = clock_edge(netlist, member)
        falling += edge
        half_cycles += 1
        if half_cycles % 2 != edge:
            half_cycles += 1
    return half_cycles // 2, falling


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("netlist", type=Path)
    parser.add_argument("--out", required=True, type=Path, help="build folder for the include and the report")
    parser.add_argument("--spare", help="name pattern of the spare flops, which stay off the chains")
    args = parser.parse_args()

    repository = Path(__file__).resolve().parents[1]
    out = args.out.resolve()
    build = repository / "build"
    if (out == repository or repository in out.parents) and not (out == build or build in out.parents):
        print(f"SCAN CHAINS FAIL: {args.out} lies inside the repository outside build/; give a build folder")
        return 1

    try:
        netlist = Netlist(args.netlist)
        netlist.read()
        netlist.build()
        chains, flops = trace_chains(netlist, args.spare)
        rows = []
        for index, (members, inverted) in enumerate(chains):
            in_chain = [m for m in members if m in flops]
            if not in_chain:
                raise ChainError(f"chain {index} holds no scan flop")
            delay, falling = shift_delay(netlist, members, flops)
            rows.append((index, len(in_chain), len(members) - len(in_chain), inverted, delay, falling,
                         in_chain[0], in_chain[-1]))
    except ChainError as error:
        print(f"SCAN CHAINS FAIL: {error}")
        return 1

    lengths = [row[1] for row in rows]
    report = [f"Scan chains of {args.netlist.name} ({args.netlist.resolve()})", ""]
    width = max(len(row[6]) for row in rows)
    report.append(f"{'chain':5s} {'flops':>6s} {'latches':>7s} {'inverted':>8s} {'cycles':>6s} {'falling':>7s}  "
                  f"{'first':{width}s}  last")
    for index, length, latches, inverted, delay, falling, first, last in rows:
        report.append(f"{index:5d} {length:6d} {latches:7d} {inverted:8d} {delay:6d} {falling:7d}  {first:{width}s}  {last}")
    report.append("")
    report.append(f"{sum(lengths)} scan flops in {CHAINS} chains, {min(lengths)} to {max(lengths)} flops, "
                  f"{sum(row[2] for row in rows)} lockup latches")
    report.append("SCAN CHAINS PASS")

    include = [f"// generated by scripts/scan_chains.py from {args.netlist.name}",
               f"localparam int SCAN_CHAINS = {CHAINS};",
               f"localparam int SCAN_LENGTH [{CHAINS}] = '{{{', '.join(str(r[1]) for r in rows)}}};",
               f"localparam int SCAN_CYCLES [{CHAINS}] = '{{{', '.join(str(r[4]) for r in rows)}}};",
               f"localparam bit SCAN_INVERTED [{CHAINS}] = '{{{', '.join(str(r[3]) for r in rows)}}};",
               f"localparam int SCAN_LONGEST = {max(r[4] for r in rows)};"]

    args.out.mkdir(parents=True, exist_ok=True)
    (args.out / "scan_chains.svh").write_text("\n".join(include) + "\n")
    (args.out / "scan_chains.rpt").write_text("\n".join(report) + "\n")
    print("\n".join(report))
    return 0


if __name__ == "__main__":
    sys.exit(main())
