#!/usr/bin/env python3
"""Copy of a routed netlist with one scan chain or clock gate broken, for the scan shift check."""

import argparse
import re
import sys
from pathlib import Path

CELL = re.compile(r"^\s*([A-Za-z]\w*)\s+(\\\S+ |\S+)\s*\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\(\s*([^)]*?)\s*\)")


def chain_flops(chain_file, chain):
    flops = []
    for line in Path(chain_file).read_text().splitlines():
        fields = line.split()
        if len(fields) == 3 and fields[0] == str(chain):
            flops.append(fields[2])
    if not flops:
        sys.exit(f"scan break: chain {chain} not in {chain_file}")
    return flops


def instance(text, name):
    name = name.lstrip("\\")
    start = text.find(f" \\{name} ")
    if start < 0:
        start = text.find(f" {name} ")
    if start < 0:
        sys.exit(f"scan break: instance {name} not in the netlist")
    cell = text[text.rfind("\n", 0, start) + 1:start].split()[0]
    return start, cell


def pin_connection(text, name, pin):
    start = instance(text, name)[0]
    end = text.index(";", start)
    connection = re.compile(rf"\.{pin}\(\s*([^)]*?)\s*\)").search(text, start, end)
    if connection is None:
        sys.exit(f"scan break: instance {name} has no {pin} connection")
    return connection


def gated_chains(text, name, chain_file):
    # flops on the gate's clock, through clock buffers, inverters and nested gates
    loads = {}
    for cell, instance_name, pins in CELL.findall(text):
        connections = dict(PIN.findall(pins))
        for pin, net in connections.items():
            loads.setdefault(net.strip(), []).append((cell, instance_name.strip().lstrip("\\"), pin, connections))
    nets = [pin_connection(text, name, "GCLK").group(1)]
    flops = set()
    while nets:
        for cell, load, pin, connections in loads.get(nets.pop(), []):
            if cell.startswith("SDF") and pin == "CLK":
                flops.add(load)
            elif cell.startswith(("BUF", "INV", "HB")) and pin == "A":
                nets.append(connections["Y"].strip())
            elif cell.startswith("ICG") and pin == "CLK":
                nets.append(connections["GCLK"].strip())
    chains = set()
    for line in Path(chain_file).read_text().splitlines():
        fields = line.split()
        if len(fields) == 3 and fields[2] in flops:
            chains.add(int(fields[0]))
    if not flops:
        sys.exit(f"scan break: no flop on the clock of {name}")
    return len(flops), sorted(chains)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("chains")
    parser.add_argument("output")
    parser.add_argument("--chain", type=int, default=3)
    parser.add_argument("--swap", type=int, nargs=2, default=[1000, 1100], metavar="POSITION")
    parser.add_argument("--tie", type=int, metavar="POSITION")
    parser.add_argument("--lose-test-enable", metavar="INSTANCE")
    parser.add_argument("--expect", metavar="FILE")
    options = parser.parse_args()

    text = Path(options.netlist).read_text()

    if options.lose_test_enable is not None:
        name = options.lose_test_enable
        cell = instance(text, name)[1]
        if not cell.startswith("ICG"):
            sys.exit(f"scan break: {name} is a {cell}, not a clock gate")
        flops, chains = gated_chains(text, name, options.chains)
        connection = pin_connection(text, name, "SE")
        text = text[:connection.start(1)] + "1'b0" + text[connection.end(1):]
        print(f"scan break: clock gate {name} SE tied low, was {connection.group(1)}, "
              f"{flops} flops on chains {', '.join(map(str, chains))}")
    elif options.tie is not None:
        flops = chain_flops(options.chains, options.chain)
        name = flops[options.tie]
        connection = pin_connection(text, name, "SI")
        text = text[:connection.start(1)] + "1'b0" + text[connection.end(1):]
        chains = [options.chain]
        print(f"scan break: chain {options.chain} position {options.tie} ({name}) SI tied low, was {connection.group(1)}")
    else:
        # the flops between the two positions leave the chain as a loop
        flops = chain_flops(options.chains, options.chain)
        first, second = sorted(options.swap)
        names = [flops[first], flops[second]]
        connections = [pin_connection(text, name, "SI") for name in names]
        nets = [connection.group(1) for connection in connections]
        # the later edit first, so that the earlier offsets still hold
        for connection, net in sorted(zip(connections, reversed(nets)), key=lambda pair: -pair[0].start(1)):
            text = text[:connection.start(1)] + net + text[connection.end(1):]
        chains = [options.chain]
        print(f"scan break: chain {options.chain} SI of positions {first} and {second} swapped ({nets[0]}, {nets[1]})")

    Path(options.output).parent.mkdir(parents=True, exist_ok=True)
    Path(options.output).write_text(text)
    if options.expect:
        Path(options.expect).write_text("".join(f"{chain}\n" for chain in chains))


if __name__ == "__main__":
    main()
