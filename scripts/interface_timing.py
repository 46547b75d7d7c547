#!/usr/bin/env python3
import argparse
import bisect
import re
import sys
from pathlib import Path

TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[A-Za-z0-9_.+\-\[\]!\'*]+|[{}();:,]')


class Group:
    def __init__(self, kind, names):
        self.kind = kind
        self.names = names
        self.attributes = {}
        self.complex = {}
        self.groups = []

    def find(self, kind):
        return [group for group in self.groups if group.kind == kind]


def tokens(text):
    text = re.sub(r'/\*.*?\*/', ' ', text, flags=re.S)
    text = text.replace('\\\n', ' ')
    return TOKEN.findall(text)


def unquote(token):
    return token[1:-1] if token.startswith('"') else token


def parse(text):
    stream = tokens(text)
    root = Group('file', [])
    stack = [root]
    at = 0
    while at < len(stream):
        token = stream[at]
        if token == '}':
            stack.pop()
            at += 1
            continue
        following = stream[at + 1] if at + 1 < len(stream) else ''
        if following == ':':
            end = stream.index(';', at)
            stack[-1].attributes[token] = ' '.join(unquote(part) for part in stream[at + 2:end])
            at = end + 1
        elif following == '(':
            end = stream.index(')', at)
            values = [unquote(part) for part in stream[at + 2:end] if part != ',']
            if end + 1 < len(stream) and stream[end + 1] == '{':
                group = Group(token, values)
                stack[-1].groups.append(group)
                stack.append(group)
                at = end + 2
            else:
                stack[-1].complex.setdefault(token, []).append(values)
                at = end + 2 if end + 1 < len(stream) and stream[end + 1] == ';' else end + 1
        else:
            raise ValueError(f'unexpected token {token!r} near token {at}')
    if len(stack) != 1:
        raise ValueError('unbalanced braces')
    return root


def numbers(rows):
    return [[float(value) for value in row.split(',')] for row in rows]


class Table:
    def __init__(self, group, templates):
        template = templates.get(group.names[0]) if group.names else None
        self.variables = []
        self.indices = []
        if template is not None:
            for position in (1, 2):
                variable = template.attributes.get(f'variable_{position}')
                if variable is None:
                    continue
                index = group.complex.get(f'index_{position}') or template.complex.get(f'index_{position}')
                self.variables.append(variable)
                self.indices.append(numbers(index[0])[0])
        self.values = numbers(group.complex['values'][0])

    def at(self, **point):
        if not self.variables:
            return self.values[0][0]
        coordinates = [point[variable] for variable in self.variables]
        if len(self.variables) == 1:
            row = self.values[0] if len(self.values) == 1 else [row[0] for row in self.values]
            return interpolate(self.indices[0], row, coordinates[0])
        column = [interpolate(self.indices[1], row, coordinates[1]) for row in self.values]
        return interpolate(self.indices[0], column, coordinates[0])


def interpolate(index, values, x):
    if len(index) == 1:
        return values[0]
    upper = min(max(bisect.bisect_left(index, x), 1), len(index) - 1)
    x0, x1 = index[upper - 1], index[upper]
    y0, y1 = values[upper - 1], values[upper]
    return y0 + (y1 - y0) * (x - x0) / (x1 - x0)


def load_model(path):
    root = parse(Path(path).read_text())
    library = root.groups[0]
    templates = {group.names[0]: group for group in library.find('lu_table_template')}
    cells = library.find('cell')
    if len(cells) != 1:
        raise ValueError(f'{path}: expected one cell, found {len(cells)}')
    pins = {}
    members = cells[0].find('pin') + [pin for bus in cells[0].find('bus') for pin in bus.find('pin')]
    for pin in members:
        arcs = []
        for timing in pin.find('timing'):
            tables = {group.kind: Table(group, templates) for group in timing.groups}
            # the model writer puts the early clock-to-output arcs in the groups with an sdf_cond
            arcs.append({
                'clock': timing.attributes.get('related_pin', ''),
                'type': timing.attributes.get('timing_type', 'combinational'),
                'early': 'sdf_cond' in timing.attributes,
                'tables': tables,
            })
        pins[pin.names[0]] = {
            'direction': pin.attributes.get('direction', ''),
            'capacitance': float(pin.attributes.get('capacitance', 0.0)),
            'arcs': arcs,
        }
    return library.names[0], library.attributes, pins


MODEL_NAME = re.compile(r'_(func|shift)_(\w+)$')


def read_groups(path):
    groups = []
    for line in Path(path).read_text().splitlines():
        fields = line.split()
        if not fields or fields[0].startswith('#'):
            continue
        if len(fields) < 4:
            raise ValueError(f'{path}: cannot read {line!r}')
        mode, clock, checks, *ports = fields
        groups.append((mode, clock, checks.split(','), ports))
    return groups


def port_regexp(pattern):
    return re.compile('^' + re.escape(pattern).replace(r'\*', '.*') + '$')


def figures(arc, kinds, transition, load=0.0):
    point = {
        'related_pin_transition': transition,
        'constrained_pin_transition': transition,
        'input_net_transition': transition,
        'total_output_net_capacitance': load,
    }
    return [table.at(**point) for name, table in arc['tables'].items() if name in kinds]


def cell(worst, count):
    if worst is None:
        return ''
    figure, pin = worst
    return f'{figure:.3f}' + (f' ({pin})' if count > 1 else '')


def table(header, rows):
    widths = [max(len(text) for text in column) for column in zip(header, *rows)]
    rule = '  '.join('=' * width for width in widths)
    lines = [rule, '  '.join(text.ljust(width) for text, width in zip(header, widths)).rstrip(), rule]
    lines += ['  '.join(text.ljust(width) for text, width in zip(row, widths)).rstrip() for row in rows]
    lines.append(rule)
    return '\n'.join(lines)


def group_name(ports, chosen, members, pins, direction):
    if len(chosen) == 1:
        return chosen[0]
    used = [port for port in ports if any(port_regexp(port).match(pin) for pin in chosen)]
    name = ', '.join(port.replace('[*]', '') for port in used)
    if any(port_regexp(port).match(pin) and pins[pin]['direction'] != direction for port in used for pin in members):
        name += f' {direction}s'
    return name


def main():
    parser = argparse.ArgumentParser(description="Print the interface timing of the block's models as reStructuredText.")
    parser.add_argument('--groups', required=True, help="the load test's port groups (tests/cases/views/ports.txt)")
    parser.add_argument('--transition', type=float, default=0.05, help='transition at the clock and data pins, ns')
    parser.add_argument('--load', type=float, default=0.010, help="load on each output besides the pin's own, pF")
    parser.add_argument('models', nargs='+')
    arguments = parser.parse_args()
    transition = arguments.transition

    # models by mode and corner, corners from the lowest supply up
    models = {}
    voltages = {}
    for path in arguments.models:
        name, attributes, pins = load_model(path)
        found = MODEL_NAME.search(name)
        if not found:
            sys.exit(f'{path}: library {name} names no mode and corner')
        models[found.groups()] = pins
        voltages[found.group(2)] = float(attributes.get('nom_voltage', 0.0))
    modes = [mode for mode in ('func', 'shift') if any(key[0] == mode for key in models)]
    corners = sorted(voltages, key=voltages.get)
    missing = [f'{mode} at {corner}' for mode in modes for corner in corners if (mode, corner) not in models]
    if missing:
        sys.exit(f'no model of {", ".join(missing)}')
    groups = read_groups(arguments.groups)
    errors = []

    # clock trees
    rows = []
    for mode in modes:
        for clock in sorted({clock for group_mode, clock, _, _ in groups if group_mode == mode and clock != '-'}):
            row = [clock, mode]
            for corner in corners:
                tree = {arc['type']: figures(arc, ('cell_rise',), transition)[0] for arc in models[(mode, corner)][clock]['arcs']
                        if arc['type'] in ('min_clock_tree_path', 'max_clock_tree_path')}
                if len(tree) != 2:
                    errors.append(f'{clock} has no clock tree arcs in mode {mode} at {corner}')
                    row.append('')
                    continue
                row.append(f"{tree['min_clock_tree_path']:.3f} to {tree['max_clock_tree_path']:.3f}")
            rows.append(row)
    print('Clock tree delay from each clock pin to the registers, rising edge (ns):')
    print()
    print(table(['clock', 'mode'] + corners, rows))

    for mode in modes:
        pins = models[(mode, corners[0])]
        taken = set()
        inputs, outputs = [], []
        for group_mode, clock, checks, ports in groups:
            if group_mode != mode:
                continue
            members = [pin for pin in pins if pin not in taken and any(port_regexp(port).match(pin) for port in ports)]
            taken.update(members)
            if clock == '-':
                continue
            for direction in ('input', 'output'):
                chosen = [pin for pin in members if pins[pin]['direction'] == direction]
                if not chosen:
                    continue
                name = group_name(ports, chosen, members, pins, direction)

                # the worst setup and hold arc of the group's inputs
                if direction == 'input':
                    for check in checks:
                        kind, _, capture = check.partition(':')
                        capture = capture or clock
                        row = [name, capture, 'setup, bound' if capture != clock else kind]
                        for corner in corners:
                            worst = None
                            for pin in chosen:
                                found = [figure for arc in models[(mode, corner)][pin]['arcs']
                                         if arc['clock'] == capture and arc['type'] == f'{kind}_rising'
                                         for figure in figures(arc, ('rise_constraint', 'fall_constraint'), transition)]
                                if not found:
                                    errors.append(f'{pin} has no {kind} arc to {capture} in mode {mode} at {corner}')
                                elif worst is None or max(found) > worst[0]:
                                    worst = (max(found), pin)
                            row.append(cell(worst, len(chosen)))
                        inputs.append(row)
                    continue

                # the latest and the earliest clock-to-output delay of the group's outputs
                for delay, early in (('latest', False), ('earliest', True)):
                    row = [name, clock, delay]
                    for corner in corners:
                        worst = None
                        for pin in chosen:
                            load = models[(mode, corner)][pin]['capacitance'] + arguments.load
                            found = [figure for arc in models[(mode, corner)][pin]['arcs']
                                     if arc['clock'] == clock and arc['type'] == 'rising_edge' and arc['early'] == early
                                     for figure in figures(arc, ('cell_rise', 'cell_fall'), transition, load)]
                            if not found:
                                errors.append(f'{pin} has no {delay} clock-to-output arc from {clock} in mode {mode} at {corner}')
                                continue
                            figure = min(found) if early else max(found)
                            if worst is None or (figure < worst[0] if early else figure > worst[0]):
                                worst = (figure, pin)
                        row.append(cell(worst, len(chosen)))
                    outputs.append(row)

        print()
        print(f'Setup and hold arcs of the inputs in ``{mode}``, the worst pin of each group (ns):')
        print()
        print(table(['ports', 'clock', 'check'] + corners, inputs))
        print()
        print(f'Clock-to-output delays in ``{mode}``, the latest and the earliest pin of each group (ns):')
        print()
        print(table(['ports', 'clock', 'delay'] + corners, outputs))

    if errors:
        print('\n'.join(errors), file=sys.stderr)
        return 1
    return 0


if __name__ == '__main__':
    sys.exit(main())
