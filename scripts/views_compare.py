import argparse
import re
import sys


class Group:
    def __init__(self, kind, args, line):
        self.kind = kind
        self.args = args
        self.line = line
        self.attributes = {}
        self.complex = {}
        self.groups = []

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]


class Failure(Exception):
    pass


GROUP_OPEN = re.compile(r'^([A-Za-z_][\w.]*)\s*\(([^()]*)\)\s*\{$')
COMPLEX = re.compile(r'^([A-Za-z_][\w.]*)\s*\((.*)\)\s*;$')
SIMPLE = re.compile(r'^([A-Za-z_][\w.]*)\s*:\s*("[^"]*"|[^;"]+?)\s*;?$')


def strip_quotes(text):
    text = text.strip()
    if len(text) >= 2 and text[0] == '"' and text[-1] == '"':
        return text[1:-1]
    return text


def parse_liberty(path):
    """Every line is a group opening, a closing brace, a simple or a complex
    attribute, a comment or blank; anything else stops the comparison."""
    with open(path) as stream:
        raw = stream.read().split('\n')
    lines = []
    pending = ''
    start = 0
    in_comment = False
    for number, text in enumerate(raw, 1):
        if in_comment:
            if '*/' in text:
                text = text.split('*/', 1)[1]
                in_comment = False
            else:
                continue
        text = re.sub(r'/\*.*?\*/', '', text)
        if '/*' in text:
            text = text.split('/*', 1)[0]
            in_comment = True
        if not pending:
            start = number
        if text.rstrip().endswith('\\'):
            pending += text.rstrip()[:-1]
            continue
        lines.append((start, pending + text))
        pending = ''
    if pending or in_comment:
        raise Failure(f'{path}: file ends inside a statement')

    root = Group('root', '', 0)
    stack = [root]
    for number, text in lines:
        text = text.strip()
        if not text:
            continue
        match = GROUP_OPEN.match(text)
        if match:
            group = Group(match.group(1), strip_quotes(match.group(2)), number)
            stack[-1].groups.append(group)
            stack.append(group)
            continue
        if text == '}':
            if len(stack) == 1:
                raise Failure(f'{path}:{number}: unmatched closing brace')
            stack.pop()
            continue
        match = COMPLEX.match(text)
        if match:
            stack[-1].complex.setdefault(match.group(1), []).append(match.group(2))
            continue
        match = SIMPLE.match(text)
        if match:
            stack[-1].attributes[match.group(1)] = strip_quotes(match.group(2))
            continue
        raise Failure(f'{path}:{number}: unparsed line: {text}')
    if len(stack) != 1:
        raise Failure(f'{path}: group {stack[-1].kind}({stack[-1].args}) from line {stack[-1].line} is not closed')
    libraries = root.children('library')
    if len(libraries) != 1:
        raise Failure(f'{path}: {len(libraries)} library groups')
    return libraries[0]


def numbers(text, where):
    try:
        return [float(value) for value in strip_quotes(text).replace('"', '').split(',')]
    except ValueError:
        raise Failure(f'{where}: not a list of numbers: {text}')


def table_value(table, load, where):
    values = numbers(table.complex['values'][0], where) if 'values' in table.complex else None
    if values is None:
        raise Failure(f'{where}: table without values')
    if table.args == 'scalar':
        if len(values) != 1:
            raise Failure(f'{where}: scalar table with {len(values)} values')
        return values[0]
    if 'index_1' not in table.complex:
        raise Failure(f'{where}: table {table.args} without index_1')
    index = numbers(table.complex['index_1'][0], where)
    if len(index) != len(values) or len(index) < 2:
        raise Failure(f'{where}: index and values differ in length')
    if load is None:
        raise Failure(f'{where}: load-dependent table but no load for the port')
    segment = 0
    while segment < len(index) - 2 and load > index[segment + 1]:
        segment += 1
    low, high = index[segment], index[segment + 1]
    fraction = (load - low) / (high - low)
    return values[segment] + fraction * (values[segment + 1] - values[segment])


def liberty_arcs(library, loads, path, side):
    """{(port, clock, kind, edge): value} and {port: direction}; the
    clock-to-output tables are the latest arrivals of a late model and the
    earliest of an early one"""
    cells = [cell for cell in library.children('cell') if cell.args == 'dockage_wto']
    if len(cells) != 1:
        raise Failure(f'{path}: {len(cells)} cells named dockage_wto')
    pins = []
    for group in cells[0].groups:
        if group.kind == 'pin':
            pins.append(group)
        elif group.kind == 'bus':
            pins.extend(group.children('pin'))
        elif group.kind != 'pg_pin':
            raise Failure(f'{path}:{group.line}: unexpected group {group.kind} in the cell')
    kinds = {
        'setup_rising': ('setup', 'rise_constraint', 'fall_constraint'),
        'hold_rising': ('hold', 'rise_constraint', 'fall_constraint'),
        'rising_edge': ({'late': 'output max', 'early': 'output min'}[side], 'cell_rise', 'cell_fall'),
        'min_clock_tree_path': ('clock min', 'cell_rise', 'cell_fall'),
        'max_clock_tree_path': ('clock max', 'cell_rise', 'cell_fall'),
    }
    arcs = {}
    directions = {}
    for pin in pins:
        port = pin.args
        directions[port] = pin.attributes.get('direction')
        for timing in pin.children('timing'):
            where = f'{path}:{timing.line}'
            timing_type = timing.attributes.get('timing_type')
            if timing_type not in kinds:
                raise Failure(f'{where}: timing type {timing_type} of {port} is not compared')
            kind, rise, fall = kinds[timing_type]
            clock = timing.attributes.get('related_pin', port)
            for edge, table_kind in (('rise', rise), ('fall', fall)):
                tables = timing.children(table_kind)
                if len(tables) > 1:
                    raise Failure(f'{where}: {len(tables)} {table_kind} tables')
                if not tables:
                    continue
                key = (port, clock, kind, edge)
                if key in arcs:
                    raise Failure(f'{where}: a second {kind} {edge} arc of {port} to {clock}')
                arcs[key] = table_value(tables[0], loads.get(port), where)
    return arcs, directions


def flat_arcs(path):
    arcs = {}
    directions = {}
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            fields = line.split()
            if not fields:
                continue
            if fields[0] == 'port' and len(fields) == 3:
                directions[fields[1]] = fields[2]
            elif fields[0] == 'input' and len(fields) == 8:
                port, clock, kind, edge, value = fields[1:6]
                arcs[(port, clock, kind, edge)] = float(value)
            elif fields[0] == 'output' and len(fields) == 6:
                port, clock, side, edge, value = fields[1:6]
                arcs[(port, clock, f'output {side}', edge)] = float(value)
            elif fields[0] == 'clock' and len(fields) == 7:
                port, clock, side, edge, value = fields[1:6]
                arcs[(port, clock, f'clock {side}', edge)] = float(value)
            else:
                raise Failure(f'{path}:{number}: unparsed line: {line.rstrip()}')
    if not directions:
        raise Failure(f'{path}: no ports')
    return arcs, directions


def sdc_loads(path):
    loads = {}
    pattern = re.compile(r'^set_load -pin_load ([0-9.eE+-]+) \[get_ports \{([^}]+)\}\]$')
    with open(path) as stream:
        for line in stream:
            if line.startswith('set_load'):
                match = pattern.match(line.strip())
                if not match:
                    raise Failure(f'{path}: unparsed load: {line.strip()}')
                for port in match.group(2).split():
                    loads[port] = float(match.group(1))
    if not loads:
        raise Failure(f'{path}: no set_load')
    return loads


GROUPS = [
    ('AHB', r'^(hsel|haddr\[\d+\]|htrans\[\d+\]|hwrite|hsize\[\d+\]|hwdata\[\d+\]|hready|hreadyout|hresp|hrdata\[\d+\])$'),
    ('audio', r'^(aud_req|aud_ready|aud_valid|aud_data\[\d+\]|aud_chan\[\d+\])$'),
    ('scan', r'^(scan_in\[\d+\]|scan_out\[\d+\])$'),
    ('reset', r'^(core_rst_n|hresetn|aud_rst_n)$'),
    ('test', r'^(scan_en|test_mode)$'),
    ('clock', r'^(core_clk|hclk|aud_clk)$'),
]


def port_group(port):
    for name, pattern in GROUPS:
        if re.match(pattern, port):
            return name
    raise Failure(f'port {port} belongs to no port group')


# how much the model is more favourable to the chip than the flat timing:
# a positive figure is margin that the chip would lose, a negative one is
# pessimism
def optimism(kind, model, flat):
    if kind in ('setup', 'hold', 'output max', 'clock max'):
        return flat - model
    return model - flat


def pairs(items, what):
    found = {}
    for item in items:
        if '=' not in item:
            raise Failure(f'{what} {item} is not KEY=FILE')
        key, path = item.split('=', 1)
        found[key] = path
    return found


def rst_table(header, rows):
    widths = [max(len(row[column]) for row in [header] + rows) for column in range(len(header))]
    rule = '  '.join('=' * width for width in widths)
    lines = [rule, '  '.join(cell.ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    lines += ['  '.join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    lines.append(rule)
    return lines


def compare(label, model, flat, kinds, failures):
    """(difference, kind, port, clock, edge, model, flat) for every arc of
    the model in the given kinds; arcs on one side only are failures"""
    found = []
    for key in sorted(set(flat) | set(model)):
        port, clock, kind, edge = key
        if kind not in kinds:
            continue
        if key not in model:
            failures.append(f'{label}: {kind} {edge} of {port} to {clock} is missing from the model')
            continue
        if key not in flat:
            failures.append(f'{label}: {kind} {edge} of {port} to {clock} has no flat path')
            continue
        found.append((optimism(kind, model[key], flat[key]), kind, port, clock, edge, model[key], flat[key]))
    if not found:
        failures.append(f'{label}: no arcs to compare')
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--models', nargs='+', required=True, help='MODE:CORNER:SIDE=FILE')
    parser.add_argument('--flat', nargs='+', required=True, help='MODE:CORNER=FILE')
    parser.add_argument('--chip', nargs='*', default=[], help='MODE:CORNER=FILE, the models as a chip times them')
    parser.add_argument('--sdc', required=True)
    parser.add_argument('--limit', type=float, default=0.005)
    parser.add_argument('--output', required=True)
    parser.add_argument('--arcs', required=True)
    arguments = parser.parse_args()

    models = pairs(arguments.models, 'model')
    flats = pairs(arguments.flat, 'flat timing')
    chips = pairs(arguments.chip, 'chip timing')
    loads = sdc_loads(arguments.sdc)
    failures = []
    flat = {}
    directions = {}
    for key, path in flats.items():
        flat[key], directions[key] = flat_arcs(path)

    # every arc of every model, each side with the kinds that the chip's timer reads from it
    results = []
    for key, path in models.items():
        fields = key.split(':')
        if len(fields) != 3 or fields[2] not in ('early', 'late'):
            raise Failure(f'model {key} is not MODE:CORNER:early or MODE:CORNER:late')
        mode, corner, side = fields
        case = f'{mode}:{corner}'
        if case not in flat:
            raise Failure(f'no flat timing for the model {key}')
        model, model_directions = liberty_arcs(parse_liberty(path), loads, path, side)
        for port in sorted(set(directions[case]) | set(model_directions)):
            if port not in model_directions:
                failures.append(f'{key}: port {port} is missing from the model')
            elif port not in directions[case]:
                failures.append(f'{key}: port {port} of the model is not in the netlist')
            elif model_directions[port] != directions[case][port]:
                failures.append(f'{key}: port {port} is {model_directions[port]} in the model, {directions[case][port]} in the netlist')
            else:
                port_group(port)
        kinds = {'setup', 'hold', 'clock max', 'clock min', {'late': 'output max', 'early': 'output min'}[side]}
        results.append((f'{mode} {corner} {side}', compare(key, model, flat[case], kinds, failures)))

    # the same arcs timed through the models in a chip, the early model read
    # for the earliest and the late one for the latest arrivals
    for case, path in chips.items():
        if case not in flat:
            raise Failure(f'no flat timing for the chip timing {case}')
        chip, _ = flat_arcs(path)
        mode, corner = case.split(':')
        kinds = {'setup', 'hold', 'output max', 'output min'}
        results.append((f'{mode} {corner} chip', compare(f'{case} chip', chip, flat[case], kinds, failures)))

    if failures:
        for failure in failures:
            print(f'FAIL {failure}')
        raise Failure(f'{len(failures)} differences in ports or arcs')

    # one row a model: its worst optimism and its worst pessimism
    header = ['model', 'arcs', 'worst optimism (ns)', 'at', 'worst pessimism (ns)', 'at']
    rows = []
    summaries = []
    over = []
    for label, found in results:
        optimistic = max(found)
        pessimistic = min(found)
        where = lambda item: f'``{item[2]}`` {item[1]} {item[4]}'
        # pessimism is the negative difference; rounding shows no negative zero
        pessimism = -pessimistic[0]
        rows.append([label, str(len(found)), f'{optimistic[0]:+.3f}', where(optimistic),
                     f'{round(pessimism, 3) + 0.0:.3f}', where(pessimistic)])
        summaries.append(f'{label}: {len(found)} arcs, worst optimism {optimistic[0]:+.4f} ns at {optimistic[2]} '
                         f'{optimistic[1]} {optimistic[4]}, worst pessimism {round(pessimism, 4) + 0.0:.4f} ns at '
                         f'{pessimistic[2]} {pessimistic[1]} {pessimistic[4]}')
        over += [(label, item) for item in found if item[0] > arguments.limit]
    lines = rst_table(header, rows)
    with open(arguments.output, 'w') as stream:
        stream.write('\n'.join(lines) + '\n')
    with open(arguments.arcs, 'w') as stream:
        stream.write('model arc port clock edge model flat optimism\n')
        for label, found in results:
            for item in sorted(found, key=lambda item: item[1:5]):
                stream.write('%s %s %s %s %s %.5f %.5f %+.5f\n' % (label.replace(' ', ':'), item[1].replace(' ', '_'),
                                                                   item[2], item[3], item[4], item[5], item[6], item[0]))
    print('\n'.join(lines))
    for summary in summaries:
        print(f'views_compare: {summary}')
    total = sum(len(found) for _, found in results)
    if over:
        for label, item in sorted(over, key=lambda entry: -entry[1][0])[:20]:
            print(f'FAIL {label}: {item[1]} {item[4]} of {item[2]} to {item[3]} favours the chip by {item[0]:.4f} ns '
                  f'(model {item[5]:.5f}, flat {item[6]:.5f})')
        print(f'views_compare: FAIL {len(over)} of {total} arcs favour the chip by more than {arguments.limit:.3f} ns')
        sys.exit(1)
    print(f'views_compare: PASS {total} arcs of {len(results)} models within {arguments.limit:.3f} ns of flat timing, '
          f'table in {arguments.output}')


if __name__ == '__main__':
    try:
        main()
    except (Failure, OSError) as failure:
        print(f'FAIL {failure}')
        print('views_compare: FAIL')
        sys.exit(1)
