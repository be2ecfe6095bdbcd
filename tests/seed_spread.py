"""Spread of a bench run's figures over seeds.

usage: seed_spread.py FOLDER TAG

Reads FOLDER/TAG_SEED.log, as `make sim-seeds` writes them, and prints for
each FIGURE its lowest value with the seed, median and highest value, and
for each rate (a figure ending in _per_cycle) how many seeds read below 1.0.
Then the failing seeds with the first error of each. A log without a BENCH
verdict line, or with a FIGURE line that does not parse, makes the script
exit with 1.
"""
import glob
import os
import re
import sys


def main(arguments):
    if len(arguments) != 2:
        raise SystemExit(__doc__)
    folder, tag = arguments
    pattern = re.compile(re.escape(tag) + r"_(\d+)\.log$")
    logs = {}
    for path in glob.glob(os.path.join(folder, f"{tag}_*.log")):
        match = pattern.search(os.path.basename(path))
        if match:
            logs[int(match.group(1))] = path
    if not logs:
        raise SystemExit(f"no logs {folder}/{tag}_SEED.log")

    figures = {}
    failing = {}
    broken = []
    for seed, path in sorted(logs.items()):
        verdict = None
        first_error = None
        with open(path, errors="replace") as channel:
            for line in channel:
                if line.startswith("FIGURE "):
                    fields = line.split()
                    try:
                        figures.setdefault(fields[1], {})[seed] = float(fields[2])
                    except (IndexError, ValueError):
                        broken.append(f"{path}: unparsed '{line.strip()}'")
                elif line.startswith("ERROR") and first_error is None:
                    first_error = line.strip()
                elif line.startswith("BENCH "):
                    verdict = line.split()[1]
        if verdict is None:
            broken.append(f"{path}: no BENCH verdict")
        elif verdict != "PASS":
            failing[seed] = first_error or verdict

    print(f"{tag}: {len(logs)} seeds, {len(failing)} failing")
    for name in sorted(figures):
        values = figures[name]
        ordered = sorted(values.values())
        lowest = min(values, key=values.get)
        line = (f"  {name:40s} lowest {ordered[0]:9.3f} (seed {lowest}), median {ordered[len(ordered) // 2]:9.3f},"
                f" highest {ordered[-1]:9.3f}")
        if name.endswith("_per_cycle"):
            line += f", below 1.0: {sum(1 for value in ordered if value < 1.0)}"
        print(line)
    for seed, text in sorted(failing.items()):
        print(f"  seed {seed}: {text}")
    for text in broken:
        print(f"  {text}")
    if broken:
        sys.exit(1)


if __name__ == "__main__":
    main(sys.argv[1:])
