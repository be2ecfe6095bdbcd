"""Sum the transmit-port counts that tests/rss64_port_usage.sv writes.

usage: port_usage.py FILE FIRST LAST

Counts are summed over slots FIRST to LAST (the slot that began at the N-th
slot_start of the run is slot N) and given per uplink and slot.
"""
import sys

SENDS = ["offer", "accept", "credit", "relay", "direct", "indirect",
         "unlinked", "offer wait", "credit wait", "empty", "accept wait", "port full"]
READS = ["read", "boundary", "no room", "write", "other shift", "no work"]
WORDS = ["descriptor", "offer", "accept", "credit"]


def main(arguments):
    if len(arguments) != 3:
        raise SystemExit(__doc__)
    path, first, last = arguments[0], int(arguments[1]), int(arguments[2])
    totals = {u: {"send": [0] * len(SENDS), "read": [0] * len(READS),
                  "rx_taken": [0] * 4, "rx_held": [0] * 4} for u in range(8)}
    seen = {}
    occupancy = []
    with open(path) as channel:
        for number, line in enumerate(channel, 1):
            fields = line.split()
            if len(fields) < 3 or fields[0] != "slot" or not fields[1].isdigit():
                raise SystemExit(f"{path}:{number}: unparsed line '{line.strip()}'")
            slot = int(fields[1])
            if fields[2] == "occupancy":
                occupancy.append((slot, int(fields[4]), int(fields[6])))
                continue
            if fields[2] != "uplink" or len(fields) < 4 or not fields[3].isdigit():
                raise SystemExit(f"{path}:{number}: unparsed line '{line.strip()}'")
            if not first <= slot <= last:
                continue
            uplink = int(fields[3])
            index = 4
            for group, size in (("send", len(SENDS)), ("read", len(READS)), ("rx_taken", 4), ("rx_held", 4)):
                if fields[index] != group:
                    raise SystemExit(f"{path}:{number}: expected '{group}'")
                values = [int(value) for value in fields[index + 1:index + 1 + size]]
                totals[uplink][group] = [a + b for a, b in zip(totals[uplink][group], values)]
                index += size + 1
            seen.setdefault(slot, set()).add(uplink)
    missing = [slot for slot in range(first, last + 1) if seen.get(slot) != set(range(8))]
    if missing:
        raise SystemExit(f"{path}: slots {missing} lack a line for some uplink")
    slots = set(seen)
    count = len(slots)

    def row(name, values):
        print(f"{name:14s}" + "".join(f"{value / count:8.2f}" for value in values)
              + f"{sum(values) / count / 8:8.2f}")

    print(f"cycles per uplink and slot, slots {first} to {last}")
    print(f"{'':14s}" + "".join(f"{'up' + str(u):>8s}" for u in range(8)) + f"{'mean':>8s}")
    for i, name in enumerate(SENDS):
        row(name, [totals[u]["send"][i] for u in range(8)])
    print("dequeue reads")
    for i, name in enumerate(READS):
        row(name, [totals[u]["read"][i] for u in range(8)])
    print("receive port, words taken and cycles held, by word")
    for i, name in enumerate(WORDS):
        row(name + " taken", [totals[u]["rx_taken"][i] for u in range(8)])
    for i, name in enumerate(WORDS):
        row(name + " held", [totals[u]["rx_held"][i] for u in range(8)])
    inside = [entry for entry in occupancy if first <= entry[0] <= last]
    if inside:
        local = sum(entry[1] for entry in inside) / len(inside)
        relay = sum(entry[2] for entry in inside) / len(inside)
        print(f"mean occupancy at slot start: local {local:.1f}, relay {relay:.1f}")


if __name__ == "__main__":
    main(sys.argv[1:])
