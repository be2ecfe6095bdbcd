"""Count the 10 um windows of the die that DRC runs have checked.

usage: drc_windows.py [--write LIST] SOURCE...

A SOURCE is the output folder of one `signoff run --only drc` draw, or a list
written by --write. A folder's drc/window*.gds files are the clipped windows
that the deck was run on. The die is split into ceil(width / 10 um) columns
and ceil(height / 10 um) rows of equal size, and a window is placed by the
centre of its clipped shapes on layer 7/0. A list holds one window a line as
"column,row", after comment lines that start with #.

The script prints, for each source, its windows and how many were new, then
the total and every window not yet checked, writes the windows of all
sources to LIST if asked, and exits 1 if a source has no window, a window
falls outside the die, or any window of the die is left.
"""
import glob
import math
import os
import sys

import klayout.db as db

WINDOW_UM = 10.0
LAYER = (7, 0)


def window_of(path):
    layout = db.Layout()
    layout.read(path)
    top = layout.top_cell()
    index = layout.find_layer(*LAYER)
    if index is None:
        raise RuntimeError(f"{path}: no layer {LAYER[0]}/{LAYER[1]}")
    box = top.dbbox_per_layer(index)
    if box.empty():
        raise RuntimeError(f"{path}: layer {LAYER[0]}/{LAYER[1]} is empty")
    die = top.dbbox()
    columns = math.ceil(die.width() / WINDOW_UM)
    rows = math.ceil(die.height() / WINDOW_UM)
    centre = box.center()
    column = int((centre.x - die.left) // (die.width() / columns))
    row = int((centre.y - die.bottom) // (die.height() / rows))
    return column, row, (die.width(), die.height())


def read_list(path):
    windows = set()
    die = None
    with open(path) as channel:
        for number, line in enumerate(channel, 1):
            line = line.strip()
            if line.startswith("# die "):
                width, height = line.split()[2:4]
                die = (float(width), float(height))
            if not line or line.startswith("#"):
                continue
            try:
                column, row = (int(value) for value in line.split(","))
            except ValueError:
                raise SystemExit(f"{path}:{number}: unparsed line '{line}'")
            windows.add((column, row))
    if die is None:
        raise SystemExit(f"{path}: no '# die WIDTH HEIGHT' line")
    return windows, die


def main(arguments):
    target = None
    if arguments[:1] == ["--write"]:
        if len(arguments) < 2:
            raise SystemExit(__doc__)
        target = arguments[1]
        arguments = arguments[2:]
    if not arguments:
        raise SystemExit(__doc__)
    checked = set()
    die = None
    status = 0
    for source in arguments:
        if source.endswith(".txt"):
            windows, die = read_list(source)
            label = f"{len(windows)} listed"
        else:
            files = sorted(glob.glob(os.path.join(source, "drc", "window*.gds")))
            windows = set()
            for path in files:
                column, row, die = window_of(path)
                windows.add((column, row))
            label = f"{len(files)} files"
        if not windows:
            print(f"{source}: no windows")
            status = 1
            continue
        new = windows - checked
        checked |= windows
        print(f"{source}: {label}, {len(windows)} windows, {len(new)} new, {len(checked)} so far")
    if die is None:
        return 1
    columns = math.ceil(die[0] / WINDOW_UM)
    rows = math.ceil(die[1] / WINDOW_UM)
    total = columns * rows
    outside = {w for w in checked if not (0 <= w[0] < columns and 0 <= w[1] < rows)}
    left = [(c, r) for r in range(rows) for c in range(columns) if (c, r) not in checked]
    print(f"die {die[0]:.3f} x {die[1]:.3f} um: {columns} x {rows} = {total} windows")
    print(f"checked {len(checked - outside)} of {total}")
    if outside:
        print(f"outside the die: {sorted(outside)}")
        status = 1
    if left:
        print("not checked: " + " ".join(f"{c},{r}" for c, r in left))
        status = 1
    if target:
        with open(target, "w") as channel:
            channel.write(f"# die {die[0]:.3f} {die[1]:.3f}\n")
            for column, row in sorted(checked):
                channel.write(f"{column},{row}\n")
    return status


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
