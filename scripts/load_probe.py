import argparse
import collections
import json
import os
import re
import shlex
import subprocess
import sys
import time

PROBE_WIDTH = 256
# Verilator 5.046 writes C++ that does not compile for a stream wider than 64 bits
STREAM_WIDTH = 64
BUILD_SECONDS = 3600
RUN_SECONDS = 1800
TREE_COLUMNS = ['instance', 'cell', 'kind', 'clock', 'gate']
PIN_COLUMNS = ['macro', 'pin', 'density']
COUNT_FIELDS = ['edges', 'enabled', 'changes', 'toggles', 'idle_toggles', 'unknown']


class Failure(Exception):
    pass


def read_table(path, columns):
    if not os.path.isfile(path):
        raise Failure(f'{path}: no such file')
    with open(path) as stream:
        header = stream.readline().rstrip('\n').split('\t')
        missing = [column for column in columns if column not in header]
        if missing:
            raise Failure(f'{path}: column {", ".join(missing)} missing')
        rows = []
        for number, line in enumerate(stream, 2):
            if not line.endswith('\n'):
                raise Failure(f'{path} line {number}: unparsed row, no end of line')
            fields = line.rstrip('\n').split('\t')
            if len(fields) != len(header):
                raise Failure(f'{path} line {number}: unparsed row, {len(fields)} fields of {len(header)}')
            rows.append(dict(zip(header, fields)))
    if not rows:
        raise Failure(f'{path}: no row')
    return rows


def rtl_path(name):
    # a flattened name keeps the generate blocks and instances as dotted parts
    return '.'.join(part if re.fullmatch(r'[A-Za-z_][\w$]*(\[\d+\])*', part) else '\\' + part + ' '
                    for part in name.split('.'))


def read_modules(paths):
    modules = {}
    for path in paths:
        text = re.sub(r'//[^\n]*|/\*.*?\*/', ' ', open(path).read(), flags=re.S)
        for found in re.finditer(r'\bmodule\s+(\w+)(.*?)\bendmodule\b', text, re.S):
            modules[found.group(1)] = found.group(2)
    return modules


# How the RTL holds a flattened name: 'plain', 'stream' for an unpacked array,
# or None. Instances lead to their modules and any other part is taken for a
# generate block of the module that holds it.
def resolve(modules, top, name):
    module = top
    parts = name.split('.')
    for part in parts[:-1]:
        bare = re.sub(r'\[\d+\]$', '', part)
        found = re.search(rf'^\s*(\w+)\s*(?:#\s*\([^;]*?\)\s*)?\b{re.escape(bare)}\s*\(', modules[module], re.M | re.S)
        if found and found.group(1) in modules:
            module = found.group(1)
        elif found:
            return 'plain'
    signal = re.sub(r'(\[\d+\])+$', '', parts[-1])
    found = re.search(rf'\b(?:reg|wire|logic)\b\s*(?:signed\s*)?(?:\[[^\]]*\]\s*)?{re.escape(signal)}\b(\s*\[)?',
                      modules[module])
    if not found:
        return None
    return 'stream' if found.group(1) and signal == parts[-1] else 'plain'


# register groups: the bits of one RTL register, with the gate above them. A
# register that the RTL holds as an unpacked array is read as a stream of bits.
def register_groups(tree, modules, top):
    groups = collections.OrderedDict()
    for row in tree:
        if row['kind'] != 'register':
            continue
        stem = re.sub(r'\[\d+\]$', '', row['instance'])
        group = groups.setdefault(stem, {'kind': 'register', 'name': stem, 'clock': row['clock'],
                                         'gates': set(), 'registers': 0})
        group['gates'].add(row['gate'])
        group['registers'] += 1
        if group['clock'] != row['clock']:
            raise Failure(f'{stem}: its bits are on {group["clock"]} and {row["clock"]}')
    for group in groups.values():
        gates = sorted(group['gates'])
        group['gate'] = gates[0] if len(gates) == 1 else 'mixed'
        names = [group['name']] + ([group['name'][:-4]] if group['name'].endswith('_reg') else [])
        group['candidates'] = [rtl_path(name) for name in names]
        if group['registers'] <= STREAM_WIDTH:
            group['candidates'] += ['{>>{' + rtl_path(name) + '}}' for name in names]
        for name in names:
            form = resolve(modules, top, name)
            if form == 'stream' and group['registers'] > STREAM_WIDTH:
                continue
            if form:
                path = rtl_path(name)
                group['candidates'].remove(path if form == 'plain' else '{>>{' + path + '}}')
                group['candidates'].insert(0, path if form == 'plain' else '{>>{' + path + '}}')
                break
        else:
            group['candidates'] = []
    return list(groups.values())


# macro input buses that toggle in the window, against the port's MEN
def macro_groups(tree, pins):
    clocks = {}
    for row in tree:
        if row['kind'] == 'macro':
            macro, pin = row['instance'].rsplit('/', 1)
            clocks[(macro, pin.split('_')[0])] = row['clock']
    buses = collections.OrderedDict()
    for row in pins:
        try:
            density = float(row['density'])
        except ValueError:
            raise Failure(f'macro pin {row["macro"]}/{row["pin"]}: density {row["density"]} is not a number')
        bus = re.sub(r'\[\d+\]$', '', row['pin'])
        port = bus.split('_')[0]
        if 'BIST' in bus or bus.endswith('_MEN') or (row['macro'], port) not in clocks:
            continue
        entry = buses.setdefault((row['macro'], bus), {'kind': 'macro', 'name': f'{row["macro"]}.{bus}',
                                                       'clock': clocks[(row['macro'], port)],
                                                       'gate': f'{row["macro"]}.{port}_MEN', 'registers': 0,
                                                       'density': 0.0})
        entry['registers'] += 1
        entry['density'] += density
    groups = []
    for entry in buses.values():
        if entry['density'] > 0:
            entry['candidates'] = [rtl_path(entry['name'])]
            groups.append(entry)
    return groups


def harness(groups, bench_top, dut):
    lines = ['module load_probe_tb;', '', f'  {bench_top} bench ();', '']
    where = {}
    for number, group in enumerate(groups):
        value = group['candidates'][0]
        value = value.replace('{>>{', '{>>{' + f'bench.{dut}.') if value.startswith('{') else f'bench.{dut}.{value}'
        clock = f'bench.{dut}.{group["clock"]}'
        if group['kind'] == 'macro':
            enable = f'bench.{dut}.{rtl_path(group["gate"])}'
        elif group['gate'] in ('-', 'mixed'):
            enable = "1'b1"
        else:
            enable = f'bench.{dut}.{rtl_path(group["gate"])}.GATE'
        where[len(lines) + 1] = number
        width = STREAM_WIDTH if value.startswith('{') else PROBE_WIDTH
        lines.append(f'  load_probe_count #(.WIDTH({width}), .ID({number})) group_{number} '
                     f'(.clock({clock}), .enable({enable}), .value({value}));')
    lines += ['', 'endmodule']
    return '\n'.join(lines) + '\n', where


def build(args, design, groups, folder):
    kit = os.path.join(args.pdk_root, 'ihp-sg13g2', 'libs.ref')
    srams = os.path.join(kit, 'sg13g2_sram', 'verilog')
    cells = os.path.join(kit, 'sg13g2_stdcell', 'verilog')
    models = [os.path.join(srams, f'{macro}.v') for macro in design['macros']]
    models += [os.path.join(srams, 'RM_IHPSG13_1P_core_behavioral_bm_bist.v'),
               os.path.join(srams, 'RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v'),
               os.path.join(cells, 'sg13g2_stdcell.v'), os.path.join(cells, 'sg13g2_udp.v')]
    bench = design['bench']
    sources = design['files'] + bench['files']
    counter = os.path.join(os.path.dirname(os.path.abspath(__file__)), 'load_probe_count.sv')
    for path in models + sources + [counter]:
        if not os.path.isfile(path):
            raise Failure(f'{path}: no such file for the simulation')
    dut = None
    for path in bench['files']:
        found = re.search(rf'^\s*{design["top"]}\s+(?:#\s*\(.*?\)\s*)?(\w+)\s*\(', open(path).read(), re.M | re.S)
        if found:
            dut = found.group(1)
    if not dut:
        raise Failure(f'no instance of {design["top"]} in the bench files')

    # Names that the RTL does not hold (a renamed register, a layout cell) fail
    # the elaboration; such a group gets its next candidate or is left out.
    dropped = [group for group in groups if not group['candidates']]
    groups[:] = [group for group in groups if group['candidates']]
    for attempt in range(8):
        text, where = harness(groups, bench['top'], dut)
        path = os.path.join(folder, 'load_probe_tb.sv')
        with open(path, 'w') as stream:
            stream.write(text)
        command = ['verilator', '--binary', '--timing', '--timescale', '1ns/1ps', '-Wno-fatal', '-Wno-lint',
                   '-Wno-style', '-DFUNCTIONAL', '--x-initial', 'unique', '--x-assign', 'unique',
                   '-j', str(args.jobs), '--Mdir', os.path.join(folder, 'obj'), '--top-module', 'load_probe_tb',
                   '-o', 'probe', '-MAKEFLAGS', 'OPT_FAST=-O0 OPT_GLOBAL=-O0'] \
            + [f'-I{directory}' for directory in sorted({os.path.dirname(path) or '.' for path in sources})] \
            + models + sources + [counter, path]
        log = os.path.join(folder, 'build.log')
        with open(log, 'w') as stream:
            stream.write(shlex.join(command) + '\n')
            stream.flush()
            try:
                status = subprocess.run(command, stdout=stream, stderr=subprocess.STDOUT,
                                        timeout=BUILD_SECONDS).returncode
            except subprocess.TimeoutExpired:
                raise Failure(f'the probe did not build in {BUILD_SECONDS} s, see {log}')
        if status == 0:
            return os.path.join(folder, 'obj', 'probe'), dropped
        failed = set()
        for line in open(log):
            found = re.search(r'%Error[^:]*: ' + re.escape(path) + r':(\d+):', line)
            if found and int(found.group(1)) in where:
                failed.add(where[int(found.group(1))])
        if not failed:
            raise Failure(f'the probe does not build, see {log}')
        kept = []
        for number, group in enumerate(groups):
            if number in failed:
                group['candidates'].pop(0)
                if not group['candidates']:
                    dropped.append(group)
                    continue
            kept.append(group)
        groups[:] = kept
    raise Failure(f'the probe still does not build after dropping {len(dropped)} groups, see {log}')


def main():
    parser = argparse.ArgumentParser(description='load rate of every register group and idle toggles of the macro '
                                                 'inputs in the workload window, by simulation of the RTL bench')
    parser.add_argument('--tree', required=True, help='tree.tsv of scripts/budget_export.tcl')
    parser.add_argument('--macro-pins', required=True, help='macro_pins.tsv of scripts/budget_export.tcl')
    parser.add_argument('--report', required=True, help='report.json of the sign-off run, for the window')
    parser.add_argument('--design', default='design.json')
    parser.add_argument('--pdk-root', default=os.environ.get('PDK_ROOT', '/opt/pdk'))
    parser.add_argument('--folder', required=True, help='build folder of the probe')
    parser.add_argument('--output', required=True, help='counts table')
    parser.add_argument('--jobs', type=int, default=3)
    args = parser.parse_args()

    started = time.time()
    try:
        if not os.path.isfile(args.design):
            raise Failure(f'{args.design}: no such file')
        design = json.load(open(args.design))
        if not os.path.isfile(args.report):
            raise Failure(f'{args.report}: no such file')
        figures = json.load(open(args.report)).get('figures', {})
        window = [figures.get('bench_workload_from_ns'), figures.get('bench_workload_to_ns')]
        if not all(isinstance(value, (int, float)) for value in window):
            raise Failure(f'{args.report}: no bench_workload_from_ns and bench_workload_to_ns')
        tree = read_table(args.tree, TREE_COLUMNS)
        pins = read_table(args.macro_pins, PIN_COLUMNS)
        for path in design['files']:
            if not os.path.isfile(path):
                raise Failure(f'{path}: no such RTL file')
        modules = read_modules(design['files'])
        if design['top'] not in modules:
            raise Failure(f'no module {design["top"]} in the RTL')
        groups = register_groups(tree, modules, design['top']) + macro_groups(tree, pins)
        os.makedirs(args.folder, exist_ok=True)

        executable, dropped = build(args, design, groups, args.folder)
        built = time.time()
        counts_path = os.path.join(args.folder, 'counts.txt')
        if os.path.exists(counts_path):
            os.remove(counts_path)
        plusargs = ['+verilator+seed+1', '+test=workload', f'+period_ns={design["clocks"][0]["period_ns"]:g}',
                    f'+probe_from_ns={window[0]}', f'+probe_to_ns={window[1]}', f'+probe_counts={counts_path}']
        log = os.path.join(args.folder, 'run.log')
        try:
            result = subprocess.run([executable] + plusargs, capture_output=True, text=True, timeout=RUN_SECONDS)
        except subprocess.TimeoutExpired:
            raise Failure(f'the workload run did not finish in {RUN_SECONDS} s')
        with open(log, 'w') as stream:
            stream.write(shlex.join([executable] + plusargs) + '\n' + result.stdout + result.stderr)
        if result.returncode != 0:
            raise Failure(f'the workload run exited with {result.returncode}, see {log}')
        verdicts = re.findall(r'^BENCH (PASS|FAIL)', result.stdout, re.M)
        if not verdicts or 'FAIL' in verdicts or 'load_probe: FAIL' in result.stdout:
            raise Failure(f'the workload run did not end with BENCH PASS, see {log}')
        seen = dict(re.findall(r'^FIGURE (workload_from_ns|workload_to_ns) (\d+)', result.stdout, re.M))
        if [float(seen.get('workload_from_ns', 'nan')), float(seen.get('workload_to_ns', 'nan'))] != window:
            raise Failure(f'the run gives the window {seen}, the sign-off report {window}')

        counts = {}
        if not os.path.isfile(counts_path):
            raise Failure(f'{counts_path}: no counts written')
        for number, line in enumerate(open(counts_path), 1):
            fields = line.split()
            if len(fields) != 7 or not all(field.isdigit() for field in fields):
                raise Failure(f'{counts_path} line {number}: unparsed line')
            counts[int(fields[0])] = [int(field) for field in fields[1:]]
        if sorted(counts) != list(range(len(groups))):
            raise Failure(f'{counts_path}: {len(counts)} counters of {len(groups)} reported')

        with open(args.output, 'w') as stream:
            stream.write('\t'.join(['group', 'kind', 'clock', 'gate', 'rtl', 'bits'] + COUNT_FIELDS) + '\n')
            for number, group in enumerate(groups):
                stream.write('\t'.join([group['name'], group['kind'], group['clock'], group['gate'],
                                        group['candidates'][0], str(group['registers'])]
                                       + [str(value) for value in counts[number]]) + '\n')
            for group in dropped:
                stream.write('\t'.join([group['name'], group['kind'], group['clock'], group['gate'], '-',
                                        str(group['registers'])] + ['-'] * len(COUNT_FIELDS)) + '\n')
    except Failure as failure:
        print(f'load_probe: FAIL {failure}', file=sys.stderr)
        return 1
    print(f'load_probe: PASS {len(groups)} groups counted, {len(dropped)} not found in the RTL, '
          f'build {built - started:.0f} s, run {time.time() - built:.0f} s', file=sys.stderr)
    return 0


if __name__ == '__main__':
    sys.exit(main())
