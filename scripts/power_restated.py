import argparse
import collections
import json
import os
import re
import sys
import threading

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from power_budget import (Failure, MEMBER_COLUMNS, POWER_COLUMNS, SCENARIO_COLUMNS, SLEW_COLUMNS, TREE_COLUMNS,
                          WHATIF_COLUMNS, classify, fixed, is_leaf, mw, output_energy, output_transition,
                          pin_capacitance, read_liberty, read_table, simple_table)

TREE_CELLS = ['sg13g2_buf_2', 'sg13g2_buf_4', 'sg13g2_buf_8', 'sg13g2_buf_16', 'sg13g2_slgcp_1']
TREE_SCENARIOS = ['leaf_buf4', 'balance_buf2', 'tree_combined', 'builder_buf4', 'builder_buf2', 'branch_buf4']
BUDGET_KEYS = ['signoff_mw', 'groups', 'cloning', 'macro_inputs']

# net classes by net name
NET_CLASSES = [
    (r'(table_[eo][01]_rdata|u_table_[eo][01]\.dout)\b', 'table read'),
    (r'(param_(lo|hi)_rdata|u_param_(lo|hi)\.dout)\b', 'parameter read'),
    (r'(phase_rdata|u_phase\.dout)\b', 'phase read'),
    (r'(delay_rdata|u_delay\.dout)\b', 'delay-line read'),
    (r'(dump_data|u_mixbus\.bus\[\d+\]\.dump)\b', 'bus taps'),
    (r'(mix_(valid|bus|sample|tick_end|frame_end)|u_lane\.mix_)', 'lane to mix buses'),
    (r'u_mixbus\.', 'bus accumulate'),
    (r'u_lane\.(u_even_check|u_odd_check|even_|odd_|sec_inc|ded_)', 'check decode (SECDED)'),
    (r'u_lane\.(bend_low|bend_high|first_product|second_product|span_product|gain_low|gain_high|s5_bend_'
     r'|s12_\w+_offset|s14_blend|s16_gain_)', 'multipliers'),
    (r'u_lane\.(voice_|table_entries|table_store|table_at|table_slot)', 'field rings'),
    (r'u_lane\.wrap', 'wrap flags'),
    (r'u_lane\.', 'lane pipeline, other'),
    (r'(access_\w+|u_(table_[eo][01]|param_(lo|hi)|phase|delay)\.(address|wdata|enable|write))', 'SRAM addresses and writes'),
    (r'(\w*reset\w*|u_\w*reset\w*\.)', 'resets'),
    (r'(fifo_entries|write_pointer|read_pointer|u_ahb\.)', 'AHB slave and FIFO'),
    (r'u_config\.', 'configuration'),
    (r'u_sequencer\.', 'sequencer'),
    (r'u_decimator\.', 'decimator'),
    (r'u_outbuf\.', 'output buffer'),
    (r'spare_', 'spare cells'),
]
PORT_CLASSES = [(r'scan_en$', 'scan enable'), (r'scan_in', 'scan chains'), (r'test_mode$', 'test mode'),
                (r'\w+_rst_n$|hresetn$', 'resets'), (r'h\w+$', 'AHB slave and FIFO'), (r'aud_\w+$', 'output buffer')]
SINK_CLASSES = {'SCD': 'scan chains', 'SCE': 'scan enable', 'RESET_B': 'resets'}


def base_name(net):
    return re.sub(r'\[\d+\]$', '', net)


def net_class(net):
    for pattern, label in NET_CLASSES:
        if re.match(pattern, net):
            return label
    return None


# pin directions of every cell in the Liberty files
def read_directions(paths):
    directions = collections.defaultdict(dict)
    for path in paths:
        if not os.path.isfile(path):
            raise Failure(f'{path}: no such Liberty file')
        cell = pin = None
        token = re.compile(r'\b(cell|pin|bus)\s*\(\s*"?([^")\s]+)"?\s*\)|\bdirection\s*:\s*"?(\w+)')
        for match in token.finditer(open(path).read()):
            group, name, direction = match.groups()
            if group == 'cell':
                cell, pin = name, None
            elif group:
                pin = re.sub(r'\[.*$', '', name)
            elif cell and pin:
                directions[cell][pin] = direction
    if not directions:
        raise Failure('no cell in the Liberty files')
    return directions


def net_names(expression, where):
    expression = expression.strip()
    if expression.startswith('{'):
        if not expression.endswith('}'):
            raise Failure(f'{where}: unparsed concatenation {expression[:40]!r}')
        parts = expression[1:-1].split(',')
    else:
        parts = [expression]
    names = []
    for part in parts:
        part = part.strip()
        if not part or re.fullmatch(r"\d+'[bh][0-9a-fA-FxXzZ]+", part):
            names.append(None)
        elif part.startswith('\\'):
            names.append(part[1:].strip())
        elif re.fullmatch(r'[A-Za-z_]\w*(\[\d+\])?', part):
            names.append(part)
        else:
            raise Failure(f'{where}: unparsed net {part!r}')
    return names


class Netlist:
    def __init__(self, path, directions):
        if not os.path.isfile(path):
            raise Failure(f'{path}: no such netlist')
        text = re.sub(r'//[^\n]*', '', open(path).read())
        body = re.search(r'\bmodule\s+\S+\s*\(.*?\);(.*)\bendmodule', text, re.S)
        if not body:
            raise Failure(f'{path}: no module')
        self.cells = {}
        self.inputs = {}
        self.outputs = {}
        self.driver = {}
        self.sinks = collections.defaultdict(list)
        self.ports = {}
        for statement in body.group(1).split(';'):
            statement = statement.strip()
            if not statement or statement.startswith('wire ') or statement.startswith('assign '):
                if statement.startswith('assign '):
                    raise Failure(f'{path}: an assign statement, not a flat cell netlist')
                continue
            declaration = re.fullmatch(r'(input|output)\s*(\[(\d+):(\d+)\])?\s*(\S+)', statement)
            if declaration:
                direction, _, high, low, name = declaration.groups()
                bits = [name] if high is None else \
                    [f'{name}[{bit}]' for bit in range(min(int(high), int(low)), max(int(high), int(low)) + 1)]
                for bit in bits:
                    self.ports[bit] = direction
                    if direction == 'input':
                        self.driver[bit] = ('<port>', bit)
                    else:
                        self.sinks[bit].append(('<port>', bit))
                continue
            instance = re.fullmatch(r'(\S+)\s+(\\\S+|\S+)\s*\((.*)\)', statement, re.S)
            if not instance:
                raise Failure(f'{path}: unparsed statement {statement[:60]!r}')
            cell, name, connections = instance.groups()
            name = name.lstrip('\\')
            if cell not in directions:
                raise Failure(f'{path}: cell {cell} of {name} is in no Liberty file')
            self.cells[name] = cell
            self.inputs[name] = {}
            self.outputs[name] = {}
            for pin, expression in re.findall(r'\.(\w+)\s*\(([^()]*)\)', connections):
                direction = directions[cell].get(pin)
                if direction is None:
                    raise Failure(f'{path}: {cell} has no pin {pin} ({name})')
                for net in net_names(expression, f'{path} {name}.{pin}'):
                    if net is None:
                        continue
                    if direction == 'output':
                        if net in self.driver:
                            raise Failure(f'{path}: net {net} has two drivers')
                        self.driver[net] = (name, pin)
                        self.outputs[name][pin] = net
                    else:
                        self.inputs[name][pin] = net
                        self.sinks[net].append((name, pin))
        if not self.cells:
            raise Failure(f'{path}: no cell instance')

    def output_net(self, name):
        nets = list(self.outputs[name].values())
        return nets[0] if nets else None


# unit and class of every net and cell of the data logic
class Units:
    def __init__(self, netlist, kinds, classes, top_drivers):
        self.netlist = netlist
        self.kinds = kinds
        self.classes = classes
        self.top_drivers = top_drivers
        self.labels = {}

    def unit_of(self, net):
        hierarchy = re.match(r'(u_\w+)\.', net)
        if hierarchy:
            return hierarchy.group(1)
        if net in self.netlist.ports:
            return 'ports'
        if net.startswith('spare_'):
            return 'spare cells'
        driver = self.netlist.driver.get(net)
        if driver and re.match(r'(u_\w+)\.', driver[0]):
            return re.match(r'(u_\w+)\.', driver[0]).group(1)
        return self.top_drivers.get(base_name(net))

    def named(self, net):
        if net in self.netlist.ports:
            label = next((name for pattern, name in PORT_CLASSES if re.match(pattern, net)), 'other ports')
            return 'ports', label
        unit = self.unit_of(net)
        if unit is None:
            return None
        return unit, net_class(net) or f'other {unit}'

    def label(self, net):
        if net in self.labels:
            return self.labels[net] or ('unresolved', 'unresolved')
        found = self.named(net)
        if found:
            self.labels[net] = found
            return found
        self.labels[net] = None
        votes = collections.Counter()
        for name, pin in self.netlist.sinks.get(net, []):
            if name == '<port>':
                votes[self.named(pin)] += 1
                continue
            kind = self.kinds.get(name)
            if kind == 'gate':
                votes[(re.match(r'(u_\w+)\.', name).group(1) if re.match(r'u_\w+\.', name) else 'top',
                       'clock enables')] += 1
            elif kind == 'macro':
                unit = re.match(r'(u_\w+)\.', name)
                votes[(unit.group(1) if unit else 'top', 'SRAM addresses and writes')] += 1
            else:
                output = self.netlist.output_net(name)
                if output:
                    votes[self.label(output)] += 1
        votes.pop(('unresolved', 'unresolved'), None)
        result = votes.most_common(1)[0][0] if votes else ('unresolved', 'unresolved')
        self.labels[net] = result
        return result

    # a buffer takes the class of the net that it buffers
    def origin(self, name):
        net = self.netlist.inputs[name].get('A')
        seen = set()
        while net is not None:
            driver = self.netlist.driver.get(net)
            if driver is None or driver[0] == '<port>' or self.classes.get(driver[0]) not in ('data_buffer', 'hold'):
                return net
            if driver[0] in seen:
                raise Failure(f'a loop of buffers at {driver[0]}')
            seen.add(driver[0])
            net = self.netlist.inputs[driver[0]].get('A')
        raise Failure(f'{name}: no input net')

    # pins at the end of a buffer chain
    def end_pins(self, net):
        pins = set()
        stack = [net]
        while stack:
            for name, pin in self.netlist.sinks.get(stack.pop(), []):
                if name != '<port>' and self.classes.get(name) in ('data_buffer', 'hold'):
                    output = self.netlist.output_net(name)
                    if output:
                        stack.append(output)
                else:
                    pins.add(pin if name != '<port>' else 'port')
        return pins

    def cell(self, name):
        if self.classes[name] in ('data_buffer', 'hold'):
            unit, label = self.label(self.origin(name))
            ends = self.end_pins(self.netlist.output_net(name))
            if ends and all(pin in SINK_CLASSES for pin in ends) and len({SINK_CLASSES[pin] for pin in ends}) == 1:
                label = SINK_CLASSES[ends.pop()]
            return unit, label
        output = self.netlist.output_net(name)
        return self.label(output) if output else ('unresolved', 'unresolved')


# which unit drives each top-level wire, from the RTL port directions
def read_top_drivers(folder, top):
    outputs = {}
    for path in sorted(os.listdir(folder)):
        if not path.endswith('.v'):
            continue
        text = re.sub(r'//[^\n]*', '', open(os.path.join(folder, path)).read())
        for module, header in re.findall(r'\bmodule\s+(\w+)\s*(?:#\s*\(.*?\)\s*)?\((.*?)\);', text, re.S):
            outputs[module] = set(re.findall(r'\boutput\s+(?:wire|reg)?\s*(?:signed\s*)?(?:\[[^\]]*\]\s*)?(\w+)',
                                             header))
    path = os.path.join(folder, f'{top}.v')
    if not os.path.isfile(path):
        raise Failure(f'{path}: no top-level RTL')
    text = re.sub(r'//[^\n]*', '', open(path).read())
    drivers = {}
    for module, name, body in re.findall(r'\b(wto_\w+)\s*(?:#\s*\(.*?\)\s*)?(u_\w+)\s*\((.*?)\);', text, re.S):
        if module not in outputs:
            raise Failure(f'{path}: module {module} of {name} not found in {folder}')
        for port, wire in re.findall(r'\.(\w+)\s*\(\s*(\w+)\s*\)', body):
            if port in outputs[module]:
                drivers[wire] = name
    if not drivers:
        raise Failure(f'{path}: no instance output found')
    return drivers


def read_inputs(args):
    power = {row['instance']: row for row in read_table(os.path.join(args.export, 'power.tsv'), POWER_COLUMNS)}
    tree = read_table(os.path.join(args.export, 'tree.tsv'), TREE_COLUMNS)
    members = collections.defaultdict(list)
    for row in read_table(os.path.join(args.export, 'whatif_members.tsv'), MEMBER_COLUMNS):
        members[row['scenario']].append(row)
    whatif = collections.defaultdict(dict)
    for row in read_table(os.path.join(args.export, 'whatif.tsv'), WHATIF_COLUMNS):
        whatif[row['scenario']][row['instance']] = row
    scenarios = {row['scenario'] for row in read_table(os.path.join(args.export, 'whatif_scenarios.tsv'),
                                                       SCENARIO_COLUMNS)}
    missing = [name for name in TREE_SCENARIOS if name not in scenarios or name not in members]
    if missing:
        raise Failure(f'{args.export}: no what-if {", ".join(missing)}')
    slow = {row['scenario']: row for row in read_table(args.slew, SLEW_COLUMNS)}
    missing = [name for name in TREE_SCENARIOS + ['base'] if name not in slow]
    if missing:
        raise Failure(f'{args.slew}: no slow-corner row for {", ".join(missing)}')
    if not os.path.isfile(args.budget):
        raise Failure(f'{args.budget}: no such file')
    try:
        budget = json.load(open(args.budget))
    except ValueError as error:
        raise Failure(f'{args.budget}: unparsed ({error})')
    missing = [key for key in BUDGET_KEYS if key not in budget]
    if missing:
        raise Failure(f'{args.budget}: no {", ".join(missing)}')
    return power, tree, members, whatif, slow, budget


def total(row):
    return row['internal_w'] + row['switching_w'] + row['leakage_w']


def breakdown(args, power, tree):
    kinds = {}
    for row in tree:
        if row['kind'] in ('buffer', 'gate', 'register'):
            kinds[row['instance']] = row['kind']
        elif row['kind'] == 'macro':
            kinds[row['instance'].rsplit('/', 1)[0]] = 'macro'
    classes = {name: classify(name, row['cell'], kinds) for name, row in power.items()}
    directions = read_directions(args.liberty + args.macro_liberty)
    netlist = Netlist(args.netlist, directions)
    missing = [name for name, kind in classes.items() if kind != 'physical' and name not in netlist.cells]
    if missing:
        raise Failure(f'{args.netlist}: {len(missing)} instances of power.tsv missing ({missing[0]} first)')
    units = Units(netlist, kinds, classes, read_top_drivers(args.rtl, args.top))

    rows = []
    for name, kind in classes.items():
        if kind in ('data_buffer', 'hold', 'logic'):
            unit, label = units.cell(name)
            rows.append({'instance': name, 'kind': kind, 'unit': unit, 'class': label, 'cell': power[name]['cell'],
                         'internal_w': power[name]['internal_w'], 'switching_w': power[name]['switching_w'],
                         'total_w': total(power[name])})
    unresolved = [row for row in rows if row['unit'] == 'unresolved']
    share = sum(row['total_w'] for row in unresolved) / max(sum(row['total_w'] for row in rows), 1e-12)
    if share > args.unresolved_limit:
        raise Failure(f'{len(unresolved)} cells ({share:.1%} of the power) reach no named net')

    # buffers and hold cells in front of each gate enable
    chains = {}
    for name, kind in kinds.items():
        if kind != 'gate' or name not in netlist.cells:
            continue
        chain = []
        net = netlist.inputs[name].get('GATE')
        if net is None:
            raise Failure(f'{args.netlist}: clock gate {name} has no GATE connection')
        driver = netlist.driver.get(net)
        while driver and driver[0] != '<port>' and classes.get(driver[0]) in ('data_buffer', 'hold'):
            chain.append(driver[0])
            driver = netlist.driver.get(netlist.inputs[driver[0]].get('A'))
        chains[name] = chain
    if not chains:
        raise Failure('no clock gate in the netlist')
    origins = collections.Counter()
    for row in rows:
        if row['kind'] in ('data_buffer', 'hold'):
            origins[(row['unit'], row['class'], base_name(units.origin(row['instance'])))] += row['total_w']
    return rows, chains, origins


# per-branch slow slews from the Liberty tables, down the tree from each root
def branch_slews(tree, members, slow_cells):
    rows = {row['instance']: row for row in tree}
    children = collections.defaultdict(list)
    for row in tree:
        children[row['parent']].append(row['instance'])
    branches = {row['instance'] for row in members['branch_buf4']}
    leaves = {row['instance']: row['to'] for row in members['tree_combined']}
    delays = {row['instance']: row['to'] for row in members['builder_buf2']}

    def capacitance(cell, pin='A'):
        return pin_capacitance(slow_cells[cell], pin)

    def slews(swap):
        result = {}
        order = [row['instance'] for row in sorted(tree, key=lambda row: row['depth'])
                 if row['kind'] in ('buffer', 'gate')]
        for name in order:
            row = rows[name]
            cell = swap.get(name, row['cell'])
            pin = 'GCLK' if row['kind'] == 'gate' else 'X'
            if cell not in slow_cells:
                raise Failure(f'tree.tsv: {name} is a {cell}, not a buffer of the tree')
            load = row['load_pf']
            for child in children[name]:
                if child in swap and child in rows and rows[child]['kind'] == 'buffer':
                    load += capacitance(swap[child]) - capacitance(rows[child]['cell'])
            parent = row['parent']
            input_slew = result.get(parent, row['input_slew_ns'])
            result[name] = output_transition(slow_cells[cell], pin, input_slew, load)
        return result

    as_built = slews({})
    all_branches = slews({name: 'sg13g2_buf_4' for name in branches})
    restated_swap = dict(leaves)
    restated_swap.update(delays)
    restated_swap.update({name: 'sg13g2_buf_4' for name in branches})
    restated = slews(restated_swap)
    return branches, as_built, all_branches, restated, rows


def attribute(whatif, power, members, rows, scenario):
    names = {row['instance'] for row in members[scenario]}
    share = collections.defaultdict(float)
    loose = 0.0
    for name, row in whatif[scenario].items():
        delta = total(row) - total(power[name])
        owner = name
        while owner in rows and owner not in names:
            owner = rows[owner]['parent']
        if owner in names:
            share[owner] += delta
            continue
        swapped = [child for child, entry in rows.items() if entry['parent'] == name and child in names] \
            if name in rows else []
        if swapped:
            for child in swapped:
                share[child] += delta / len(swapped)
        else:
            loose += delta
    return share, loose


def render(args):
    power, tree, members, whatif, slow, budget = read_inputs(args)
    cells, voltage = read_liberty(args.liberty, TREE_CELLS)
    slow_cells, _ = read_liberty(args.slow_liberty, TREE_CELLS)
    out = []
    figures = {}

    # breakdown by unit and net class
    rows, enable_chains, origins = breakdown(args, power, tree)

    def power_of(name):
        return total(power[name])
    data_mw = mw(sum(row['total_w'] for row in rows if row['kind'] in ('data_buffer', 'hold')))
    logic_mw = mw(sum(row['total_w'] for row in rows if row['kind'] == 'logic'))
    out.append(f'Data buffers and hold cells {data_mw:.2f} mW, other logic {logic_mw:.2f} mW '
               f'(export of run {args.run}).')
    out.append('')

    def table_by(key, limit=None):
        groups = collections.defaultdict(lambda: collections.Counter())
        for row in rows:
            entry = groups[row[key]]
            entry[row['kind'] + '_w'] += row['total_w']
            entry[row['kind'] + '_n'] += 1
            if row['kind'] == 'logic':
                entry['logic_switching_w'] += row['switching_w']
        ordered = sorted(groups.items(), key=lambda item: -(item[1]['data_buffer_w'] + item[1]['hold_w']
                                                             + item[1]['logic_w']))
        lines = []
        for name, entry in ordered:
            lines.append((name, entry['data_buffer_n'], fixed(mw(entry['data_buffer_w'])), entry['hold_n'],
                          fixed(mw(entry['hold_w'])), entry['logic_n'], fixed(mw(entry['logic_w'])),
                          fixed(mw(entry['data_buffer_w'] + entry['hold_w'] + entry['logic_w']))))
        figures[f'by_{key}'] = {name: {field: mw(value) if field.endswith('_w') else value
                                       for field, value in entry.items()} for name, entry in ordered}
        return simple_table((key, 'buffers', 'buffers mW', 'hold cells', 'hold mW', 'logic cells', 'logic mW',
                             'total mW'), lines)
    out.append(table_by('unit'))
    out.append('')
    out.append(table_by('class'))
    out.append('')
    top = origins.most_common(args.top_nets)
    figures['buffered_nets'] = [{'unit': unit, 'class': label, 'net': net, 'mw': mw(value)}
                                for (unit, label, net), value in top]
    out.append(simple_table(('buffered net', 'unit', 'class', 'buffers and hold cells mW'),
                            [(net, unit, label, fixed(mw(value), 3)) for (unit, label, net), value in top]))
    out.append('')
    figures['cells'] = len(rows)

    # tree items with the new cells
    def saving(scenario):
        return -mw(sum(total(row) - total(power[name]) for name, row in whatif[scenario].items()))
    branches, as_built, all_branches, restated, tree_rows = branch_slews(tree, members, slow_cells)
    share, loose = attribute(whatif, power, members, tree_rows, 'branch_buf4')
    liberty_base = max(as_built.values())
    liberty_all = max(all_branches[name] for name in branches)
    if liberty_base <= 0 or liberty_all <= 0:
        raise Failure('no clock slew from the Liberty tables')

    # the tables see no wire, so they are scaled up to the measured maxima
    scale = max(slow['base']['clock_slew_ns'] / liberty_base, slow['branch_buf4']['clock_slew_ns'] / liberty_all, 1.0)
    if scale > args.scale_limit:
        raise Failure(f'the measured slow slews are {scale:.2f} times the Liberty ones, more than {args.scale_limit}: '
                      f'the tables do not describe this tree')
    within = sorted(name for name in branches if restated[name] * scale <= args.slew_limit)
    within_alone = sorted(name for name in branches if all_branches[name] * scale <= args.slew_limit)
    if args.members_out:
        with open(args.members_out, 'w') as stream:
            stream.write('scenario\tinstance\tfrom\tto\n')
            for name in within:
                stream.write(f'branch_within\t{name}\tsg13g2_buf_8\tsg13g2_buf_4\n')
            for scenario in ('tree_combined', 'builder_buf2'):
                for row in members[scenario]:
                    stream.write(f'restated_tree\t{row["instance"]}\t{row["from"]}\t{row["to"]}\n')
            for name in within:
                stream.write(f'restated_tree\t{name}\tsg13g2_buf_8\tsg13g2_buf_4\n')
    branch_mw = -mw(sum(share[name] for name in within))
    branch_all_mw = saving('branch_buf4')
    tree_items = {
        'leaves_and_balancing': (saving('tree_combined'), slow['tree_combined']),
        'leaves': (saving('leaf_buf4'), slow['leaf_buf4']),
        'balancing': (saving('balance_buf2'), slow['balance_buf2']),
        'delay_buf2': (saving('builder_buf2'), slow['builder_buf2']),
        'delay_buf4': (saving('builder_buf4'), slow['builder_buf4']),
        'branches_all': (branch_all_mw, slow['branch_buf4']),
    }
    figures['tree'] = {key: {'mw': value, 'slow_slew_ns': row['clock_slew_ns'], 'slow_skew_ns': row['skew_ns']}
                       for key, (value, row) in tree_items.items()}
    figures['branches'] = {'members': len(branches), 'within': len(within), 'within_alone': len(within_alone),
                           'within_mw': branch_mw, 'unattributed_mw': -mw(loose),
                           'scale': scale, 'liberty_base_max_ns': liberty_base, 'liberty_all_max_ns': liberty_all,
                           'restated_max_ns': max(restated[name] for name in branches)}
    out.append(simple_table(('tree item', 'cells', 'saved mW', 'slow slew ns', 'slow skew ns'),
                            [(label, len(members[scenario]), fixed(tree_items[key][0]),
                              fixed(tree_items[key][1]['clock_slew_ns'], 3), fixed(tree_items[key][1]['skew_ns'], 3))
                             for key, label, scenario in (
                                 ('leaves', 'leaves buf_8 as buf_4', 'leaf_buf4'),
                                 ('balancing', 'balancing buf_4 as buf_2', 'balance_buf2'),
                                 ('leaves_and_balancing', 'both together', 'tree_combined'),
                                 ('delay_buf4', 'delay buffers buf_8 as buf_4', 'builder_buf4'),
                                 ('delay_buf2', 'delay buffers buf_8 as buf_2', 'builder_buf2'),
                                 ('branches_all', 'branches buf_8 as buf_4, all', 'branch_buf4'))]))
    out.append('')
    out.append(f'Branches within {args.slew_limit} ns by their own output slew (slow Liberty, tree.tsv loads, '
               f'scaled by {scale:.3f}): '
               f'{len(within_alone)} of {len(branches)} swapped alone, {len(within)} with the restated leaves, '
               f'balancing and delay cells below them, saving {branch_mw:.2f} mW of the {branch_all_mw:.2f} mW; '
               f'{-mw(loose):.3f} mW of the what-if has no branch above it. Liberty maximum {liberty_base:.3f} ns '
               f'as built against {slow["base"]["clock_slew_ns"]:.3f} ns measured, {liberty_all:.3f} ns with '
               f'every branch swapped against {slow["branch_buf4"]["clock_slew_ns"]:.3f} ns measured.')
    out.append('')
    if args.restated_slew:
        measured = {row['scenario']: row for row in read_table(args.restated_slew, SLEW_COLUMNS)}
        missing = [name for name in ('base', 'branch_within', 'restated_tree') if name not in measured]
        if missing:
            raise Failure(f'{args.restated_slew}: no slow-corner row for {", ".join(missing)}')
        if measured['branch_within']['clock_slew_ns'] > args.slew_limit:
            raise Failure(f'{args.restated_slew}: the {len(within)} counted branches reach '
                          f'{measured["branch_within"]["clock_slew_ns"]:.3f} ns at slow, over {args.slew_limit} ns')
        figures['restated_slew'] = {name: dict(row) for name, row in measured.items()}
        out.append(simple_table(('measured at slow', 'clock slew ns', 'core sinks ns', 'skew ns'),
                                [(name, fixed(row['clock_slew_ns'], 3),
                                  f'{row["earliest_ns"]:.3f} to {row["latest_ns"]:.3f}', fixed(row['skew_ns'], 3))
                                 for name, row in measured.items()]))
        out.append('')
    histogram = collections.Counter(min(int(restated[name] * scale / 0.05), 12) for name in branches)
    out.append(simple_table(('restated branch slew ns', 'branches'),
                            [(f'{bucket * 0.05:.2f} to {bucket * 0.05 + 0.05:.2f}' if bucket < 12 else '0.60 or more',
                              histogram[bucket]) for bucket in sorted(histogram)]))
    out.append('')

    # cloning against buf_4 leaves, screened at slow
    cloning = budget['cloning']
    ungated = cloning['ungated_uw'] * 1e-6
    port_density = {row['clock']: row['input_density'] for row in tree if row['parent'] == row['clock']}
    gate_cell = cells['sg13g2_slgcp_1']
    slow_gate = slow_cells['sg13g2_slgcp_1']
    per_rate = []
    gates = collections.defaultdict(lambda: {'leaves': [], 'subtree': 0.0})
    for row in tree:
        if row['kind'] != 'buffer' or row['gate'] == '-':
            continue
        if is_leaf(row) and row['cell'] == 'sg13g2_buf_8':
            gates[row['gate']]['leaves'].append(row)
            rate = row['output_density'] / port_density[row['clock']]
            if rate > 0:
                leaf = output_energy(cells['sg13g2_buf_4'], 'X', row['input_slew_ns'], row['load_pf']) \
                    * row['output_density'] + pin_capacitance(cells['sg13g2_buf_4'], 'A') * voltage ** 2 / 2 \
                    * row['input_density']
                clone = output_energy(gate_cell, 'GCLK', row['input_slew_ns'], row['load_pf']) \
                    * row['output_density']
                per_rate.append((leaf / rate, clone / rate))
        else:
            gates[row['gate']]['subtree'] += total(power[row['instance']])
    if not per_rate:
        raise Failure('no enabled leaf under a clock gate')
    leaf_uw = sum(value for value, _ in per_rate) / len(per_rate)
    clone_uw = sum(value for _, value in per_rate) / len(per_rate)
    break_even = ungated / (leaf_uw - clone_uw) if leaf_uw > clone_uw else None
    area = float(gate_cell['attributes']['area']) - float(cells['sg13g2_buf_4']['attributes']['area'])

    # the slgcp_1 load at which its slow output transition reaches the limit
    def limit_load(input_slew):
        low, high = 0.0, 0.5e-12
        for _ in range(50):
            middle = (low + high) / 2
            if output_transition(slow_gate, 'GCLK', input_slew, middle) > args.slew_limit:
                high = middle
            else:
                low = middle
        return low
    load_limits = {slew: limit_load(slew) for slew in (0.1, round(slow['base']['clock_slew_ns'], 3))}
    clone_input_slew = slow['base']['clock_slew_ns']
    candidates = []
    for gate, entry in sorted(gates.items()):
        row = next((item for item in tree if item['instance'] == gate), None) if entry['leaves'] else None
        if row is None or row['input_density'] == 0:
            continue
        rate = row['output_density'] / row['input_density']
        if break_even is None or rate <= break_even:
            continue
        clones = len(entry['leaves'])
        subtree = entry['subtree'] / rate if rate > 0 else 0.0
        gain = clones * ((leaf_uw - clone_uw) * rate - ungated) - subtree * (1 - rate)
        worst = max(output_transition(slow_gate, 'GCLK', clone_input_slew, leaf['load_pf'])
                    for leaf in entry['leaves'])
        passing = sum(1 for leaf in entry['leaves']
                      if output_transition(slow_gate, 'GCLK', clone_input_slew,
                                           leaf['load_pf']) <= args.slew_limit)
        candidates.append({'gate': gate, 'rate': rate, 'clones': clones, 'passing': passing, 'gain_mw': mw(gain),
                           'slow_slew_ns': worst, 'net_area_um2': clones * area})
    counted = [entry for entry in candidates if entry['gain_mw'] > 0 and entry['slow_slew_ns'] <= args.slew_limit]
    cloning_mw = sum(entry['gain_mw'] for entry in counted)
    figures['cloning'] = {'leaf_uw': leaf_uw * 1e6, 'clone_uw': clone_uw * 1e6, 'ungated_uw': ungated * 1e6,
                          'break_even': break_even, 'net_area_per_clone_um2': area,
                          'gain_at_0p9_uw': ((leaf_uw - clone_uw) * 0.9 - ungated) * 1e6,
                          'load_limit_pf': {str(key): value * 1e12 for key, value in load_limits.items()},
                          'candidates': candidates, 'counted_mw': cloning_mw}
    out.append(f'Cloning against buf_4 leaves: leaf {leaf_uw * 1e6:.2f} uW and clone {clone_uw * 1e6:.2f} uW per unit '
               f'of enable rate, ungated clock {ungated * 1e6:.2f} uW a clone, break-even '
               + (f'{break_even:.3f}' if break_even else 'none')
               + f', {area:.1f} um2 net a clone, {((leaf_uw - clone_uw) * 0.9 - ungated) * 1e6:.2f} uW a clone at '
               f'0.9. slgcp_1 slow transition reaches {args.slew_limit} ns at '
               + ', '.join(f'{value * 1e12:.4f} pF ({slew} ns in)' for slew, value in load_limits.items()) + '.')
    out.append('')
    if candidates:
        out.append(simple_table(('gate', 'enable rate', 'clones', 'within slew', 'slow slew ns', 'gain mW'),
                                [(entry['gate'], fixed(entry['rate'], 3), entry['clones'], entry['passing'],
                                  fixed(entry['slow_slew_ns'], 3), fixed(entry['gain_mw'], 3))
                                 for entry in candidates]))
        out.append('')

    # enables against their data buffers and hold cells
    enable_cost = {'gates': len(enable_chains), 'cells': sum(len(chain) for chain in enable_chains.values()),
                   'uw_per_gate': sum(power_of(name) for chain in enable_chains.values() for name in chain) * 1e6
                   / max(len(enable_chains), 1)}
    candidates = []
    for entry in budget['groups']:
        if not entry.get('found') or entry.get('gate') != '-' or 'saving_mw' not in entry:
            continue
        if re.search(args.never_gated, entry['group']):
            continue
        net = entry['saving_mw'] - args.enable_cost_uw * 1e-3
        candidates.append({'group': entry['group'], 'bits': entry['bits'], 'load_rate': entry['load_rate'],
                           'saving_mw': entry['saving_mw'], 'net_mw': net})
    candidates.sort(key=lambda entry: -entry['net_mw'])
    gaining = [entry for entry in candidates if entry['net_mw'] > 0]
    enables_mw = sum(entry['net_mw'] for entry in gaining)
    figures['enables'] = {'cost': enable_cost, 'groups': candidates, 'gaining': len(gaining), 'counted_mw': enables_mw}
    out.append(f'Enable cost: {enable_cost["cells"]} buffers and hold cells between the enable logic and the GATE '
               f'pins of the {enable_cost["gates"]} existing gates, {enable_cost["uw_per_gate"]:.2f} uW a gate; '
               f'counted at {args.enable_cost_uw:.1f} uW a gate.')
    out.append('')
    out.append(simple_table(('ungated group', 'bits', 'load rate', 'saving mW', 'after enable mW'),
                            [(entry['group'], entry['bits'], fixed(entry['load_rate'], 3), fixed(entry['saving_mw'], 4),
                              fixed(entry['net_mw'], 4)) for entry in candidates[:12]]))
    out.append('')

    # total
    macro_mw = sum(entry['recoverable_mw'] for entry in budget['macro_inputs'])
    combined = tree_items['leaves_and_balancing']
    delay = tree_items['delay_buf2']
    total_rows = [
        ('leaves buf_4 and balancing buf_2', combined[0]),
        ('delay cells buf_2', delay[0] if delay[1]['clock_slew_ns'] <= args.slew_limit else 0.0),
        (f'branches buf_4 within {args.slew_limit} ns ({len(within)})', branch_mw),
        ('gate cloning, buf_4 leaves, slow screen', cloning_mw),
        ('new enables, net of their cost', enables_mw),
        ('macro addresses held while idle', macro_mw),
    ]
    restated_mw = sum(value for _, value in total_rows)
    figures['total'] = {'items': total_rows, 'restated_mw': restated_mw, 'needed_mw': args.needed,
                        'short_mw': args.needed - restated_mw}
    out.append(simple_table(('restated item', 'mW'), [(name, fixed(value)) for name, value in total_rows]
                            + [('total', fixed(restated_mw)), ('needed', fixed(args.needed))]))
    out.append('')
    return '\n'.join(out) + '\n', figures, restated_mw


def main():
    parser = argparse.ArgumentParser(description='release 2.0 power budget restated by unit, net class and limits')
    parser.add_argument('--export', required=True, help='folder written by scripts/budget_export.tcl')
    parser.add_argument('--slew', required=True, help='slow-corner table of scripts/budget_slew.tcl')
    parser.add_argument('--budget', required=True, help='figures of scripts/power_budget.py (--json)')
    parser.add_argument('--netlist', required=True, help='the final netlist that the power check read')
    parser.add_argument('--rtl', required=True, help='RTL folder, for the unit driving each top-level wire')
    parser.add_argument('--top', default='dockage_wto')
    parser.add_argument('--liberty', action='append', required=True, help='typical Liberty of the standard cells')
    parser.add_argument('--macro-liberty', action='append', default=[], help='Liberty of the macros')
    parser.add_argument('--slow-liberty', action='append', required=True, help='slow Liberty of the standard cells')
    parser.add_argument('--run', default='base-2')
    parser.add_argument('--needed', type=float, default=4.14, help='cut needed, mW')
    parser.add_argument('--slew-limit', type=float, default=0.4, help='clock slew limit, ns')
    parser.add_argument('--enable-cost-uw', type=float, default=7.6,
                        help='data buffers and hold cells that a new register gate brings, uW')
    parser.add_argument('--unresolved-limit', type=float, default=0.02,
                        help='largest share of the power that may reach no named net')
    parser.add_argument('--scale-limit', type=float, default=1.3,
                        help='largest ratio of measured to Liberty slow clock slew')
    parser.add_argument('--restated-slew', help='scripts/budget_slew.tcl table of the --members-out swaps')
    parser.add_argument('--members-out', help='swaps of the restated tree for scripts/budget_slew.tcl')
    parser.add_argument('--top-nets', type=int, default=20, help='buffered nets listed')
    parser.add_argument('--never-gated', default=r'(^|\.)u_\w*(sync|reset)\w*\.')
    parser.add_argument('--output', help='reStructuredText, else standard output')
    parser.add_argument('--json', help='figures as JSON')
    args = parser.parse_args()

    threading.stack_size(512 * 1024 * 1024)
    sys.setrecursionlimit(1000000)
    result = {}

    def run():
        try:
            result['value'] = render(args)
        except Failure as failure:
            result['failure'] = failure
    worker = threading.Thread(target=run)
    worker.start()
    worker.join()
    if 'failure' in result or 'value' not in result:
        print(f'power_restated: FAIL {result.get("failure", "no result")}', file=sys.stderr)
        return 1
    text, figures, restated = result['value']
    if args.output:
        with open(args.output, 'w') as stream:
            stream.write(text)
    else:
        sys.stdout.write(text)
    if args.json:
        with open(args.json, 'w') as stream:
            json.dump(figures, stream, indent=1, default=str)
    verdict = 'reaches' if restated >= args.needed else 'falls short of'
    print(f'power_restated: PASS the restated items give {restated:.2f} mW, which {verdict} {args.needed:.2f} mW',
          file=sys.stderr)
    return 0


if __name__ == '__main__':
    sys.exit(main())
