"""List the cells that a change added to and removed from a routed layout.

usage: eco_cells.py START.def FINAL.def OUT_DIR

Reads the COMPONENTS of both DEF files and writes added.txt and removed.txt
(name, cell, x and y in um) to OUT_DIR, then prints counts by kind: fill and
decap, registers, buffers and inverters, and other logic.
"""
import re
import sys
from collections import Counter
from pathlib import Path

COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s+.*?\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")


def components(path):
    cells = {}
    units = 1000
    inside = False
    with open(path) as channel:
        for line in channel:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside:
                match = COMPONENT.match(line)
                if match:
                    name, cell, x, y = match.groups()
                    cells[name] = (cell, int(x) / units, int(y) / units)
    if not cells:
        raise SystemExit(f"{path}: no placed components")
    return cells


def kind(cell):
    if cell.startswith(("FILLER", "DECAP", "TAPCELL")):
        return "fill and decap"
    if cell.startswith(("SDF", "DFF")):
        return "registers"
    if cell.startswith(("BUF", "INV", "HB")):
        return "buffers and inverters"
    return "other logic"


def write(path, names, cells):
    with open(path, "w") as channel:
        for name in sorted(names):
            cell, x, y = cells[name]
            channel.write(f"{name} {cell} {x:.3f} {y:.3f}\n")


def main():
    if len(sys.argv) != 4:
        raise SystemExit(__doc__)
    start = components(sys.argv[1])
    final = components(sys.argv[2])
    out = Path(sys.argv[3])
    out.mkdir(parents=True, exist_ok=True)
    added = set(final) - set(start)
    removed = set(start) - set(final)
    moved = [name for name in set(start) & set(final) if start[name] != final[name]]
    write(out / "added.txt", added, final)
    write(out / "removed.txt", removed, start)
    for label, names, cells in (("added", added, final), ("removed", removed, start)):
        counts = Counter(kind(cells[name][0]) for name in names)
        detail = ", ".join(f"{counts[key]} {key}" for key in sorted(counts))
        print(f"{label} {len(names)}: {detail}")
    print(f"changed in place or cell {len(moved)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
