"""Draw where a change put its cells, as an SVG of the die.

usage: eco_picture.py FINAL.def CELLS_DIR OUT.svg

Draws the die, the SRAM macros of FINAL.def (their size from the kit's
LEF under $FLOW_HOME), and the cells of CELLS_DIR/added.txt
and removed.txt (written by eco_cells.py), each kind in its own colour,
enlarged so that single cells show at the size of a small picture.
"""
import os
import re
import sys

MACRO = re.compile(r"^\s*-\s+(\S+)\s+(fakeram\S*)\s+.*?\+\s+(?:PLACED|FIXED)\s+\(\s*(\d+)\s+(\d+)\s*\)\s*(\S+)")
COLOURS = {
    "registers": "#e03030",
    "logic": "#2060e0",
    "buffers": "#20a040",
    "removed": "#c0c0c0",
}


def kind(cell):
    if cell.startswith(("SDF", "DFF")):
        return "registers"
    if cell.startswith(("BUF", "INV", "HB")):
        return "buffers"
    return "logic"


def main():
    if len(sys.argv) != 4:
        raise SystemExit(__doc__)
    definition, cells, out = sys.argv[1:]
    units = 1000
    die = None
    macros = []
    with open(definition) as channel:
        for line in channel:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                die = (numbers[2] / units, numbers[3] / units)
            else:
                match = MACRO.match(line)
                if match:
                    macros.append((int(match.group(3)) / units, int(match.group(4)) / units, match.group(5)))
            if line.startswith("END COMPONENTS"):
                break
    if die is None:
        raise SystemExit(f"{definition}: no DIEAREA")
    lef = os.path.join(os.environ["FLOW_HOME"], "platforms/asap7/lef/fakeram7_256x34.lef")
    with open(lef) as channel:
        size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", channel.read())
    if size is None:
        raise SystemExit(f"{lef}: no SIZE")
    macro_size = (float(size.group(1)), float(size.group(2)))
    scale = 3.0
    width, height = die[0] * scale, die[1] * scale
    shapes = [f'<rect x="0" y="0" width="{width:.1f}" height="{height:.1f}" fill="#202020"/>']
    for x, y, orient in macros:
        w, h = macro_size
        shapes.append(f'<rect x="{x * scale:.1f}" y="{height - (y + h) * scale:.1f}" width="{w * scale:.1f}" '
                      f'height="{h * scale:.1f}" fill="#505050"/>')
    counts = {key: 0 for key in COLOURS}
    for name, colour_of in (("removed.txt", lambda cell: "removed"), ("added.txt", kind)):
        with open(f"{cells}/{name}") as channel:
            for line in channel:
                fields = line.split()
                if len(fields) != 4:
                    continue
                cell = fields[1]
                if name == "added.txt" and cell.startswith(("FILLER", "DECAP")):
                    continue
                key = colour_of(cell)
                counts[key] += 1
                x, y = float(fields[2]) * scale, height - float(fields[3]) * scale
                radius = 1.2 if key == "removed" else 2.2
                shapes.append(f'<circle cx="{x:.1f}" cy="{y:.1f}" r="{radius}" fill="{COLOURS[key]}"/>')
    legend_y = 14
    for key, colour in COLOURS.items():
        shapes.append(f'<circle cx="{width - 150:.1f}" cy="{legend_y - 4}" r="4" fill="{colour}"/>')
        shapes.append(f'<text x="{width - 140:.1f}" y="{legend_y}" font-size="12" fill="white" '
                      f'font-family="DejaVu Sans">{key} {counts[key]}</text>')
        legend_y += 16
    with open(out, "w") as channel:
        channel.write(f'<svg xmlns="http://www.w3.org/2000/svg" width="{width:.0f}" height="{height:.0f}">\n')
        channel.write("\n".join(shapes))
        channel.write("\n</svg>\n")
    print(f"picture: {sum(counts.values())} cells drawn, " + ", ".join(f"{counts[k]} {k}" for k in counts))
    return 0


if __name__ == "__main__":
    sys.exit(main())
