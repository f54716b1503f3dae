#!/usr/bin/env python3
import argparse
import glob
import gzip
import os
import re
import sys

failures = []
passes = []


def check(ok, what):
    (passes if ok else failures).append(what)


def read_text(path):
    opener = gzip.open if path.endswith('.gz') else open
    with opener(path, 'rt', errors='replace') as handle:
        return handle.read()


# lef sizes and pins
def read_lef(paths):
    masters = {}
    for path in paths:
        name = None
        for line in read_text(path).splitlines():
            words = line.split()
            if len(words) >= 2 and words[0] == 'MACRO':
                name = words[1]
                masters[name] = {'size': (0.0, 0.0), 'class': '', 'pins': {}}
            elif name and words[:1] == ['SIZE']:
                masters[name]['size'] = (float(words[1]), float(words[3]))
            elif name and words[:1] == ['CLASS'] and not masters[name]['class']:
                masters[name]['class'] = words[1]
            elif name and words[:1] == ['PIN']:
                masters[name]['pins'][words[1]] = ''
            elif name and words[:1] == ['DIRECTION'] and masters[name]['pins']:
                last = list(masters[name]['pins'])[-1]
                masters[name]['pins'][last] = words[1]
    return masters


# def sections
def read_def(path):
    text = read_text(path)
    design = {'units': 1000, 'die': None, 'rows': [], 'components': {}, 'pins': {}, 'nets': {}}
    match = re.search(r'UNITS DISTANCE MICRONS (\d+)', text)
    if match:
        design['units'] = int(match.group(1))
    scale = float(design['units'])
    match = re.search(r'DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)', text)
    if match:
        design['die'] = tuple(int(value) / scale for value in match.groups())
    for match in re.finditer(r'^ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)', text, re.M):
        site, x, y, count_x, count_y, step_x, step_y = match.groups()
        design['rows'].append((int(x) / scale, int(y) / scale, (int(x) + int(count_x) * int(step_x)) / scale))
    section = re.search(r'^COMPONENTS \d+ ;(.*?)^END COMPONENTS', text, re.M | re.S)
    if section:
        for entry in section.group(1).split(';'):
            match = re.match(r'\s*-\s+(\S+)\s+(\S+)(.*)', entry, re.S)
            if not match:
                continue
            name, master, rest = match.groups()
            place = re.search(r'\+\s+(PLACED|FIXED|FIRM|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)', rest)
            location = None
            if place:
                location = (int(place.group(2)) / scale, int(place.group(3)) / scale, place.group(4))
            design['components'][name.replace('\\', '')] = (master, location)
    section = re.search(r'^PINS \d+ ;(.*?)^END PINS', text, re.M | re.S)
    if section:
        for entry in section.group(1).split(';'):
            match = re.match(r'\s*-\s+(\S+)\s+\+\s+NET\s+(\S+)(.*)', entry, re.S)
            if not match or re.search(r'USE\s+(POWER|GROUND)', match.group(3)):
                continue
            name, net, rest = match.groups()
            layer = re.search(r'LAYER\s+(\S+)', rest)
            place = re.search(r'(PLACED|FIXED)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)', rest)
            design['pins'][name.replace('\\', '')] = {
                'net': net.replace('\\', ''),
                'layer': layer.group(1) if layer else None,
                'at': (int(place.group(2)) / scale, int(place.group(3)) / scale) if place else None,
            }
    section = re.search(r'^NETS \d+ ;(.*?)^END NETS', text, re.M | re.S)
    if section:
        for entry in section.group(1).split(';'):
            match = re.match(r'\s*-\s+(\S+)(.*)', entry, re.S)
            if not match:
                continue
            net, rest = match.groups()
            head = rest.split('+')[0]
            connections = re.findall(r'\(\s*(\S+)\s+(\S+)\s*\)', head)
            design['nets'][net.replace('\\', '')] = [(inst.replace('\\', ''), pin) for inst, pin in connections]
    return design


def read_config(path):
    settings = {}
    for line in read_text(path).splitlines():
        match = re.match(r'\s*export\s+(\w+)\s*\??=\s*(.*)', line)
        if match:
            settings[match.group(1)] = match.group(2).strip()
    return settings


def package_value(name):
    text = read_text('rtl/pre_pkg.sv')
    match = re.search(r'localparam int %s = (\d+);' % name, text)
    return int(match.group(1)) if match else None


def box_of(component, masters):
    master, location = component
    if location is None or master not in masters:
        return None
    width, height = masters[master]['size']
    x, y, orientation = location
    if orientation in ('E', 'W', 'FE', 'FW'):
        width, height = height, width
    return (x, y, x + width, y + height)


def overlap(first, second):
    return first[0] < second[2] and second[0] < first[2] and first[1] < second[3] and second[1] < first[3]


# scan chains: follow scan_in -> SI ... output -> next SI -> scan_out
def trace_chains(design, masters, clock_ports):
    pin_nets = {}
    drivers = {}
    for net, connections in design['nets'].items():
        for inst, pin in connections:
            pin_nets[(inst, pin)] = net
            if inst == 'PIN':
                continue
            master = design['components'].get(inst, (None,))[0]
            if master in masters and masters[master]['pins'].get(pin) == 'OUTPUT':
                drivers[net] = (inst, pin)

    def clock_root(inst, depth=0):
        net = pin_nets.get((inst, 'CLK'))
        while net and depth < 64:
            for port in clock_ports:
                if design['pins'].get(port, {}).get('net') == net:
                    return port
            driver = drivers.get(net)
            if not driver:
                return None
            master = design['components'][driver[0]][0]
            source = 'CLK' if master.startswith('ICG') else 'A'
            net = pin_nets.get((driver[0], source))
            depth += 1
        return None

    chains = []
    scan_ins = sorted((name for name in design['pins'] if name.startswith('scan_in')),
                      key=lambda name: int(re.search(r'(\d+)\]?$', name).group(1)))
    for port in scan_ins:
        net = design['pins'][port]['net']
        flops = []
        clocks = set()
        ended = None
        for _ in range(4000):
            # through repair buffers to the next scan input or a scan output
            nexts = []
            outs = []
            frontier = [net]
            for _ in range(8):
                following = []
                for current in frontier:
                    for inst, pin in design['nets'].get(current, []):
                        if pin == 'SI':
                            nexts.append((inst, pin))
                        elif inst == 'PIN' and pin.startswith('scan_out'):
                            outs.append(pin)
                        elif pin == 'A' and re.match(r'(BUF|HB|INV|CKINV|CKBUF)', design['components'].get(inst, ('',))[0]):
                            following.append(pin_nets.get((inst, 'Y')))
                frontier = [item for item in following if item]
            if len(nexts) + len(outs) != 1:
                ended = outs[0] if outs and not nexts else None
                break
            if not nexts:
                ended = outs[0]
                break
            inst = nexts[0][0]
            flops.append(inst)
            clocks.add(clock_root(inst))
            out_pins = [pin for pin, direction in masters[design['components'][inst][0]]['pins'].items() if direction == 'OUTPUT']
            net = pin_nets.get((inst, out_pins[0])) if out_pins else None
            if net is None:
                break
        chains.append((port, flops, clocks, ended))
    return chains


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--level', choices=['pre_part', 'pre_top'], required=True)
    parser.add_argument('--def', dest='def_path', required=True)
    parser.add_argument('--config', required=True)
    parser.add_argument('--lef', action='append', default=[])
    parser.add_argument('--netlist', action='append', default=[])
    parser.add_argument('--memory-list', default='build/flow/memories.mk')
    parser.add_argument('--scan', action='store_true', help='hold the scan chains to their targets')
    args = parser.parse_args()

    platform = os.path.join(os.environ['FLOW_HOME'], 'platforms', 'asap7', 'lef')
    lefs = sorted(glob.glob(os.path.join(platform, 'asap7sc7p5t_28_*_1x_220121a.lef'))) + args.lef
    masters = read_lef(lefs)
    design = read_def(args.def_path)
    settings = read_config(args.config)
    check(design['die'] is not None and design['components'], 'the DEF has a die area and components')
    if failures:
        report()
    die = design['die']

    # no withdrawn memory anywhere
    withdrawn = 'fakeram_256x128'
    sources = [args.def_path, args.memory_list] + args.netlist + args.lef
    found = [path for path in sources if os.path.exists(path) and withdrawn in read_text(path)]
    check(not found, 'no %s in %s' % (withdrawn, ', '.join(sources)) + (' (found in %s)' % ', '.join(found) if found else ''))
    missing = [path for path in sources if not os.path.exists(path)]
    check(not missing, 'every file read exists' + (' (missing %s)' % ', '.join(missing) if missing else ''))

    # routing layers
    signal_top = 'M6' if args.level == 'pre_part' else 'M7'
    check(settings.get('MAX_ROUTING_LAYER') == signal_top,
          'MAX_ROUTING_LAYER is %s (found %s)' % (signal_top, settings.get('MAX_ROUTING_LAYER')))
    pin_layers = {pin['layer'] for pin in design['pins'].values()}
    high = sorted(layer for layer in pin_layers if layer and int(layer[1:]) > int(signal_top[1:]))
    check(not high, 'every signal pin on %s or below' % signal_top + (' (found %s)' % high if high else ''))

    macros = {name: component for name, component in design['components'].items()
              if masters.get(component[0], {}).get('class') == 'BLOCK'}
    cells = {name: component for name, component in design['components'].items()
             if masters.get(component[0], {}).get('class') == 'CORE'}
    unknown = sorted({component[0] for component in design['components'].values() if component[0] not in masters})
    check(not unknown, 'every component has a LEF view' + (' (missing %s)' % unknown[:5] if unknown else ''))
    unplaced = [name for name, component in design['components'].items() if component[1] is None]
    check(not unplaced, 'every component is placed' + (' (%d not)' % len(unplaced) if unplaced else ''))

    if args.level == 'pre_part':
        lanes = package_value('LANES')
        rams = [name for name, component in macros.items() if component[0] == 'fakeram_256x64']
        check(len(rams) == 2 * lanes and len(rams) == len(macros),
              '%d fakeram_256x64 macros for %d lanes and no other macro (found %d of %d)' % (2 * lanes, lanes, len(rams), len(macros)))

        # every port on the spine (south) edge
        off_edge = [name for name, pin in design['pins'].items() if not pin['at'] or abs(pin['at'][1] - die[1]) > 0.5]
        check(not off_edge, 'every port on the south edge' + (' (%d not: %s)' % (len(off_edge), off_edge[:3]) if off_edge else ''))

        # utilization: cell area over core less macros and halos
        halo = float(settings.get('MACRO_ROWS_HALO_X', '0'))
        core = [float(value) for value in settings['CORE_AREA'].split()]
        core_area = (core[2] - core[0]) * (core[3] - core[1])
        blocked = 0.0
        for component in macros.values():
            box = box_of(component, masters)
            width = min(box[2] + halo, core[2]) - max(box[0] - halo, core[0])
            height = min(box[3] + halo, core[3]) - max(box[1] - halo, core[1])
            blocked += width * height
        cell_area = sum(masters[component[0]]['size'][0] * masters[component[0]]['size'][1]
                        for component in cells.values() if not masters[component[0]].get('class', '').startswith('CORE WELLTAP'))
        utilization = cell_area / (core_area - blocked)
        check(0.55 <= utilization <= 0.75, 'utilization %.1f%% of the free core, within 55 to 75%%' % (100 * utilization))

        # keep-outs and orientation
        for name, component in sorted(macros.items()):
            box = box_of(component, masters)
            orientation = component[1][2]
            pins_west = orientation in ('N', 'FS', 'R0', 'MX')
            side = (box[0] - 2.0, box[1], box[0], box[3]) if pins_west else (box[2], box[1], box[2] + 2.0, box[3])
            facing = [other for other, component2 in macros.items() if other != name and overlap(side, box_of(component2, masters))]
            inside = core[0] <= side[0] and side[2] <= core[2]
            check(inside and not facing, '%s pin edge faces the logic strip (%s)' % (name, orientation))
            back = (box[2] if pins_west else core[2]) - (core[0] if pins_west else box[2])
            gap = core[2] - box[2] if pins_west else box[0] - core[0]
            check(gap < 1.0 or gap >= 14.0, '%s leaves no short row behind it (gap %.2f um)' % (name, gap))
            grown = (box[0] - halo, box[1] - halo, box[2] + halo, box[3] + halo)
            inside_halo = [cell for cell, placed in cells.items() if overlap(grown, box_of(placed, masters))]
            check(not inside_halo, '%s keep-out of %.1f um is free of cells' % (name, halo) + (' (%d cells)' % len(inside_halo) if inside_halo else ''))

        if args.scan:
            chain_count = package_value('PART_CHAINS')
            chains = trace_chains(design, masters, ['core_clk'])
            scan_flops = [name for name, component in cells.items() if component[0].startswith('SDF')]
            on_chains = sum(len(flops) for _, flops, _, _ in chains)
            check(len(chains) == chain_count, '%d chains (found %d)' % (chain_count, len(chains)))
            check(on_chains == len(scan_flops), 'every scan flop on a chain (%d of %d)' % (on_chains, len(scan_flops)))
            for port, flops, clocks, ended in chains:
                check(0 < len(flops) <= 400 and ended is not None and clocks == {'core_clk'},
                      'chain from %s: %d flops, ends at %s, clocks %s' % (port, len(flops), ended, sorted(map(str, clocks))))

    else:
        parts = {name: component for name, component in macros.items() if component[0] == 'pre_part'}
        check(len(parts) == 8, 'eight pre_part instances (found %d)' % len(parts))
        boxes = {name: box_of(component, masters) for name, component in parts.items()}
        if len(boxes) == 8:
            rows = sorted({round(box[1], 1) for box in boxes.values()})
            check(len(rows) == 2, 'partitions stand in two rows (found %s)' % rows)
            south = [name for name, box in boxes.items() if round(box[1], 1) == rows[0]]
            north = [name for name, box in boxes.items() if round(box[1], 1) != rows[0]]
            check(len(south) == 4 and len(north) == 4, 'four partitions in each row')
            check(all(parts[name][1][2] in ('FS', 'MX') for name in south), 'the south row is mirrored about x')
            check(all(parts[name][1][2] in ('N', 'R0') for name in north), 'the north row is unmirrored')
            check(abs((die[2] - die[0]) - 2 * (die[3] - die[1])) < 0.02 * (die[2] - die[0]), 'the die is a 2:1 rectangle (%.1f x %.1f um)' % (die[2] - die[0], die[3] - die[1]))
            for row in (south, north):
                ordered = sorted(boxes[name] for name in row)
                gaps = [ordered[0][0] - die[0]] + [right[0] - left[2] for left, right in zip(ordered, ordered[1:])] + [die[2] - ordered[-1][2]]
                check(max(gaps) <= 10.0 + 1e-6, 'channels in a row at most 10 um (%s)' % ', '.join('%.1f' % gap for gap in gaps))
            south_top = max(boxes[name][3] for name in south)
            north_bottom = min(boxes[name][1] for name in north)
            check(boxes[south[0]][1] - die[1] <= 10.0 and die[3] - max(boxes[name][3] for name in north) <= 10.0,
                  'edge channels at most 10 um')
            stray = [row for row in design['rows'] if row[1] < south_top - 1e-6 or row[1] >= north_bottom - 1e-6]
            check(not stray, 'standard-cell rows only in the spine' + (' (%d outside)' % len(stray) if stray else ''))

        if args.scan:
            chain_count = package_value('TOP_CHAINS')
            chains = [chain for chain in trace_chains(design, masters, ['core_clk', 'cfg_clk'])
                      if int(re.search(r'(\d+)\]?$', chain[0]).group(1)) < chain_count]
            scan_flops = [name for name, component in cells.items() if component[0].startswith('SDF')]
            on_chains = sum(len(flops) for _, flops, _, _ in chains)
            check(len(chains) == chain_count, '%d chains of the top (found %d)' % (chain_count, len(chains)))
            check(on_chains == len(scan_flops), 'every scan flop of the top on a chain (%d of %d)' % (on_chains, len(scan_flops)))
            for port, flops, clocks, ended in chains:
                check(0 < len(flops) <= 400 and ended is not None and len(clocks) == 1 and None not in clocks,
                      'chain from %s: %d flops, ends at %s, clocks %s' % (port, len(flops), ended, sorted(map(str, clocks))))

        # pin sides by interface
        def side_of(at):
            distances = {'west': at[0] - die[0], 'east': die[2] - at[0], 'south': at[1] - die[1], 'north': die[3] - at[1]}
            return min(distances, key=distances.get)
        wanted = [('ref_', 'west'), ('ord_', 'west'), ('rq_', 'east'), ('hz_', 'east'), ('axi_', 'north')]
        for name, pin in sorted(design['pins'].items()):
            if pin['at'] is None:
                check(False, 'port %s is placed' % name)
                continue
            side = next((edge for prefix, edge in wanted if name.startswith(prefix)), 'south')
            if side_of(pin['at']) != side:
                check(False, 'port %s on the %s edge (found %s)' % (name, side, side_of(pin['at'])))
        check(True, 'port sides read')
    report()


def report():
    for line in passes:
        print('ok    ' + line)
    for line in failures:
        print('FAIL  ' + line)
    print('floorplan check: %d passed, %d failed' % (len(passes), len(failures)))
    sys.exit(1 if failures else 0)


if __name__ == '__main__':
    main()
