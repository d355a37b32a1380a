import argparse
import collections
import json
import math
import os
import re
import sys

COLUMNS = ['instance', 'cell', 'internal_w', 'switching_w', 'leakage_w', 'total_w']
POWER_TOLERANCE = 0.005
FIGURES = ['internal', 'switching', 'leakage', 'clock', 'sequential', 'combinational', 'macro']

CLASSES = [
    ('sram', 'SRAMs'),
    ('register', 'registers'),
    ('clock_buffer', 'clock buffers'),
    ('clock_gate', 'clock gates'),
    ('data_buffer', 'data buffers and hold cells'),
    ('physical', 'antenna diodes, tie and fill cells'),
    ('logic', 'other logic'),
]
CLOCK_TREE = 'clock tree'
NO_UNIT = 'top level'
LAYOUT_ONLY = 'fill cells'


class Failure(Exception):
    pass


class Cell:
    def __init__(self, name):
        self.name = name
        self.pins = {}
        self.functions = {}
        self.clock_pins = set()
        self.sequential = False
        self.memory = False
        self.clock_gate = False

    def outputs(self):
        return [pin for pin, direction in self.pins.items() if direction in ('output', 'inout')]

    def inputs(self):
        return [pin for pin, direction in self.pins.items() if direction == 'input']

    def is_buffer(self):
        outputs = self.outputs()
        inputs = self.inputs()
        if len(outputs) != 1 or len(inputs) != 1:
            return False
        function = self.functions.get(outputs[0], '').replace(' ', '').strip('()')
        return function in (inputs[0], '!' + inputs[0])

    def is_constant(self):
        outputs = self.outputs()
        return bool(outputs) and not self.inputs() and all(
            self.functions.get(pin, '').strip() in ('0', '1') for pin in outputs)


LIBERTY_TOKEN = re.compile(
    r'([A-Za-z_]\w*)\s*\(\s*("[^"]*"|[^()]*?)\s*\)\s*\{'
    r'|(\})'
    r'|([A-Za-z_]\w*)\s*:\s*("[^"]*"|[^;\n]*?)\s*;'
    r'|"[^"]*"')


def read_liberty(paths):
    cells = {}
    for path in paths:
        if not os.path.isfile(path):
            raise Failure(f'{path}: no such Liberty file')
        with open(path) as stream:
            text = re.sub(r'/\*.*?\*/', ' ', stream.read(), flags=re.S).replace('\\\n', ' ')
        stack = []
        cell = None
        pin = None
        for match in LIBERTY_TOKEN.finditer(text):
            kind, argument, close, key, value = match.groups()
            if kind:
                argument = argument.strip('"')
                stack.append(kind)
                if kind == 'cell' and len(stack) == 2:
                    cell = cells.setdefault(argument, Cell(argument))
                elif cell and kind in ('pin', 'bus') and len(stack) == 3:
                    pin = argument
                    cell.pins.setdefault(pin, 'input')
                elif cell and kind in ('ff', 'latch', 'ff_bank', 'latch_bank') and len(stack) == 3:
                    cell.sequential = True
                elif cell and kind == 'memory' and len(stack) == 3:
                    cell.memory = True
            elif close:
                if not stack:
                    raise Failure(f'{path}: unbalanced braces')
                if stack.pop() == 'cell' and len(stack) == 1:
                    cell = None
                if len(stack) < 3:
                    pin = None
            elif key and cell:
                value = value.strip('"')
                if len(stack) == 2 and key == 'clock_gating_integrated_cell':
                    cell.clock_gate = True
                elif pin and len(stack) == 3 and stack[-1] in ('pin', 'bus'):
                    if key == 'direction':
                        cell.pins[pin] = value
                    elif key == 'function':
                        cell.functions[pin] = value
                    elif key == 'clock' and value == 'true':
                        cell.clock_pins.add(pin)
        if stack:
            raise Failure(f'{path}: file ends inside a group')
    if not cells:
        raise Failure('no cell found in the Liberty files')
    for cell in cells.values():
        if cell.clock_gate:
            cell.sequential = False
    return cells


def read_report(path):
    if not os.path.isfile(path):
        raise Failure(f'{path}: no such file')
    with open(path) as stream:
        try:
            figures = json.load(stream)['figures']
        except (ValueError, KeyError, TypeError) as error:
            raise Failure(f'{path}: no figures ({error})')
    if not isinstance(figures.get('power_mw'), (int, float)):
        raise Failure(f'{path}: no power_mw figure')
    return figures


def read_instances(path):
    if not os.path.isfile(path):
        raise Failure(f'{path}: no such file')
    rows = {}
    with open(path) as stream:
        header = stream.readline().rstrip('\n').split('\t')
        missing = [column for column in COLUMNS if column not in header]
        if missing:
            raise Failure(f'{path}: column {", ".join(missing)} missing')
        index = {column: header.index(column) for column in COLUMNS}
        for number, line in enumerate(stream, 2):
            if not line.endswith('\n'):
                raise Failure(f'{path} line {number}: unparsed row, no end of line')
            fields = line.rstrip('\n').split('\t')
            if len(fields) != len(header):
                raise Failure(f'{path} line {number}: unparsed row, {len(fields)} fields of {len(header)}')
            try:
                values = [float(fields[index[column]]) for column in COLUMNS[2:]]
            except ValueError:
                raise Failure(f'{path} line {number}: unparsed row, a power is not a number')
            if not all(math.isfinite(value) for value in values):
                raise Failure(f'{path} line {number}: unparsed row, a power is not finite')
            internal, switching, leakage, total = values
            if abs(internal + switching + leakage - total) > 1e-6 * max(abs(total), 1e-12):
                raise Failure(f'{path} line {number}: total_w is not the sum of its parts')
            name = fields[index['instance']]
            if name in rows:
                raise Failure(f'{path} line {number}: instance {name} listed twice')
            rows[name] = (fields[index['cell']], internal, switching, leakage, total)
    if not rows:
        raise Failure(f'{path}: no instance')
    return rows


VERILOG_TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|[(){}\[\],.;:=]|\S")


# bus bits expanded, and a pin that is open or tied to a constant has no net
def read_netlist(path, cells):
    if not os.path.isfile(path):
        raise Failure(f'{path}: no such netlist')
    with open(path) as stream:
        text = re.sub(r'//[^\n]*|/\*.*?\*/', ' ', stream.read(), flags=re.S)
    tokens = VERILOG_TOKEN.findall(text)
    instances = {}
    ports = set()
    position = 0
    count = len(tokens)

    def net_at(start):
        name = tokens[start].lstrip('\\')
        if start + 3 < count and tokens[start + 1] == '[' and tokens[start + 3] == ']':
            return f'{name}[{tokens[start + 2]}]', start + 4
        return name, start + 1

    modules = 0
    while position < count:
        token = tokens[position]
        if token == 'module':
            modules += 1
            if modules > 1:
                raise Failure(f'{path}: more than one module, the netlist must be flat')
            position = tokens.index(';', position) + 1
            continue
        if token in ('input', 'output', 'inout', 'wire'):
            end = tokens.index(';', position)
            if token in ('input', 'output', 'inout'):
                names = [name for name in tokens[position + 1:end] if name not in (',', '[', ']', ':')]
                ports.update(name.lstrip('\\') for name in names if not name.isdigit())
            position = end + 1
            continue
        if token == 'endmodule':
            position += 1
            continue
        if token == 'assign':
            raise Failure(f'{path}: assign statements are not read')
        master = token
        name = tokens[position + 1].lstrip('\\')
        if tokens[position + 2] != '(':
            raise Failure(f'{path}: unparsed statement at {master} {name}')
        if master not in cells:
            raise Failure(f'{path}: instance {name} of {master}, which no Liberty file holds')
        position += 3
        connections = {}
        while tokens[position] != ')':
            if tokens[position] == ',':
                position += 1
                continue
            if tokens[position] != '.':
                raise Failure(f'{path}: unparsed connection on {name}')
            pin = tokens[position + 1].lstrip('\\')
            position += 3
            bits = []
            if tokens[position] == '{':
                position += 1
                while tokens[position] != '}':
                    if tokens[position] == ',':
                        position += 1
                        continue
                    if "'" in tokens[position]:
                        bits.append(None)
                        position += 1
                    else:
                        net, position = net_at(position)
                        bits.append(net)
                position += 1
            elif tokens[position] != ')':
                if "'" in tokens[position]:
                    bits.append(None)
                    position += 1
                else:
                    net, position = net_at(position)
                    bits.append(net)
            if tokens[position] != ')':
                raise Failure(f'{path}: unparsed connection {name}/{pin}')
            position += 1
            connections[pin] = bits
        if tokens[position + 1] != ';':
            raise Failure(f'{path}: unparsed instance {name}')
        position += 2
        instances[name] = (master, connections)
    if not instances:
        raise Failure(f'{path}: no instance')
    return instances, ports


def classify(instances, rows, cells, clock_ports):
    # drivers and loads of each net
    drivers = {}
    loads = collections.defaultdict(list)
    for name, (master, connections) in instances.items():
        cell = cells[master]
        for pin, bits in connections.items():
            direction = cell.pins.get(pin)
            if direction is None:
                raise Failure(f'netlist: pin {pin} of {name}, which {master} does not have')
            for net in bits:
                if net is None:
                    continue
                if direction in ('output', 'inout'):
                    drivers[net] = (name, pin)
                if direction in ('input', 'inout'):
                    loads[net].append((name, pin))

    # clock network from the clock ports forward
    classes = {}
    clock_nets = set()
    pending = list(clock_ports)
    for port in clock_ports:
        if port not in loads:
            raise Failure(f'netlist: clock port {port} drives nothing')
    stray = set()
    while pending:
        net = pending.pop()
        if net in clock_nets:
            continue
        clock_nets.add(net)
        for name, pin in loads[net]:
            master, connections = instances[name]
            cell = cells[master]
            if cell.clock_gate and pin in cell.clock_pins:
                classes[name] = 'clock_gate'
            elif cell.is_buffer() and not cell.sequential:
                classes[name] = 'clock_buffer'
            else:
                if pin not in cell.clock_pins and cell.outputs():
                    stray.add(name)
                continue
            for output in cell.outputs():
                pending.extend(net for net in connections.get(output, []) if net)

    # everything else by its master
    for name, (master, *_) in rows.items():
        if name in classes:
            continue
        cell = cells.get(master)
        if cell is None:
            raise Failure(f'instances.tsv: {name} is a {master}, which no Liberty file holds')
        if cell.memory:
            classes[name] = 'sram'
        elif cell.sequential:
            classes[name] = 'register'
        elif cell.clock_gate:
            classes[name] = 'clock_gate'
        elif not cell.outputs() or cell.is_constant():
            classes[name] = 'physical'
        elif cell.is_buffer() and cell.functions.get(cell.outputs()[0], '').strip('() ') == cell.inputs()[0]:
            classes[name] = 'data_buffer'
        else:
            classes[name] = 'logic'
    return classes, clock_nets, drivers, loads, stray


def top_name(name):
    return name.split('.', 1)[0] if '.' in name else None


# Cells that synthesis or the layout flow named after no module take the unit
# that most of their neighbours carry. Clock nets and nets of high fanout
# (resets, scan enable) are left out, since they join every unit.
def assign_units(instances, classes, clock_nets, drivers, loads):
    units = {top_name(name) for name, kind in classes.items()
             if kind in ('sram', 'register', 'clock_gate') and top_name(name)}
    unit_of = {}
    for name in instances:
        if classes[name] == 'clock_buffer':
            unit_of[name] = CLOCK_TREE
        elif top_name(name) in units:
            unit_of[name] = top_name(name)

    def net_unit(net):
        prefix = top_name(net)
        return prefix if prefix in units else None

    neighbours = collections.defaultdict(list)
    for net, sinks in loads.items():
        if net in clock_nets or len(sinks) > 64:
            continue
        members = [name for name, _ in sinks]
        if net in drivers:
            members.append(drivers[net][0])
        for member in members:
            neighbours[member].append(net)

    unknown = [name for name in instances if name not in unit_of]
    while unknown:
        decided = {}
        for name in unknown:
            votes = collections.Counter()
            for net in neighbours[name]:
                if net_unit(net):
                    votes[net_unit(net)] += 2
                members = [member for member, _ in loads[net]]
                if net in drivers:
                    members.append(drivers[net][0])
                for member in members:
                    unit = unit_of.get(member)
                    if member != name and unit and unit != CLOCK_TREE:
                        votes[unit] += 1
            if votes:
                best = max(votes.values())
                decided[name] = min(unit for unit, score in votes.items() if score == best)
        if not decided:
            break
        unit_of.update(decided)
        unknown = [name for name in unknown if name not in decided]
    for name in unknown:
        nets = [net for bits in instances[name][1].values() for net in bits if net]
        unit_of[name] = CLOCK_TREE if nets and all(net in clock_nets for net in nets) else NO_UNIT
    return unit_of


def analyse(label, signoff_dir, netlist, cells, clock_ports):
    figures = read_report(os.path.join(signoff_dir, 'report.json'))
    rows = read_instances(os.path.join(signoff_dir, 'power', 'instances.tsv'))
    total_mw = sum(row[4] for row in rows.values()) * 1e3
    if abs(total_mw - figures['power_mw']) > POWER_TOLERANCE * figures['power_mw']:
        raise Failure(f'{label}: the instances sum to {total_mw:.3f} mW and report.json gives '
                      f'power_mw {figures["power_mw"]:.3f} mW, over {POWER_TOLERANCE:.1%} apart')

    instances, ports = read_netlist(netlist, cells)
    for port in clock_ports:
        if port not in ports:
            raise Failure(f'{netlist}: no clock port {port}')
    missing = sorted(set(instances) - set(rows))
    if missing:
        raise Failure(f'{label}: {len(missing)} netlist instances have no power row ({missing[0]} first)')
    for name, row in rows.items():
        master = row[0]
        if name in instances:
            if instances[name][0] != master:
                raise Failure(f'{label}: {name} is a {instances[name][0]} in the netlist and a {master} in instances.tsv')
        elif master not in cells or cells[master].outputs():
            raise Failure(f'{label}: {name} ({master}) is in instances.tsv and not in the netlist')

    classes, clock_nets, drivers, loads, stray = classify(instances, rows, cells, clock_ports)
    unit_of = assign_units(instances, classes, clock_nets, drivers, loads)
    for name in rows:
        unit_of.setdefault(name, LAYOUT_ONLY)

    return {
        'label': label,
        'figures': figures,
        'rows': rows,
        'classes': classes,
        'units': unit_of,
        'stray': stray,
        'total_mw': total_mw,
    }


def summarise(run):
    by_class = collections.defaultdict(lambda: [0, 0.0])
    by_master = collections.defaultdict(lambda: [0, 0.0])
    srams = {}
    by_unit = collections.defaultdict(lambda: [0, 0.0, 0, 0.0])
    for name, (master, _, _, _, total) in run['rows'].items():
        kind = run['classes'][name]
        power = total * 1e3
        by_class[kind][0] += 1
        by_class[kind][1] += power
        by_master[(kind, master)][0] += 1
        by_master[(kind, master)][1] += power
        if kind == 'sram':
            srams[name] = power
        unit = by_unit[run['units'][name]]
        unit[0] += 1
        unit[1] += power
        if kind == 'register':
            unit[2] += 1
            unit[3] += power
    return by_class, by_master, srams, by_unit


def number(value, digits=2):
    return f'{value:,.{digits}f}'


def simple_table(header, rows):
    widths = [max(len(str(line[column])) for line in [header] + rows) for column in range(len(header))]
    rule = '  '.join('=' * width for width in widths)
    lines = [rule, '  '.join(str(text).ljust(width) for text, width in zip(header, widths)).rstrip(), rule]
    for line in rows:
        cells = []
        for column, (text, width) in enumerate(zip(line, widths)):
            numeric = re.fullmatch(r'[+-]?[\d,.]*', str(text))
            cells.append(str(text).rjust(width) if column and numeric else str(text).ljust(width))
        lines.append('  '.join(cells).rstrip())
    lines.append(rule)
    return '\n'.join(lines)


def class_lines(run):
    by_class, by_master, srams, _ = summarise(run)
    total = run['total_mw']
    lines = []
    for kind, title in CLASSES:
        count, power = by_class.get(kind, [0, 0.0])
        if kind == 'physical' and count == 0:
            continue
        each = power / count * 1e3 if kind == 'register' and count else None
        lines.append(((kind, None), title, count, power, each))
        if kind == 'sram':
            for name in sorted(srams, key=lambda name: (-srams[name], name)):
                lines.append(((kind, name), f'   {name}', 1, srams[name], None))
        elif kind in ('clock_buffer', 'data_buffer', 'physical'):
            masters = sorted((master, value) for (group, master), value in by_master.items() if group == kind)
            for master, (master_count, master_power) in sorted(masters, key=lambda item: -item[1][1]):
                lines.append(((kind, master), f'   {master}', master_count, master_power, None))
    lines.append((('total', None), 'total', sum(value[0] for value in by_class.values()), total, None))
    return lines


def unit_lines(run):
    _, _, _, by_unit = summarise(run)
    order = sorted((unit for unit in by_unit if by_unit[unit][0]), key=lambda unit: (-by_unit[unit][1], unit))
    return [(unit, *by_unit[unit]) for unit in order]


def percent(part, whole):
    return f'{100.0 * part / whole:.1f}' if whole else '0.0'


def heading(run):
    figures = run['figures']
    text = f'Run {run["label"]}: power_mw {figures["power_mw"]:.2f}'
    parts = ', '.join(f'{key} {figures[key + "_power_mw"]:.2f}' for key in FIGURES
                      if isinstance(figures.get(key + '_power_mw'), (int, float)))
    if parts:
        text += f' ({parts})'
    length = figures.get('workload_ns')
    start = figures.get('bench_workload_from_ns')
    end = figures.get('bench_workload_to_ns')
    if isinstance(length, (int, float)):
        text += f' over {number(length, 0)} ns of the workload'
        if isinstance(start, (int, float)) and isinstance(end, (int, float)):
            if abs(length - (end - start)) <= 0.01 * length:
                text += f', its frames from {number(start, 0)} to {number(end, 0)} ns'
            else:
                text += f', not its frames alone ({number(start, 0)} to {number(end, 0)} ns)'
    return text + f'. The {len(run["rows"]):,} instances sum to {run["total_mw"]:.2f} mW.'


def groups(run):
    by_class = summarise(run)[0]
    figures = run['figures']
    mapping = [
        ('macro', ['sram']),
        ('sequential', ['register']),
        ('clock', ['clock_buffer', 'clock_gate']),
        ('combinational', ['data_buffer', 'logic', 'physical']),
    ]
    titles = dict(CLASSES, data_buffer='data buffers', physical='tie and fill cells')
    rows = []
    for group, kinds in mapping:
        reported = figures.get(group + '_power_mw')
        if not isinstance(reported, (int, float)):
            raise Failure(f'{run["label"]}: report.json has no {group}_power_mw')
        power = sum(by_class.get(kind, [0, 0.0])[1] for kind in kinds)
        rows.append((group, number(reported), ', '.join(titles[kind] for kind in kinds), number(power),
                     f'{power - reported:+.2f}'))
    return rows


def render(runs):
    out = []
    for run in runs:
        out.append(heading(run))
        if run['stray']:
            out.append(f'{run["label"]}: {len(run["stray"])} cells take a clock net on a data pin '
                       f'and are counted by their master.')
        out.append('')
    for run in runs:
        out.append(simple_table(('sign-off group', f'{run["label"]} mW', 'classes here', 'mW', 'difference mW'),
                                groups(run)))
        out.append('')

    if len(runs) == 1:
        run = runs[0]
        total = run['total_mw']
        rows = []
        for _, title, count, power, each in class_lines(run):
            rows.append((title, number(count, 0), number(power), percent(power, total),
                         number(each, 1) if each is not None else ''))
        out.append(simple_table(('class', 'cells', 'mW', '%', 'uW each'), rows))
        out.append('')
        rows = []
        for unit, count, power, flops, flop_power in unit_lines(run):
            rows.append((unit, number(count, 0), number(power), percent(power, total), number(flops, 0),
                         number(flop_power), number(flop_power / flops * 1e3, 1) if flops else ''))
        out.append(simple_table(('unit', 'cells', 'mW', '%', 'flops', 'flops mW', 'uW per flop'), rows))
        return '\n'.join(out) + '\n'

    before, after = runs
    totals = (before['total_mw'], after['total_mw'])
    names = (before['label'], after['label'])
    # a class row only the later run has goes after its predecessor there
    merged = {}
    order = []
    for side, run in enumerate(runs):
        previous = None
        for key, title, count, power, each in class_lines(run):
            if key not in merged:
                merged[key] = [title, None, None]
                order.insert(order.index(previous) + 1 if previous in order else len(order), key)
            merged[key][side + 1] = (count, power, each)
            previous = key
    rows = []
    for title, *sides in (merged[key] for key in order):
        line = [title]
        for side, entry in enumerate(sides):
            count, power, each = entry if entry else (0, 0.0, None)
            line += [number(count, 0), number(power), percent(power, totals[side])]
        powers = [entry[1] if entry else 0.0 for entry in sides]
        line.append(f'{powers[1] - powers[0]:+.2f}')
        rows.append(line)
    header = ['class']
    for name in names:
        header += [f'{name} cells', f'{name} mW', f'{name} %']
    header.append('change mW')
    out.append(simple_table(header, rows))
    out.append('')

    merged = collections.OrderedDict()
    for side, run in enumerate(runs):
        for unit, count, power, flops, flop_power in unit_lines(run):
            merged.setdefault(unit, [None, None])[side] = (count, power, flops, flop_power)
    rows = []
    for unit, sides in merged.items():
        line = [unit]
        for entry in sides:
            count, power, flops, flop_power = entry if entry else (0, 0.0, 0, 0.0)
            line += [number(power), number(flops, 0), number(flop_power / flops * 1e3, 1) if flops else '']
        powers = [entry[1] if entry else 0.0 for entry in sides]
        line.append(f'{powers[1] - powers[0]:+.2f}')
        rows.append(line)
    header = ['unit']
    for name in names:
        header += [f'{name} mW', f'{name} flops', f'{name} uW per flop']
    header.append('change mW')
    out.append(simple_table(header, rows))
    return '\n'.join(out) + '\n'


def main():
    parser = argparse.ArgumentParser(description='power of a sign-off run by cell class and by unit')
    parser.add_argument('--run', nargs=3, action='append', required=True, metavar=('LABEL', 'SIGNOFF_DIR', 'NETLIST'),
                        help='a run: its name, the sign-off output folder and the final netlist; '
                             'give two for a before and after table')
    parser.add_argument('--liberty', action='append', required=True, help='Liberty files of every master')
    parser.add_argument('--design', default='design.json', help='design.json that names the clock ports')
    parser.add_argument('--output', help='reStructuredText file, else standard output')
    args = parser.parse_args()

    try:
        if len(args.run) > 2:
            raise Failure('at most two runs, before and after')
        if not os.path.isfile(args.design):
            raise Failure(f'{args.design}: no such file')
        with open(args.design) as stream:
            clock_ports = [clock['port'] for clock in json.load(stream)['clocks']]

        # power rows first, so that a bad table fails before the netlist is read
        for label, signoff_dir, _ in args.run:
            read_report(os.path.join(signoff_dir, 'report.json'))
            read_instances(os.path.join(signoff_dir, 'power', 'instances.tsv'))

        cells = read_liberty(args.liberty)
        runs = [analyse(label, signoff_dir, netlist, cells, clock_ports) for label, signoff_dir, netlist in args.run]
        text = render(runs)
    except Failure as failure:
        print(f'power_breakdown: FAIL {failure}', file=sys.stderr)
        return 1

    if args.output:
        with open(args.output, 'w') as stream:
            stream.write(text)
    else:
        sys.stdout.write(text)
    for run in runs:
        print(f'power_breakdown: PASS {run["label"]} {len(run["rows"])} instances, '
              f'{run["total_mw"]:.3f} mW against power_mw {run["figures"]["power_mw"]:.3f}', file=sys.stderr)
    return 0


if __name__ == '__main__':
    sys.exit(main())
