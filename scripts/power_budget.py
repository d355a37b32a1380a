import argparse
import collections
import json
import math
import os
import re
import sys

SIGNOFF_COLUMNS = ['instance', 'cell', 'internal_w', 'switching_w', 'leakage_w', 'total_w']
POWER_COLUMNS = ['instance', 'cell', 'internal_w', 'switching_w', 'leakage_w']
TREE_COLUMNS = ['instance', 'cell', 'kind', 'clock', 'parent', 'gate', 'depth', 'registers', 'gates', 'buffers',
                'macros', 'others', 'input_density', 'output_density', 'enable_density', 'enable_duty', 'load_pf',
                'input_slew_ns', 'source']
PIN_COLUMNS = ['macro', 'pin', 'net', 'driver', 'driver_cell', 'density', 'duty', 'load_pf', 'holds']
WHATIF_COLUMNS = ['scenario', 'instance', 'cell', 'internal_w', 'switching_w', 'leakage_w']
MEMBER_COLUMNS = ['scenario', 'instance', 'from', 'to']
SCENARIO_COLUMNS = ['scenario', 'moved', 'design_w', 'clock_slew_ns']
SLEW_COLUMNS = ['scenario', 'clock_slew_ns', 'earliest_ns', 'latest_ns', 'skew_ns']
COUNT_COLUMNS = ['group', 'kind', 'clock', 'gate', 'rtl', 'bits', 'edges', 'enabled', 'changes', 'toggles',
                 'idle_toggles', 'unknown']
NUMBERS = {'internal_w', 'switching_w', 'leakage_w', 'total_w', 'depth', 'registers', 'gates', 'buffers', 'macros',
           'others', 'input_density', 'output_density', 'enable_density', 'enable_duty', 'load_pf', 'input_slew_ns',
           'density', 'duty', 'moved', 'design_w', 'clock_slew_ns', 'earliest_ns', 'latest_ns', 'skew_ns'}
COUNTS = {'bits', 'edges', 'enabled', 'changes', 'toggles', 'idle_toggles', 'unknown'}
SCENARIOS = ['leaf_buf4', 'leaf_buf2', 'balance_buf2', 'builder_buf4', 'builder_buf2', 'branch_buf4',
             'tree_combined', 'data_buffer_down', 'register_down', 'register_clock', 'macro_inputs']
LIBERTY_CELLS = ['sg13g2_buf_2', 'sg13g2_buf_4', 'sg13g2_buf_8', 'sg13g2_slgcp_1']
SIGNOFF_TOLERANCE = 0.005
REPRODUCTION_TOLERANCE = 1e-6
CALIBRATION_CLASSES = [('clock_buffer', 'clock buffers'), ('clock_gate', 'clock gates'), ('register', 'registers'),
                       ('sram', 'SRAMs'), ('other', 'other logic, data buffers and hold cells')]


class Failure(Exception):
    pass


def read_table(path, columns, allow_empty=False):
    if not os.path.isfile(path):
        raise Failure(f'{path}: no such file')
    rows = []
    with open(path) as stream:
        header = stream.readline().rstrip('\n').split('\t')
        missing = [column for column in columns if column not in header]
        if missing:
            raise Failure(f'{path}: column {", ".join(missing)} missing')
        for number, line in enumerate(stream, 2):
            if not line.endswith('\n'):
                raise Failure(f'{path} line {number}: unparsed row, no end of line')
            fields = line.rstrip('\n').split('\t')
            if len(fields) != len(header):
                raise Failure(f'{path} line {number}: unparsed row, {len(fields)} fields of {len(header)}')
            row = dict(zip(header, fields))
            for column in columns:
                if column in NUMBERS:
                    try:
                        row[column] = float(row[column])
                    except ValueError:
                        raise Failure(f'{path} line {number}: unparsed row, {column} {row[column]!r} is not a number')
                    if not math.isfinite(row[column]):
                        raise Failure(f'{path} line {number}: unparsed row, {column} is not finite')
                elif column in COUNTS and not (row['kind'] == 'register' and row['rtl'] == '-'):
                    if not row[column].isdigit():
                        raise Failure(f'{path} line {number}: unparsed row, {column} {row[column]!r} is not a count')
                    row[column] = int(row[column])
            rows.append(row)
    if not rows and not allow_empty:
        raise Failure(f'{path}: no row')
    return rows


def read_signoff(folder):
    path = os.path.join(folder, 'report.json')
    if not os.path.isfile(path):
        raise Failure(f'{path}: no such file')
    try:
        figures = json.load(open(path))['figures']
    except (ValueError, KeyError, TypeError) as error:
        raise Failure(f'{path}: no figures ({error})')
    for key in ('power_mw', 'workload_ns'):
        if not isinstance(figures.get(key), (int, float)):
            raise Failure(f'{path}: no {key} figure')
    path = os.path.join(folder, 'power', 'instances.tsv')
    power = {}
    for row in read_table(path, SIGNOFF_COLUMNS):
        parts = row['internal_w'] + row['switching_w'] + row['leakage_w']
        if abs(parts - row['total_w']) > 1e-6 * max(abs(row['total_w']), 1e-12):
            raise Failure(f'{path}: {row["instance"]} total_w is not the sum of its parts')
        if row['instance'] in power:
            raise Failure(f'{path}: instance {row["instance"]} listed twice')
        power[row['instance']] = (row['cell'], row['internal_w'], row['switching_w'], row['leakage_w'])
    total = sum(sum(value[1:]) for value in power.values()) * 1e3
    if abs(total - figures['power_mw']) > SIGNOFF_TOLERANCE * figures['power_mw']:
        raise Failure(f'{path}: the instances sum to {total:.3f} mW and report.json gives {figures["power_mw"]:.3f} mW')
    return figures, power


# areas, pin capacitances and energy tables of a few Liberty cells
LIBERTY_TOKEN = re.compile(r'([A-Za-z_]\w*)\s*\(\s*("[^"]*"|[^()]*?)\s*\)\s*\{|(\})'
                           r'|([A-Za-z_]\w*)\s*:\s*("[^"]*"|[^;\n]*?)\s*;|([A-Za-z_]\w*)\s*\(([^()]*)\)\s*;')


def numbers(text):
    return [float(value) for value in re.sub(r'[\\"\s]', ' ', text).replace(',', ' ').split()]


def read_liberty(paths, wanted):
    cells = {}
    voltage = None
    for path in paths:
        if not os.path.isfile(path):
            raise Failure(f'{path}: no such Liberty file')
        text = re.sub(r'/\*.*?\*/', ' ', open(path).read(), flags=re.S).replace('\\\n', ' ')
        stack = []
        for match in LIBERTY_TOKEN.finditer(text):
            group, argument, close, key, value, complex_key, complex_value = match.groups()
            if group:
                node = {'kind': group, 'name': argument.strip('"'), 'attributes': {}, 'children': []}
                if stack:
                    stack[-1]['children'].append(node)
                stack.append(node)
            elif close:
                if not stack:
                    raise Failure(f'{path}: unbalanced braces')
                node = stack.pop()
                if node['kind'] == 'cell' and node['name'] in wanted:
                    cells[node['name']] = node
                if node['kind'] == 'cell' and stack:
                    stack[-1]['children'].remove(node)
            elif key and stack:
                stack[-1]['attributes'][key] = value.strip('"')
                if key == 'nom_voltage' and len(stack) == 1:
                    voltage = float(value)
            elif complex_key and stack:
                stack[-1]['attributes'][complex_key] = complex_value
        if stack:
            raise Failure(f'{path}: file ends inside a group')
    missing = [name for name in wanted if name not in cells]
    if missing:
        raise Failure(f'no Liberty cell {", ".join(missing)}')
    if voltage is None:
        raise Failure('no nom_voltage in the Liberty files')
    return cells, voltage


def find(node, kind, name=None):
    return [child for child in node['children'] if child['kind'] == kind and (name is None or child['name'] == name)]


def pin_capacitance(cell, pin):
    found = find(cell, 'pin', pin)
    if not found or 'capacitance' not in found[0]['attributes']:
        raise Failure(f'{cell["name"]}: no capacitance on pin {pin}')
    return float(found[0]['attributes']['capacitance']) * 1e-12


def table(node):
    values = numbers(node['attributes'].get('values', ''))
    first = numbers(node['attributes'].get('index_1', ''))
    second = numbers(node['attributes'].get('index_2', '')) or [0.0]
    if len(values) != len(first) * len(second):
        raise Failure(f'a {node["kind"]} table of {len(values)} values on {len(first)} by {len(second)} indices')
    return first, second, values


def segment(axis, value):
    if len(axis) == 1:
        return 0, 0.0
    index = 0
    while index < len(axis) - 2 and value > axis[index + 1]:
        index += 1
    return index, (value - axis[index]) / (axis[index + 1] - axis[index])


# bilinear, and linear beyond the table's ends, as the timer does
def lookup(node, slew, load):
    first, second, values = table(node)
    row, row_part = segment(first, slew)
    column, column_part = segment(second, load)
    width = len(second)

    def at(i, j):
        return values[min(i, len(first) - 1) * width + min(j, width - 1)]
    low = at(row, column) + (at(row, column + 1) - at(row, column)) * column_part
    high = at(row + 1, column) + (at(row + 1, column + 1) - at(row + 1, column)) * column_part
    return low + (high - low) * row_part


# energy of one output transition, rise and fall averaged, in joules
def output_energy(cell, pin, slew_ns, load_f):
    groups = [node for found in find(cell, 'pin', pin) for node in find(found, 'internal_power')]
    if not groups:
        raise Failure(f'{cell["name"]}: no internal power on pin {pin}')
    energy = 0.0
    for group in groups:
        tables = find(group, 'rise_power') + find(group, 'fall_power')
        if len(tables) != 2:
            raise Failure(f'{cell["name"]}/{pin}: an internal power group without rise and fall tables')
        energy += sum(lookup(node, slew_ns, load_f * 1e12) for node in tables) / 2
    return energy * 1e-12


# output transition, the slower of rise and fall, in ns
def output_transition(cell, pin, slew_ns, load_f):
    worst = 0.0
    for found in find(cell, 'pin', pin):
        for timing in find(found, 'timing'):
            for node in find(timing, 'rise_transition') + find(timing, 'fall_transition'):
                worst = max(worst, lookup(node, slew_ns, load_f * 1e12))
    if worst == 0.0:
        raise Failure(f'{cell["name"]}: no transition table on pin {pin}')
    return worst


# clock tree and classes

def classify(name, cell, tree_kind):
    kind = tree_kind.get(name)
    if kind == 'buffer':
        return 'clock_buffer'
    if kind == 'gate':
        return 'clock_gate'
    if kind == 'register':
        return 'register'
    if kind == 'macro':
        return 'sram'
    if re.match(r'sg13g2_(fill|decap|tie|antenna)', cell):
        return 'physical'
    if re.match(r'hold', name) and re.match(r'sg13g2_(buf|dlygate)', cell):
        return 'hold'
    if re.match(r'sg13g2_(buf|dlygate)', cell):
        return 'data_buffer'
    return 'logic'


def calibration_class(kind):
    return kind if kind in ('clock_buffer', 'clock_gate', 'register', 'sram') else 'other'


def is_leaf(row):
    return (row['kind'] == 'buffer' and row['buffers'] == 0 and row['macros'] == 0 and row['others'] == 0
            and row['registers'] + row['gates'] > 0)


def mw(watts):
    return watts * 1e3


def fixed(value, digits=2):
    return f'{value:,.{digits}f}'


def simple_table(header, rows):
    rows = [[str(field) for field in row] for row in rows]
    widths = [max(len(line[column]) for line in [list(header)] + rows) for column in range(len(header))]
    rule = '  '.join('=' * width for width in widths)
    lines = [rule, '  '.join(text.ljust(width) for text, width in zip(header, widths)).rstrip(), rule]
    for line in rows:
        cells = []
        for column, (text, width) in enumerate(zip(line, widths)):
            numeric = column and re.fullmatch(r'[+-]?[\d,.]+%?', text)
            cells.append(text.rjust(width) if numeric else text.ljust(width))
        lines.append('  '.join(cells).rstrip())
    lines.append(rule)
    return '\n'.join(lines)


class Budget:
    def __init__(self, args):
        self.args = args
        self.figures, self.signoff = read_signoff(args.signoff)
        self.read_export(args.export)
        self.counts = read_table(args.probe, COUNT_COLUMNS)
        self.cells, self.voltage = read_liberty(args.liberty, LIBERTY_CELLS)
        self.estimates = []
        for entry in args.estimate or []:
            if '=' not in entry:
                raise Failure(f'--estimate {entry}: LABEL=PATH expected')
            label, path = entry.split('=', 1)
            rows = read_table(path, POWER_COLUMNS)
            self.estimates.append((label, {row['instance']: row for row in rows}))

    def read_export(self, folder):
        self.power = {row['instance']: row for row in read_table(os.path.join(folder, 'power.tsv'), POWER_COLUMNS)}
        self.tree = read_table(os.path.join(folder, 'tree.tsv'), TREE_COLUMNS)
        self.pins = read_table(os.path.join(folder, 'macro_pins.tsv'), PIN_COLUMNS)
        self.whatif = collections.defaultdict(dict)
        for row in read_table(os.path.join(folder, 'whatif.tsv'), WHATIF_COLUMNS):
            self.whatif[row['scenario']][row['instance']] = row
        self.members = collections.defaultdict(list)
        for row in read_table(os.path.join(folder, 'whatif_members.tsv'), MEMBER_COLUMNS):
            self.members[row['scenario']].append(row)
        self.scenarios = {row['scenario']: row
                          for row in read_table(os.path.join(folder, 'whatif_scenarios.tsv'), SCENARIO_COLUMNS)}
        missing = [name for name in SCENARIOS + ['base'] if name not in self.scenarios]
        if missing:
            raise Failure(f'{folder}: no what-if {", ".join(missing)}')

        # the export must be the sign-off check's own computation
        if set(self.power) != set(self.signoff):
            extra = sorted(set(self.power) ^ set(self.signoff))
            raise Failure(f'{folder}/power.tsv and the sign-off table differ in {len(extra)} instances ({extra[0]} first)')
        worst = max(self.power, key=lambda name: abs(self.total(name) - sum(self.signoff[name][1:])))
        error = abs(self.total(worst) - sum(self.signoff[worst][1:]))
        if error > REPRODUCTION_TOLERANCE * max(abs(sum(self.signoff[worst][1:])), 1e-9):
            raise Failure(f'{folder}/power.tsv gives {worst} {self.total(worst):.6g} W, sign-off '
                          f'{sum(self.signoff[worst][1:]):.6g} W: not the sign-off setup')
        for scenario, rows in self.whatif.items():
            unknown = [name for name in rows if name not in self.power]
            if unknown:
                raise Failure(f'what-if {scenario}: instance {unknown[0]} is not in power.tsv')

        self.kind = {}
        self.rows = {}
        for row in self.tree:
            if row['kind'] in ('buffer', 'gate', 'register'):
                self.kind[row['instance']] = row['kind']
                self.rows[row['instance']] = row
            elif row['kind'] == 'macro':
                self.kind[row['instance'].rsplit('/', 1)[0]] = 'macro'
        unknown = [name for name in self.kind if name not in self.power]
        if unknown:
            raise Failure(f'tree.tsv: {unknown[0]} is not in power.tsv')
        self.classes = {name: classify(name, row['cell'], self.kind) for name, row in self.power.items()}
        self.port_density = {}
        for row in self.tree:
            if row['parent'] == row['clock']:
                self.port_density[row['clock']] = row['input_density']

    def total(self, name):
        row = self.power[name]
        return row['internal_w'] + row['switching_w'] + row['leakage_w']

    def signoff_sum(self, names):
        parts = [0.0, 0.0, 0.0]
        for name in names:
            for index in range(3):
                parts[index] += self.signoff[name][index + 1]
        return parts

    def delta(self, scenario, names=None):
        parts = [0.0, 0.0, 0.0]
        for name, row in self.whatif[scenario].items():
            if names is not None and name not in names:
                continue
            base = self.power[name]
            for index, column in enumerate(('internal_w', 'switching_w', 'leakage_w')):
                parts[index] += row[column] - base[column]
        return parts

    def instance_delta(self, scenario, name):
        row = self.whatif[scenario].get(name)
        return sum(row[column] - self.power[name][column] for column in ('internal_w', 'switching_w', 'leakage_w')) \
            if row else 0.0

    def members_of(self, scenario):
        return [row['instance'] for row in self.members[scenario]]

    def rate(self, row):
        density = self.port_density.get(row['clock'])
        if not density:
            raise Failure(f'no activity on clock {row["clock"]}')
        return row['input_density'] / density

    def limits(self):
        rows = read_table(self.args.slew, SLEW_COLUMNS)
        found = {row['scenario']: (row['clock_slew_ns'], row['skew_ns']) for row in rows}
        swaps = {row['scenario'] for rows in self.members.values() for row in rows if row['to'].startswith('sg13g2_')}
        missing = sorted((swaps | {'base'}) - set(found))
        if missing:
            raise Failure(f'{self.args.slew}: no slow-corner row for {", ".join(missing)}')
        return found

    # leaves of the gated trees
    def leaves(self):
        leaves = [row['instance'] for row in self.tree
                  if is_leaf(row) and row['gate'] != '-' and row['cell'] == 'sg13g2_buf_8']
        if sorted(leaves) != sorted(self.members_of('leaf_buf4')):
            raise Failure('the leaves of tree.tsv are not the leaf_buf4 members of the export')
        internal, switching, leakage = self.signoff_sum(leaves)
        result = {'cells': len(leaves), 'internal_mw': mw(internal), 'switching_mw': mw(switching),
                  'signoff_mw': mw(internal + switching + leakage)}
        names = set(leaves)
        parents = {self.rows[name]['parent'] for name in leaves}
        for scenario in ('leaf_buf4', 'leaf_buf2'):
            whole = sum(self.delta(scenario))
            own = sum(self.delta(scenario, names))
            above = sum(self.delta(scenario, parents))
            result[scenario] = {'recoverable_mw': -mw(whole), 'leaves_mw': -mw(own), 'parents_mw': -mw(above),
                                'sinks_mw': -mw(whole - own - above),
                                'slew_ns': self.scenarios[scenario]['clock_slew_ns']}

        # the same figures from the Liberty tables, at each leaf's own slew, load and activity
        liberty = collections.Counter()
        for name in leaves:
            row = self.rows[name]
            for master in ('sg13g2_buf_8', 'sg13g2_buf_4', 'sg13g2_buf_2'):
                cell = self.cells[master]
                liberty[master] += output_energy(cell, 'X', row['input_slew_ns'], row['load_pf']) \
                    * row['output_density']
                liberty[master + ' input'] += pin_capacitance(cell, 'A') * self.voltage ** 2 / 2 \
                    * row['input_density']
        result['liberty'] = {master: mw(value) for master, value in liberty.items()}
        return result

    # balancing cells of flow/cts.tcl
    def balancing(self):
        names = self.members_of('balance_buf2')
        expected = [row['instance'] for row in self.tree
                    if row['kind'] == 'buffer' and row['instance'].startswith('clkdelay') and row['cell'] == 'sg13g2_buf_4']
        if sorted(names) != sorted(expected):
            raise Failure('the balancing cells of tree.tsv are not the balance_buf2 members of the export')
        internal, switching, leakage = self.signoff_sum(names)
        capacitance = pin_capacitance(self.cells['sg13g2_buf_4'], 'A')
        inputs = sum(capacitance * self.voltage ** 2 / 2 * self.rows[name]['input_density'] for name in names)
        return {'cells': len(names), 'signoff_mw': mw(internal + switching + leakage), 'internal_mw': mw(internal),
                'recoverable_mw': -mw(sum(self.delta('balance_buf2'))),
                'removal_mw': mw(internal + switching + leakage + inputs),
                'slew_ns': self.scenarios['balance_buf2']['clock_slew_ns']}

    def clock_share(self, names):
        return -sum(self.instance_delta('register_clock', name) for name in names)

    # registers whose data come straight from a macro output
    def capture(self):
        macros = {row['instance'].rsplit('/', 1)[0] for row in self.tree if row['kind'] == 'macro'}
        groups = collections.defaultdict(list)
        for row in self.tree:
            if row['kind'] == 'register' and row['source'] in macros:
                groups[row['source']].append(row['instance'])
        enables = {}
        for row in self.pins:
            if re.fullmatch(r'[AB]_REN', row['pin']):
                enables.setdefault(row['macro'], []).append(row['duty'])
        result = []
        for macro, names in sorted(groups.items()):
            gates = {self.rows[name]['gate'] for name in names}
            gate = gates.pop() if len(gates) == 1 else 'mixed'
            rate = sum(self.rate(self.rows[name]) for name in names) / len(names)
            internal, switching, leakage = self.signoff_sum(names)
            share = self.clock_share(names)
            gate_mw = mw(sum(self.signoff_sum([gate]))) if gate in self.power else 0.0
            ungated = share / rate if rate > 0 else 0.0
            result.append({'macro': macro, 'registers': len(names), 'gate': gate, 'clock_rate': rate,
                           'read_rate': max(enables.get(macro, [0.0])), 'signoff_mw': mw(internal + switching + leakage),
                           'internal_mw': mw(internal), 'clock_mw': mw(share), 'gate_mw': gate_mw,
                           'banked_mw': mw(ungated - share) - gate_mw})
        return result

    def gate_cost(self):
        points = []
        for row in self.tree:
            if row['kind'] == 'gate' and row['input_density'] > 0:
                points.append((row['output_density'] / row['input_density'], self.total(row['instance'])))
        if len(points) < 2:
            raise Failure('fewer than two clock gates to weigh a gate\'s own power')
        count = len(points)
        mean_rate = sum(rate for rate, _ in points) / count
        mean_power = sum(power for _, power in points) / count
        spread = sum((rate - mean_rate) ** 2 for rate, _ in points)
        slope = sum((rate - mean_rate) * (power - mean_power) for rate, power in points) / spread if spread else 0.0
        idle = [power for rate, power in points if rate == 0]
        fixed_part = sum(idle) / len(idle) if idle else mean_power - slope * mean_rate
        capacitance = pin_capacitance(self.cells['sg13g2_slgcp_1'], 'CLK')
        return fixed_part, slope, capacitance, count, len(idle)

    # load rates of the register groups from the probe
    def groups(self):
        fixed_part, slope, capacitance, _, _ = self.gate_cost()
        members = collections.defaultdict(list)
        for row in self.tree:
            if row['kind'] == 'register':
                members[re.sub(r'\[\d+\]$', '', row['instance'])].append(row['instance'])
        result = []
        for count in self.counts:
            if count['kind'] != 'register':
                continue
            names = members.get(count['group'])
            if not names:
                raise Failure(f'probe group {count["group"]} has no register in tree.tsv')
            entry = {'group': count['group'], 'bits': len(names), 'gate': count['gate'], 'clock': count['clock'],
                     'signoff_mw': mw(sum(sum(self.signoff[name][1:]) for name in names)),
                     'clock_mw': mw(self.clock_share(names)),
                     'clock_rate': sum(self.rate(self.rows[name]) for name in names) / len(names),
                     'found': count['rtl'] != '-'}
            leaf_share = 0.0
            for name in names:
                parent = self.rows[name]['parent']
                if parent in self.rows:
                    sinks = self.rows[parent]['registers'] + self.rows[parent]['gates']
                    leaf_share += self.total(parent) / max(sinks, 1)
            entry['leaf_mw'] = mw(leaf_share)
            if entry['found']:
                edges = max(count['edges'], 1)
                entry.update({'edges': count['edges'], 'load_rate': count['changes'] / edges,
                              'enable_rate': count['enabled'] / edges, 'unknown': count['unknown']})
                if count['gate'] == '-':
                    load = entry['load_rate']
                    density = self.port_density[count['clock']]
                    cost = fixed_part + slope * load + capacitance * self.voltage ** 2 / 2 * density
                    entry['gate_cost_mw'] = mw(cost)
                    entry['saving_mw'] = (1 - load) * entry['clock_mw'] - mw(cost)
                    entry['saving_leaf_mw'] = (1 - load) * (entry['clock_mw'] + entry['leaf_mw']) - mw(cost)
                elif entry['clock_rate'] > 0:
                    excess = max(entry['clock_rate'] - entry['load_rate'], 0.0) / entry['clock_rate']
                    entry['finer_mw'] = excess * (entry['clock_mw'] + entry['leaf_mw'])
            result.append(entry)
        return result

    # hold cells in front of the macro inputs
    def holds(self):
        names = sorted({name for row in self.pins if row['holds'] != '-' for name in row['holds'].split(',')})
        unknown = [name for name in names if name not in self.signoff]
        if unknown:
            raise Failure(f'macro_pins.tsv: hold cell {unknown[0]} is not in the sign-off table')
        all_holds = [name for name, kind in self.classes.items() if kind == 'hold']
        return {'cells': len(names), 'signoff_mw': mw(sum(map(sum, [self.signoff[name][1:] for name in names]))),
                'all_cells': len(all_holds), 'all_mw': mw(sum(sum(self.signoff[name][1:]) for name in all_holds))}

    def scenario_entry(self, scenario):
        names = self.members_of(scenario)
        return {'cells': len(names), 'signoff_mw': mw(sum(sum(self.signoff[name][1:]) for name in names)),
                'recoverable_mw': -mw(sum(self.delta(scenario))),
                'slew_ns': self.scenarios[scenario]['clock_slew_ns']}

    # macro address and data toggles in cycles whose port is not enabled
    def macro_inputs(self):
        nets = collections.defaultdict(float)
        for row in self.pins:
            bus = re.sub(r'\[\d+\]$', '', row['pin'])
            if re.fullmatch(r'[AB]_(ADDR|DIN)', bus):
                nets[(row['macro'], bus)] += row['load_pf'] * self.voltage ** 2 / 2 * row['density']
        internal = collections.defaultdict(float)
        for name in self.whatif['macro_inputs']:
            if self.classes[name] == 'sram':
                internal[name] -= self.instance_delta('macro_inputs', name)
        pins_per_macro = collections.Counter(macro for macro, _ in nets)
        result = []
        for count in self.counts:
            if count['kind'] != 'macro':
                continue
            macro, bus = count['group'].rsplit('.', 1)
            if (macro, bus) not in nets:
                continue
            idle = count['idle_toggles'] / count['toggles'] if count['toggles'] else 0.0
            switching = nets[(macro, bus)]
            pin_internal = internal.get(macro, 0.0) / pins_per_macro[macro]
            result.append({'bus': count['group'], 'idle_fraction': idle, 'switching_mw': mw(switching),
                           'internal_mw': mw(pin_internal), 'recoverable_mw': idle * mw(switching + pin_internal)})
        return result

    def spares(self):
        names = [name for name, kind in self.classes.items() if kind == 'register' and name.startswith('spare')]
        return {'cells': len(names), 'signoff_mw': mw(sum(sum(self.signoff[name][1:]) for name in names))}

    # cloning a gate down to its leaves
    def cloning(self):
        fixed_part, slope, capacitance, count, idle = self.gate_cost()
        gate_cell = self.cells['sg13g2_slgcp_1']
        leaf_cell = self.cells['sg13g2_buf_8']
        per_rate = []
        gates = collections.defaultdict(lambda: {'leaves': [], 'subtree': 0.0})
        for row in self.tree:
            if row['kind'] != 'buffer' or row['gate'] == '-':
                continue
            if is_leaf(row) and row['cell'] == 'sg13g2_buf_8':
                gates[row['gate']]['leaves'].append(row)
                rate = row['output_density'] / self.port_density[row['clock']]
                if rate > 0:
                    own = self.signoff[row['instance']][1] + row['input_density'] * pin_capacitance(leaf_cell, 'A') \
                        * self.voltage ** 2 / 2
                    clone = output_energy(gate_cell, 'GCLK', row['input_slew_ns'], row['load_pf']) \
                        * row['output_density']
                    per_rate.append((own / rate, clone / rate))
            else:
                gates[row['gate']]['subtree'] += self.total(row['instance'])
        if not per_rate:
            raise Failure('no enabled leaf under a clock gate')
        leaf = sum(own for own, _ in per_rate) / len(per_rate)
        output = sum(clone for _, clone in per_rate) / len(per_rate)
        density = max(self.port_density.values())
        ungated = fixed_part + capacitance * self.voltage ** 2 / 2 * density
        break_even = ungated / (leaf - output) if leaf > output else None
        above = []
        for gate, entry in sorted(gates.items()):
            row = self.rows.get(gate)
            if row is None or not entry['leaves'] or row['input_density'] == 0:
                continue
            rate = row['output_density'] / row['input_density']
            clones = len(entry['leaves'])
            subtree = entry['subtree'] / rate if rate > 0 else 0.0
            saving = clones * ((leaf - output) * rate - ungated) - subtree * (1 - rate)
            if break_even is not None and rate > break_even:
                transition = max(output_transition(gate_cell, 'GCLK', leaf_row['input_slew_ns'], leaf_row['load_pf'])
                                 for leaf_row in entry['leaves'])
                above.append({'gate': gate, 'rate': rate, 'clones': clones, 'saving_mw': mw(saving),
                              'transition_ns': transition,
                              'area_um2': clones * float(gate_cell['attributes']['area']),
                              'net_area_um2': clones * (float(gate_cell['attributes']['area'])
                                                        - float(leaf_cell['attributes']['area']))})
        all_leaves = sum(len(entry['leaves']) for entry in gates.values())
        return {'leaf_uw': leaf * 1e6, 'clone_output_uw': output * 1e6, 'ungated_uw': ungated * 1e6,
                'slope_uw': slope * 1e6, 'gates_weighed': count, 'idle_gates': idle, 'break_even': break_even,
                'above': above, 'all_clones': all_leaves,
                'all_net_area_um2': all_leaves * (float(gate_cell['attributes']['area'])
                                                  - float(leaf_cell['attributes']['area']))}

    # the estimate against the sign-off figure, class by class
    def calibration(self):
        signoff = collections.defaultdict(float)
        for name, value in self.signoff.items():
            signoff[calibration_class(self.classes[name])] += sum(value[1:])
        result = []
        for label, rows in self.estimates:
            if set(rows) != set(self.signoff):
                raise Failure(f'estimate {label}: its instances are not the sign-off table\'s')
            estimate = collections.defaultdict(float)
            for name, row in rows.items():
                estimate[calibration_class(self.classes[name])] += \
                    row['internal_w'] + row['switching_w'] + row['leakage_w']
            clock = estimate['clock_buffer'] + estimate['clock_gate']
            result.append({'label': label, 'classes': {kind: (mw(estimate[kind]), mw(signoff[kind]))
                                                       for kind, _ in CALIBRATION_CLASSES},
                           'clock': (mw(clock), mw(signoff['clock_buffer'] + signoff['clock_gate'])),
                           'total': (mw(sum(estimate.values())), mw(sum(signoff.values())))})
        return result


def render(budget, args):
    figures = budget.figures
    leaves = budget.leaves()
    balancing = budget.balancing()
    capture = budget.capture()
    groups = budget.groups()
    holds = budget.holds()
    builder = {scenario: budget.scenario_entry(scenario) for scenario in ('builder_buf4', 'builder_buf2')}
    branch = budget.scenario_entry('branch_buf4')
    data = budget.scenario_entry('data_buffer_down')
    registers = budget.scenario_entry('register_down')
    combined = budget.scenario_entry('tree_combined')
    macro_inputs = budget.macro_inputs()
    spares = budget.spares()
    cloning = budget.cloning()
    calibration = budget.calibration()

    # a synchronizer samples an asynchronous input and is never gated by it
    candidates = [entry for entry in groups if entry['found'] and entry['gate'] == '-'
                  and not re.search(args.never_gated, entry['group'])]
    by_size = []
    for size in (1, 2, 4, 8, 16):
        chosen = [entry for entry in candidates if entry['bits'] >= size and entry['saving_mw'] > 0]
        by_size.append((size, len(chosen), sum(entry['bits'] for entry in chosen),
                        sum(entry['saving_mw'] for entry in chosen)))
    ungated = [entry for entry in groups if entry['found'] and entry['gate'] == '-' and entry['bits'] >= args.min_group
               and not re.search(args.never_gated, entry['group'])]
    gating_mw = sum(max(entry['saving_mw'], 0.0) for entry in ungated)
    finer_mw = sum(entry.get('finer_mw', 0.0) for entry in groups)
    idle_mw = sum(entry['recoverable_mw'] for entry in macro_inputs)
    limits = budget.limits()

    def tree_item(scenario, recoverable):
        slew, skew = limits[scenario]
        within = slew <= args.slew_limit and skew <= args.skew_limit
        return (recoverable if within else 0.0), f'slow corner slew {slew:.3f}, skew {skew:.3f} ns' \
            + ('' if within else ', over')

    leaf_mw, leaf_note = tree_item('leaf_buf4', leaves['leaf_buf4']['recoverable_mw'])
    balance_mw, balance_note = tree_item('balance_buf2', balancing['recoverable_mw'])
    builder_mw, builder_note = tree_item('builder_buf4', builder['builder_buf4']['recoverable_mw'])
    # the leaves and the balancing cells count together only if they pass together
    together_slew, together_skew = limits['tree_combined']
    if leaf_mw and balance_mw and (together_slew > args.slew_limit or together_skew > args.skew_limit):
        balance_mw = 0.0
        balance_note = f'slow corner skew {together_skew:.3f} ns with the leaves, over'
    counted = [
        ('leaves of the gated trees', 'buf_8 leaves as buf_4', leaves['cells'], leaves['signoff_mw'], leaf_mw,
         f'what-if, {leaf_note}'),
        ('balancing cells of the tree', 'buf_4 as buf_2', balancing['cells'], balancing['signoff_mw'], balance_mw,
         f'what-if, {balance_note}'),
        ('capture registers of the macros', 'already gated by the read', sum(entry['registers'] for entry in capture),
         sum(entry['signoff_mw'] for entry in capture), 0.0, 'sign-off table, gate rates'),
        (f'ungated register groups of {args.min_group} or more', 'gated at the probed load rate',
         sum(entry['bits'] for entry in ungated), sum(entry['signoff_mw'] for entry in ungated), gating_mw,
         'probe, clock-pin what-if, gate cost'),
        ('hold cells at the macro inputs', 'none (budget zero)', holds['cells'], holds['signoff_mw'], 0.0,
         'sign-off table'),
        ('delay buffers of the tree builder', 'buf_8 as buf_4', builder['builder_buf4']['cells'],
         builder['builder_buf4']['signoff_mw'], builder_mw, f'what-if, {builder_note}'),
        ('macro address and data while idle', 'held while the port is idle', len(macro_inputs),
         sum(entry['switching_mw'] + entry['internal_mw'] for entry in macro_inputs), idle_mw,
         'probe, pin what-if'),
    ]
    total = sum(row[4] for row in counted)

    def slow(scenario):
        return limits[scenario] if scenario in limits else (None, None)
    ceilings = [
        ('balancing cells as buf_2 with the leaves as buf_4', balancing['recoverable_mw'], *slow('tree_combined')),
        ('delay buffers of the tree builder as buf_4', builder['builder_buf4']['recoverable_mw'], *slow('builder_buf4')),
        ('leaves as buf_2', leaves['leaf_buf2']['recoverable_mw'], *slow('leaf_buf2')),
        ('delay buffers of the tree builder as buf_2', builder['builder_buf2']['recoverable_mw'],
         *slow('builder_buf2')),
        ('branch and repeater buf_8 as buf_4', branch['recoverable_mw'], *slow('branch_buf4')),
        ('balancing cells removed', balancing['removal_mw'], None, None),
        ('data buffers one size down', data['recoverable_mw'], *slow('data_buffer_down')),
        ('sdfrbpq_2 registers as sdfrbpq_1', registers['recoverable_mw'], *slow('register_down')),
        ('finer enables on the gated groups', finer_mw, None, None),
    ]

    out = []
    base_slew, base_skew = limits['base']
    out.append(f'Sign-off power {figures["power_mw"]:.2f} mW over {figures["workload_ns"]:,.0f} ns; the export '
               f'reproduces every instance of the sign-off table. The goal asks for {args.goal:.2f} mW. At the slow '
               f'corner the clock slew reaches {base_slew:.3f} ns and the core skew with the macros is '
               f'{base_skew:.3f} ns as the layout stands.')
    out.append('')
    out.append('Budget')
    out.append('------')
    out.append('')
    out.append(simple_table(('item', 'change measured', 'cells', 'sign-off mW', 'recoverable mW', 'how measured'),
                            [(name, change, fixed(cells, 0), fixed(now), fixed(saving), how)
                             for name, change, cells, now, saving, how in counted]
                            + [('total', '', '', '', fixed(total), f'{total / args.goal:.0%} of {args.goal:.2f} mW')]))
    out.append('')
    combined_slew, combined_skew = limits['tree_combined']
    out.append(f'The leaves and balancing cells changed together (one what-if) save {combined["recoverable_mw"]:.2f} mW, '
               f'with a slow-corner clock slew of {combined_slew:.3f} ns and a core skew of {combined_skew:.3f} ns.')
    out.append('')
    ceiling = total + leaves['leaf_buf2']['recoverable_mw'] - leaf_mw + balancing['removal_mw'] - balance_mw \
        + builder['builder_buf2']['recoverable_mw'] - builder_mw + branch['recoverable_mw'] + data['recoverable_mw'] \
        + registers['recoverable_mw'] + finer_mw
    out.append(f'Taking the largest change of every item, each measured alone, gives at most {ceiling:.2f} mW; the tree '
               f'changes among them break the slew or skew limit and would need the tree balanced again, at a cost '
               f'not measured here.')
    out.append('')
    out.append(simple_table(('beyond the count', 'mW', 'slow clock slew ns', 'slow core skew ns'),
                            [(name, fixed(value), fixed(slew, 3) if slew is not None else '',
                              fixed(skew, 3) if skew is not None else '')
                             for name, value, slew, skew in ceilings]))
    out.append('')

    out.append('Leaves')
    out.append('------')
    out.append('')
    rows = []
    for scenario, label in (('leaf_buf4', 'buf_4'), ('leaf_buf2', 'buf_2')):
        entry = leaves[scenario]
        rows.append((label, fixed(entry['leaves_mw']), fixed(entry['parents_mw']), fixed(entry['sinks_mw']),
                     fixed(entry['recoverable_mw']), fixed(entry['slew_ns'], 3), fixed(limits[scenario][0], 3),
                     fixed(limits[scenario][1], 3)))
    out.append(f'{leaves["cells"]} buf_8 leaves draw {leaves["signoff_mw"]:.2f} mW at sign-off: '
               f'{leaves["internal_mw"]:.2f} mW internal and {leaves["switching_mw"]:.2f} mW switching of the '
               f'register clock pins and wires, which stays with any driver.')
    out.append('')
    out.append(simple_table(('leaf', 'leaves mW', 'drivers above mW', 'registers and others mW', 'saved mW',
                             'typical slew ns', 'slow slew ns', 'slow skew ns'), rows))
    out.append('')
    liberty = leaves['liberty']
    out.append(f'From the Liberty tables at each leaf\'s slew, load and activity the leaves draw '
               f'{liberty["sg13g2_buf_8"]:.2f} mW internal as buf_8 (sign-off {leaves["internal_mw"]:.2f}), '
               f'{liberty["sg13g2_buf_4"]:.2f} as buf_4 and {liberty["sg13g2_buf_2"]:.2f} as buf_2, and their '
               f'inputs {liberty["sg13g2_buf_8 input"]:.2f}, {liberty["sg13g2_buf_4 input"]:.2f} and '
               f'{liberty["sg13g2_buf_2 input"]:.2f} mW of switching.')
    out.append('')

    out.append('Capture registers')
    out.append('-----------------')
    out.append('')
    out.append(simple_table(('macro', 'registers', 'read rate', 'clock rate', 'sign-off mW', 'clock pins mW', 'gate mW',
                             'gating saves now mW'),
                            [(entry['macro'], entry['registers'], fixed(entry['read_rate'], 3),
                              fixed(entry['clock_rate'], 3), fixed(entry['signoff_mw']), fixed(entry['clock_mw']),
                              fixed(entry['gate_mw'], 3), fixed(entry['banked_mw'])) for entry in capture]))
    out.append('')

    out.append('Register groups')
    out.append('---------------')
    out.append('')
    rows = []
    for entry in sorted(groups, key=lambda entry: -entry['signoff_mw']):
        if not entry['found']:
            rows.append((entry['group'], entry['bits'], 'no' if entry['gate'] == '-' else 'yes', fixed(entry['signoff_mw'], 3),
                         fixed(entry['clock_mw'], 3), fixed(entry['clock_rate'], 3), 'not found', '', ''))
            continue
        saving = entry.get('saving_mw', entry.get('finer_mw'))
        rows.append((entry['group'], entry['bits'], 'no' if entry['gate'] == '-' else 'yes', fixed(entry['signoff_mw'], 3),
                     fixed(entry['clock_mw'], 3), fixed(entry['clock_rate'], 3), fixed(entry['load_rate'], 3),
                     fixed(entry['enable_rate'], 3) if entry['gate'] != '-' else '',
                     fixed(saving, 3) if saving is not None else ''))
    out.append(simple_table(('group', 'bits', 'gated', 'sign-off mW', 'clock pins mW', 'clock rate', 'load rate',
                             'enable rate', 'gating or finer enable mW'), rows))
    out.append('')
    out.append('Gating the ungated groups that gain, synchronizers left out:')
    out.append('')
    out.append(simple_table(('registers per group', 'groups', 'registers', 'saving mW'),
                            [(f'{size} or more', count, bits, fixed(saving, 3)) for size, count, bits, saving in by_size]))
    out.append('')
    lane = [entry for entry in groups if entry['found'] and entry['group'].startswith('u_lane.')
            and entry['gate'].startswith('u_lane.stage')]
    bits = sum(entry['bits'] for entry in lane)
    if bits:
        out.append(f'The lane\'s stage registers ({len(lane)} groups, {bits} bits) load in '
                   f'{sum(entry["load_rate"] * entry["bits"] for entry in lane) / bits:.1%} of the cycles and are '
                   f'clocked in {sum(entry["enable_rate"] * entry["bits"] for entry in lane) / bits:.1%}, weighted by '
                   f'bits.')
        out.append('')

    out.append('Macro inputs while idle')
    out.append('-----------------------')
    out.append('')
    out.append(simple_table(('bus', 'idle toggles', 'net switching mW', 'macro pins mW', 'recoverable mW'),
                            [(entry['bus'], f'{entry["idle_fraction"]:.1%}', fixed(entry['switching_mw'], 3),
                              fixed(entry['internal_mw'], 3), fixed(entry['recoverable_mw'], 3))
                             for entry in macro_inputs]))
    out.append('')

    out.append('Cloning the gates')
    out.append('-----------------')
    out.append('')
    out.append(f'A buf_8 leaf draws {cloning["leaf_uw"]:.2f} uW per unit of enable rate (internal and its input), '
               f'a clone driving the same load {cloning["clone_output_uw"]:.2f} uW, and a clone takes '
               f'{cloning["ungated_uw"]:.2f} uW from the ungated clock (the {cloning["idle_gates"]} idle gates of '
               f'{cloning["gates_weighed"]}, with its clock pin). Break-even enable rate: '
               + (f'{cloning["break_even"]:.3f}.' if cloning['break_even'] is not None else 'none.'))
    out.append('')
    if cloning['above']:
        out.append(simple_table(('gate', 'enable rate', 'clones', 'clone area um2', 'net area um2', 'saving mW',
                                 'clone slew ns'),
                                [(entry['gate'], fixed(entry['rate'], 3), entry['clones'], fixed(entry['area_um2'], 0),
                                  fixed(entry['net_area_um2'], 0), fixed(entry['saving_mw'], 3),
                                  fixed(entry['transition_ns'], 3)) for entry in cloning['above']]))
        out.append('')
        chosen = [entry for entry in cloning['above'] if entry['saving_mw'] > 0]
        driven = [entry for entry in chosen if entry['transition_ns'] <= args.slew_limit]
        out.append(f'Above break-even {len(cloning["above"])} gates would take '
                   f'{sum(entry["clones"] for entry in cloning["above"])} clones; the {len(chosen)} that gain with '
                   f'their subtrees at the ungated clock save {sum(entry["saving_mw"] for entry in chosen):.2f} mW '
                   f'with {sum(entry["clones"] for entry in chosen)} clones and '
                   f'{sum(entry["net_area_um2"] for entry in chosen):,.0f} um2 net. All '
                   f'{cloning["all_clones"]} leaves cloned would take {cloning["all_net_area_um2"]:,.0f} um2 net. '
                   f'Only {len(driven)} of the gaining gates keep every clone\'s slew within {args.slew_limit} ns at '
                   f'the typical corner (Liberty tables), saving {sum(entry["saving_mw"] for entry in driven):.2f} mW '
                   f'with {sum(entry["clones"] for entry in driven)} clones and '
                   f'{sum(entry["net_area_um2"] for entry in driven):,.0f} um2 net.')
    else:
        out.append('No gate lies above it.')
    out.append('')

    out.append('Calibration of the estimate')
    out.append('---------------------------')
    out.append('')
    if calibration:
        rows = []
        for entry in calibration:
            line = [entry['label']]
            for kind, _ in CALIBRATION_CLASSES:
                estimate, signoff = entry['classes'][kind]
                line.append(f'{estimate / signoff:.3f}' if signoff else '')
            line.append(f'{entry["clock"][0] / entry["clock"][1]:.3f}')
            line.append(f'{entry["total"][0] / entry["total"][1]:.3f}')
            rows.append(line)
        out.append(simple_table(['estimate / sign-off'] + [title for _, title in CALIBRATION_CLASSES]
                                + ['clock tree and gates', 'total'], rows))
    else:
        out.append('No estimate was given.')
    out.append('')
    out.append(f'Hold cells in all: {holds["all_cells"]}, {holds["all_mw"]:.2f} mW. Spare registers: '
               f'{spares["cells"]}, {spares["signoff_mw"]:.2f} mW.')

    data_out = {'signoff_mw': figures['power_mw'], 'goal_mw': args.goal, 'counted_mw': total,
                'items': [dict(zip(('item', 'change', 'cells', 'signoff_mw', 'recoverable_mw', 'how'), row))
                          for row in counted],
                'ceiling_mw': ceiling, 'ungated_by_size': by_size,
                'beyond': [dict(zip(('item', 'mw', 'slow_clock_slew_ns', 'slow_skew_ns'), row)) for row in ceilings],
                'slow_corner': limits,
                'combined_tree_mw': combined['recoverable_mw'], 'leaves': leaves, 'balancing': balancing,
                'capture': capture, 'groups': groups, 'holds': holds, 'macro_inputs': macro_inputs,
                'cloning': cloning, 'calibration': calibration, 'spares': spares}
    return '\n'.join(out) + '\n', data_out, total


def main():
    parser = argparse.ArgumentParser(description='power budget by item, measured at sign-off')
    parser.add_argument('--signoff', required=True, help='sign-off output folder (report.json, power/instances.tsv)')
    parser.add_argument('--export', required=True, help='folder written by scripts/budget_export.tcl')
    parser.add_argument('--probe', required=True, help='counts table of scripts/load_probe.py')
    parser.add_argument('--liberty', action='append', required=True, help='typical Liberty of the standard cells')
    parser.add_argument('--estimate', action='append', help='LABEL=PATH of a scripts/budget_estimate.tcl table')
    parser.add_argument('--slew', required=True, help='slow-corner table of scripts/budget_slew.tcl')
    parser.add_argument('--goal', type=float, default=4.45, help='cut asked for, mW')
    parser.add_argument('--slew-limit', type=float, default=0.4, help='clock slew limit, ns')
    parser.add_argument('--skew-limit', type=float, default=0.6, help='core skew limit with the macros, ns')
    parser.add_argument('--min-group', type=int, default=8, help='smallest ungated group worth a gate')
    parser.add_argument('--never-gated', default=r'(^|\.)u_\w*(sync|reset)\w*\.',
                        help='groups that are never gated (synchronizers), a regular expression')
    parser.add_argument('--output', help='reStructuredText, else standard output')
    parser.add_argument('--json', help='figures as JSON')
    args = parser.parse_args()

    try:
        budget = Budget(args)
        text, figures, total = render(budget, args)
    except Failure as failure:
        print(f'power_budget: FAIL {failure}', file=sys.stderr)
        return 1
    if args.output:
        with open(args.output, 'w') as stream:
            stream.write(text)
    else:
        sys.stdout.write(text)
    if args.json:
        with open(args.json, 'w') as stream:
            json.dump(figures, stream, indent=1, default=str)
    verdict = 'reaches' if total >= args.goal else 'falls short of'
    print(f'power_budget: PASS the counted items give {total:.2f} mW, which {verdict} {args.goal:.2f} mW',
          file=sys.stderr)
    return 0


if __name__ == '__main__':
    sys.exit(main())
