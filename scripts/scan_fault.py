#!/usr/bin/env python3
import argparse
import re
import sys

from scan_chains import Netlist, parse, trace


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--chains", type=int, required=True)
    parser.add_argument("--swap", type=int, nargs=2, required=True, metavar="CHAIN")
    parser.add_argument("--out", required=True)
    options = parser.parse_args()

    netlist = Netlist(parse(options.netlist)[options.top], {})
    chains, _ = trace(netlist, options.chains, [])
    # the middle flop of each chain, in chain order
    picked = []
    for index in options.swap:
        chain = chains[index]
        if chain.problem:
            sys.exit(f"scan fault: chain {index} is already broken: {chain.problem}")
        order = []
        net = f"scan_in[{index}]"
        invert = False
        while True:
            kind, target, invert = netlist.follow(net, invert)[0]
            if kind != "flop":
                break
            order.append(target)
            net = netlist.net(target, "QN")
        picked.append(order[len(order) // 2])

    # swap the written SI connections of the two statements
    with open(options.netlist) as source:
        text = source.read()
    spans = []
    for flop in picked:
        head = re.search(r"\s" + re.escape(flop.raw_name) + r"\s+\(", text)
        start = head.start() if head else -1
        end = text.find(";", start)
        found = list(re.finditer(r"\.SI\([^()]*\)", text[start:end])) if head else []
        if len(found) != 1:
            sys.exit(f"scan fault: no single SI connection found on {flop.name}")
        spans.append((start + found[0].start(), start + found[0].end()))
    (first_start, first_end), (second_start, second_end) = sorted(spans)
    text = (text[:first_start] + text[second_start:second_end] + text[first_end:second_start]
            + text[first_start:first_end] + text[second_end:])
    with open(options.out, "w") as output:
        output.write(text)
    first, second = picked
    print(f"scan fault: scan inputs of {first.name} (chain {options.swap[0]}) and {second.name} "
          f"(chain {options.swap[1]}) swapped in {options.out}")


if __name__ == "__main__":
    main()
