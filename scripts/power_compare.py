import argparse
import collections
import json
import os
import re
import sys
import threading

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from power_budget import (Failure, POWER_COLUMNS, SCENARIO_COLUMNS, SIGNOFF_COLUMNS, TREE_COLUMNS, WHATIF_COLUMNS,
                          classify, fixed, mw, read_table, simple_table)
from power_restated import Netlist, breakdown, read_directions

CLASSES = [('sram', 'SRAMs'), ('register', 'registers'), ('clock_buffer', 'clock buffers'),
           ('clock_gate', 'clock gates'), ('data_buffer', 'data buffers'), ('hold', 'hold cells'),
           ('logic', 'other logic'), ('physical', 'physical cells')]

# tree buffers by the names that the tree builder and flow/cts.tcl give them
ROLES = [('roots and branches', None), ('leaves', None), ('delay buffers of the tree builder', r'delaybuf'),
         ('balancing cells', r'clkdelay'), ('SRAM clock buffers', r'clksram_'), ('fanout splits', r'clksplit'),
         ('long-wire repeaters', r'wire\d')]
SPARE = r'spare_'
SUM_TOLERANCE = 1e-9
# summary.tsv adds the timer's own instance totals, which differ from the sum
# of the three parts in the ninth digit
SUMMARY_TOLERANCE = 1e-6


def read_summary(path):
    if not os.path.isfile(path):
        raise Failure(f'{path}: no such file')
    values = {}
    with open(path) as stream:
        header = stream.readline().rstrip('\n').split('\t')
        if header != ['key', 'value']:
            raise Failure(f'{path}: no key and value columns')
        for number, line in enumerate(stream, 2):
            fields = line.rstrip('\n').split('\t')
            if len(fields) != 2:
                raise Failure(f'{path} line {number}: unparsed row, {len(fields)} fields of 2')
            values[fields[0]] = fields[1]
    for key in ('total_w', 'instances'):
        if key not in values:
            raise Failure(f'{path}: no {key}')
    try:
        values['total_w'] = float(values['total_w'])
        values['instances'] = int(values['instances'])
    except ValueError:
        raise Failure(f'{path}: unparsed row, total_w or instances is not a number')
    return values


# the power check's own instance table, its report.json, or the figures of
# scripts/power_budget.py, which carry its total
def read_signoff(path):
    if not os.path.isfile(path):
        raise Failure(f'{path}: no such file')
    if path.endswith('.tsv'):
        rows = read_table(path, SIGNOFF_COLUMNS)
        return sum(row['total_w'] for row in rows) * 1e3, {row['instance'] for row in rows}
    try:
        data = json.load(open(path))
    except ValueError as error:
        raise Failure(f'{path}: unparsed ({error})')
    if not isinstance(data, dict):
        raise Failure(f'{path}: no power_mw figure')
    figures = data.get('figures')
    value = figures.get('power_mw') if isinstance(figures, dict) else None
    if value is None:
        value = data.get('signoff_mw')
    if not isinstance(value, (int, float)) or value <= 0:
        raise Failure(f'{path}: no power_mw figure')
    return float(value), None


def role_of(row):
    name = row['instance']
    for role, pattern in ROLES:
        if pattern and re.match(pattern, name):
            return role
    if re.match(r'clkbuf', name):
        return 'leaves' if row['registers'] > 0 else 'roots and branches'
    return None


def unit_of_instance(name):
    found = re.match(r'(u_\w+)\.', name)
    return found.group(1) if found else 'top level'


class Side:
    def __init__(self, run, export, netlist, signoff, rtl, args):
        self.run = run
        self.export = export
        power_rows = read_table(os.path.join(export, 'power.tsv'), POWER_COLUMNS)
        self.power = {}
        for row in power_rows:
            if row['instance'] in self.power:
                raise Failure(f'{export}/power.tsv: instance {row["instance"]} listed twice')
            self.power[row['instance']] = row
        tree = read_table(os.path.join(export, 'tree.tsv'), TREE_COLUMNS)
        self.summary = read_summary(os.path.join(export, 'summary.tsv'))
        scenarios = {row['scenario'] for row in read_table(os.path.join(export, 'whatif_scenarios.tsv'),
                                                           SCENARIO_COLUMNS)}
        if 'register_clock' not in scenarios:
            raise Failure(f'{export}: no what-if register_clock')
        clock_rows = [row for row in read_table(os.path.join(export, 'whatif.tsv'), WHATIF_COLUMNS)
                      if row['scenario'] == 'register_clock']
        self.signoff_mw, signoff_instances = read_signoff(signoff)

        # the export against its own summary and the sign-off figure
        self.total_w = sum(total(row) for row in self.power.values())
        if len(self.power) != self.summary['instances']:
            raise Failure(f'{export}/power.tsv has {len(self.power)} instances and summary.tsv gives '
                          f'{self.summary["instances"]}')
        if abs(self.total_w - self.summary['total_w']) > SUMMARY_TOLERANCE * self.summary['total_w']:
            raise Failure(f'{export}/power.tsv sums to {mw(self.total_w):.6f} mW and summary.tsv gives '
                          f'{mw(self.summary["total_w"]):.6f} mW')
        if signoff_instances is not None and signoff_instances != set(self.power):
            differ = sorted(signoff_instances ^ set(self.power))
            raise Failure(f'{export}/power.tsv and the sign-off table {signoff} differ in {len(differ)} instances '
                          f'({differ[0]} first)')
        if abs(mw(self.total_w) - self.signoff_mw) > args.tolerance * self.signoff_mw:
            raise Failure(f'{run}: the export gives {mw(self.total_w):.4f} mW and the sign-off {self.signoff_mw:.4f} '
                          f'mW ({signoff}), more than {args.tolerance:.1%} apart')

        kinds = {}
        self.tree = {}
        for row in tree:
            name = row['instance'].rsplit('/', 1)[0] if row['kind'] in ('macro', 'other') else row['instance']
            if name not in self.power:
                raise Failure(f'{export}/tree.tsv: {name} is not in power.tsv')
            if row['kind'] in ('buffer', 'gate', 'register'):
                kinds[name] = row['kind']
                self.tree[name] = row
            elif row['kind'] == 'macro':
                kinds[name] = 'macro'
        self.classes = {name: classify(name, row['cell'], kinds) for name, row in self.power.items()}

        # the netlist must be this layout's
        cells = Netlist(netlist, read_directions(args.liberty + args.macro_liberty)).cells
        differ = [name for name, cell in cells.items() if name in self.power and self.power[name]['cell'] != cell]
        if differ:
            raise Failure(f'{netlist}: {len(differ)} cells differ from power.tsv ({differ[0]} is a '
                          f'{cells[differ[0]]}, not a {self.power[differ[0]]["cell"]}): not the layout of the export')
        options = argparse.Namespace(liberty=args.liberty, macro_liberty=args.macro_liberty, netlist=netlist, rtl=rtl,
                                     top=args.top, unresolved_limit=args.unresolved_limit)
        self.units = {row['instance']: row['unit'] for row in breakdown(options, self.power, tree)[0]}

        self.clock_pins_w = -sum(total(row) - total(self.power[row['instance']]) for row in clock_rows
                                 if self.classes.get(row['instance']) == 'register')
        self.items = self.itemize()

    def itemize(self):
        items = {}
        for name, kind in self.classes.items():
            if re.match(SPARE, name):
                key = ('other', 'spare cells')
            elif kind == 'clock_buffer':
                role = role_of(self.tree[name])
                if role is None:
                    raise Failure(f'{self.export}/tree.tsv: clock buffer {name} ({self.power[name]["cell"]}) has no '
                                  f'role, its name is not one of the tree builder or the flow')
                key = ('tree', role)
            elif kind == 'clock_gate':
                key = ('other', 'clock gates')
            elif kind == 'hold':
                key = ('other', 'hold cells')
            elif kind == 'physical':
                key = ('other', 'physical cells')
            elif kind == 'sram':
                key = ('sram', name)
            elif kind == 'register':
                key = ('register', unit_of_instance(name))
            elif kind in ('data_buffer', 'logic'):
                if name not in self.units:
                    raise Failure(f'{self.run}: {kind} {name} has no unit')
                key = (kind, self.units[name])
            else:
                raise Failure(f'{self.run}: instance {name} has no class')
            entry = items.setdefault(key, {'cells': collections.Counter(), 'w': 0.0})
            entry['cells'][self.power[name]['cell']] += 1
            entry['w'] += total(self.power[name])
        counted = sum(sum(entry['cells'].values()) for entry in items.values())
        summed = sum(entry['w'] for entry in items.values())
        if counted != len(self.power) or abs(summed - self.total_w) > SUM_TOLERANCE * self.total_w:
            raise Failure(f'{self.run}: the items hold {counted} instances and {mw(summed):.6f} mW, the export '
                          f'{len(self.power)} and {mw(self.total_w):.6f} mW')
        return items

    def class_w(self, kind):
        return sum(total(row) for name, row in self.power.items() if self.classes[name] == kind)


def total(row):
    return row['internal_w'] + row['switching_w'] + row['leakage_w']


def sizes(counter):
    def drive(cell):
        found = re.search(r'_(\d+)$', cell)
        return -int(found.group(1)) if found else 0
    if not counter:
        return '0'
    return ', '.join(f'{count} {re.sub(r"^sg13g2_", "", cell)}'
                     for cell, count in sorted(counter.items(), key=lambda item: (drive(item[0]), item[0])))


def change(old, new):
    return f'{round(new - old, 2) + 0.0:+.2f}'


def percent(old, new):
    return f'{round((new - old) / old, 3) + 0.0:+.1%}' if old else ''


def render(base, new, args):
    out = []
    figures = {'runs': {}}
    for side in (base, new):
        figures['runs'][side.run] = {'export': os.path.abspath(side.export), 'database': side.summary.get('database'),
                                     'spef': side.summary.get('spef'), 'activity': side.summary.get('activity'),
                                     'export_mw': mw(side.total_w), 'signoff_mw': side.signoff_mw,
                                     'instances': len(side.power)}
    out.append(f'Sign-off power of run {new.run} against run {base.run}, from each layout\'s export under the '
               f'sign-off power check\'s own setup: {mw(base.total_w):.2f} mW and {mw(new.total_w):.2f} mW, a change '
               f'of {mw(new.total_w - base.total_w):+.2f} mW.')
    out.append('')

    # by class
    rows = []
    figures['classes'] = []
    for kind, label in CLASSES:
        old, now = mw(base.class_w(kind)), mw(new.class_w(kind))
        rows.append((label, fixed(old), fixed(now), change(old, now), percent(old, now)))
        figures['classes'].append({'class': label, 'base_mw': old, 'new_mw': now, 'change_mw': now - old})
        if kind == 'register':
            old_pins, new_pins = mw(base.clock_pins_w), mw(new.clock_pins_w)
            rows.append(('registers, clock pins', fixed(old_pins), fixed(new_pins), change(old_pins, new_pins),
                         percent(old_pins, new_pins)))
            figures['register_clock_pins'] = {'base_mw': old_pins, 'new_mw': new_pins, 'change_mw': new_pins - old_pins}
    class_sums = [sum(side.class_w(kind) for kind, _ in CLASSES) for side in (base, new)]
    for side, summed in zip((base, new), class_sums):
        if abs(summed - side.total_w) > SUM_TOLERANCE * side.total_w:
            raise Failure(f'{side.run}: the classes sum to {mw(summed):.6f} mW, the export {mw(side.total_w):.6f} mW')
    rows.append(('total', fixed(mw(base.total_w)), fixed(mw(new.total_w)), change(mw(base.total_w), mw(new.total_w)),
                 percent(base.total_w, new.total_w)))
    out.append(simple_table(('class', f'{base.run} mW', f'{new.run} mW', 'change mW', 'change'), rows))
    out.append('')
    out.append('The registers\' clock pins are part of the registers\' figure, measured by the export with the clock '
               'pins\' activity cleared.')
    out.append('')

    # by item
    figures['items'] = []

    def item_rows(group, keys, labels=None, tree=False, fold=False):
        rows = []
        folded = {'count': 0, 'base': [collections.Counter(), 0.0], 'new': [collections.Counter(), 0.0]}
        for key in keys:
            old = base.items.get((group, key), {'cells': collections.Counter(), 'w': 0.0})
            now = new.items.get((group, key), {'cells': collections.Counter(), 'w': 0.0})
            label = labels[key] if labels else key
            figures['items'].append({'group': group, 'item': label,
                                     'base_cells': dict(old['cells']), 'base_mw': mw(old['w']),
                                     'new_cells': dict(now['cells']), 'new_mw': mw(now['w']),
                                     'change_mw': mw(now['w'] - old['w'])})
            if fold and max(mw(old['w']), mw(now['w'])) < args.fold_mw:
                folded['count'] += 1
                folded['base'][0].update(old['cells'])
                folded['base'][1] += old['w']
                folded['new'][0].update(now['cells'])
                folded['new'][1] += now['w']
                continue
            rows.append((label, sizes(old['cells']) if tree else sum(old['cells'].values()), fixed(mw(old['w'])),
                         sizes(now['cells']) if tree else sum(now['cells'].values()), fixed(mw(now['w'])),
                         change(mw(old['w']), mw(now['w']))))
        if folded['count']:
            old_cells, old_w = folded['base']
            new_cells, new_w = folded['new']
            rows.append((f'{folded["count"]} more, each under {args.fold_mw} mW', sum(old_cells.values()),
                         fixed(mw(old_w)), sum(new_cells.values()), fixed(mw(new_w)), change(mw(old_w), mw(new_w))))
        return rows

    def ordered(group):
        keys = {key for side in (base, new) for kind, key in side.items if kind == group}
        return sorted(keys, key=lambda key: -max(side.items.get((group, key), {'w': 0.0})['w'] for side in (base, new)))

    def group_total(group, label, tree=False):
        cells = [collections.Counter(), collections.Counter()]
        watts = [0.0, 0.0]
        for index, side in enumerate((base, new)):
            for (kind, _), entry in side.items.items():
                if kind == group:
                    cells[index].update(entry['cells'])
                    watts[index] += entry['w']
        return (label, sizes(cells[0]) if tree else sum(cells[0].values()), fixed(mw(watts[0])),
                sizes(cells[1]) if tree else sum(cells[1].values()), fixed(mw(watts[1])),
                change(mw(watts[0]), mw(watts[1])))

    def header(first, counts='cells'):
        return (first, f'{base.run} {counts}', f'{base.run} mW', f'{new.run} {counts}', f'{new.run} mW', 'change mW')

    roles = [role for role, _ in ROLES]
    out.append(simple_table(header('clock tree', 'cells by size'),
                            item_rows('tree', roles, tree=True) + [group_total('tree', 'all', tree=True)]))
    out.append('')
    others = ['clock gates', 'hold cells', 'spare cells', 'physical cells']
    out.append(simple_table(header('item'), item_rows('other', others)
                            + item_rows('sram', sorted({key for side in (base, new) for kind, key in side.items
                                                        if kind == 'sram'}))))
    out.append('')
    for group, label in (('data_buffer', 'data buffers by unit'), ('logic', 'other logic by unit'),
                         ('register', 'registers by unit')):
        out.append(simple_table(header(label), item_rows(group, ordered(group), fold=True)
                                + [group_total(group, 'all')]))
        out.append('')

    # totals
    sums = []
    for side in (base, new):
        summed = sum(entry['w'] for entry in side.items.values())
        if abs(summed - side.total_w) > SUM_TOLERANCE * side.total_w:
            raise Failure(f'{side.run}: the items sum to {mw(summed):.6f} mW, the export {mw(side.total_w):.6f} mW')
        sums.append(summed)
    out.append(simple_table(('run', 'classes mW', 'items mW', 'export mW', 'sign-off mW', 'instances'),
                            [(side.run, fixed(mw(summed), 4), fixed(mw(items), 4), fixed(mw(side.total_w), 4),
                              fixed(side.signoff_mw, 4), fixed(len(side.power), 0))
                             for side, summed, items in zip((base, new), class_sums, sums)]))
    out.append('')
    out.append(f'Spare cells (names {SPARE}*) are counted as one item, outside the clock gates, registers and logic. '
               f'Data buffers and other logic take the unit of the net that they drive or buffer.')
    figures['totals'] = {side.run: {'classes_mw': mw(summed), 'items_mw': mw(items), 'export_mw': mw(side.total_w),
                                    'signoff_mw': side.signoff_mw}
                         for side, summed, items in zip((base, new), class_sums, sums)}
    return '\n'.join(out) + '\n', figures


def main():
    parser = argparse.ArgumentParser(description='sign-off power of two layouts by class and by item')
    parser.add_argument('--base-export', required=True, help='folder written by scripts/budget_export.tcl')
    parser.add_argument('--base-netlist', required=True, help='final netlist of the same layout')
    parser.add_argument('--base-signoff', required=True,
                        help='power/instances.tsv or report.json of the sign-off, or scripts/power_budget.py --json')
    parser.add_argument('--base-rtl', required=True, help='RTL folder, for the unit driving each top-level wire')
    parser.add_argument('--base-run', default='base')
    parser.add_argument('--export', required=True)
    parser.add_argument('--netlist', required=True)
    parser.add_argument('--signoff', required=True)
    parser.add_argument('--rtl', required=True)
    parser.add_argument('--run', default='new')
    parser.add_argument('--top', default='dockage_wto')
    parser.add_argument('--liberty', action='append', required=True, help='typical Liberty of the standard cells')
    parser.add_argument('--macro-liberty', action='append', default=[], help='Liberty of the macros')
    parser.add_argument('--tolerance', type=float, default=0.001, help='export against sign-off total, a fraction')
    parser.add_argument('--unresolved-limit', type=float, default=0.02,
                        help='largest share of the power that may reach no named net')
    parser.add_argument('--fold-mw', type=float, default=0.005, help='units below this in both runs share a row')
    parser.add_argument('--output', help='reStructuredText, else standard output')
    parser.add_argument('--json', help='figures as JSON')
    args = parser.parse_args()
    if args.base_run == args.run:
        print(f'power_compare: FAIL both runs are named {args.run}', file=sys.stderr)
        return 1

    # the unit walk recurses along long buffer chains
    threading.stack_size(512 * 1024 * 1024)
    sys.setrecursionlimit(1000000)
    result = {}

    def run():
        try:
            base = Side(args.base_run, args.base_export, args.base_netlist, args.base_signoff, args.base_rtl, args)
            new = Side(args.run, args.export, args.netlist, args.signoff, args.rtl, args)
            result['value'] = render(base, new, args) + (base, new)
        except Failure as failure:
            result['failure'] = failure
    worker = threading.Thread(target=run)
    worker.start()
    worker.join()
    if 'failure' in result or 'value' not in result:
        print(f'power_compare: FAIL {result.get("failure", "no result")}', file=sys.stderr)
        return 1
    text, figures, base, new = result['value']
    if args.output:
        with open(args.output, 'w') as stream:
            stream.write(text)
    else:
        sys.stdout.write(text)
    if args.json:
        with open(args.json, 'w') as stream:
            json.dump(figures, stream, indent=1)
    print(f'power_compare: PASS {base.run} {mw(base.total_w):.2f} mW, {new.run} {mw(new.total_w):.2f} mW, '
          f'change {mw(new.total_w - base.total_w):+.2f} mW; classes and items sum to each export\'s total',
          file=sys.stderr)
    return 0


if __name__ == '__main__':
    sys.exit(main())
