import argparse
import hashlib
import itertools
import json
import os
import re
import shlex
import subprocess
import sys
import time
import tomllib

HERE = os.path.dirname(os.path.abspath(__file__))
COUNTER = os.path.join(HERE, 'sram_access_counter.sv')
CORNER = 'typ_1p20V_25C'
RUN_SECONDS = 600
DUTY_TOLERANCE = 0.01


class Failure(Exception):
    pass


# liberty reading

class Group:
    def __init__(self, kind, arguments, line):
        self.kind = kind
        self.arguments = arguments
        self.line = line
        self.attributes = {}
        self.complex = {}
        self.groups = []

    def find(self, kind):
        return [group for group in self.groups if group.kind == kind]


class LibertyReader:
    def __init__(self, path):
        self.path = path
        with open(path) as stream:
            text = stream.read()
        text = re.sub(r'/\*.*?\*/', lambda match: '\n' * match.group(0).count('\n'), text, flags=re.S)
        self.text = text.replace('\\\n', ' \n')
        self.position = 0

    def line(self, position=None):
        return self.text.count('\n', 0, self.position if position is None else position) + 1

    def fail(self, message, position=None):
        raise Failure(f'{self.path}:{self.line(position)}: unparsed Liberty, {message}')

    def skip_space(self):
        while self.position < len(self.text) and self.text[self.position].isspace():
            self.position += 1

    def name(self):
        self.skip_space()
        match = re.compile(r'[A-Za-z_][\w.]*').match(self.text, self.position)
        if not match:
            self.fail(f'expected a name at "{self.text[self.position:self.position + 20].strip()}"')
        self.position = match.end()
        return match.group(0)

    def arguments(self):
        start = self.position
        depth = 0
        quoted = False
        while self.position < len(self.text):
            character = self.text[self.position]
            if character == '"':
                quoted = not quoted
            elif not quoted and character == '(':
                depth += 1
            elif not quoted and character == ')':
                depth -= 1
                if depth == 0:
                    break
            elif character == '\n' and quoted:
                self.fail('string runs past the end of its line', self.position)
            self.position += 1
        if depth != 0:
            self.fail('unbalanced parentheses', start)
        raw = self.text[start + 1:self.position]
        self.position += 1
        values = []
        for part in re.findall(r'"[^"]*"|[^,"]+', raw):
            part = part.strip()
            if part.startswith('"'):
                values.extend(item.strip() for item in part[1:-1].split(','))
            elif part:
                values.append(part)
        return values

    # the kit's SRAM Liberty leaves out some semicolons, so a line end also closes a value
    def value(self):
        while self.position < len(self.text) and self.text[self.position] in ' \t':
            self.position += 1
        if self.text.startswith('"', self.position):
            end = self.text.find('"', self.position + 1)
            if end < 0 or '\n' in self.text[self.position:end]:
                self.fail('string runs past the end of its line')
            value = self.text[self.position + 1:end]
            self.position = end + 1
        else:
            match = re.compile(r'[^;\n{}"]*').match(self.text, self.position)
            value = match.group(0).strip()
            self.position = match.end()
            if not value:
                self.fail('attribute without a value')
        while self.position < len(self.text) and self.text[self.position] in ' \t':
            self.position += 1
        if self.text.startswith(';', self.position):
            self.position += 1
        elif self.position < len(self.text) and self.text[self.position] not in '\n}':
            self.fail(f'unexpected text after a value: "{self.text[self.position:self.position + 20].strip()}"')
        return value

    def body(self, group):
        while True:
            self.skip_space()
            if self.position >= len(self.text):
                self.fail(f'{group.kind} group from line {group.line} is not closed')
            if self.text[self.position] == '}':
                self.position += 1
                return
            start = self.position
            name = self.name()
            self.skip_space()
            character = self.text[self.position:self.position + 1]
            if character == ':':
                self.position += 1
                group.attributes[name] = self.value()
            elif character == '(':
                arguments = self.arguments()
                self.skip_space()
                if self.text.startswith('{', self.position):
                    self.position += 1
                    child = Group(name, arguments, self.line(start))
                    self.body(child)
                    group.groups.append(child)
                else:
                    if self.text.startswith(';', self.position):
                        self.position += 1
                    group.complex.setdefault(name, []).append(arguments)
            else:
                self.fail(f'statement {name} is neither an attribute nor a group', start)

    def read(self):
        self.skip_space()
        start = self.position
        kind = self.name()
        self.skip_space()
        if kind != 'library' or not self.text.startswith('(', self.position):
            self.fail('the file does not open with a library group', start)
        arguments = self.arguments()
        self.skip_space()
        if not self.text.startswith('{', self.position):
            self.fail('library group without a body')
        self.position += 1
        library = Group(kind, arguments, self.line(start))
        self.body(library)
        self.skip_space()
        if self.position != len(self.text):
            self.fail('text after the library group')
        return library


UNIT_SCALE = {'f': 1e-15, 'p': 1e-12, 'n': 1e-9, 'u': 1e-6, 'm': 1e-3, '': 1.0}


def unit_value(text, suffix, where):
    match = re.fullmatch(r'\s*([0-9.]+)\s*([fpnum]?)' + suffix + r'\s*', text, flags=re.I)
    if not match:
        raise Failure(f'{where}: unit "{text}" is not read')
    return float(match.group(1)) * UNIT_SCALE[match.group(2).lower()]


# conditions

def condition_tokens(text, where):
    tokens = re.findall(r"\s*([A-Za-z_][\w\[\]]*|[01]|[!&|*+^()']|\S)", text)
    for token in tokens:
        if not re.fullmatch(r"[A-Za-z_][\w\[\]]*|[01]|[!&|*+^()']", token):
            raise Failure(f'{where}: condition "{text}" cannot be mapped, token "{token}"')
    return tokens


def parse_condition(text, where):
    tokens = condition_tokens(text, where)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        token = peek()
        position += 1
        return token

    def either():
        node = exclusive()
        while peek() in ('|', '+'):
            take()
            node = ('or', node, exclusive())
        return node

    def exclusive():
        node = both()
        while peek() == '^':
            take()
            node = ('xor', node, both())
        return node

    def both():
        node = negated()
        while peek() in ('&', '*'):
            take()
            node = ('and', node, negated())
        return node

    def negated():
        if peek() == '!':
            take()
            return ('not', negated())
        node = atom()
        while peek() == "'":
            take()
            node = ('not', node)
        return node

    def atom():
        token = take()
        if token == '(':
            node = either()
            if take() != ')':
                raise Failure(f'{where}: condition "{text}" cannot be mapped, unbalanced parentheses')
            return node
        if token in ('0', '1'):
            return ('constant', token == '1')
        if token is None:
            raise Failure(f'{where}: condition "{text}" cannot be mapped, it ends without an operand')
        if not re.fullmatch(r'[A-Za-z_][\w\[\]]*', token):
            raise Failure(f'{where}: condition "{text}" cannot be mapped, "{token}" is not an operand')
        return ('pin', token)

    node = either()
    if position != len(tokens):
        raise Failure(f'{where}: condition "{text}" cannot be mapped, "{tokens[position]}" left over')
    return node


def condition_pins(node):
    if node[0] == 'pin':
        return [node[1]]
    if node[0] == 'constant':
        return []
    return [pin for child in node[1:] for pin in condition_pins(child)]


def evaluate(node, values):
    kind = node[0]
    if kind == 'pin':
        return values[node[1]]
    if kind == 'constant':
        return node[1]
    if kind == 'not':
        return not evaluate(node[1], values)
    left = evaluate(node[1], values)
    right = evaluate(node[2], values)
    return {'and': left and right, 'or': left or right, 'xor': left != right}[kind]


def scalar_energy(table, clock, where):
    unparsed = f'{where}: unparsed internal_power group of {clock}'
    if table.arguments != ['scalar']:
        raise Failure(f'{unparsed}, {table.kind} on template {",".join(table.arguments) or "none"} is not a scalar')
    values = table.complex.get('values', [])
    if len(values) != 1 or len(values[0]) != 1 or table.attributes or table.groups or set(table.complex) != {'values'}:
        raise Failure(f'{unparsed}, {table.kind} is not one value')
    try:
        return float(values[0][0])
    except ValueError:
        raise Failure(f'{unparsed}, {table.kind} value "{values[0][0]}" is not a number')


class ClockPin:
    def __init__(self, name):
        self.name = name
        self.pins = []
        self.groups = []

    def energy(self, state, where):
        matching = [group for group in self.groups if evaluate(group[0], state)]
        if not matching:
            text = ' '.join(f'{pin}={int(value)}' for pin, value in state.items())
            raise Failure(f'{where}: no internal_power group of {self.name} covers {text}')
        return matching[0][2]


class Macro:
    def __init__(self, master, path):
        self.master = master
        self.path = path
        self.clocks = {}
        self.leakage_w = 0.0


def read_macro(master, path):
    if not os.path.isfile(path):
        raise Failure(f'{path}: no Liberty file for {master}')
    library = LibertyReader(path).read()
    cap_units = library.complex.get('capacitive_load_unit')
    if not cap_units or len(cap_units[0]) != 2:
        raise Failure(f'{path}: no capacitive_load_unit')
    farad = unit_value(''.join(cap_units[0]), 'f', path)
    volt = unit_value(library.attributes.get('voltage_unit', ''), 'v', path)
    energy_pj = farad * volt * volt / 1e-12
    watt = unit_value(library.attributes.get('leakage_power_unit', ''), 'w', path)
    cells = [cell for cell in library.find('cell') if cell.arguments == [master]]
    if len(cells) != 1:
        raise Failure(f'{path}: {len(cells)} cells named {master}')
    cell = cells[0]
    macro = Macro(master, path)
    macro.leakage_w = float(cell.attributes.get('cell_leakage_power', '0')) * watt
    pins = cell.find('pin') + [pin for bus in cell.find('bus') for pin in bus.find('pin')]
    for pin in pins:
        if pin.attributes.get('clock', '').strip('"').lower() != 'true':
            continue
        clock = ClockPin(pin.arguments[0])
        for group in pin.find('internal_power'):
            where = f'{path}:{group.line}'
            allowed = {'when', 'related_pg_pin'}
            tables = {table.kind: table for table in group.groups}
            if set(group.attributes) - allowed or group.complex or set(tables) - {'rise_power', 'fall_power', 'power'} \
                    or len(tables) != len(group.groups):
                raise Failure(f'{where}: unparsed internal_power group of {clock.name}, unexpected content')
            if 'when' not in group.attributes:
                raise Failure(f'{where}: internal_power group of {clock.name} without a when condition cannot be mapped')
            if 'power' in tables:
                rise = fall = scalar_energy(tables['power'], clock.name, where)
            elif 'rise_power' in tables:
                rise = scalar_energy(tables['rise_power'], clock.name, where)
                fall = scalar_energy(tables['fall_power'], clock.name, where) if 'fall_power' in tables else 0.0
            else:
                raise Failure(f'{where}: unparsed internal_power group of {clock.name}, no rise_power table')
            # only rising edges are counted
            if fall != 0.0:
                raise Failure(f'{where}: {clock.name} has a fall energy of {fall}, which the count of rising edges cannot weigh')
            condition = parse_condition(group.attributes['when'], where)
            for name in condition_pins(condition):
                if name not in clock.pins:
                    clock.pins.append(name)
            clock.groups.append((condition, group.attributes['when'], rise * energy_pj, fall * energy_pj, where))
        if not clock.groups:
            raise Failure(f'{path}: clock pin {clock.name} of {master} has no internal_power group')
        macro.clocks[clock.name] = clock
    if not macro.clocks:
        raise Failure(f'{path}: {master} has no clock pin')
    for clock in macro.clocks.values():
        for values in itertools.product((False, True), repeat=len(clock.pins)):
            state = dict(zip(clock.pins, values))
            matching = [group for group in clock.groups if evaluate(group[0], state)]
            if len(matching) > 1:
                raise Failure(f'{path}: conditions "{matching[0][1]}" and "{matching[1][1]}" of {clock.name} overlap')
    return macro


# design hierarchy

def strip_comments(text):
    text = re.sub(r'/\*.*?\*/', lambda match: '\n' * match.group(0).count('\n'), text, flags=re.S)
    return re.sub(r'//[^\n]*', '', text)


def read_modules(files):
    modules = {}
    for path in files:
        if not os.path.isfile(path):
            raise Failure(f'{path}: no such source')
        with open(path) as stream:
            text = strip_comments(stream.read())
        for match in re.finditer(r'\bmodule\s+(\w+)(.*?)\bendmodule\b', text, flags=re.S):
            modules[match.group(1)] = (path, text, match.start(2), match.end(2))
    return modules


INSTANCE = r'\s*(?:#\s*\((?:[^()]|\([^()]*\))*\)\s*)?([A-Za-z_]\w*)\s*\('


def instances(modules, name, known):
    path, text, start, end = modules[name]
    body = text[start:end]
    header = re.match(r'\s*(?:#\s*\(.*?\)\s*)?\(.*?\)\s*;', body, flags=re.S)
    offset = header.end() if header else 0
    spans = [(match.start(), match.end()) for match in re.finditer(r'\bgenerate\b.*?\bendgenerate\b', body, flags=re.S)]
    found = []
    for match in re.finditer(r'\b(' + '|'.join(map(re.escape, sorted(known))) + r')\b', body[offset:]):
        position = offset + match.start()
        line = text.count('\n', 0, start + position) + 1
        instance = re.compile(INSTANCE, flags=re.S).match(body, offset + match.end())
        if not instance:
            raise Failure(f'{path}:{line}: the instance of {match.group(1)} is not read')
        inside = any(low <= position < high for low, high in spans)
        found.append((match.group(1), instance.group(1), inside, f'{path}:{line}'))
    return found


def macro_instances(modules, top, masters):
    known = set(modules) | set(masters)
    result = []

    def walk(name, prefix):
        for child, instance, inside, where in instances(modules, name, known):
            path = prefix + [instance]
            if child in masters:
                if inside:
                    raise Failure(f'{where}: macro {child} inside a generate block is not counted by name')
                result.append(('.'.join(path), child))
            else:
                before = len(result)
                walk(child, path)
                if inside and len(result) != before:
                    raise Failure(f'{where}: {child} holds macros and sits inside a generate block')

    walk(top, [])
    return result


def bench_instance(files, design_top):
    names = []
    for path in files:
        with open(path) as stream:
            text = strip_comments(stream.read())
        names += re.findall(r'\b' + re.escape(design_top) + r'\b' + INSTANCE, text, flags=re.S)
    if len(names) != 1:
        raise Failure(f'the bench instantiates {design_top} {len(names)} times')
    return names[0]


# sign-off configuration

def read_config(path):
    if not os.path.isfile(path):
        raise Failure(f'{path}: no sign-off configuration')
    with open(path, 'rb') as stream:
        config = tomllib.load(stream)
    power = {}
    if 'include' in config:
        candidates = [config['include'], os.path.join(os.path.dirname(path), config['include'])]
        included = [candidate for candidate in candidates if os.path.isfile(candidate)]
        if not included:
            raise Failure(f'{path}: included {config["include"]} not found')
        power.update(read_config(included[0]).get('power', {}))
    power.update(config.get('power', {}))
    config['power'] = power
    return config


def run_name(plusargs):
    return ','.join(token.lstrip('+') for token in plusargs.split())


def workload_plusargs(bench, power):
    runs = bench['plusargs']
    chosen = power.get('workload')
    if chosen is None:
        named = [plusargs for plusargs in runs if 'workload' in run_name(plusargs)]
        return (named or runs)[0].split()
    extra = [token for token in chosen.split() if token.startswith('+')]
    names = [token for token in chosen.split() if not token.startswith('+')]
    if len(names) > 1:
        raise Failure(f'[power] workload "{chosen}" names more than one run')
    if names:
        matches = [plusargs for plusargs in runs if run_name(plusargs) == names[0]]
        if len(matches) != 1:
            raise Failure(f'[power] workload "{chosen}" matches {len(matches)} bench runs')
        return matches[0].split() + extra
    return extra


def window_bound(value, figures, default, what):
    if value is None:
        return default
    if isinstance(value, (int, float)):
        return float(value)
    if value not in figures:
        raise Failure(f'the workload run printed no FIGURE {value} for the window {what}')
    return figures[value]


# simulation

def counter_owner(path, where, number):
    match = re.fullmatch(r'(.+)\.sram_count_\w+', path)
    if not match:
        raise Failure(f'{where}:{number}: {path} is not the path of a counter')
    return match.group(1)


def read_run(text, where):
    figures = {}
    counts = {}
    windows = {}
    verdicts = []
    for number, line in enumerate(text.splitlines(), 1):
        fields = line.split()
        if not fields:
            continue
        if fields[0] == 'FIGURE':
            if len(fields) != 3:
                raise Failure(f'{where}:{number}: unparsed FIGURE line')
            figures[fields[1]] = float(fields[2])
        elif fields[0] == 'SRAM_COUNT':
            if len(fields) < 6 or not fields[-1].isdigit():
                raise Failure(f'{where}:{number}: unparsed count line')
            key = (counter_owner(fields[1], where, number), fields[2])
            entry = counts.setdefault(key, {'pins': fields[3:-2], 'states': {}, 'unknown': 0})
            if entry['pins'] != fields[3:-2]:
                raise Failure(f'{where}:{number}: pins of {instance} {fields[2]} differ between lines')
            if fields[-2] == 'unknown':
                entry['unknown'] += int(fields[-1])
            elif re.fullmatch(r'[01]+', fields[-2]) and len(fields[-2]) == len(entry['pins']):
                entry['states'][fields[-2]] = entry['states'].get(fields[-2], 0) + int(fields[-1])
            else:
                raise Failure(f'{where}:{number}: state "{fields[-2]}" does not fit pins {" ".join(entry["pins"])}')
        elif fields[0] == 'SRAM_WINDOW':
            if len(fields) != 5:
                raise Failure(f'{where}:{number}: unparsed window line')
            windows[(counter_owner(fields[1], where, number), fields[2])] = (float(fields[3]), float(fields[4]))
        elif not line.startswith('- ') and not fields[0].startswith('%'):
            verdicts.append(line.strip())
    if 'BENCH FAIL' in verdicts or not verdicts or verdicts[-1] != 'BENCH PASS':
        raise Failure(f'{where}: the workload run did not end with BENCH PASS')
    return figures, counts, windows


def digest(paths, settings):
    hasher = hashlib.sha256()
    for path in paths:
        with open(path, 'rb') as stream:
            hasher.update(path.encode() + b'\0' + stream.read())
    hasher.update('\0'.join(settings).encode())
    return hasher.hexdigest()


def build_bench(design, macros, kit, folder, jobs):
    bench = design['bench']
    binds = os.path.join(folder, 'binds.sv')
    lines = []
    for master, macro in sorted(macros.items()):
        for clock in macro.clocks.values():
            state = ', '.join(clock.pins)
            lines.append(f'bind {master} sram_access_counter #(.CLOCK("{clock.name}"), .PINS("{" ".join(clock.pins)}"), '
                         f'.WIDTH({len(clock.pins)})) sram_count_{clock.name} (.clock({clock.name}), .state({{{state}}}));')
    os.makedirs(folder, exist_ok=True)
    with open(binds, 'w') as stream:
        stream.write('\n'.join(lines) + '\n')

    srams = os.path.join(kit, 'sg13g2_sram', 'verilog')
    cells = os.path.join(kit, 'sg13g2_stdcell', 'verilog')
    models = [os.path.join(srams, master + '.v') for master in sorted(macros)]
    models += [os.path.join(srams, 'RM_IHPSG13_1P_core_behavioral_bm_bist.v'),
               os.path.join(srams, 'RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v'),
               os.path.join(cells, 'sg13g2_stdcell.v'), os.path.join(cells, 'sg13g2_udp.v')]
    sources = design['files'] + bench['files']
    for path in models + sources:
        if not os.path.isfile(path):
            raise Failure(f'{path}: no such file for the simulation')
    includes = sorted({os.path.dirname(path) or '.' for path in sources} | set(design.get('inc') or [])
                      | set(bench.get('inc') or []) | {'.'})
    defines = [f'-D{name}' if value is None else f'-D{name}={value}'
               for name, value in {**(design.get('defines') or {}), **(bench.get('defines') or {})}.items()]
    # The C++ is compiled at -O0: the optimized compile of the bench takes
    # many minutes more than the two runs at -O0 (about 4 s each).
    command = ['verilator', '--binary', '--timing', '--timescale', bench.get('timescale', '1ns/1ps'),
               '-Wno-fatal', '-Wno-lint', '-Wno-style', '-DFUNCTIONAL', '--x-initial', 'unique', '--x-assign', 'unique',
               '-j', str(jobs), '--Mdir', os.path.join(folder, 'obj'), '--top-module', bench['top'], '-o', 'bench',
               '-MAKEFLAGS', 'OPT_FAST=-O0 OPT_GLOBAL=-O0'] \
        + defines + [f'-I{path}' for path in includes] + models + sources + [COUNTER, binds]
    executable = os.path.join(folder, 'obj', 'bench')
    version = subprocess.run(['verilator', '--version'], capture_output=True, text=True).stdout.strip()
    stamp = digest(models + sources + [COUNTER, binds], command + [version])
    stamp_path = os.path.join(folder, 'bench.hash')
    if os.path.isfile(executable) and os.path.isfile(stamp_path):
        with open(stamp_path) as stream:
            if stream.read() == stamp:
                print(f'sram_power: bench unchanged, {executable}')
                return executable
    if os.path.exists(stamp_path):
        os.remove(stamp_path)
    log = os.path.join(folder, 'build.log')
    started = time.time()
    with open(log, 'w') as stream:
        stream.write(shlex.join(command) + '\n')
        stream.flush()
        status = subprocess.run(command, stdout=stream, stderr=subprocess.STDOUT).returncode
    if status != 0 or not os.path.isfile(executable):
        raise Failure(f'the bench does not build, see {log}')
    with open(stamp_path, 'w') as stream:
        stream.write(stamp)
    print(f'sram_power: bench built in {time.time() - started:.0f} s, {log}')
    return executable


def run_bench(executable, plusargs, log):
    command = [executable, '+verilator+seed+1'] + plusargs
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=RUN_SECONDS)
    except subprocess.TimeoutExpired:
        raise Failure(f'the workload run did not finish in {RUN_SECONDS} s: {shlex.join(command)}')
    with open(log, 'w') as stream:
        stream.write(shlex.join(command) + '\n' + result.stdout + result.stderr)
    if result.returncode != 0:
        raise Failure(f'the workload run exited with {result.returncode}, see {log}')
    return result.stdout


# sign-off figures

def signoff_power(folder, expected):
    path = os.path.join(folder, 'power', 'instances.tsv')
    if not os.path.isfile(path):
        raise Failure(f'{path}: no sign-off power table')
    found = {}
    with open(path) as stream:
        header = stream.readline().rstrip('\n').split('\t')
        for column in ('instance', 'cell', 'total_w'):
            if column not in header:
                raise Failure(f'{path}: column {column} missing')
        instance_column = header.index('instance')
        cell_column = header.index('cell')
        total_column = header.index('total_w')
        masters = {master for _, master in expected}
        for number, line in enumerate(stream, 2):
            fields = line.rstrip('\n').split('\t')
            if len(fields) != len(header):
                raise Failure(f'{path}:{number}: unparsed row')
            if fields[cell_column] in masters:
                name = fields[instance_column].replace('\\', '').replace('/', '.')
                found[name] = (fields[cell_column], float(fields[total_column]))
    for instance, master in expected:
        if instance not in found:
            raise Failure(f'{path}: no row for {instance}')
        if found[instance][0] != master:
            raise Failure(f'{path}: {instance} is a {found[instance][0]}, the RTL has {master}')
    extra = sorted(set(found) - {instance for instance, _ in expected})
    if extra:
        raise Failure(f'{path}: macros {" ".join(extra)} are not in the RTL hierarchy')
    return {instance: watts for instance, (_, watts) in found.items()}


ACTIVITY = re.compile(r'set "::so::activity\((.+)\)" \{(\S+) (\S+)\}\s*')


def signoff_activity(folder, wanted):
    path = os.path.join(folder, 'activity', 'activity.tcl')
    if not os.path.isfile(path):
        raise Failure(f'{path}: no sign-off activity')
    found = {}
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            if not line.startswith('set "::so::activity('):
                continue
            match = ACTIVITY.fullmatch(line)
            if not match:
                raise Failure(f'{path}:{number}: unparsed activity line')
            name = match.group(1).replace('\\', '').replace('/', '.')
            if name in wanted:
                found[name] = (float(match.group(2)), float(match.group(3)))
    missing = sorted(set(wanted) - set(found))
    if missing:
        raise Failure(f'{path}: no activity for {", ".join(missing)}')
    return found


# The sign-off weighs each state by the product of its pins' own duties, as if
# the pins were independent. This figure repeats that with the same energies,
# so that the gap to the counted accesses can be traced to it.
def independent_power(clock, instance, activity, where):
    rate, _ = activity[f'{instance}.{clock.name}']
    milliwatts = 0.0
    for values in itertools.product((False, True), repeat=len(clock.pins)):
        state = dict(zip(clock.pins, values))
        chance = 1.0
        for pin, value in state.items():
            duty = activity[f'{instance}.{pin}'][1]
            chance *= duty if value else 1.0 - duty
        if chance > 0.0:
            milliwatts += clock.energy(state, where) * chance * rate / 2 * 1e-9
    return milliwatts


# report

def kind(state):
    enable = [value for pin, value in state.items() if pin.endswith('MEN')]
    write = [value for pin, value in state.items() if pin.endswith('WEN')]
    read = [value for pin, value in state.items() if pin.endswith('REN')]
    if len(enable) != 1 or len(write) != 1 or len(read) != 1:
        return 'other'
    if not enable[0] or not (write[0] or read[0]):
        return 'idle'
    if write[0] and read[0]:
        return 'other'
    return 'write' if write[0] else 'read'


def table(rows):
    widths = [max(len(str(row[column])) for row in rows) for column in range(len(rows[0]))]
    return '\n'.join('  '.join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--design', default='design.json')
    parser.add_argument('--config', required=True)
    parser.add_argument('--kit', required=True)
    parser.add_argument('--build', required=True)
    parser.add_argument('--output', required=True)
    parser.add_argument('--signoff')
    parser.add_argument('--counts')
    parser.add_argument('--liberty', action='append', default=[])
    parser.add_argument('--jobs', type=int, default=2)
    arguments = parser.parse_args()

    started = time.time()
    if os.path.exists(arguments.output):
        os.remove(arguments.output)
    with open(arguments.design) as stream:
        design = json.load(stream)
    bench = design['bench']
    config = read_config(arguments.config)

    # macro instances by hierarchy
    masters = set(design.get('macros') or [])
    modules = read_modules(design['files'])
    if design['top'] not in modules:
        raise Failure(f'top {design["top"]} is not in the sources')
    found = macro_instances(modules, design['top'], masters)
    if not found:
        raise Failure('no macro instance in the design hierarchy')
    prefix = bench['top'] + '.' + bench_instance(bench['files'], design['top'])

    # typical energies
    libraries = {}
    for item in arguments.liberty:
        master, _, path = item.partition('=')
        libraries[master] = path
    macros = {}
    for master in sorted({master for _, master in found}):
        path = libraries.get(master, os.path.join(arguments.kit, 'sg13g2_sram', 'lib', f'{master}_{CORNER}.lib'))
        macros[master] = read_macro(master, path)

    expected = {}
    for instance, master in found:
        for clock in macros[master].clocks.values():
            expected[(f'{prefix}.{instance}', clock.name)] = (instance, master, clock)

    # sign-off figures to compare with
    signoff = signoff_power(arguments.signoff, found) if arguments.signoff else None
    activity = None
    if arguments.signoff:
        wanted = [f'{entry[0]}.{name}' for entry in expected.values() for name in [entry[2].name] + entry[2].pins]
        activity = signoff_activity(arguments.signoff, wanted)

    # counts over the window
    power = config['power']
    plusargs = workload_plusargs(bench, power) + [f'+period_ns={design["clocks"][0]["period_ns"]:g}']
    os.makedirs(arguments.build, exist_ok=True)
    if arguments.counts:
        source = arguments.counts
        if not os.path.isfile(source):
            raise Failure(f'{source}: no counts file')
        with open(source) as stream:
            figures, counts, windows = read_run(stream.read(), source)
        start = window_bound(power.get('from_ns'), figures, 0.0, 'start')
        end = window_bound(power.get('to_ns'), figures, None, 'end')
        if end is None:
            ends = {window[1] for window in windows.values()}
            if len(ends) != 1:
                raise Failure(f'{source}: no common end of the run')
            end = ends.pop()
    else:
        executable = build_bench(design, macros, arguments.kit, arguments.build, arguments.jobs)
        figures = {}
        if any(isinstance(power.get(bound), str) for bound in ('from_ns', 'to_ns')):
            log = os.path.join(arguments.build, 'window.log')
            figures, _, _ = read_run(run_bench(executable, plusargs, log), log)
        start = window_bound(power.get('from_ns'), figures, 0.0, 'start')
        end = window_bound(power.get('to_ns'), figures, None, 'end')
        window = [f'+sram_from_ns={start:.3f}', f'+sram_to_ns={end:.3f}'] if end is not None else []
        source = os.path.join(arguments.build, 'counts.log')
        again, counts, windows = read_run(run_bench(executable, plusargs + window, source), source)
        for name, value in figures.items():
            if again.get(name) != value:
                raise Failure(f'FIGURE {name} differs between the two workload runs ({value} and {again.get(name)})')
        if end is None:
            end = max(high for _, high in windows.values())
    if end <= start:
        raise Failure(f'empty window {start} to {end} ns')

    # every macro port counted, and nothing else
    missing = sorted(set(expected) - set(windows))
    if missing:
        raise Failure(f'{source}: ' + ', '.join(f'{expected[key][0]} {key[1]}' for key in missing) + ' missing from the count')
    extra = sorted((set(windows) | set(counts)) - set(expected))
    if extra:
        raise Failure(f'{source}: ' + ', '.join(' '.join(key) for key in extra) + ' counted but not in the RTL hierarchy')
    for key, (low, high) in windows.items():
        if abs(low - start) > 1e-3 or abs(high - end) > 1e-3:
            raise Failure(f'{source}: {key[0]} {key[1]} was counted over {low} to {high} ns, the window is {start} to {end} ns')

    # energy by state
    span = end - start
    independent = {}
    ports = []
    still = []
    totals = {}
    for key, (instance, master, clock) in sorted(expected.items(), key=lambda item: item[1][0]):
        entry = counts.get(key, {'pins': clock.pins, 'states': {}, 'unknown': 0})
        where = f'{source}: {instance} {clock.name}'
        if entry['pins'] != clock.pins:
            raise Failure(f'{where}: the count records {" ".join(entry["pins"]) or "no pin"}, '
                          f'the conditions of {macros[master].path} name {" ".join(clock.pins)}')
        if entry['unknown']:
            raise Failure(f'{where}: {entry["unknown"]} edges with an unknown enable')
        energy = 0.0
        tally = {'read': 0, 'write': 0, 'other': 0, 'idle': 0}
        per_access = {}
        for bits, count in entry['states'].items():
            state = dict(zip(clock.pins, (bit == '1' for bit in bits)))
            each = clock.energy(state, where)
            energy += each * count
            tally[kind(state)] += count
        for values in itertools.product((False, True), repeat=len(clock.pins)):
            state = dict(zip(clock.pins, values))
            if kind(state) in ('read', 'write') and any(evaluate(group[0], state) for group in clock.groups):
                per_access[kind(state)] = clock.energy(state, where)
        edges = sum(entry['states'].values())
        milliwatts = energy / span
        totals[instance] = totals.get(instance, 0.0) + milliwatts
        duties = []
        if activity and edges:
            for position, pin in enumerate(clock.pins):
                counted = sum(count for bits, count in entry['states'].items() if bits[position] == '1') / edges
                duty = activity[f'{instance}.{pin}'][1]
                if abs(counted - duty) > DUTY_TOLERANCE:
                    raise Failure(f'{where}: {pin} is high at {counted:.4f} of the edges, the sign-off activity '
                                  f'gives a duty of {duty:.4f}, so the sign-off ran another workload or window')
        if activity:
            guess = independent_power(clock, instance, activity, where)
            independent[instance] = independent.get(instance, 0.0) + guess
            duties = ['/'.join(f'{activity[f"{instance}.{pin}"][1]:.4f}' for pin in clock.pins), f'{guess:.3f}']
        if edges == 0:
            still.append(f'{instance} {clock.name}')
            continue
        ports.append([instance, master, clock.name, edges, tally['read'], tally['write'], tally['other'],
                      f'{(tally["read"] + tally["write"] + tally["other"]) / edges:.4f}',
                      f'{per_access["read"]:.4f}' if 'read' in per_access else '-',
                      f'{per_access["write"]:.4f}' if 'write' in per_access else '-',
                      f'{milliwatts:.3f}'] + duties)

    for instance, master in found:
        if not any(row[0] == instance for row in ports):
            raise Failure(f'{source}: no clock edge of {instance} in the window')

    # report
    bounds = []
    for name, value in (('from_ns', start), ('to_ns', end)):
        label = power.get(name)
        bounds.append(f'{label} = {value:.0f} ns' if isinstance(label, str) else f'{value:.0f} ns')
    window_text = ' to '.join(bounds)
    lines = [f'SRAM access power of {design["top"]}, {CORNER} Liberty energies of the clock pins',
             f'run: {bench["top"]} {" ".join(plusargs)}, counts in {source}',
             f'window: {window_text}, {span:.1f} ns',
             '',
             table([['instance', 'master', 'clock', 'edges', 'reads', 'writes', 'other', 'p', 'read pJ', 'write pJ', 'mW']
                    + (['sign-off duties', 'independent mW'] if activity else [])] + ports),
             '']
    if still:
        lines += ['clock pins without an edge in the window: ' + ', '.join(still), '']
    heading = ['instance', 'master', 'access mW']
    if signoff:
        heading += ['independent mW', 'sign-off mW', 'access / sign-off']
    rows = [heading]
    leakage = 0.0
    for instance, master in found:
        leakage += macros[master].leakage_w * 1e3
        row = [instance, master, f'{totals[instance]:.3f}']
        if signoff:
            row += [f'{independent[instance]:.3f}', f'{signoff[instance] * 1e3:.3f}',
                    f'{totals[instance] / (signoff[instance] * 1e3):.2f}']
        rows.append(row)
    access_total = sum(totals.values())
    total_row = ['total', f'{len(found)} macros', f'{access_total:.3f}']
    if signoff:
        signoff_total = sum(signoff.values()) * 1e3
        total_row += [f'{sum(independent.values()):.3f}', f'{signoff_total:.3f}', f'{access_total / signoff_total:.2f}']
    rows.append(total_row)
    lines.append(table(rows))
    lines.append('')
    if signoff:
        lines.append(f'sign-off: total_w of each macro in {os.path.join(arguments.signoff, "power", "instances.tsv")}')
        lines.append(f'independent: the same energies weighed by the product of the pin duties in '
                     f'{os.path.join(arguments.signoff, "activity", "activity.tcl")}')
    lines.append(f'leakage from cell_leakage_power, not in the totals above: {leakage:.4f} mW')
    lines.append(f'sram_power: PASS in {time.time() - started:.0f} s')
    report = '\n'.join(lines) + '\n'
    os.makedirs(os.path.dirname(os.path.abspath(arguments.output)), exist_ok=True)
    with open(arguments.output, 'w') as stream:
        stream.write(report)
    sys.stdout.write(report)


if __name__ == '__main__':
    try:
        main()
    except Failure as failure:
        print(f'sram_power: FAIL {failure}')
        sys.exit(1)
    except (OSError, ValueError, KeyError, tomllib.TOMLDecodeError) as error:
        print(f'sram_power: FAIL {type(error).__name__}: {error}')
        sys.exit(1)
