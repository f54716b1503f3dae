#!/usr/bin/env python3
"""Checks of the hand-off views against the routed levels, and the damaged
copies that their fault targets feed them."""
import argparse
import fnmatch
import os
import re
import shlex
import subprocess
import sys

# largest difference of a port's setup or hold slack, model against level, ps
BOUND_WRITTEN = 2.0
BOUND_DRIVEN = 20.0
SESSION_SECONDS = 900


def report(check, text, passed):
    print('%s: %s: %s' % (check, text, 'PASS' if passed else 'FAIL'))
    return passed


def module_ports(netlist):
    with open(netlist) as source:
        text = source.read()
    header = re.search(r'^\s*module\s+(\S+)\s*\((.*?)\);', text, re.S | re.M)
    if not header:
        sys.exit('no module header in %s' % netlist)
    ports = [name.strip() for name in header.group(2).split(',')]
    declarations = re.findall(r'^\s*((?:input|output|inout)\s+(?:\[\d+:\d+\]\s*)?[^;]+;)', text, re.M)
    return header.group(1), ports, declarations


# timing models

def timing(args):
    check = 'handoff-timing'
    os.makedirs(args.work, exist_ok=True)
    tool = shlex.split(args.tool)
    top, ports, declarations = module_ports(args.netlist)
    wrapper_top = '%s_model_wrapper' % top
    wrapper = os.path.join(args.work, '%s_wrapper.v' % top)
    with open(wrapper, 'w') as out:
        out.write('module %s (%s);\n' % (wrapper_top, ', '.join(ports)))
        out.write('\n'.join(declarations) + '\n')
        out.write('%s u_model (%s);\n' % (top, ', '.join('.%s(%s)' % (port, port) for port in ports)))
        out.write('endmodule\n')

    groups = []
    for entry in args.groups:
        name, patterns = entry.split('=', 1)
        groups.append((name, patterns.split()))
    resets = ' '.join(entry.replace('=', ' ') for entry in args.reset_clocks or [])

    def session(corner, libraries, model, side, drivers):
        stem = os.path.join(args.work, '%s_%s_%s_%s' % (top, corner, 'driven' if drivers else 'written', side))
        environment = dict(os.environ, CHECK_LIBS=' '.join(libraries), CHECK_SIDE=side, CHECK_NETLIST=args.netlist,
                           CHECK_TOP=top, CHECK_SPEF=args.spef, CHECK_MODEL=model, CHECK_WRAPPER=wrapper,
                           CHECK_WRAPPER_TOP=wrapper_top, CHECK_SDC=args.sdc, CHECK_SDC_COPY=stem + '.sdc',
                           CHECK_OUT=stem + '.txt', CHECK_DRIVERS='1' if drivers else '0', CHECK_RESETS=resets)
        if os.path.exists(stem + '.txt'):
            os.remove(stem + '.txt')
        with open(stem + '.log', 'w') as log:
            try:
                status = subprocess.run(tool + [args.script], env=environment, stdout=log, stderr=subprocess.STDOUT,
                                        timeout=SESSION_SECONDS).returncode
            except subprocess.TimeoutExpired:
                return None, 'the %s session at %s ran past %d s (%s.log)' % (side, corner, SESSION_SECONDS, stem)
        if status != 0 or not os.path.exists(stem + '.txt'):
            return None, 'the %s session at %s ended with status %d (%s.log)' % (side, corner, status, stem)
        slacks = {}
        with open(stem + '.txt') as source:
            for line in source:
                words = line.split()
                if len(words) != 4:
                    return None, 'unparsed line in %s.txt: %s' % (stem, line.strip())
                name, direction, setup, hold = words
                slacks[name] = (direction, None if setup == 'none' else float(setup), None if hold == 'none' else float(hold))
        if not slacks:
            return None, 'no port in %s.txt' % stem
        return slacks, ''

    def shown(value):
        return 'not timed' if value is None else '%+.1f' % value

    passed = True
    largest = {'written': 0.0, 'driven': 0.0}
    compared = 0
    for corner, model, *libraries in args.corner:
        if not os.path.exists(model):
            return report(check, '%s %s: no model %s' % (top, corner, model), False)
        for condition, bound in (('written', BOUND_WRITTEN), ('driven', BOUND_DRIVEN)):
            drivers = condition == 'driven'
            routed, problem = session(corner, libraries, model, 'routed', drivers)
            if routed is None:
                return report(check, '%s %s %s: %s' % (top, corner, condition, problem), False)
            modeled, problem = session(corner, libraries, model, 'model', drivers)
            if modeled is None:
                return report(check, '%s %s %s: %s' % (top, corner, condition, problem), False)
            if set(routed) != set(modeled):
                missing = sorted(set(routed) ^ set(modeled))
                passed = report(check, '%s %s %s: ports differ between the level and its model, first %s'
                                % (top, corner, condition, missing[0]), False) and passed
                continue
            grouped = {name: [] for name, _ in groups}
            for port in sorted(routed):
                owner = next((name for name, patterns in groups
                              if any(fnmatch.fnmatchcase(port, pattern) for pattern in patterns)), None)
                if owner is None:
                    passed = report(check, '%s: port %s is in no port group' % (top, port), False) and passed
                    continue
                grouped[owner].append(port)
            for name, members in grouped.items():
                worst = {'setup': [None, None], 'hold': [None, None]}
                difference = 0.0
                faults = []
                for port in members:
                    for index, kind in ((1, 'setup'), (2, 'hold')):
                        level_slack, model_slack = routed[port][index], modeled[port][index]
                        if (level_slack is None) != (model_slack is None):
                            faults.append('%s %s %s on the level, %s in the model' % (port, kind, shown(level_slack), shown(model_slack)))
                            continue
                        if level_slack is None:
                            continue
                        compared += 1
                        for side, value in ((0, level_slack), (1, model_slack)):
                            if worst[kind][side] is None or value < worst[kind][side]:
                                worst[kind][side] = value
                        if abs(model_slack - level_slack) > difference:
                            difference = abs(model_slack - level_slack)
                        if abs(model_slack - level_slack) > bound:
                            faults.append('%s %s %+.1f ps on the level, %+.1f in the model' % (port, kind, level_slack, model_slack))
                largest[condition] = max(largest[condition], difference)
                timed = any(value is not None for pair in worst.values() for value in pair)
                text = '%s %s %s %s: %d ports, setup %s ps on the level and %s in the model, hold %s and %s, largest difference %.1f ps (bound %.1f)' % (
                    top, corner, condition, name, len(members), shown(worst['setup'][0]), shown(worst['setup'][1]),
                    shown(worst['hold'][0]), shown(worst['hold'][1]), difference, bound)
                if not members or not timed:
                    text += ', no port of the group is timed'
                if faults:
                    text += ', %d outside it, first %s' % (len(faults), faults[0])
                passed = report(check, text, bool(members) and timed and not faults) and passed
    corners = ' and '.join(entry[0] for entry in args.corner)
    return report(check, '%s: %d slacks compared at %s, largest difference %.1f ps as written (bound %.1f) and %.1f ps with the drivers (bound %.1f)'
                  % (top, compared, corners, largest['written'], BOUND_WRITTEN, largest['driven'], BOUND_DRIVEN), passed)


# abstracts

def read_lef_macro(path):
    macro = {'size': None, 'pins': {}, 'obstructions': {}, 'name': None}
    pin = None
    use = None
    layer = None
    in_obstruction = False
    with open(path) as source:
        for line in source:
            words = line.replace(';', ' ; ').split()
            if not words:
                continue
            if words[0] == 'MACRO':
                macro['name'] = words[1]
            elif words[0] == 'SIZE':
                macro['size'] = (float(words[1]), float(words[3]))
            elif words[0] == 'PIN':
                pin = words[1]
                macro['pins'][pin] = {'use': 'SIGNAL', 'shapes': []}
            elif pin and words[0] == 'USE':
                macro['pins'][pin]['use'] = words[1]
            elif pin and words[:2] == ['END', pin]:
                pin = None
            elif words[0] == 'OBS':
                in_obstruction = True
            elif in_obstruction and words[0] == 'END':
                in_obstruction = False
            elif words[0] == 'LAYER':
                layer = words[1]
            elif words[0] == 'RECT':
                values = [word for word in words[1:] if word not in (';', 'MASK')]
                if words[1] == 'MASK':
                    values = values[1:]
                rect = tuple(float(value) for value in values[:4])
                if pin:
                    macro['pins'][pin]['shapes'].append((layer, rect))
                elif in_obstruction:
                    macro['obstructions'].setdefault(layer, []).append(rect)
            elif words[0] in ('POLYGON', 'VIA') and (pin or in_obstruction):
                raise ValueError('%s: %s shapes are not read' % (path, words[0]))
    return macro


def read_def_pins(path):
    units = None
    die = None
    pins = {}
    current = None
    inside = False
    with open(path) as source:
        for line in source:
            if line.startswith('UNITS DISTANCE MICRONS'):
                units = float(line.split()[3])
            elif line.startswith('DIEAREA'):
                numbers = [float(value) for value in re.findall(r'-?\d+', line)]
                die = numbers
            elif line.startswith('PINS '):
                inside = True
            elif line.startswith('END PINS'):
                break
            elif inside:
                start = re.match(r'\s*- (\S+)', line)
                if start:
                    current = {'shapes': [], 'place': None, 'use': 'SIGNAL'}
                    pins[start.group(1)] = current
                use = re.search(r'\+ USE (\S+)', line)
                if use and current is not None:
                    current['use'] = use.group(1)
                shape = re.search(r'\+ LAYER (\S+) (?:MASK \d+ )?\( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)', line)
                if shape:
                    current['shapes'].append((shape.group(1), tuple(float(value) for value in shape.groups()[1:])))
                place = re.search(r'\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+)', line)
                if place:
                    current['place'] = (float(place.group(1)), float(place.group(2)), place.group(3))
    if units is None or die is None:
        raise ValueError('%s: no units or die area' % path)
    result = {}
    for name, pin in pins.items():
        if pin['place'] is None:
            raise ValueError('%s: pin %s has no location' % (path, name))
        x, y, orientation = pin['place']
        if orientation != 'N':
            raise ValueError('%s: pin %s has orientation %s, which is not read' % (path, name, orientation))
        shapes = [(layer, ((x + x1) / units, (y + y1) / units, (x + x2) / units, (y + y2) / units))
                  for layer, (x1, y1, x2, y2) in pin['shapes']]
        result[name] = {'use': pin['use'], 'shapes': shapes}
    box = (min(die[0::2]) / units, min(die[1::2]) / units, max(die[0::2]) / units, max(die[1::2]) / units)
    return box, result


def inside(inner, outer, slack=1e-4):
    return (inner[0] >= outer[0] - slack and inner[1] >= outer[1] - slack and
            inner[2] <= outer[2] + slack and inner[3] <= outer[3] + slack)


def edges_of(rect, width, height, slack=1e-4):
    found = []
    if rect[0] <= slack:
        found.append('west')
    if rect[2] >= width - slack:
        found.append('east')
    if rect[1] <= slack:
        found.append('south')
    if rect[3] >= height - slack:
        found.append('north')
    return found


def abstract(args):
    import klayout.db as db
    check = 'handoff-abstract'
    try:
        macro = read_lef_macro(args.lef)
        die, def_pins = read_def_pins(args.def_file)
    except (OSError, ValueError) as problem:
        return report(check, '%s: %s' % (args.level, problem), False)
    passed = True
    level = args.level

    # size
    width, height = die[2] - die[0], die[3] - die[1]
    size_ok = macro['name'] == level and macro['size'] is not None and die[:2] == (0.0, 0.0) and \
        abs(macro['size'][0] - width) < 1e-3 and abs(macro['size'][1] - height) < 1e-3
    passed = report(check, '%s size: macro %s of %s um, DEF die %.3f x %.3f um' % (
        level, macro['name'], 'x'.join('%.3f' % value for value in macro['size']) if macro['size'] else 'no size',
        width, height), size_ok) and passed

    # pins against the DEF: names, layers, shapes
    lef_names, def_names = set(macro['pins']), set(def_pins)
    faults = ['%s only in the abstract' % name for name in sorted(lef_names - def_names)]
    faults += ['%s only in the DEF' % name for name in sorted(def_names - lef_names)]
    for name in sorted(lef_names & def_names):
        lef_pin, def_pin = macro['pins'][name], def_pins[name]
        if lef_pin['use'] != def_pin['use']:
            faults.append('%s used as %s in the abstract and %s in the DEF' % (name, lef_pin['use'], def_pin['use']))
        for layer, rect in def_pin['shapes']:
            if not any(layer == lef_layer and inside(rect, lef_rect) for lef_layer, lef_rect in lef_pin['shapes']):
                faults.append('%s shape on %s at %.3f %.3f not in the abstract' % (name, layer, rect[0], rect[1]))
                break
        if {layer for layer, _ in lef_pin['shapes']} != {layer for layer, _ in def_pin['shapes']}:
            faults.append('%s on %s in the abstract and %s in the DEF' % (
                name, ' '.join(sorted({layer for layer, _ in lef_pin['shapes']})),
                ' '.join(sorted({layer for layer, _ in def_pin['shapes']}))))
    text = '%s pins against the DEF: %d in the abstract, %d in the DEF' % (level, len(lef_names), len(def_names))
    if faults:
        text += ', %d faults, first %s' % (len(faults), '; '.join(faults[:3]))
    passed = report(check, text, not faults and bool(lef_names)) and passed

    # layers of each kind of pin
    layers = {}
    for name, pin in macro['pins'].items():
        for layer in {layer for layer, _ in pin['shapes']}:
            layers.setdefault(pin['use'], {}).setdefault(layer, 0)
            layers[pin['use']][layer] += 1
    signal_layers = set(layers.get('SIGNAL', {}))
    wrong = sorted(signal_layers - set(args.signal_layers))
    text = '%s layers: signal pins on %s, supply pins on %s' % (
        level, ', '.join('%s (%d)' % item for item in sorted(layers.get('SIGNAL', {}).items())),
        ', '.join(sorted(set(layers.get('POWER', {})) | set(layers.get('GROUND', {})))) or 'none')
    if wrong:
        text += ', outside the level\'s layers: %s' % ' '.join(wrong)
    passed = report(check, text, not wrong and bool(signal_layers)) and passed

    # sides
    expected = []
    for entry in args.sides:
        patterns, side = entry.rsplit('=', 1)
        expected.append((patterns.split(), side))
    counts = {}
    faults = []
    for name, pin in sorted(macro['pins'].items()):
        if pin['use'] != 'SIGNAL':
            continue
        side = next((side for patterns, side in expected if any(fnmatch.fnmatchcase(name, p) for p in patterns)), None)
        found = set()
        for _, rect in pin['shapes']:
            found.update(edges_of(rect, macro['size'][0], macro['size'][1]) if macro['size'] else [])
        if side is None:
            faults.append('%s has no side given' % name)
        elif found != {side}:
            faults.append('%s on %s, not %s' % (name, ' '.join(sorted(found)) or 'no edge', side))
        else:
            counts[side] = counts.get(side, 0) + 1
    text = '%s sides: %s' % (level, ', '.join('%d %s' % (count, side) for side, count in sorted(counts.items())))
    if faults:
        text += ', %d faults, first %s' % (len(faults), '; '.join(faults[:3]))
    passed = report(check, text, not faults) and passed

    # Obstructions: every layer of the level closed beyond the edge strip,
    # nothing of the routed level left open within the strip, and no
    # obstruction touching a signal pin on its layer.
    scale = 1000
    def box_of(rect):
        return db.Box(*(int(round(value * scale)) for value in rect))
    die_box = box_of(die)
    inner = die_box.enlarged(-int(round(args.edge * scale)), -int(round(args.edge * scale)))
    strip = db.Region(die_box) - db.Region(inner)
    options = db.LoadLayoutOptions()
    config = options.lefdef_config
    config.lef_files = args.lefs
    config.read_lef_with_def = False
    config.produce_cell_outlines = False
    config.produce_placement_blockages = False
    config.produce_regions = False
    layout = db.Layout()
    try:
        layout.read(args.def_file, options)
    except RuntimeError as problem:
        return report(check, '%s obstructions: the DEF does not read: %s' % (level, problem), False)
    top = layout.top_cell()
    faults = []
    closed = []
    drawn_area = 0.0
    for layer in args.layers:
        blocked = db.Region()
        for rect in macro['obstructions'].get(layer, []):
            blocked.insert(box_of(rect))
        pins = db.Region()
        for pin in macro['pins'].values():
            for pin_layer, rect in pin['shapes']:
                if pin_layer == layer:
                    pins.insert(box_of(rect))
        covered = (blocked + pins).merged()
        if layer in args.closed_layers:
            open_inside = db.Region(inner) - covered
            if not open_inside.is_empty():
                faults.append('%s open over %.1f um2 inside the strip' % (layer, open_inside.area() / scale ** 2))
            closed.append(layer)
        drawn = db.Region()
        for index in layout.layer_indexes():
            if layout.get_info(index).name.split('.')[0] == layer:
                for box in (db.Box(die_box.left, die_box.bottom, die_box.right, inner.bottom),
                            db.Box(die_box.left, inner.top, die_box.right, die_box.top),
                            db.Box(die_box.left, die_box.bottom, inner.left, die_box.top),
                            db.Box(inner.right, die_box.bottom, die_box.right, die_box.top)):
                    drawn.insert(db.Region(top.begin_shapes_rec_touching(index, box)))
        drawn_in_strip = drawn.merged() & strip
        drawn_area += drawn_in_strip.area() / scale ** 2
        uncovered = drawn_in_strip - covered
        if not uncovered.is_empty():
            where = uncovered.bbox()
            faults.append('%s metal of the DEF not in the abstract near %.3f %.3f' % (layer, where.left / scale, where.bottom / scale))
        signal_pins = db.Region()
        for pin in macro['pins'].values():
            if pin['use'] == 'SIGNAL':
                for pin_layer, rect in pin['shapes']:
                    if pin_layer == layer:
                        signal_pins.insert(box_of(rect))
        # the pins' wires run on into the closed part, so only obstructions
        # within the strip count
        in_strip = db.Region()
        for rect in macro['obstructions'].get(layer, []):
            if (db.Region(box_of(rect)) & db.Region(inner)).is_empty():
                in_strip.insert(box_of(rect))
        touching = in_strip.interacting(signal_pins)
        if not touching.is_empty():
            faults.append('%s %d obstructions in the strip touch signal pins' % (layer, touching.count()))
    text = '%s obstructions: %s closed beyond %.1f um of the edges, %.1f um2 of routed metal on %s in the strip, all within the abstract' % (
        level, ' '.join(closed), args.edge, drawn_area, ' '.join(args.layers))
    if drawn_area == 0:
        faults.append('no routed metal read from the DEF')
    if faults:
        text += ', %d faults, first %s' % (len(faults), '; '.join(faults[:3]))
    passed = report(check, text, not faults) and passed
    return report(check, level, passed)


# record macros

def netlist_modules(path):
    modules = {}
    current = None
    with open(path) as source:
        for line in source:
            words = line.split()
            if not words:
                continue
            if words[0] == 'module':
                current = words[1].split('(')[0]
                modules[current] = {}
            elif words[0] == 'endmodule':
                current = None
            elif current and len(words) >= 2 and re.match(r'^[A-Za-z_][\w$]*$', words[0]) and \
                    words[0] not in ('input', 'output', 'inout', 'wire', 'assign', 'reg', 'supply0', 'supply1'):
                if words[1].startswith('\\') or re.match(r'^[A-Za-z_][\w$\[\].]*$', words[1].split('(')[0]):
                    if '(' in line:
                        modules[current][words[0]] = modules[current].get(words[0], 0) + 1
    return modules


def gds_counts(path, cell_names):
    import klayout.db as db
    layout = db.Layout()
    layout.read(path)
    tops = layout.top_cells()
    if len(tops) != 1:
        raise ValueError('%d top cells' % len(tops))
    multiplicity = {tops[0].cell_index(): 1}

    # cells in top-down order, each counted through all its parents
    order = []
    seen = set()
    def visit(cell):
        if cell.cell_index() in seen:
            return
        seen.add(cell.cell_index())
        for child in cell.each_child_cell():
            visit(layout.cell(child))
        order.append(cell.cell_index())
    visit(tops[0])
    for index in reversed(order):
        cell = layout.cell(index)
        count = multiplicity.get(index, 0)
        for instance in cell.each_inst():
            child = instance.cell_index
            multiplicity[child] = multiplicity.get(child, 0) + count * instance.cell_inst.size()
    names = {layout.cell(index).name: count for index, count in multiplicity.items()}
    return tops[0].name, {name: names.get(name, 0) for name in cell_names}, sorted(names)


def has_text(path, needle):
    tail = b''
    token = needle.encode()
    with open(path, 'rb') as source:
        while True:
            block = source.read(1 << 24)
            if not block:
                return False
            if token in tail + block:
                return True
            tail = block[-len(token):]


def macros(args):
    check = 'handoff-macros'
    passed = True
    macro = args.macro
    part = args.partition
    counts = {}
    for level, folder in ((part, args.part_dir), ('pre_top', args.top_dir)):
        if not os.path.isdir(folder):
            return report(check, '%s: no folder %s' % (level, folder), False)
        files = sorted(os.listdir(folder))
        if not files:
            return report(check, '%s: no view in %s' % (level, folder), False)
        for name in files:
            path = os.path.join(folder, name)
            withdrawn = has_text(path, args.withdrawn)
            if name.endswith('.v'):
                modules = netlist_modules(path)
                instances = modules.get(level, {})
                if not modules or not instances:
                    passed = report(check, '%s netlist %s: no module %s' % (level, name, level), False) and passed
                    continue
                record = {cell: count for cell, count in instances.items() if cell.startswith('fakeram')}
                if level == part:
                    expected = {macro: args.per_partition}
                    counts.setdefault('netlist', {})[part] = record.get(macro, 0)
                else:
                    expected = {}
                    counts.setdefault('netlist', {})['partitions'] = instances.get(part, 0)
                text = '%s netlist %s: %s' % (level, name, ', '.join('%d %s' % (count, cell) for cell, count in sorted(record.items())) or 'no record macro')
                if level != part:
                    text += ' of its own, %d %s' % (instances.get(part, 0), part)
                ok = record == expected and not withdrawn and (level == part or instances.get(part, 0) == args.partitions)
                if withdrawn:
                    text += ', a %s name' % args.withdrawn
                passed = report(check, text, ok) and passed
            elif name.endswith('.gds'):
                try:
                    top, found, cells = gds_counts(path, [macro, part])
                except (RuntimeError, ValueError) as problem:
                    passed = report(check, '%s layout %s: %s' % (level, name, problem), False) and passed
                    continue
                stray = [cell for cell in cells if cell.startswith('fakeram') and cell != macro]
                withdrawn_cells = [cell for cell in cells if args.withdrawn in cell]
                expected = args.per_partition * (1 if level == part else args.partitions)
                text = '%s layout %s: %d %s' % (level, name, found[macro], macro)
                if level != part:
                    text += ' in %d %s' % (found[part], part)
                    counts.setdefault('layout', {})['engine'] = found[macro]
                if stray or withdrawn_cells:
                    text += ', other record cells %s' % ' '.join(stray + withdrawn_cells)
                ok = top == level and found[macro] == expected and not stray and not withdrawn_cells and \
                    (level == part or found[part] == args.partitions)
                passed = report(check, text, ok) and passed
            elif withdrawn:
                passed = report(check, '%s %s: a %s name' % (level, name, args.withdrawn), False) and passed
            else:
                counts.setdefault('text', 0)
                counts['text'] += 1
    netlist = counts.get('netlist', {})
    engine_netlist = netlist.get(part, 0) * netlist.get('partitions', 0)
    engine_layout = counts.get('layout', {}).get('engine', 0)
    expected = args.per_partition * args.partitions
    passed = report(check, 'engine: %d %s by the netlists and %d by the layout, %d other views without a %s name' % (
        engine_netlist, macro, engine_layout, counts.get('text', 0), args.withdrawn),
        engine_netlist == expected and engine_layout == expected) and passed
    return report(check, 'every view', passed)


# damaged copies for the fault targets

def damage_arc(args):
    with open(args.lib) as source:
        lines = source.read().split('\n')
    in_pin = False
    in_arc = False
    changed = 0
    out = []
    pattern = re.compile(r'-?\d+(?:\.\d+)?(?:[eE][-+]?\d+)?')
    for line in lines:
        if re.match(r'\s*pin\("?%s"?\)' % re.escape(args.pin), line):
            in_pin = True
        elif in_pin and re.match(r'\s*pin\(', line):
            in_pin = False
        if in_pin and re.search(r'timing_type\s*:\s*%s\s*;' % args.type, line):
            in_arc = True
        elif in_arc and re.search(r'timing_type\s*:', line):
            in_arc = False
        if in_arc and ('values' in line or line.strip().startswith('"')):
            line = re.sub(r'"[^"]*"', lambda text: pattern.sub(
                lambda number: '%g' % (float(number.group(0)) + args.add), text.group(0)), line)
            changed += 1
        out.append(line)
    if not changed:
        sys.exit('damage-arc: no %s arc of %s in %s' % (args.type, args.pin, args.lib))
    with open(args.out, 'w') as target:
        target.write('\n'.join(out))
    print('damage-arc: %d table lines of the %s arc of %s moved by %+g' % (changed, args.type, args.pin, args.add))


def damage_pin(args):
    macro = read_lef_macro(args.lef)
    width, height = macro['size']
    with open(args.lef) as source:
        lines = source.read().split('\n')
    inside_pin = False
    moved = 0
    out = []
    for line in lines:
        words = line.split()
        if words[:2] == ['PIN', args.pin]:
            inside_pin = True
        elif words[:2] == ['END', args.pin]:
            inside_pin = False
        if inside_pin and words and words[0] == 'RECT':
            x1, y1, x2, y2 = (float(value) for value in words[1:5])
            if args.edge == 'east':
                x1, x2 = width - (x2 - x1), width
            elif args.edge == 'west':
                x1, x2 = 0.0, x2 - x1
            elif args.edge == 'north':
                y1, y2 = height - (y2 - y1), height
            else:
                y1, y2 = 0.0, y2 - y1
            line = '%sRECT  %.3f %.3f %.3f %.3f ;' % (line[:len(line) - len(line.lstrip())], x1, y1, x2, y2)
            moved += 1
        out.append(line)
    if not moved:
        sys.exit('damage-pin: no pin %s in %s' % (args.pin, args.lef))
    with open(args.out, 'w') as target:
        target.write('\n'.join(out))
    print('damage-pin: %d shapes of %s moved to the %s edge' % (moved, args.pin, args.edge))


def damage_gds(args):
    import klayout.db as db
    layout = db.Layout()
    layout.read(args.gds)
    target = layout.cell(args.cell)
    if target is None:
        sys.exit('damage-gds: no cell %s in %s' % (args.cell, args.gds))
    top = layout.top_cells()[0]
    removed = None
    for instance in top.each_inst():
        if instance.cell_index == target.cell_index():
            removed = instance.dcplx_trans
            instance.delete()
            break
    if removed is None:
        sys.exit('damage-gds: no instance of %s in %s' % (args.cell, top.name))
    layout.write(args.out)
    print('damage-gds: one %s taken out of %s at %s' % (args.cell, top.name, removed))


parser = argparse.ArgumentParser()
commands = parser.add_subparsers(dest='command', required=True)

command = commands.add_parser('timing')
command.add_argument('--tool', required=True)
command.add_argument('--script', required=True)
command.add_argument('--level', required=True)
command.add_argument('--netlist', required=True)
command.add_argument('--spef', required=True)
command.add_argument('--sdc', required=True)
command.add_argument('--work', required=True)
command.add_argument('--corner', nargs='+', action='append', required=True, metavar=('NAME MODEL', 'LIBRARY'))
command.add_argument('--groups', nargs='+', required=True)
command.add_argument('--reset-clocks', nargs='*')

command = commands.add_parser('abstract')
command.add_argument('--level', required=True)
command.add_argument('--lef', required=True)
command.add_argument('--def', dest='def_file', required=True)
command.add_argument('--lefs', nargs='+', required=True)
command.add_argument('--sides', nargs='+', required=True)
command.add_argument('--layers', nargs='+', required=True)
command.add_argument('--closed-layers', nargs='+', required=True)
command.add_argument('--signal-layers', nargs='+', required=True)
command.add_argument('--edge', type=float, required=True)

command = commands.add_parser('macros')
command.add_argument('--macro', required=True)
command.add_argument('--withdrawn', required=True)
command.add_argument('--partition', required=True)
command.add_argument('--partitions', type=int, required=True)
command.add_argument('--per-partition', type=int, required=True)
command.add_argument('--part-dir', required=True)
command.add_argument('--top-dir', required=True)

command = commands.add_parser('damage-arc')
command.add_argument('--lib', required=True)
command.add_argument('--pin', required=True)
command.add_argument('--type', required=True)
command.add_argument('--add', type=float, required=True)
command.add_argument('--out', required=True)

command = commands.add_parser('damage-pin')
command.add_argument('--lef', required=True)
command.add_argument('--pin', required=True)
command.add_argument('--edge', choices=('west', 'east', 'north', 'south'), required=True)
command.add_argument('--out', required=True)

command = commands.add_parser('damage-gds')
command.add_argument('--gds', required=True)
command.add_argument('--cell', required=True)
command.add_argument('--out', required=True)

arguments = parser.parse_args()
handlers = {'timing': timing, 'abstract': abstract, 'macros': macros,
            'damage-arc': damage_arc, 'damage-pin': damage_pin, 'damage-gds': damage_gds}
result = handlers[arguments.command](arguments)
if arguments.command in ('timing', 'abstract', 'macros') and not result:
    sys.exit(1)
