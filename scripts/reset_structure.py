#!/usr/bin/env python3
"""Holds a flat gate-level netlist to the reset rules of the Tangier-OCA specification.

A register that a reset clears asynchronously may feed, through logic, only registers that the same
reset port also clears asynchronously, so that running logic never samples it while it changes between
clock edges. One register may sample it directly, through buffers and inverters alone, as a
synchronizer. SRAM pins count as registers that no reset clears. Every output that another clock
samples asynchronously must be driven by a register through buffers alone.
"""

import argparse
import itertools
import re
import sys
from collections import defaultdict, deque

# liberty

TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[{}();:,]|[^\s{}();:,"]+')


def liberty_groups(text):
    """Yields (kind, name, attributes, children) trees of a Liberty file."""
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = text.replace("\\\n", " ")
    tokens = TOKEN.findall(text)
    position = 0

    def group():
        nonlocal position
        attributes = {}
        children = []
        while position < len(tokens):
            token = tokens[position]
            if token == "}":
                position += 1
                return attributes, children
            if position + 1 < len(tokens) and tokens[position + 1] == ":":
                end = position + 2
                while tokens[end] not in (";", "}"):
                    end += 1
                attributes[token] = " ".join(tokens[position + 2:end]).strip('"')
                position = end + 1 if tokens[end] == ";" else end
                continue
            if position + 1 < len(tokens) and tokens[position + 1] == "(":
                end = tokens.index(")", position)
                arguments = [t.strip('"') for t in tokens[position + 2:end] if t != ","]
                position = end + 1
                if position < len(tokens) and tokens[position] == "{":
                    position += 1
                    child_attributes, grandchildren = group()
                    children.append((token, arguments, child_attributes, grandchildren))
                elif position < len(tokens) and tokens[position] == ";":
                    position += 1
                continue
            position += 1
        return attributes, children

    return group()[1]


class Cell:
    def __init__(self, name):
        self.name = name
        self.inputs = set()
        self.outputs = {}
        self.clocks = set()
        self.async_pins = set()
        self.sequential = False
        self.next_state = None
        self.state_names = ()
        self.state_outputs = {}
        self.reset_value = None


def read_liberty(path, cells):
    with open(path) as handle:
        tree = liberty_groups(handle.read())
    for library in tree:
        for kind, arguments, attributes, children in library[3]:
            if kind != "cell":
                continue
            cell = Cell(arguments[0])
            for child_kind, child_arguments, child_attributes, grandchildren in children:
                if child_kind in ("pin", "bus"):
                    pin = child_arguments[0]
                    direction = child_attributes.get("direction")
                    if child_attributes.get("clock") == "true" or child_attributes.get("clock_gate_clock_pin") == "true":
                        cell.clocks.add(pin)
                    if direction == "input":
                        cell.inputs.add(pin)
                    elif direction == "output":
                        cell.outputs[pin] = child_attributes.get("function")
                    for state in grandchildren:
                        if state[0] in ("memory_write", "memory_read"):
                            cell.sequential = True
                if child_kind in ("ff", "latch", "statetable", "memory"):
                    cell.sequential = True
                    for key in ("clear", "preset"):
                        if key in child_attributes:
                            cell.async_pins.update(re.findall(r"[A-Za-z_]\w*", child_attributes[key]))
                            cell.reset_value = key == "preset" if cell.reset_value is None else None
                    if child_kind == "ff":
                        cell.state_names = tuple(child_arguments)
                        cell.next_state = child_attributes.get("next_state")
                if child_attributes.get("clock_gating_integrated_cell"):
                    cell.sequential = True
            if attributes.get("clock_gating_integrated_cell"):
                cell.sequential = True
            if cell.sequential:
                for pin, function in cell.outputs.items():
                    if function in cell.state_names:
                        cell.state_outputs[pin] = function
                    cell.outputs[pin] = None
            cells[cell.name] = cell


# boolean functions of the comb cells

def parse_function(text):
    tokens = re.findall(r"[A-Za-z_]\w*|[01]|[!'&*|+^()]", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == "!":
            operand = primary()
            node = ("not", operand)
        elif token == "(":
            node = expression()
            take()
        elif token in ("0", "1"):
            node = ("const", token == "1")
        else:
            node = ("pin", token)
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    def term():
        node = primary()
        while peek() in ("&", "*") or (peek() is not None and peek() not in ("|", "+", "^", ")")):
            if peek() in ("&", "*"):
                take()
            node = ("and", node, primary())
        return node

    def xor():
        node = term()
        while peek() == "^":
            take()
            node = ("xor", node, term())
        return node

    def expression():
        node = xor()
        while peek() in ("|", "+"):
            take()
            node = ("or", node, xor())
        return node

    return expression()


def evaluate(node, values):
    kind = node[0]
    if kind == "pin":
        return values[node[1]]
    if kind == "const":
        return node[1]
    if kind == "not":
        return not evaluate(node[1], values)
    left = evaluate(node[1], values)
    right = evaluate(node[2], values)
    if kind == "and":
        return left and right
    if kind == "or":
        return left or right
    return left != right


def function_pins(node, found):
    if node[0] == "pin":
        found.add(node[1])
    for child in node[1:]:
        if isinstance(child, tuple):
            function_pins(child, found)
    return found


BEHAVIOUR = {}


def behaviour(function, constants):
    """Returns (constant value or None, live input pins) of a function under fixed pin values."""
    key = (function, tuple(sorted(constants.items())))
    if key not in BEHAVIOUR:
        BEHAVIOUR[key] = table_behaviour(parse_function(function), constants)
    return BEHAVIOUR[key]


def table_behaviour(node, constants):
    pins = sorted(function_pins(node, set()))
    free = [pin for pin in pins if pin not in constants]
    table = {}
    for bits in itertools.product((False, True), repeat=len(free)):
        values = dict(constants)
        values.update(zip(free, bits))
        table[bits] = evaluate(node, values)
    outcomes = set(table.values())
    if len(outcomes) == 1:
        return outcomes.pop(), set()
    live = set()
    for index, pin in enumerate(free):
        for bits, value in table.items():
            if not bits[index]:
                flipped = bits[:index] + (True,) + bits[index + 1:]
                if table[flipped] != value:
                    live.add(pin)
                    break
    return None, live


# netlist

INSTANCE = re.compile(r"^\s*(\S+)\s+(\\\S+\s|[A-Za-z_][\w$]*)\s*\((.*)\)\s*;\s*$", re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\{.*?\}|[^()]*?)\s*\)\s*(?:,|$)", re.S)
NET = re.compile(r"\\\S+|[A-Za-z_][\w$]*(?:\s*\[\d+\])?|\d+'[bh][0-9a-fA-F]+")


def nets_of(text):
    return [name.strip() for name in NET.findall(text)]


def read_netlist(path):
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    header = re.search(r"\bmodule\s+\w+\s*\((.*?)\)\s*;", text, re.S)
    if not header:
        sys.exit(f"{path}: no module header")
    body = text[header.end():text.index("endmodule")]
    ports = {}
    instances = []
    assigns = []
    for statement in body.split(";"):
        statement = statement.strip()
        if not statement:
            continue
        words = statement.split(None, 1)
        if words[0] in ("input", "output"):
            match = re.match(r"(input|output)\s*(\[(\d+):(\d+)\])?\s*(.+)$", statement, re.S)
            for name in match.group(5).split(","):
                name = name.strip()
                if match.group(2):
                    high, low = int(match.group(3)), int(match.group(4))
                    for bit in range(min(high, low), max(high, low) + 1):
                        ports[f"{name}[{bit}]"] = match.group(1)
                else:
                    ports[name] = match.group(1)
            continue
        if words[0] == "wire":
            continue
        if words[0] == "assign":
            left, right = statement[len("assign"):].split("=", 1)
            assigns.append((nets_of(left), nets_of(right)))
            continue
        match = INSTANCE.match(statement + ";")
        if not match:
            sys.exit(f"{path}: statement not understood: {statement[:120]}")
        connections = {}
        for pin, net in CONNECTION.findall(match.group(3)):
            connections[pin] = nets_of(net)
        instances.append((match.group(1), match.group(2).strip().lstrip("\\"), connections))
    return ports, instances, assigns


# graph

class Design:
    def __init__(self, ports, instances, assigns, cells):
        self.cells = cells
        self.instances = {}
        self.driver = {}
        self.loads = defaultdict(list)
        for port, direction in ports.items():
            if direction == "input":
                self.driver[port] = ("port", port)
            else:
                self.loads[port].append(("port", port))
        missing = set()
        for cell_name, name, connections in instances:
            cell = cells.get(cell_name)
            if cell is None:
                # fill and tap cells have no signal pins and no timing view
                if any(nets for nets in connections.values()):
                    missing.add(cell_name)
                continue
            self.instances[name] = (cell, connections)
            for pin, nets in connections.items():
                for bit, net in enumerate(reversed(nets)):
                    key = pin if len(nets) == 1 else f"{pin}[{bit}]"
                    if pin in cell.outputs:
                        self.driver[net] = (name, key)
                    elif pin in cell.inputs:
                        self.loads[net].append((name, key))
        if missing:
            sys.exit("no Liberty view of " + ", ".join(sorted(missing)))
        for left, right in assigns:
            for target, source in zip(reversed(left), reversed(right)):
                self.driver[target] = ("assign", source)
                self.loads[source].append(("assign", target))
        self.literals = {}
        for net in list(self.driver) + list(self.loads):
            if re.fullmatch(r"\d+'[bh][0-9a-fA-F]+", net):
                self.literals[net] = int(net.split("'")[1][1:], 16 if "'h" in net else 2) != 0

    def pin_net(self, name, pin):
        cell, connections = self.instances[name]
        base, _, bit = pin.partition("[")
        nets = connections.get(base, [])
        if not nets:
            return None
        if bit:
            index = int(bit.rstrip("]"))
            return nets[len(nets) - 1 - index] if index < len(nets) else None
        return nets[0]

    def is_sequential(self, name):
        return name in self.instances and self.instances[name][0].sequential

    def state(self, seed, previous=None):
        """Constant nets and live cell inputs, given nets held at fixed values."""
        if previous is None:
            constant = dict(self.literals)
            live = {}
            queue = deque(name for name in self.instances if not self.instances[name][0].sequential)
        else:
            constant = dict(previous[0])
            live = dict(previous[1])
            queue = deque()
        changed = [net for net, value in seed.items() if constant.get(net) != value]
        constant.update(seed)
        for net in changed:
            queue.extend(load for load, _ in self.loads[net] if load in self.instances)
        queued = set(queue)
        while queue:
            name = queue.popleft()
            queued.discard(name)
            cell, connections = self.instances[name]
            if cell.sequential:
                continue
            values = {}
            for pin in cell.inputs:
                net = self.pin_net(name, pin)
                if net in constant:
                    values[pin] = constant[net]
            for pin, function in cell.outputs.items():
                if function is None:
                    continue
                value, live_pins = behaviour(function, values)
                live[(name, pin)] = live_pins
                net = self.pin_net(name, pin)
                if net is None or value is None or constant.get(net) == value:
                    continue
                constant[net] = value
                for load, _ in self.loads[net]:
                    if load in self.instances and load not in queued:
                        queue.append(load)
                        queued.add(load)
        return constant, live

    def sources(self, net, state):
        """Input ports and register outputs that drive a net through live logic."""
        constant, live = state
        seen = set()
        found = []
        stack = [net]
        while stack:
            current = stack.pop()
            if current in seen or current is None or current in constant:
                continue
            seen.add(current)
            driver = self.driver.get(current)
            if driver is None:
                continue
            kind, pin = driver
            if kind == "assign":
                stack.append(pin)
            elif kind == "port":
                found.append(("port", pin))
            elif self.is_sequential(kind):
                found.append((kind, pin))
            else:
                stack.extend(self.pin_net(kind, source) for source in live.get((kind, pin), ()))
        return found

    def reset_ports(self, name, state, cache):
        """Reset ports that clear a register asynchronously, through its clear and preset pins."""
        if name in cache:
            return cache[name]
        cache[name] = frozenset()
        cell, connections = self.instances[name]
        found = set()
        for pin in cell.async_pins:
            net = self.pin_net(name, pin)
            for source in self.sources(net, state):
                if source[0] == "port":
                    found.add(source[1])
                else:
                    found |= self.reset_ports(source[0], state, cache)
        cache[name] = frozenset(found)
        return cache[name]

    def endpoints(self, net, state):
        """Register and macro inputs reached from a net through live logic, each with whether the path
        went through buffers and inverters alone."""
        constant, live = state
        found = {}
        queue = deque([(net, True)])
        seen = {}
        while queue:
            current, plain = queue.popleft()
            if current is None or current in constant or seen.get(current) is True \
                    or (current in seen and not plain):
                continue
            seen[current] = plain
            for load, pin in self.loads[current]:
                if load == "port":
                    continue
                if load == "assign":
                    queue.append((pin, plain))
                    continue
                cell, _ = self.instances[load]
                base = pin.split("[")[0]
                if cell.sequential:
                    if base in cell.clocks or base in cell.async_pins:
                        continue
                    if cell.next_state is not None:
                        values = {}
                        for input_pin in cell.inputs:
                            input_net = self.pin_net(load, input_pin)
                            if input_net in constant:
                                values[input_pin] = constant[input_net]
                        if base not in behaviour(cell.next_state, values)[1]:
                            continue
                    key = (load, pin)
                    found[key] = found.get(key, False) or plain
                    continue
                for output in cell.outputs:
                    pins = live.get((load, output), set())
                    if base in pins:
                        queue.append((self.pin_net(load, output), plain and len(pins) == 1))
        return found

    def output_nets(self, name):
        cell, _ = self.instances[name]
        return [net for net in (self.pin_net(name, pin) for pin in cell.outputs) if net is not None]

    def held_outputs(self, name, value):
        """Output nets of a register whose state is held at a value."""
        cell, _ = self.instances[name]
        held = {}
        for pin, function in cell.state_outputs.items():
            net = self.pin_net(name, pin)
            if net is not None:
                held[net] = value if function == cell.state_names[0] else not value
        return held

    def settle(self, name, state):
        """The value a register settles at under constant inputs, or None."""
        cell, _ = self.instances[name]
        if cell.next_state is None:
            return None
        values = {}
        for pin in cell.inputs:
            net = self.pin_net(name, pin)
            if net in state[0]:
                values[pin] = state[0][net]
        value, _ = behaviour(cell.next_state, values)
        return value


def short_name(name):
    name = re.sub(r"\$_\w+$", "", name)
    return re.sub(r"\[\d+\]", "", name)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("netlist")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--constant", nargs="*", default=[], help="PORT=0|1 held in the mode checked")
    parser.add_argument("--reset", nargs="+", required=True, help="asynchronous reset ports")
    parser.add_argument("--persistent", nargs="*", default=[],
                        help="INSTANCE:PIN,PIN the write pins of a macro whose contents outlive every reset")
    parser.add_argument("--async-output", nargs="*", default=[], help="outputs sampled by another clock")
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()

    cells = {}
    for path in arguments.liberty:
        read_liberty(path, cells)
    ports, instances, assigns = read_netlist(arguments.netlist)
    design = Design(ports, instances, assigns, cells)
    for port in arguments.reset + [c.split("=")[0] for c in arguments.constant] + arguments.async_output:
        if port not in ports:
            sys.exit(f"port {port} is not in {arguments.netlist}")
    persistent = {}
    for text in arguments.persistent:
        name, _, pins = text.partition(":")
        if name not in design.instances or not pins:
            sys.exit(f"instance {name} is not in {arguments.netlist}, or no pins are given")
        persistent[name] = set(pins.split(","))
    mode = {c.split("=")[0]: c.split("=")[1] == "1" for c in arguments.constant}
    base = design.state(mode)
    registers = [name for name in design.instances if design.is_sequential(name)]

    # registers each reset clears at once, and the registers that make the resets
    cache = {}
    cleared = {}
    for name in registers:
        resets = design.reset_ports(name, base, cache) & set(arguments.reset)
        if resets:
            cleared[name] = resets
    reset_makers = set()
    for name in registers:
        cell, _ = design.instances[name]
        for pin in cell.async_pins:
            reset_makers.update(source[0] for source in design.sources(design.pin_net(name, pin), base)
                                if source[0] != "port")

    # a reset synchronizer's stages carry the reset itself: the logic that answers a reset may sample
    # them, since each falls once, glitch-free, and a register that samples one decides only whether
    # the reset has begun
    growing = True
    while growing:
        growing = False
        for name in cleared:
            if name in reset_makers:
                continue
            net = design.pin_net(name, "D") if "D" in design.instances[name][0].inputs else None
            if net is None:
                continue
            sources = design.sources(net, base)
            if base[0].get(net) is True or (len(sources) == 1 and sources[0][0] in reset_makers
                                            and design.endpoints(design.pin_net(*sources[0]), base)
                                            .get((name, "D"))):
                reset_makers.add(name)
                growing = True

    # what each reset holds: its own registers at their reset values, then every register whose
    # next state is then fixed, edge after edge
    settled = {}
    for reset in arguments.reset:
        seed = dict(mode)
        for name, resets in cleared.items():
            if reset in resets:
                seed.update(design.held_outputs(name, design.instances[name][0].reset_value))
        state = design.state(seed)
        values = {}
        for _ in range(64):
            new = {}
            for name in registers:
                if name in values or reset in cleared.get(name, ()):
                    continue
                value = design.settle(name, state)
                if value is not None:
                    new[name] = value
            if not new:
                break
            values.update(new)
            held = {}
            for name, value in new.items():
                held.update(design.held_outputs(name, value))
            state = design.state(held, previous=state)
        settled[reset] = values
    data = {name for name in registers if name not in cleared
            and not any(name in values for values in settled.values())}

    def running(name, pin, reset):
        if name in persistent:
            return pin.split("[")[0] in persistent[name]
        if not design.is_sequential(name) or name in data or name in settled[reset]:
            return False
        return reset not in cleared.get(name, ())

    direct = defaultdict(set)
    through = defaultdict(set)
    counts = defaultdict(int)
    for reset in arguments.reset:
        own = [name for name, resets in cleared.items() if reset in resets and name not in reset_makers]
        window = defaultdict(set)
        for name in own:
            for net in design.output_nets(name):
                for (target, pin), plain in design.endpoints(net, base).items():
                    if plain and pin == "D" or reset in cleared.get(target, ()):
                        continue
                    if running(target, pin, reset):
                        direct[(reset, short_name(name))].add(short_name(target))
                    elif target in settled[reset]:
                        window[target].add(short_name(name))
        counts[reset] = len(own)

        # the registers that the reset clears two edges later, with their own values free
        seed = dict(mode)
        for name, resets in cleared.items():
            if reset in resets:
                seed.update(design.held_outputs(name, design.instances[name][0].reset_value))
        for name, value in settled[reset].items():
            if name not in window:
                seed.update(design.held_outputs(name, value))
        mask = design.state(seed)
        for name, sources in window.items():
            for net in design.output_nets(name):
                for (target, pin), plain in design.endpoints(net, mask).items():
                    if running(target, pin, reset):
                        through[(reset, short_name(name))].add((short_name(target), ", ".join(sorted(sources)[:3])))

    # a value that a reset changes between clock edges, a synchronizer's stages included, may reach one
    # register that runs on through that reset, since two such registers can resolve it at different
    # edges and disagree for a cycle
    spread = {}
    for reset in arguments.reset:
        changed = [(name, design.output_nets(name)) for name, resets in cleared.items() if reset in resets]
        changed.append((reset, [reset]))
        for name, nets in changed:
            targets = set()
            for net in nets:
                for target, pin in design.endpoints(net, base):
                    if running(target, pin, reset):
                        targets.add(target)
            if len(targets) > 1:
                spread[(reset, short_name(name))] = sorted({short_name(target) for target in targets})

    async_failures = []
    for port in arguments.async_output:
        net = port
        while True:
            driver = design.driver.get(net)
            if driver is None:
                async_failures.append(f"{port} has no driver")
                break
            kind, pin = driver
            if kind == "assign":
                net = pin
                continue
            if kind == "port":
                async_failures.append(f"{port} comes straight from input {pin}")
                break
            cell = design.instances[kind][0]
            if cell.sequential:
                break
            live = base[1].get((kind, pin), set())
            if len(live) != 1:
                async_failures.append(f"{port} comes from logic ({cell.name}), not from a register")
                break
            net = design.pin_net(kind, next(iter(live)))

    lines = [f"registers: {len(registers)}, {len(data)} of them cleared by no reset"]
    for reset in arguments.reset:
        lines.append(f"{reset}: clears {counts[reset]} registers at once besides its synchronizers, "
                     f"{len(settled[reset])} later")
    for (reset, source), targets in sorted(direct.items()):
        lines.append(f"FAIL  {source}, cleared at once by {reset}, feeds through logic registers that run on "
                     f"through {reset}: " + ", ".join(sorted(targets)[:6]) + (" ..." if len(targets) > 6 else ""))
    for (reset, window_name), targets in sorted(through.items()):
        sources = sorted({source for _, source in targets})
        lines.append(f"FAIL  {window_name}, cleared by {reset} two edges later, samples {'; '.join(sources)} "
                     f"(cleared at once) and feeds registers that run on through {reset}: "
                     + ", ".join(sorted({target for target, _ in targets})[:6]))
    for (reset, source), targets in sorted(spread.items()):
        lines.append(f"FAIL  {source}, changed by {reset} between clock edges, is sampled by "
                     f"{len(targets)} registers that run on through {reset}: " + ", ".join(targets[:6])
                     + (" ..." if len(targets) > 6 else ""))
    for text in async_failures:
        lines.append(f"FAIL  {text}")
    for port in arguments.async_output:
        if not any(text.startswith(port + " ") for text in async_failures):
            lines.append(f"pass  {port} comes from a register")
    failed = len(direct) + len(through) + len(spread)
    verdict = "RESET STRUCTURE PASS" if not failed and not async_failures else \
        f"RESET STRUCTURE FAIL: {failed} reset faults, {len(async_failures)} outputs not from a register"
    lines.append(verdict)
    with open(arguments.report, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 0 if not failed and not async_failures else 1


if __name__ == "__main__":
    sys.exit(main())
