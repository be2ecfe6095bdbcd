"""Run the flow's ASAP7 KLayout DRC deck on chosen 10 um windows of a GDS.

usage: drc_window_deck.py GDS LIST JUDGED OUT [--plant]

This stands in for sign-off's DRC on the windows that its draws do not reach
(signoff/pending). LIST holds the windows ("column,row", as written by
flow/drc_windows.py), on the same grid: the die is split into
ceil(width / 10 um) columns and ceil(height / 10 um) rows of equal size.

For each window the script writes every shape that touches the window grown
by 1 um, whole and flattened, and the tap cells within 31 um of it (the
latch-up rule's 30 um, with 1 um to spare), into OUT/windowC_R.gds, and
runs the deck on it unchanged. A marker counts when its box touches the
window. The SRAM has no layout in the GDS: its LEF pins are drawn as metal.

JUDGED is the violations.txt of a passing sign-off DRC draw on the same GDS
(its report.json, one folder up, must give drc "pass"):
the rules named there are the ones that sign-off finds in stock blocks too
and does not judge, and so they are listed here but do not fail. A marker of
any other rule fails, except one on the layer of the SRAM's pins that lies in
the box holding all of one SRAM's pins on that layer (grown by 1 nm): the
SRAM has no layout, and such markers are its abstract's own.

--plant adds a 10 nm wide M2 bar in the middle of the first window before the
deck runs, so that the check is seen to fail.

Exit 1 on any judged marker, on a deck run without a report, a report
without rules, a window outside the die, or a list of another die.
"""
import collections
import json
import math
import os
import subprocess
import sys

import klayout.db as db
import klayout.rdb as rdb

WINDOW_UM = 10.0
GROW_UM = 1.0
LATCH_UM = 31.0
TAP = "TAPCELL"
DECK = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "drc", "asap7.lydrc")
METAL = {"M1": (19, 0), "M2": (20, 0), "M3": (30, 0), "M4": (40, 0), "M5": (50, 0),
         "M6": (60, 0), "M7": (70, 0), "M8": (80, 0), "M9": (90, 0)}
SRAM = "fakeram7_256x34"

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from drc_windows import read_list  # noqa: E402


def rule_of(category):
    """The rule's name: a blank name is given at the start of its text."""
    name = category.name().strip()
    if not name:
        name = category.description.split(" :")[0].strip()
    name = name.split(" :")[0].strip()
    half = len(name) // 2
    if half and name == name[:half] * 2:
        name = name[:half]
    return name


def judged_rules(path):
    """Rules of a passing draw's markers list: its report.json must say drc passed."""
    report = os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(path))), "report.json")
    try:
        with open(report) as channel:
            status = json.load(channel)["checks"]["drc"]["status"]
    except (OSError, KeyError, ValueError) as error:
        raise SystemExit(f"{path}: no drc verdict beside it in {report} ({error})")
    if status != "pass":
        raise SystemExit(f"{path}: the draw's drc check did not pass ({status}), so its rules can't be taken as not judged")
    unjudged = set()
    with open(path) as channel:
        for number, line in enumerate(channel, 1):
            fields = line.split()
            if len(fields) < 5:
                raise SystemExit(f"{path}:{number}: unparsed line '{line.strip()}'")
            unjudged.add(" ".join(fields[:-4]))
    return unjudged


def markers(report_path):
    database = rdb.ReportDatabase("")
    database.load(report_path)
    rules = set()
    found = []
    for category in database.each_category():
        rules.add(rule_of(category))
    for item in database.each_item():
        rule = rule_of(database.category_by_id(item.category_id()))
        for value in item.each_value():
            for kind in ("box", "polygon", "edge_pair", "edge", "path"):
                if getattr(value, "is_" + kind)():
                    found.append((rule, getattr(value, kind)().bbox()))
                    break
            else:
                raise SystemExit(f"{report_path}: a marker of {rule} has no shape: {value}")
    return rules, found


def sram_abstract():
    """The SRAM's pin shapes from its LEF, by (layer, datatype), in the cell's coordinates."""
    platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
    technology = db.Technology()
    technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
    options = technology.load_layout_options
    options.lefdef_config.produce_lef_pins = True
    abstract = db.Layout()
    abstract.read(os.path.join(platform, "lef", "asap7_tech_1x_201209.lef"), options)
    abstract.read(os.path.join(platform, "lef", SRAM + ".lef"), options)
    cell = abstract.cell(SRAM)
    pins = collections.defaultdict(list)
    for index in abstract.layer_indexes():
        info = abstract.get_info(index)
        if not info.name.endswith(".PIN"):
            continue
        iterator = cell.begin_shapes_rec(index)
        while not iterator.at_end():
            pins[info.layer, info.datatype].append(iterator.shape().dbbox().transformed(iterator.dtrans()))
            iterator.next()
    if not pins:
        raise SystemExit(f"{SRAM}: no pin shapes read from its LEF")
    return pins


def main(arguments):
    plant = "--plant" in arguments
    arguments = [a for a in arguments if a != "--plant"]
    if len(arguments) != 4:
        raise SystemExit(__doc__)
    gds, listed, judged_path, out = arguments
    windows, die_size = read_list(listed)
    unjudged = judged_rules(judged_path)
    if not windows:
        raise SystemExit(f"{listed}: no windows")
    out = os.path.abspath(out)
    os.makedirs(out, exist_ok=True)

    layout = db.Layout()
    layout.read(gds)
    top = layout.top_cell()
    die = top.dbbox()
    if abs(die.width() - die_size[0]) > 0.001 or abs(die.height() - die_size[1]) > 0.001:
        raise SystemExit(f"{listed}: die {die_size} but {gds} is {die.width():.3f} x {die.height():.3f}")
    columns, rows = math.ceil(die.width() / WINDOW_UM), math.ceil(die.height() / WINDOW_UM)
    step_x, step_y = die.width() / columns, die.height() / rows
    outside = [w for w in windows if not (0 <= w[0] < columns and 0 <= w[1] < rows)]
    if outside:
        raise SystemExit(f"{listed}: windows outside the die: {outside}")

    def box_of(window):
        column, row = window
        return db.DBox(die.left + column * step_x, die.bottom + row * step_y,
                       die.left + (column + 1) * step_x, die.bottom + (row + 1) * step_y)

    # pins of the SRAM abstract (its LEF), by layer, in top-level coordinates
    sram_pins = collections.defaultdict(list)
    sram_held = collections.defaultdict(list)
    for instance in top.each_inst():
        if instance.cell.name == SRAM:
            for (layer, _), boxes in sram_abstract().items():
                name = next((n for n, l in METAL.items() if l[0] == layer), None)
                if name is None:
                    raise SystemExit(f"{SRAM}: a pin on layer {layer}, which is not a metal layer")
                sram_pins[name] += [box.transformed(instance.dcplx_trans) for box in boxes]
                held = db.DBox()
                for box in boxes:
                    held += box.transformed(instance.dcplx_trans)
                sram_held[name].append(held.enlarged(0.001, 0.001))
    if not sram_pins:
        raise SystemExit(f"{gds}: no {SRAM} placed")

    taps = [instance for instance in top.each_inst() if instance.cell.name.startswith(TAP)]
    if not taps:
        raise SystemExit(f"{gds}: no {TAP}* cells")

    status = 0
    totals = collections.Counter()
    for number, window in enumerate(sorted(windows)):
        box = box_of(window)
        zone = box.enlarged(GROW_UM, GROW_UM)
        reach = box.enlarged(LATCH_UM, LATCH_UM)
        part = db.Layout()
        part.dbu = layout.dbu
        cell = part.create_cell(top.name)
        izone = zone.to_itype(layout.dbu)
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            region = db.Region(top.begin_shapes_rec_touching(index, izone))
            for tap in taps:
                if tap.dbbox().touches(reach) and not tap.dbbox().touches(zone):
                    region.insert(db.Region(tap.cell.begin_shapes_rec(index)).transformed(tap.cplx_trans))
            if not region.is_empty():
                cell.shapes(part.layer(info.layer, info.datatype)).insert(region)
        for name, pins in sram_pins.items():
            layer = part.layer(*METAL[name])
            for pin in pins:
                if pin.touches(zone):
                    cell.shapes(layer).insert(pin.to_itype(part.dbu))
        if plant and number == 0:
            centre = box.center()
            bar = db.DBox(centre.x - 0.005, centre.y - 0.5, centre.x + 0.005, centre.y + 0.5)
            cell.shapes(part.layer(*METAL["M2"])).insert(bar.to_itype(part.dbu))
        path = os.path.join(out, f"window{window[0]}_{window[1]}.gds")
        report = path[:-4] + ".lyrdb"
        log = path[:-4] + ".log"
        if os.path.exists(report):
            os.remove(report)
        part.write(path)
        command = ["klayout", "-b", "-r", DECK, "-rd", f"in_gds={path}", "-rd", f"report_file={report}"]
        with open(log, "w") as channel:
            result = subprocess.run(command, stdout=channel, stderr=subprocess.STDOUT)
        if result.returncode != 0 or not os.path.exists(report):
            print(f"window {window[0]},{window[1]}: the deck ended with {result.returncode} and no report ({log})")
            status = 1
            continue
        rules, found = markers(report)
        if len(rules) < 100:
            print(f"window {window[0]},{window[1]}: the report names only {len(rules)} rules ({report})")
            status = 1
            continue
        inside = collections.Counter()
        judged = collections.Counter()
        abstract = collections.Counter()
        for rule, marker in found:
            if not marker.touches(box):
                continue
            layer = rule.split(".")[0]
            if rule in unjudged:
                inside[rule] += 1
            elif any(marker.inside(held) for held in sram_held.get(layer, ())):
                abstract[rule] += 1
            else:
                judged[rule] += 1
        totals.update(judged)
        print(f"window {window[0]},{window[1]}: zone {zone.left:.2f} {zone.bottom:.2f} {zone.right:.2f} {zone.top:.2f} um, "
              f"{len(rules)} rules run, {len(found)} markers in the zone, "
              f"{sum(judged.values())} judged in the windows")
        for title, counter in (("judged", judged), ("not judged by sign-off", inside), ("the SRAM abstract's own", abstract)):
            if counter:
                print(f"  {title}: " + ", ".join(f"{rule} {count}" for rule, count in sorted(counter.items())))
        if judged:
            status = 1
    print(f"{len(windows)} windows: "
          f"{sum(totals.values())} judged markers" + (" (" + ", ".join(f"{r} {c}" for r, c in sorted(totals.items())) + ")" if totals else ""))
    return status


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
