import argparse
import re
import statistics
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


def liberty_arcs(library, loads, path):
    """{(port, clock, kind, edge): value} and {port: direction}"""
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
        'rising_edge': ('output', 'cell_rise', 'cell_fall'),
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
                value = table_value(tables[0], loads.get(port), where)
                # one clock-to-output table serves the chip's setup and hold
                if kind == 'output':
                    arcs[(port, clock, 'output max', edge)] = value
                    arcs[(port, clock, 'output min', edge)] = value
                else:
                    arcs[(port, clock, kind, edge)] = value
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
# a positive figure is margin that the chip must hold back
def optimism(kind, model, flat):
    if kind in ('setup', 'hold', 'output max', 'clock max'):
        return flat - model
    return model - flat


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--corners', nargs='+', required=True)
    parser.add_argument('--liberty', nargs='+', required=True, help='CORNER=FILE')
    parser.add_argument('--flat', nargs='+', required=True, help='CORNER=FILE')
    parser.add_argument('--sdc', required=True)
    parser.add_argument('--output', required=True)
    parser.add_argument('--arcs', required=True)
    arguments = parser.parse_args()

    failures = []
    libraries = dict(item.split('=', 1) for item in arguments.liberty)
    flats = dict(item.split('=', 1) for item in arguments.flat)
    for corner in arguments.corners:
        if corner not in libraries:
            failures.append(f'no Liberty model for the {corner} corner')
        if corner not in flats:
            failures.append(f'no flat timing for the {corner} corner')
    if failures:
        raise Failure('; '.join(failures))

    loads = sdc_loads(arguments.sdc)
    rows = []
    details = []
    for corner in arguments.corners:
        library = parse_liberty(libraries[corner])
        model, model_directions = liberty_arcs(library, loads, libraries[corner])
        flat, flat_directions = flat_arcs(flats[corner])
        for port in sorted(set(flat_directions) | set(model_directions)):
            if port not in model_directions:
                failures.append(f'{corner}: port {port} is missing from the Liberty model')
            elif port not in flat_directions:
                failures.append(f'{corner}: port {port} of the Liberty model is not in the netlist')
            elif model_directions[port] != flat_directions[port]:
                failures.append(f'{corner}: port {port} is {model_directions[port]} in the model, {flat_directions[port]} in the netlist')
            else:
                port_group(port)
        for key in sorted(set(flat) | set(model)):
            port, clock, kind, edge = key
            if key not in model:
                failures.append(f'{corner}: {kind} {edge} of {port} to {clock} is missing from the Liberty model')
                continue
            if key not in flat:
                failures.append(f'{corner}: {kind} {edge} of {port} to {clock} has no flat path')
                continue
            difference = optimism(kind, model[key], flat[key])
            details.append((corner, port_group(port), kind, port, clock, edge, model[key], flat[key], difference))
        if not model or not flat:
            failures.append(f'{corner}: no arcs to compare')

    if failures:
        for failure in failures:
            print(f'FAIL {failure}')
        raise Failure(f'{len(failures)} differences in ports or arcs')

    order = {name: index for index, (name, _) in enumerate(GROUPS)}
    kinds = ['setup', 'hold', 'output max', 'output min', 'clock max', 'clock min']
    summary = {}
    for corner, group, kind, port, clock, edge, model_value, flat_value, difference in details:
        summary.setdefault((corner, group, kind), []).append((difference, port, edge, model_value, flat_value))
    for (corner, group, kind), items in sorted(summary.items(),
                                               key=lambda item: (arguments.corners.index(item[0][0]),
                                                                 order[item[0][1]], kinds.index(item[0][2]))):
        worst = max(items)
        typical = statistics.median(item[0] for item in items)
        rows.append([corner, group, kind, str(len(items)), f'{worst[0]:+.3f}', f'{typical:+.3f}',
                     f'``{worst[1]}`` {worst[2]}', f'{worst[3]:.3f}', f'{worst[4]:.3f}'])

    header = ['corner', 'ports', 'arc', 'arcs', 'worst (ns)', 'typical (ns)', 'worst at', 'model (ns)', 'flat (ns)']
    widths = [max(len(row[column]) for row in [header] + rows) for column in range(len(header))]
    rule = '  '.join('=' * width for width in widths)
    lines = [rule, '  '.join(cell.ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    lines += ['  '.join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    lines.append(rule)
    with open(arguments.output, 'w') as stream:
        stream.write('\n'.join(lines) + '\n')
    with open(arguments.arcs, 'w') as stream:
        stream.write('corner group arc port clock edge model flat difference\n')
        for item in sorted(details, key=lambda item: (item[0], order[item[1]], item[2], item[3], item[4], item[5])):
            stream.write('%s %s %s %s %s %s %.5f %.5f %+.5f\n' % (item[0], item[1], item[2].replace(' ', '_'), *item[3:]))
    print('\n'.join(lines))
    print(f'views_compare: PASS {len(details)} arcs of {len(arguments.corners)} corners compared, table in {arguments.output}')


if __name__ == '__main__':
    try:
        main()
    except (Failure, OSError) as failure:
        print(f'FAIL {failure}')
        print('views_compare: FAIL')
        sys.exit(1)
