#!/usr/bin/env python3
"""Netlist copy and chain table for the scan shift testbench."""

import re
import sys
from pathlib import Path

PHYSICAL = re.compile(r"^\s*(FILLER|DECAP|TAPCELL)\w*\s+\S+\s*\(\s*\)\s*;\s*$")
HEADER = re.compile(r"^chain (\d+) (clk|hclk) scan_in\[(\d+)\] scan_out\[(\d+)\] (\d+)$")
FLOP = re.compile(r"^(\d+) (\d+) (\S+)$")
INSTANCE = re.compile(r"^\s*(SDF\w+)\s+\\?(\S+)\s+\(")
GATE = re.compile(r"^\s*ICG\w*\s+(\\\S+ |\S+)\s*\(")


def fail(message):
    print(f"scan bench: FAIL {message}")
    sys.exit(1)


def read_chains(path):
    chains = {}
    current = None
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        line = line.strip()
        if not line or line.startswith("#"):
            continue
        header = HEADER.match(line)
        if header:
            chain, clock, scan_in, scan_out, length = header.groups()
            chain = int(chain)
            if int(scan_in) != chain or int(scan_out) != chain or chain in chains:
                fail(f"{path}:{number}: bad chain header '{line}'")
            current = {"clock": clock, "length": int(length), "flops": []}
            chains[chain] = current
            continue
        flop = FLOP.match(line)
        if not flop or current is None:
            fail(f"{path}:{number}: unparsed line '{line}'")
        chain, position, name = flop.groups()
        if chains.get(int(chain)) is not current or int(position) != len(current["flops"]):
            fail(f"{path}:{number}: flop out of order '{line}'")
        current["flops"].append(name)
    if not chains:
        fail(f"{path}: no chains")
    for chain, entry in sorted(chains.items()):
        if len(entry["flops"]) != entry["length"]:
            fail(f"chain {chain} lists {len(entry['flops'])} flops against a length of {entry['length']}")
    return chains


def main():
    if len(sys.argv) != 4:
        print("usage: scan_bench.py NETLIST CHAINS OUT_DIR")
        sys.exit(2)
    netlist, chain_file, out_dir = (Path(argument) for argument in sys.argv[1:])
    for path in (netlist, chain_file):
        if not path.is_file():
            fail(f"{path} not found")
    chains = read_chains(chain_file)
    out_dir.mkdir(parents=True, exist_ok=True)

    # logic copy of the netlist, without fill, decap and tap cells
    scan_flops = set()
    gates = []
    scan_width = None
    dropped = 0
    with open(netlist) as source, open(out_dir / "netlist.v", "w") as copy:
        for line in source:
            if PHYSICAL.match(line):
                dropped += 1
                continue
            instance = INSTANCE.match(line)
            if instance:
                scan_flops.add(instance.group(2))
            gate = GATE.match(line)
            if gate:
                gates.append(gate.group(1))
            port = re.match(r"^\s*input\s+\[(\d+):0\]\s+scan_in\s*;", line)
            if port:
                scan_width = int(port.group(1)) + 1
            copy.write(line)
    if not scan_flops:
        fail(f"{netlist}: no scan flops")
    if scan_width != len(chains) or sorted(chains) != list(range(scan_width)):
        fail(f"{netlist} has {scan_width} scan inputs, the chain list has chains {sorted(chains)}")

    listed = [name for entry in chains.values() for name in entry["flops"]]
    missing = [name for name in listed if name not in scan_flops]
    if missing:
        fail(f"{len(missing)} listed flops are not scan flops of the netlist, first {missing[0]}")
    unlisted = len(scan_flops) - len(set(listed))
    if unlisted:
        fail(f"{unlisted} scan flops of the netlist are on no chain")

    # chain table for the testbench
    count = len(chains)
    lengths = ", ".join(str(chains[chain]["length"]) for chain in range(count))
    clocks = ", ".join("1'b1" if chains[chain]["clock"] == "hclk" else "1'b0" for chain in range(count))
    (out_dir / "scan_chains.svh").write_text(
        f"localparam int CHAINS = {count};\n"
        f"localparam int CHAIN_LENGTH [CHAINS] = '{{{lengths}}};\n"
        f"localparam bit CHAIN_ON_HCLK [CHAINS] = '{{{clocks}}};\n"
        f"localparam int GATES = {len(gates)};\n"
    )
    # The gate's latch is held to its test enable. Forcing the ENA pin would
    # force the whole net, which can also carry a scan path.
    (out_dir / "scan_gates.svh").write_text("".join(f"force dut.{gate}.open = dut.{gate}.SE;\n" for gate in gates))
    print(f"scan bench: {count} chains, {len(listed)} flops, {len(gates)} clock gates, "
          f"{dropped} fill, decap and tap cells left out")


if __name__ == "__main__":
    main()
