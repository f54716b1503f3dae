#!/usr/bin/env python3
import argparse
import re
import sys
from collections import defaultdict

TOKEN = re.compile(r"//[^\n]*|/\*.*?\*/|\\\S+|\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_]+|[A-Za-z_][\w$]*|\d+|\S", re.S)
CELL_OUTPUTS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L"}
DIRECTIONS = ("input", "output", "inout")


class Instance:
    def __init__(self, cell, name, raw_name):
        self.cell = cell
        self.name = name
        self.raw_name = raw_name
        self.pins = {}


class Module:
    def __init__(self, name):
        self.name = name
        self.directions = {}
        self.ranges = {}
        self.instances = []

    def bits(self, name):
        if name not in self.ranges:
            return [name]
        msb, lsb = self.ranges[name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]

    def port_bits(self, direction):
        return {bit for name, kind in self.directions.items() if kind == direction for bit in self.bits(name)}


def constant_bits(text):
    width, value = text.split("'")
    base = value[0].lower() if value[0] not in "sS" else value[1].lower()
    digits = value.lstrip("sS")[1:].replace("_", "")
    radix = {"b": 2, "o": 8, "d": 10, "h": 16}[base]
    number = int(digits.replace("x", "0").replace("z", "0").replace("X", "0").replace("Z", "0"), radix)
    count = int(width) if width else 32
    return [f"1'b{(number >> index) & 1}" for index in range(count - 1, -1, -1)]


def parse(path):
    with open(path) as source:
        tokens = [token for token in TOKEN.findall(source.read()) if not token.startswith("/")]
    modules = {}
    position = 0

    def take(expected=None):
        nonlocal position
        token = tokens[position]
        if expected is not None and token != expected:
            raise SyntaxError(f"{path}: expected {expected!r}, found {token!r} near token {position}")
        position += 1
        return token

    def peek():
        return tokens[position]

    def expression(module):
        if peek() == "{":
            take("{")
            bits = []
            while True:
                bits += expression(module)
                if take() == "}":
                    return bits
        token = take()
        if "'" in token:
            return constant_bits(token)
        name = token[1:] if token.startswith("\\") else token
        if peek() == "[":
            take("[")
            high = int(take())
            low = high
            if peek() == ":":
                take(":")
                low = int(take())
            take("]")
            step = -1 if high >= low else 1
            return [f"{name}[{index}]" for index in range(high, low + step, step)]
        return module.bits(name)

    while position < len(tokens):
        if take() != "module":
            continue
        module = Module(take())
        modules[module.name] = module
        while take() != ";":
            pass
        while peek() != "endmodule":
            keyword = take()
            if keyword in DIRECTIONS or keyword in ("wire", "reg", "supply0", "supply1"):
                span = None
                if peek() == "[":
                    take("[")
                    high = int(take())
                    take(":")
                    low = int(take())
                    take("]")
                    span = (high, low)
                while True:
                    token = take()
                    name = token[1:] if token.startswith("\\") else token
                    if span:
                        module.ranges[name] = span
                    if keyword in DIRECTIONS:
                        module.directions[name] = keyword
                    if take() == ";":
                        break
            elif keyword == "assign":
                target = expression(module)
                take("=")
                value = expression(module)
                take(";")
                for target_bit, value_bit in zip(target, value):
                    instance = Instance("assign", f"assign {target_bit}", "")
                    instance.pins = {"A": [value_bit], "Y": [target_bit]}
                    module.instances.append(instance)
            else:
                raw_name = take()
                instance = Instance(keyword, raw_name[1:] if raw_name.startswith("\\") else raw_name, raw_name)
                take("(")
                while peek() != ")":
                    take(".")
                    pin = take()
                    take("(")
                    instance.pins[pin] = expression(module) if peek() != ")" else []
                    take(")")
                    if peek() == ",":
                        take(",")
                take(")")
                take(";")
                module.instances.append(instance)
        take("endmodule")
    return modules


def kind_of(cell):
    if cell == "assign" or re.match(r"(BUF|HB)\w*_ASAP7", cell):
        return "buffer"
    if re.match(r"(CK)?INV\w*_ASAP7", cell):
        return "inverter"
    if re.match(r"SDF\w*_ASAP7", cell):
        return "scan"
    if re.match(r"ICG\w*_ASAP7", cell):
        return "gate"
    if re.match(r"DFF\w*_ASAP7", cell):
        return "plain"
    if re.match(r"AND2\w*_ASAP7", cell):
        return "and"
    return "other"


class Netlist:
    def __init__(self, module, blocks):
        self.module = module
        self.blocks = blocks
        self.loads = defaultdict(list)
        self.driver = {}
        self.outputs = module.port_bits("output")
        self.inputs = module.port_bits("input")
        for instance in module.instances:
            block = blocks.get(instance.cell)
            for pin, nets in instance.pins.items():
                for offset, net in enumerate(nets):
                    if block:
                        bits = block.module.bits(pin)
                        pin_bit = bits[offset] if len(bits) == len(nets) else pin
                        output = block.module.directions.get(pin) == "output"
                    else:
                        pin_bit = pin
                        output = pin in CELL_OUTPUTS or pin == "rd_out" or (instance.cell == "assign" and pin == "Y")
                    if output:
                        self.driver[net] = (instance, pin_bit)
                    else:
                        self.loads[net].append((instance, pin_bit))
        self.pin_nets = {}
        for instance in module.instances:
            block = blocks.get(instance.cell)
            for pin, nets in instance.pins.items():
                bits = block.module.bits(pin) if block else [pin]
                if len(bits) == len(nets):
                    for bit, net in zip(bits, nets):
                        self.pin_nets[(instance.name, bit)] = net
        self.clock_memo = {}
        # nets that carry scan_en itself, through buffers and pairs of inverters
        self.scan_enable = set()
        reached = set()
        pending = [("scan_en", False)]
        while pending:
            current, inverted = pending.pop()
            if (current, inverted) in reached or current is None:
                continue
            reached.add((current, inverted))
            if not inverted:
                self.scan_enable.add(current)
            for instance, pin in self.loads.get(current, []):
                kind = kind_of(instance.cell)
                if kind in ("buffer", "inverter") and pin == "A":
                    pending.append((self.net(instance, "Y"), inverted ^ (kind == "inverter")))

    def net(self, instance, pin):
        return self.pin_nets.get((instance.name, pin))

    # scan inputs and outputs reached from a net through buffers and inverters
    def follow(self, net, invert):
        ends = []
        pending = [(net, invert)]
        seen = set()
        while pending:
            current, flipped = pending.pop()
            if current in seen or current is None:
                continue
            seen.add(current)
            if current in self.outputs and current.startswith("scan_out["):
                ends.append(("port", current, flipped))
            for instance, pin in self.loads.get(current, []):
                kind = kind_of(instance.cell)
                if kind in ("buffer", "inverter") and pin == "A":
                    pending.append((self.net(instance, "Y"), flipped ^ (kind == "inverter")))
                elif kind == "and" and pin in ("A", "B") and self.net(instance, "B" if pin == "A" else "A") in self.scan_enable:
                    # the top passes partition chains only while scan_en is high
                    pending.append((self.net(instance, "Y"), flipped))
                elif kind == "scan" and pin == "SI":
                    ends.append(("flop", instance, flipped))
                elif instance.cell in self.blocks and pin.startswith("scan_in["):
                    ends.append(("block", (instance, pin), flipped))
        return ends

    # clock port behind a clock pin, through buffers, inverters and gates
    def clock(self, net):
        trail = []
        while net not in self.clock_memo:
            trail.append(net)
            if net in self.inputs:
                self.clock_memo[net] = net
                break
            driver = self.driver.get(net)
            if driver is None or len(trail) > 256:
                self.clock_memo[net] = None
                break
            instance, _ = driver
            kind = kind_of(instance.cell)
            if kind in ("buffer", "inverter"):
                net = self.net(instance, "A")
            elif kind == "gate":
                net = self.net(instance, "CLK")
            else:
                self.clock_memo[net] = None
                break
        result = self.clock_memo[net]
        for step in trail:
            self.clock_memo[step] = result
        return result


class Chain:
    def __init__(self, index):
        self.index = index
        self.length = 0
        self.invert = False
        self.clocks = set()
        self.first = None
        self.last = None
        self.problem = None


def trace(netlist, count, part_chains):
    chains = []
    used = {}
    for index in range(count):
        chain = Chain(index)
        chains.append(chain)
        net = f"scan_in[{index}]"
        if net not in netlist.inputs:
            chain.problem = f"no port {net}"
            continue
        invert = False
        where = net
        while True:
            ends = netlist.follow(net, invert)
            if not ends:
                chain.problem = f"broken after {where}, which reaches no scan input or scan output"
                break
            if len(ends) > 1:
                names = ", ".join(end[1].name if end[0] == "flop" else str(end[1]) for end in ends[:4])
                chain.problem = f"forks after {where} into {names}"
                break
            kind, target, invert = ends[0]
            if kind == "port":
                if target != f"scan_out[{index}]":
                    chain.problem = f"ends at {target} after {chain.length} flops"
                chain.invert = invert
                break
            if kind == "flop":
                if target.name in used:
                    chain.problem = f"meets chain {used[target.name]} at {target.name}"
                    break
                used[target.name] = index
                chain.length += 1
                chain.first = chain.first or target.name
                chain.last = target.name
                chain.clocks.add(netlist.clock(netlist.net(target, "CLK")))
                invert = not invert
                net = netlist.net(target, "QN")
                where = target.name
                continue
            instance, pin = target
            inner = part_chains[int(pin[len("scan_in["):-1])]
            if inner.problem:
                chain.problem = f"runs into {instance.name} chain {inner.index}, which is broken"
                break
            chain.length += inner.length
            chain.first = chain.first or f"{instance.name} chain {inner.index}"
            chain.last = f"{instance.name} chain {inner.index}"
            for clock in inner.clocks:
                chain.clocks.add(netlist.clock(netlist.net(instance, clock)))
            invert ^= inner.invert
            net = netlist.net(instance, f"scan_out[{inner.index}]")
            where = f"{instance.name}/scan_out[{inner.index}]"
    return chains, used


def clock_problem(chain):
    if None in chain.clocks:
        return "holds a flop whose clock reaches no clock port"
    if len(chain.clocks) > 1:
        return f"mixes clocks {', '.join(sorted(chain.clocks))}"
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--chains", type=int, required=True)
    parser.add_argument("--part-netlist")
    parser.add_argument("--part-top", default="pre_part")
    parser.add_argument("--part-chains", type=int)
    parser.add_argument("--part-ports", type=int, help="first top scan port of the partitions' chains")
    parser.add_argument("--part-instance", default="u_part%d")
    parser.add_argument("--domain", action="append", default=[], help="CLOCK:FIRST:COUNT")
    parser.add_argument("--limit", type=int, default=400)
    parser.add_argument("--table")
    parser.add_argument("--report")
    options = parser.parse_args()

    modules = parse(options.netlist)
    blocks = {}
    part_chains = []
    if options.part_netlist:
        part_modules = parse(options.part_netlist)
        part = Netlist(part_modules[options.part_top], {})
        part_chains, part_used = trace(part, options.part_chains, [])
        blocks[options.part_top] = part
        for chain in part_chains:
            if chain.problem is None:
                chain.problem = clock_problem(chain)
    if options.top not in modules:
        sys.exit(f"scan trace {options.top}: no module {options.top} in {options.netlist}, FAIL")
    netlist = Netlist(modules[options.top], blocks)
    chains, used = trace(netlist, options.chains, part_chains)

    # rules on the whole set
    problems = []
    scan_flops = [instance.name for instance in netlist.module.instances if kind_of(instance.cell) == "scan"]
    plain_flops = [instance.name for instance in netlist.module.instances if kind_of(instance.cell) == "plain"]
    loose = [name for name in scan_flops if name not in used]
    if loose:
        problems.append(f"{len(loose)} scan flops on no chain, first {loose[0]}")
    if options.part_netlist:
        part_loose = [instance.name for instance in blocks[options.part_top].module.instances
                      if kind_of(instance.cell) == "scan" and instance.name not in part_used]
        if part_loose:
            problems.append(f"{len(part_loose)} partition scan flops on no chain, first {part_loose[0]}")
    expected_clock = {}
    for domain in options.domain:
        clock, first, count = domain.split(":")
        for index in range(int(first), int(first) + int(count)):
            expected_clock[index] = clock
    for chain in chains:
        if chain.problem:
            continue
        if options.part_ports is not None and chain.index >= options.part_ports:
            part, inner = divmod(chain.index - options.part_ports, options.part_chains)
            expected = f"{options.part_instance % part} chain {inner}"
        else:
            expected = None
        if expected and chain.first != expected:
            chain.problem = f"runs through {chain.first}, not {expected}"
        elif chain.length == 0:
            chain.problem = "holds no flop"
        elif chain.length > options.limit:
            chain.problem = f"holds {chain.length} flops, over the limit of {options.limit}"
        elif clock_problem(chain):
            chain.problem = clock_problem(chain)
        elif chain.index in expected_clock and expected_clock[chain.index] not in chain.clocks:
            chain.problem = f"runs on {next(iter(chain.clocks))}, not {expected_clock[chain.index]}"
    for chain in chains:
        if chain.problem:
            problems.append(f"chain {chain.index} {chain.problem}")

    if options.table:
        with open(options.table, "w") as table:
            for chain in chains:
                table.write(f"{chain.index} {chain.length} {int(chain.invert)}\n")
    if options.report:
        with open(options.report, "w") as report:
            report.write(f"{'chain':>5} {'clock':<10} {'flops':>5} {'polarity':<10} first and last\n")
            for chain in chains:
                clock = ",".join(sorted(map(str, chain.clocks))) or "-"
                polarity = "inverting" if chain.invert else "straight"
                report.write(f"{chain.index:>5} {clock:<10} {chain.length:>5} {polarity:<10} {chain.first} .. {chain.last}"
                             f"{'  ' + chain.problem if chain.problem else ''}\n")
            report.write(f"plain flops: {len(plain_flops)} {' '.join(plain_flops)}\n")

    flops = sum(chain.length for chain in chains)
    longest = max((chain.length for chain in chains), default=0)
    inverting = sum(chain.invert for chain in chains)
    for problem in problems:
        print(f"scan trace {options.top}: {problem}")
    print(f"scan trace {options.top}: {len(chains)} chains, {flops:,} flops, longest {longest}, {inverting} inverting, "
          f"{len(plain_flops)} plain flops, {'PASS' if not problems else 'FAIL'}")
    sys.exit(1 if problems else 0)


if __name__ == "__main__":
    main()
