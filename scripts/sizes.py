#!/usr/bin/env python3
import argparse
import collections
import json
import os
import re
import sys

STANDARD_CELL = re.compile(r'_ASAP7_75t_(L|SL|R)$')
FLOP = re.compile(r'^(DFF|SDF|DHL|DLL)')
KEYWORDS = {'module', 'endmodule', 'input', 'output', 'inout', 'wire', 'reg', 'assign', 'supply0', 'supply1'}


class SizesError(Exception):
    pass


def read_text(path):
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        raise SizesError(f'missing or empty input {path}')
    with open(path) as handle:
        return handle.read()


def strip_comments(text):
    text = re.sub(r'/\*.*?\*/', ' ', text, flags=re.S)
    return re.sub(r'//[^\n]*', '', text)


def closing_paren(text, start):
    depth = 0
    for index in range(start, len(text)):
        if text[index] == '(':
            depth += 1
        elif text[index] == ')':
            depth -= 1
            if depth == 0:
                return index
    raise SizesError(f'unbalanced parentheses after "{text[start:start + 40]}"')


# netlists

# (master, instance) pairs of one module
def netlist_cells(path, top):
    text = strip_comments(read_text(path))
    match = re.search(r'\bmodule\s+' + re.escape(top) + r'\s*\(', text)
    if not match:
        raise SizesError(f'{path}: no module {top}')
    end = text.find('endmodule', match.end())
    if end < 0:
        raise SizesError(f'{path}: module {top} has no endmodule')
    header_end = text.find(';', match.end())
    cells = []
    for statement in text[header_end + 1:end].split(';'):
        statement = statement.strip()
        if not statement:
            continue
        word = re.match(r'[A-Za-z_][\w$]*', statement)
        if not word:
            raise SizesError(f'{path}: cannot read "{statement[:80]}"')
        if word.group(0) in KEYWORDS:
            continue
        rest = statement[word.end():].lstrip()
        if rest.startswith('#'):
            rest = rest[closing_paren(rest, rest.index('(')) + 1:].lstrip()
        name = re.match(r'\\(\S+)|([A-Za-z_][\w$]*)', rest)
        if not name or not rest[name.end():].lstrip().startswith('('):
            raise SizesError(f'{path}: cannot read "{statement[:80]}"')
        cells.append((word.group(0), name.group(1) or name.group(2)))
    if not cells:
        raise SizesError(f'{path}: module {top} has no cells')
    return cells


def synthesis_counts(path, top, boxes=()):
    counts = collections.Counter()
    for master, _ in netlist_cells(path, top):
        if master in boxes:
            continue
        if STANDARD_CELL.search(master):
            counts['cells'] += 1
            if FLOP.match(master):
                counts['flops'] += 1
        else:
            counts['macros'] += 1
    return counts


# RTL plan

def rtl_modules(files):
    modules = {}
    for path in files:
        text = strip_comments(read_text(path))
        for match in re.finditer(r'\bmodule\s+(\w+)(.*?)\bendmodule\b', text, flags=re.S):
            modules[match.group(1)] = {'file': path, 'text': match.group(2)}
    return modules


# imports, parameter list, port list and body start of a module
def module_header(text):
    position = 0
    imports = []
    while True:
        match = re.match(r'\s*import\s+[^;]+;', text[position:])
        if not match:
            break
        imports.append(match.group(0).strip())
        position += match.end()
    parameters = ''
    match = re.match(r'\s*#\s*\(', text[position:])
    if match:
        open_at = position + match.end() - 1
        close_at = closing_paren(text, open_at)
        parameters = text[open_at + 1:close_at]
        position = close_at + 1
    open_at = text.index('(', position)
    close_at = closing_paren(text, open_at)
    body = text.index(';', close_at) + 1
    return imports, parameters, text[open_at + 1:close_at], body


def parameter_values(text):
    values = {}
    for match in re.finditer(r'\b(?:localparam|parameter)\s+(?:[\w:]+\s+)?(?:\[[^\]]*\]\s*)?(\w+)\s*=\s*([^;,)]+)', text):
        values[match.group(1)] = match.group(2).strip()
    return values


def resolve(expression, values):
    for _ in range(10):
        replaced = re.sub(r'\b([A-Za-z_]\w*)\b',
                          lambda word: f'({values[word.group(1)]})' if word.group(1) in values else word.group(1),
                          expression)
        if replaced == expression:
            break
        expression = replaced
    while re.fullmatch(r'\((.*)\)', expression) and '(' not in expression[1:-1]:
        expression = expression[1:-1]
    return expression.strip()


# submodule instances, named as in the flat netlist (generate loops as [N])
def instances(module_name, modules):
    text = modules[module_name]['text']
    _, _, _, body_start = module_header(text)
    body = text[body_start:]
    values = parameter_values(text)
    names = '|'.join(sorted((re.escape(name) for name in modules), key=len, reverse=True))
    token = re.compile(r'\bfor\s*\(|\bbegin\b(?:\s*:\s*(\w+))?|\bend\b|\b(' + names + r')\b(?=\s*#|\s+[A-Za-z_\\])')
    stack = []
    loop_next = False
    found = []
    position = 0
    while True:
        match = token.search(body, position)
        if not match:
            break
        word = match.group(0)
        position = match.end()
        if word.startswith('for'):
            close_at = closing_paren(body, match.end() - 1)
            loop_next = re.match(r'\s*begin\b', body[close_at + 1:]) is not None
            position = close_at + 1
        elif word.startswith('begin'):
            stack.append((match.group(1), loop_next))
            loop_next = False
        elif word == 'end':
            if not stack:
                raise SizesError(f'{module_name}: unbalanced begin and end')
            stack.pop()
        else:
            rest = body[match.end():]
            overrides = {}
            if rest.lstrip().startswith('#'):
                open_at = rest.index('(')
                close_at = closing_paren(rest, open_at)
                for override in re.finditer(r'\.(\w+)\s*\(([^()]*(?:\([^()]*\)[^()]*)*)\)', rest[open_at + 1:close_at]):
                    overrides[override.group(1)] = resolve(override.group(2).strip(), values)
                rest = rest[close_at + 1:]
            name = re.match(r'\s*(\w+)\s*\(', rest)
            if not name:
                continue
            open_at = rest.index('(', name.start(1))
            ports = rest[open_at:closing_paren(rest, open_at) + 1]
            clock = re.search(r'\.clk\s*\(\s*(\w+)\s*\)', ports)
            path = [label + ('[N]' if loop else '') for label, loop in stack if label]
            found.append({'module': match.group(2), 'path': '.'.join(path + [name.group(1)]),
                          'parameters': overrides, 'clock': clock.group(1) if clock else None})
            position = body.index(ports, position) + len(ports)
    return found


def sdc_clocks(path):
    clocks = {}
    for match in re.finditer(r'create_clock\s+-name\s+(\w+)\s+-period\s+([\d.]+)', read_text(path)):
        clocks[match.group(1)] = match.group(2)
    if not clocks:
        raise SizesError(f'{path}: no clock')
    return clocks


def unit_sdc(level_sdc, period, ports):
    kept = [line for line in read_text(level_sdc).splitlines()
            if re.match(r'(set_cmd_units|set_clock_uncertainty|set_timing_derate|set_driving_cell|set_load)\b', line)]
    lines = kept[:1] + [f'create_clock -name clk -period {period} [get_ports clk]'] + kept[1:]
    if 'scan_en' in ports:
        lines.append('set_case_analysis 0 [get_ports scan_en]')
    lines.append('set_input_delay 0 -clock clk [all_inputs]')
    lines.append('set_output_delay 0 -clock clk [all_outputs]')
    return '\n'.join(lines) + '\n'


def pattern_regex(pattern):
    return re.escape(pattern).replace(r'\[N\]', r'\[\d+\]')


def relative_ungated(patterns, unit_path):
    prefix = re.compile('^' + pattern_regex(unit_path) + r'\.')
    return [prefix.sub('', pattern) for pattern in patterns if prefix.match(pattern)]


def plan(arguments):
    levels = {}
    for spec in arguments.level:
        name, files, sdc, ungated = spec
        levels[name] = {'files': files.split(), 'sdc': sdc, 'ungated': ungated.split()}
    inline = set(arguments.inline.split())
    syntheses = {}
    scopes = []
    out = os.path.abspath(arguments.out)

    def synthesis(key, entry):
        if key in syntheses and syntheses[key] != entry:
            raise SizesError(f'unit synthesis {key} is asked for with two settings')
        syntheses[key] = entry

    def unit_synthesis(unit, modules, level, period, default_period):
        module = unit['module']
        imports, parameters, ports, _ = module_header(modules[module]['text'])
        defaults = parameter_values(parameters)
        changed = {name: value for name, value in unit['parameters'].items() if defaults.get(name) != value}
        for name in changed:
            if name not in defaults:
                raise SizesError(f'{unit["path"]}: {module} has no parameter {name}')
        key = f'{level}.{module}' + ''.join(f'_{name}_{re.sub(r"[^A-Za-z0-9]+", "_", value)}'
                                            for name, value in sorted(changed.items()))
        if period != default_period:
            key += f'_period_{period}'
        folder = os.path.join(out, 'synth', key)
        os.makedirs(folder, exist_ok=True)
        files = list(levels[level]['files'])
        top = module
        if changed:
            top = 'sizes_' + key.split('.', 1)[1]
            header = parameters
            for name, value in changed.items():
                header = re.sub(r'(\b' + name + r'\s*=\s*)[^,)]+', lambda match: match.group(1) + value, header)
            wrapper = os.path.join(folder, 'wrapper.sv')
            connections = ', '.join(f'.{name}({name})' for name in defaults)
            with open(wrapper, 'w') as handle:
                handle.write(f'module {top}\n' + ''.join(f'  {line}\n' for line in imports) +
                             f'#({header}) (\n{ports}\n);\n\n  {module} #({connections}) u_unit (.*);\n\nendmodule\n')
            files.append(wrapper)
        sdc = os.path.join(folder, 'unit.sdc')
        with open(sdc, 'w') as handle:
            handle.write(unit_sdc(levels[level]['sdc'], period, ports))
        ungated = relative_ungated(levels[level]['ungated'], unit['path'])
        if changed:
            ungated = ['u_unit.' + pattern for pattern in ungated]
        synthesis(key, {'top': top, 'files': files, 'sdc': sdc, 'boxes': [], 'ungated': ungated,
                        'netlist': os.path.join(folder, top + '.v')})
        return key

    for scope_spec in arguments.scope:
        name, level, within = scope_spec
        modules = rtl_modules(levels[level]['files'])
        if name not in modules:
            raise SizesError(f'no module {name} in the RTL of {level}')
        clocks = sdc_clocks(levels[level]['sdc'])
        default_period = next(iter(clocks.values()))
        prefix = ''
        period = default_period
        ungated_level = levels[level]['ungated']
        if within != '-':
            parent = next((scope for scope in scopes if scope['name'] == within), None)
            if parent is None:
                raise SizesError(f'scope {name} comes before its parent {within}')
            owner = [unit for unit in parent['units'] if unit['module'] == name]
            if len(owner) != 1:
                raise SizesError(f'{within} holds {len(owner)} instance sites of {name}, not one')
            prefix = owner[0]['path']
            period = owner[0]['period']
            ungated_level = relative_ungated(ungated_level, prefix)
        units = []
        boxes = []
        for found in instances(name, modules):
            if found['module'] in inline:
                continue
            if found['module'] in levels:
                boxes.append(found['module'])
                continue
            unit_period = clocks.get(found['clock'], period) if within == '-' else period
            found['period'] = unit_period
            scoped = dict(found, path=(prefix + '.' if prefix else '') + found['path'])
            found['synthesis'] = unit_synthesis(scoped, modules, level, unit_period, default_period)
            units.append(found)
            boxes.append(found['module'])
        if not units:
            raise SizesError(f'{name} has no units')
        own_key = f'{level}.{name}_own'
        folder = os.path.join(out, 'synth', own_key)
        os.makedirs(folder, exist_ok=True)
        sdc = levels[level]['sdc']
        if within != '-':
            _, _, ports, _ = module_header(modules[name]['text'])
            sdc = os.path.join(folder, 'unit.sdc')
            with open(sdc, 'w') as handle:
                handle.write(unit_sdc(levels[level]['sdc'], period, ports))
        unit_paths = [pattern_regex(unit['path']) for unit in units]
        own_ungated = [pattern for pattern in ungated_level
                       if not any(re.match(path + r'\.', pattern) for path in unit_paths)]
        synthesis(own_key, {'top': name, 'files': levels[level]['files'], 'sdc': sdc, 'boxes': sorted(set(boxes)),
                            'ungated': own_ungated, 'netlist': os.path.join(folder, name + '.v')})
        scopes.append({'name': name, 'level': level, 'within': within, 'prefix': prefix, 'period': period,
                       'units': units, 'own': own_key})

    with open(os.path.join(out, 'plan.json'), 'w') as handle:
        json.dump({'scopes': scopes, 'syntheses': syntheses, 'levels': sorted(levels)}, handle, indent=1)
    lines = [f'SIZES_SYNTHESES := {" ".join(sorted(syntheses))}']
    for key, entry in sorted(syntheses.items()):
        lines.append(f'SIZES_TOP_{key} := {entry["top"]}')
        lines.append(f'SIZES_FILES_{key} := {" ".join(entry["files"])}')
        lines.append(f'SIZES_SDC_{key} := {entry["sdc"]}')
        lines.append(f'SIZES_BOXES_{key} := {" ".join(entry["boxes"])}')
        lines.append(f'SIZES_UNGATED_{key} := {" ".join(entry["ungated"])}')
    print('\n'.join(lines))


# placed instances

KINDS = ['logic from synthesis', 'scan', 'clock tree', 'hold buffers', 'other repair',
         'taps', 'fill and decap', 'macros', 'partitions']
PHYSICAL_ONLY = {'taps', 'fill and decap'}

# Instances that the flow adds, by name: kind, detail and the masters they
# may have. The scan output buffers come from the stitch script, and the
# placement repair can take them out again.
ADDED = [
    (r'scan_out_buffer_\d+', 'scan', 'scan output buffers', r'BUF'),
    (r'clkbuf_\S+', 'clock tree', 'tree buffers', r'BUF|INV|CKINV'),
    (r'clone_\d+_\S+', 'clock tree', 'tree clones', r'BUF|INV|CKINV|ICG'),
    (r'clk_trunk_\w+|clk_column_\d+', 'clock tree', 'top trunk drivers', r'BUF'),
    (r'cfg_clk_delay\d*', 'clock tree', 'cfg_clk delay buffers', r'BUF'),
    (r'port_clock_delay\d*', 'clock tree', 'port register delay buffers', r'BUF'),
    (r'clock_feeder|clock_trunk(_\d+)*', 'clock tree', 'partition trunk buffers', r'BUF'),
    (r'clock_free_\d+', 'clock tree', 'free register delay buffers', r'BUF'),
    (r'hold\d+', 'hold buffers', 'hold buffers', r'BUF|INV'),
    (r'rebuffer\d+', 'other repair', 'rebuffer', r'BUF|INV|CKINV'),
    (r'load_slew\d+|max_length\d+', 'other repair', 'slew, load and length buffers', r'BUF|INV'),
    (r'input\d+|output\d+|port_buffer\d*', 'other repair', 'port buffers', r'BUF'),
    (r'remap\d+', 'other repair', 'remapped logic', r'.'),
]
ADDED = [(re.compile(pattern + '$'), kind, detail, re.compile(masters)) for pattern, kind, detail, masters in ADDED]


def def_components(path):
    components = []
    declared = None
    ended = False
    if not os.path.isfile(path):
        raise SizesError(f'missing input {path}')
    with open(path) as handle:
        inside = False
        for line in handle:
            if not inside:
                match = re.match(r'\s*COMPONENTS\s+(\d+)\s*;', line)
                if match:
                    declared = int(match.group(1))
                    inside = True
                continue
            if re.match(r'\s*END\s+COMPONENTS', line):
                ended = True
                break
            if line.lstrip().startswith('- '):
                fields = line.split()
                if len(fields) < 3:
                    raise SizesError(f'{path}: cannot read component line "{line.strip()}"')
                components.append((re.sub(r'\\(.)', r'\1', fields[1]), fields[2]))
    if declared is None:
        raise SizesError(f'{path}: no COMPONENTS section')
    if not ended:
        raise SizesError(f'{path}: COMPONENTS section has no end')
    if len(components) != declared:
        raise SizesError(f'{path}: COMPONENTS declares {declared} instances, {len(components)} found')
    return components


# instance pins of the nets that touch the given instances
def def_connections(path, names):
    nets = []
    inside = False
    current = None
    with open(path) as handle:
        for line in handle:
            if not inside:
                inside = re.match(r'NETS\s+\d+\s*;', line) is not None
                continue
            if line.startswith('END NETS'):
                break
            stripped = line.lstrip()
            if stripped.startswith('- '):
                current = []
                nets.append(current)
                words = stripped[2:].split(None, 1)
                stripped = words[1] if len(words) > 1 else ''
            if current is None:
                continue
            text = stripped.split('+', 1)[0].split(';', 1)[0]
            for instance, pin in re.findall(r'\(\s*(\S+)\s+(\S+)\s*\)', text):
                current.append((re.sub(r'\\(.)', r'\1', instance), pin))
            if '+' in stripped or ';' in stripped:
                current = None
    if not inside:
        raise SizesError(f'{path}: no NETS section')
    return [net for net in nets if any(instance in names for instance, _ in net)]


HOLD_ENDS = ['scan inputs', 'register data inputs', 'clock gate enables', 'macro inputs', 'partition inputs',
             'output ports', 'logic inputs']


# Every hold buffer counts at the input where its chain ends; where the last
# buffer drives several kinds of input, the first kind in HOLD_ENDS is taken.
def hold_ends(path, components, holds, partitions):
    masters = dict(components)
    loads = {}
    for net in def_connections(path, holds):
        drivers = [instance for instance, pin in net if instance in holds and pin == 'Y']
        for driver in drivers:
            loads[driver] = [(instance, pin) for instance, pin in net if (instance, pin) != (driver, 'Y')]

    def end_of(instance, pin):
        master = masters.get(instance, '')
        if instance == 'PIN':
            return 'output ports'
        if master in partitions:
            return 'partition inputs'
        if not STANDARD_CELL.search(master):
            return 'macro inputs'
        if FLOP.match(master):
            return 'scan inputs' if pin == 'SI' else 'register data inputs' if pin == 'D' else 'logic inputs'
        if master.startswith('ICG') and pin == 'ENA':
            return 'clock gate enables'
        return 'logic inputs'

    ends = collections.Counter()
    for hold in holds:
        current = hold
        for _ in range(len(holds) + 1):
            if current not in loads or not loads[current]:
                raise SizesError(f'{path}: hold buffer {current} drives nothing')
            following = [instance for instance, pin in loads[current] if instance in holds]
            if not following:
                break
            current = following[0]
        else:
            raise SizesError(f'{path}: hold buffers in a loop at {hold}')
        kinds = {end_of(instance, pin) for instance, pin in loads[current]}
        ends[min(kinds, key=HOLD_ENDS.index)] += 1
    return ends


def classify(components, synthesized, partitions):
    kinds = collections.Counter()
    details = collections.Counter()
    unknown = []
    present = set()
    holds = set()
    for name, master in components:
        kind = detail = None
        if not STANDARD_CELL.search(master):
            if master in partitions:
                kind = detail = 'partitions'
            elif synthesized.get(name) == master:
                kind = detail = 'macros'
        elif master.startswith('TAPCELL'):
            if re.match(r'(TAP_TAPCELL_ROW|PHY_EDGE_ROW)_', name):
                kind, detail = 'taps', 'taps and row ends'
        elif re.match(r'(FILLER|DECAP)', master):
            if name.startswith('FILLER_'):
                kind, detail = 'fill and decap', 'DECAP' if master.startswith('DECAP') else 'FILLER'
        elif name in synthesized:
            kind = detail = 'logic from synthesis'
        elif master.startswith('TIE'):
            kind, detail = 'other repair', 'tie copies'
        elif master.startswith('ICG') and re.match(r'(.+)_\d+$', name) \
                and re.match(r'(.+)_\d+$', name).group(1) in synthesized:
            # the partition tree's copies of a synthesized clock gate
            kind, detail = 'clock tree', 'clock gate copies'
        else:
            for pattern, added_kind, added_detail, masters in ADDED:
                if pattern.match(name) and masters.match(master):
                    kind, detail = added_kind, added_detail
                    break
        if kind is None:
            unknown.append(f'{name} ({master})')
            continue
        if kind in ('logic from synthesis', 'macros'):
            present.add(name)
        if kind == 'hold buffers':
            holds.add(name)
        kinds[kind] += 1
        details[(kind, detail)] += 1
    if unknown:
        shown = ', '.join(unknown[:5])
        raise SizesError(f'cannot classify {len(unknown)} instances, such as {shown}')
    removed = sum(1 for name in synthesized if name not in present)
    return kinds, details, removed, holds


def synthesized_names(path, top, partitions):
    names = {}
    for master, name in netlist_cells(path, top):
        if master not in partitions:
            names[name] = master
    return names


# tables

def number(value):
    return f'{value:,}'


def table(header, rows, widths=None):
    lines = ['.. list-table::', '   :header-rows: 1']
    if widths:
        lines.append('   :widths: ' + ' '.join(str(width) for width in widths))
    lines.append('')
    for row in [header] + rows:
        lines.append(f'   * - {row[0]}')
        for cell in row[1:]:
            lines.append(f'     - {cell}' if cell != '' else '     -')
    return '\n'.join(lines) + '\n'


def unit_label(unit):
    label = f'``{unit["path"]}`` ({unit["module"]}'
    for name, value in sorted(unit['parameters'].items()):
        label += f', {name} {value}'
    return label + ')'


def report(arguments):
    plan_data = json.loads(read_text(os.path.join(arguments.out, 'plan.json')))
    syntheses = plan_data['syntheses']
    levels = plan_data['levels']
    flat = {}
    for spec in arguments.netlist:
        level, path = spec
        flat[level] = path
    placed = {}
    for spec in arguments.defs:
        level, stage, path = spec
        placed[(level, stage)] = path

    for level in levels:
        if level not in flat:
            raise SizesError(f'no netlist of {level}')
    flat_cells = {level: netlist_cells(path, level) for level, path in flat.items()}

    unit_counts = {}
    for key, entry in syntheses.items():
        unit_counts[key] = synthesis_counts(entry['netlist'], entry['top'], set(entry['boxes']) | set(levels))

    out = []
    engine_rows = []
    level_totals = {}
    for scope in plan_data['scopes']:
        level = scope['level']
        cells = flat_cells[level]
        scope_prefix = scope['prefix'] + '.' if scope['prefix'] else ''
        scope_regex = re.compile('^' + pattern_regex(scope_prefix))
        scope_names = [name for _, name in cells if scope_regex.match(name)]
        scope_flops = [name for master, name in cells if FLOP.match(master) and scope_regex.match(name)]
        scope_count = len({scope_regex.match(name).group(0) for name in scope_names}) if scope_prefix else 1

        rows = []
        sums = collections.Counter()
        claimed = set()
        roots = set()
        for unit in scope['units']:
            regex = re.compile('^(' + pattern_regex(scope_prefix + unit['path']) + r')\.')
            roots.add(re.split(r'[.\[]', unit['path'])[0])
            count = len({regex.match(name).group(1) for name in scope_names if regex.match(name)})
            if count == 0:
                raise SizesError(f'no cell of {scope_prefix}{unit["path"]} in the {level} netlist')
            unit_flops = [name for name in scope_flops if regex.match(name)]
            claimed.update(unit_flops)
            alone = unit_counts[unit['synthesis']]
            figures = {'cells': alone['cells'] * count, 'alone': alone['flops'] * count,
                       'flops': len(unit_flops), 'macros': alone['macros'] * count}
            rows.append([unit_label(unit), number(count)] +
                        [number(figures[column]) for column in ('cells', 'alone', 'flops', 'macros')])
            sums.update(figures)
            if not scope_prefix:
                engine_rows.append((level, unit_label(unit), count, figures))

        own = unit_counts[scope['own']]
        own_flops = [name for name in scope_flops if name not in claimed]
        for name in own_flops:
            relative = name[len(scope_regex.match(name).group(0)):]
            if re.split(r'[.\[]', relative)[0] in roots and '.' in relative.split('$')[0]:
                raise SizesError(f'register {name} belongs to no unit of {scope["name"]}')
        figures = {'cells': own['cells'] * scope_count, 'alone': own['flops'] * scope_count,
                   'flops': len(own_flops), 'macros': own['macros'] * scope_count}
        label = f'own logic of {scope["name"]}, units as black boxes'
        rows.append([label, number(scope_count)] +
                    [number(figures[column]) for column in ('cells', 'alone', 'flops', 'macros')])
        sums.update(figures)
        if not scope_prefix:
            engine_rows.append((level, f'own logic of {scope["name"]}', 1, figures))
        rows.append(['sum of the syntheses above', ''] +
                    [number(sums[column]) for column in ('cells', 'alone', 'flops', 'macros')])

        if scope_prefix:
            owner = f'``{scope["prefix"]}``'
            rows.append([f'{owner} as one unit, from the table of {level}', number(scope_count), '', '',
                         number(len(scope_flops)), ''])
        else:
            flat_figures = {
                'cells': sum(1 for master, _ in cells if STANDARD_CELL.search(master)),
                'flops': sum(1 for master, _ in cells if FLOP.match(master)),
                'macros': sum(1 for master, _ in cells if not STANDARD_CELL.search(master) and master not in levels)}
            level_totals[level] = flat_figures
            rows.append([f'flat synthesis of {level}', '', number(flat_figures['cells']), '',
                         number(flat_figures['flops']), number(flat_figures['macros'])])
        title = f'Synthesized cells of {scope["name"]} by unit'
        out.append(title + '\n' + '~' * len(title) + '\n')
        out.append(table(['unit', 'instances', 'cells', 'flops alone', f'flops in {level}', 'macros'], rows,
                         [40, 10, 10, 10, 10, 10]))

    # whole engine by unit
    parts = arguments.partitions
    factors = {level: parts if level == arguments.partition_level else 1 for level in levels}
    rows = []
    sums = collections.Counter()
    for level, label, count, figures in engine_rows:
        factor = factors[level]
        rows.append([f'{level}: {label}', number(count * factor)] +
                    [number(figures[column] * factor) for column in ('cells', 'flops', 'macros')])
        sums.update({column: figures[column] * factor for column in ('cells', 'flops', 'macros')})
    rows.append(['sum of the syntheses of units', ''] + [number(sums[column]) for column in ('cells', 'flops', 'macros')])
    flat_sums = collections.Counter()
    for level, figures in level_totals.items():
        flat_sums.update({column: figures[column] * factors[level] for column in figures})
    rows.append(['flat syntheses of the levels', ''] +
                [number(flat_sums[column]) for column in ('cells', 'flops', 'macros')])
    title = 'Synthesized cells of the engine by unit'
    out.append(title + '\n' + '~' * len(title) + '\n')
    out.append(table(['unit', 'instances', 'cells', 'flops', 'macros'], rows, [50, 10, 10, 10, 10]))

    # placed instances by kind
    columns = []
    results = {}
    for (level, stage), path in placed.items():
        synthesized = synthesized_names(flat[level], level, set(levels))
        components = def_components(path)
        try:
            kinds, details, removed, holds = classify(components, synthesized, set(levels))
        except SizesError as error:
            raise SizesError(f'{path}: {error}')
        results[(level, stage)] = (kinds, details, removed, hold_ends(path, components, holds, set(levels)))
        columns.append((level, stage))
    stages = sorted({stage for _, stage in columns}, key=lambda stage: ['placed', 'routed'].index(stage))
    header = ['kind'] + [f'{level} {stage}' for level, stage in columns] + [f'engine {stage}' for stage in stages]

    def engine(stage, getter):
        total = 0
        for level in levels:
            if (level, stage) not in results:
                raise SizesError(f'no {stage} DEF of {level}')
            total += getter(results[(level, stage)]) * factors[level]
        return total

    rows = []
    for kind in KINDS:
        row = [kind] + [number(results[column][0][kind]) for column in columns]
        row += [number(0 if kind == 'partitions' else engine(stage, lambda result: result[0][kind])) for stage in stages]
        rows.append(row)

    def level_total(result, physical):
        return sum(count for kind, count in result[0].items() if physical or kind not in PHYSICAL_ONLY)

    for physical, label in ((True, 'placed instances'), (False, 'without taps, fill and decap')):
        row = [label] + [number(level_total(results[column], physical)) for column in columns]
        row += [number(engine(stage, lambda result: level_total(result, physical) - result[0]['partitions']))
                for stage in stages]
        rows.append(row)
    row = ['synthesized cells taken out by the flow'] + [number(results[column][2]) for column in columns]
    row += [number(engine(stage, lambda result: result[2])) for stage in stages]
    rows.append(row)
    title = 'Placed instances by kind'
    out.append(title + '\n' + '~' * len(title) + '\n')
    out.append(table(header, rows))

    detail_keys = sorted({key for result in results.values() for key in result[1]
                          if key[0] in ('scan', 'clock tree', 'other repair', 'fill and decap')},
                         key=lambda key: (KINDS.index(key[0]), key[1]))
    rows = []
    for kind, detail in detail_keys:
        row = [f'{kind}: {detail}'] + [number(results[column][1][(kind, detail)]) for column in columns]
        row += [number(engine(stage, lambda result: result[1][(kind, detail)])) for stage in stages]
        rows.append(row)
    title = 'Instances added by the flow'
    out.append(title + '\n' + '~' * len(title) + '\n')
    out.append(table(header, rows))

    rows = []
    for end in HOLD_ENDS:
        row = [end] + [number(results[column][3][end]) for column in columns]
        row += [number(engine(stage, lambda result: result[3][end])) for stage in stages]
        rows.append(row)
    title = 'Hold buffers by the input at the end of their chain'
    out.append(title + '\n' + '~' * len(title) + '\n')
    out.append(table(['chain ends at'] + header[1:], rows))

    text = '\n'.join(out)
    with open(os.path.join(arguments.out, 'sizes.rst'), 'w') as handle:
        handle.write(text)
    print(text)
    print(f'sizes: tables in {os.path.join(arguments.out, "sizes.rst")}')


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest='command', required=True)

    plan_parser = commands.add_parser('plan')
    plan_parser.add_argument('--out', required=True)
    plan_parser.add_argument('--level', nargs=4, action='append', required=True,
                             metavar=('NAME', 'FILES', 'SDC', 'UNGATED'))
    plan_parser.add_argument('--scope', nargs=3, action='append', required=True, metavar=('MODULE', 'LEVEL', 'WITHIN'))
    plan_parser.add_argument('--inline', default='')

    report_parser = commands.add_parser('report')
    report_parser.add_argument('--out', required=True)
    report_parser.add_argument('--netlist', nargs=2, action='append', required=True, metavar=('LEVEL', 'NETLIST'))
    report_parser.add_argument('--def', dest='defs', nargs=3, action='append', required=True,
                               metavar=('LEVEL', 'STAGE', 'DEF'))
    report_parser.add_argument('--partitions', type=int, required=True)
    report_parser.add_argument('--partition-level', required=True)

    arguments = parser.parse_args()
    try:
        {'plan': plan, 'report': report}[arguments.command](arguments)
    except SizesError as error:
        print(f'sizes: FAIL, {error}', file=sys.stderr)
        return 1
    return 0


if __name__ == '__main__':
    sys.exit(main())
