#!/usr/bin/env python3
"""Copy of a routed netlist with one scan chain broken, for the scan shift check."""

import argparse
import re
import sys
from pathlib import Path


def chain_flops(chain_file, chain):
    flops = []
    for line in Path(chain_file).read_text().splitlines():
        fields = line.split()
        if len(fields) == 3 and fields[0] == str(chain):
            flops.append(fields[2])
    if not flops:
        sys.exit(f"scan break: chain {chain} not in {chain_file}")
    return flops


def scan_input(text, name):
    start = text.find(f" \\{name} ")
    if start < 0:
        start = text.find(f" {name} ")
    if start < 0:
        sys.exit(f"scan break: instance {name} not in the netlist")
    end = text.index(";", start)
    connection = re.compile(r"\.SI\(\s*([^)]*?)\s*\)").search(text, start, end)
    if connection is None:
        sys.exit(f"scan break: instance {name} has no SI connection")
    return connection


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("chains")
    parser.add_argument("output")
    parser.add_argument("--chain", type=int, default=3)
    parser.add_argument("--swap", type=int, nargs=2, default=[1000, 1100], metavar="POSITION")
    parser.add_argument("--tie", type=int, metavar="POSITION")
    options = parser.parse_args()

    text = Path(options.netlist).read_text()
    flops = chain_flops(options.chains, options.chain)

    if options.tie is not None:
        name = flops[options.tie]
        connection = scan_input(text, name)
        text = text[:connection.start(1)] + "1'b0" + text[connection.end(1):]
        print(f"scan break: chain {options.chain} position {options.tie} ({name}) SI tied low, was {connection.group(1)}")
    else:
        # the flops between the two positions leave the chain as a loop
        first, second = sorted(options.swap)
        names = [flops[first], flops[second]]
        connections = [scan_input(text, name) for name in names]
        nets = [connection.group(1) for connection in connections]
        # the later edit first, so that the earlier offsets still hold
        for connection, net in sorted(zip(connections, reversed(nets)), key=lambda pair: -pair[0].start(1)):
            text = text[:connection.start(1)] + net + text[connection.end(1):]
        print(f"scan break: chain {options.chain} SI of positions {first} and {second} swapped ({nets[0]}, {nets[1]})")

    Path(options.output).parent.mkdir(parents=True, exist_ok=True)
    Path(options.output).write_text(text)


if __name__ == "__main__":
    main()
