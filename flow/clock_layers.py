"""Clock trunk wiring below the grade's layers, from a routed DEF."""
import re
import sys

def_file, trunk_file = sys.argv[1], sys.argv[2]
low_layers = {"M1", "M2", "M3", "M4", "M5"}
# Pin access: each pin of a trunk net may take this much wire below M6 to
# reach the cell, because the buffers' pins are on M1.
access_per_pin_um = 1.5

trunks = {line.strip() for line in open(trunk_file) if line.strip()}
units = 1000.0
low_length = {}
pins = {}
net = None
in_nets = False
statement = ""
for line in open(def_file):
    if line.startswith("UNITS DISTANCE MICRONS"):
        units = float(line.split()[3])
    if line.startswith("NETS "):
        in_nets = True
        continue
    if line.startswith("END NETS"):
        break
    if not in_nets:
        continue
    statement += " " + line.strip()
    if not statement.rstrip().endswith(";"):
        continue
    text, statement = statement, ""
    match = re.match(r"\s*-\s+(\S+)", text)
    if not match or match.group(1) not in trunks:
        continue
    name = match.group(1)
    pins[name] = len(re.findall(r"\(\s*\S+\s+\S+\s*\)", text.split("+")[0]))
    length = 0.0
    # each routed piece: LAYER ( x y ) ( x y ) ...
    for piece in re.split(r"\+\s*ROUTED|\bNEW\b", text)[1:]:
        words = piece.split()
        if not words or words[0] not in low_layers:
            continue
        points = re.findall(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)", piece)
        last = None
        for x, y in points:
            current = (last[0] if x == "*" else float(x), last[1] if y == "*" else float(y)) if last else (float(x), float(y))
            if last:
                length += abs(current[0] - last[0]) + abs(current[1] - last[1])
            last = current
    low_length[name] = length / units

missing = trunks - set(low_length)
over = {name: length for name, length in low_length.items() if length > access_per_pin_um * pins[name]}
for name, length in sorted(over.items(), key=lambda item: -item[1])[:20]:
    print("  %s: %.1f um below M6 for %d pins" % (name, length, pins[name]))
if missing:
    print("FAIL  %d trunk nets not found in the DEF" % len(missing))
    sys.exit(1)
if over:
    print("FAIL  clock trunks below M6 beyond pin access: %d of %d nets" % (len(over), len(trunks)))
    sys.exit(1)
print("pass  clock trunks below M6 only for pin access: %d nets" % len(trunks))
