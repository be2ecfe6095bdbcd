"""Choose DRC draws that check the windows not yet checked.

usage: drc_seeds.py PROBES LIST...

PROBES holds one probed draw a line, "SEED COUNT column,row ...", as
flow/drc_probe.sh writes them, after comment lines that start with #; lines with a COUNT of 0 (runs stopped early)
are left out. Each LIST holds the windows that complete draws have checked
(flow/drc_windows.py --write). The script prints, greedily, the probed seeds
whose draws add the most unchecked windows, each with the windows it adds,
then the unchecked windows that no probed seed picks.
"""
import math
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from drc_windows import read_list, WINDOW_UM  # noqa: E402


def main(arguments):
    if len(arguments) < 2:
        raise SystemExit(__doc__)
    probes = {}
    with open(arguments[0]) as channel:
        for number, line in enumerate(channel, 1):
            fields = line.split()
            if not fields or fields[0].startswith("#"):
                continue
            if len(fields) < 2 or not fields[0].lstrip("-").isdigit() or not fields[1].isdigit():
                raise SystemExit(f"{arguments[0]}:{number}: unparsed line '{line.strip()}'")
            if int(fields[1]) == 0:
                continue
            probes[int(fields[0])] = {tuple(int(v) for v in w.split(",")) for w in fields[2:]}
    checked, die = set(), None
    for path in arguments[1:]:
        windows, die = read_list(path)
        checked |= windows
    columns, rows = math.ceil(die[0] / WINDOW_UM), math.ceil(die[1] / WINDOW_UM)
    left = {(c, r) for c in range(columns) for r in range(rows)} - checked
    print(f"{len(probes)} probed seeds; {len(checked)} of {columns * rows} windows checked, {len(left)} not")
    remaining = set(left)
    while True:
        seed = max(probes, key=lambda s: (len(probes[s] & remaining), -s), default=None)
        if seed is None or not probes[seed] & remaining:
            break
        gain = sorted(probes[seed] & remaining)
        remaining -= probes[seed]
        print(f"--seed {seed}: {len(gain)} ", " ".join(f"{c},{r}" for c, r in gain))
    print(f"picked by no probed seed: {len(remaining)} ", " ".join(f"{c},{r}" for c, r in sorted(remaining)))
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
