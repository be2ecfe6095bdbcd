#!/usr/bin/env python3
"""Copy of an RTL file whose index can pass the end of its vector, for the index checks."""

import argparse
import sys
from pathlib import Path

# each break: file, original line, broken line
BREAKS = {
    "write": ("rtl/rss_bank.v",
              "wire [3:0] write_index = {buffer_row, buffer_queue};",
              "wire [3:0] write_index = {buffer_queue, buffer_row};"),
    "neighbor": ("rtl/rss_bank.v",
                 "neighbor_row <= neighbor_difference;",
                 "neighbor_row <= neighbor_low;"),
    "head": ("rtl/rss_local.v",
             "wire head_bad = ({1'b0, head_dest} >= RACKS[6:0]) || (head_dest == slot_rack);",
             "wire head_bad = head_dest == slot_rack;"),
}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder")
    parser.add_argument("--break", dest="kind", choices=sorted(BREAKS), default="neighbor")
    options = parser.parse_args()

    source, before, after = BREAKS[options.kind]
    lines = Path(source).read_text().splitlines(keepends=True)
    hits = [number for number, line in enumerate(lines) if line.strip() == before]
    if len(hits) != 1:
        sys.exit(f"index break: {len(hits)} lines of {source} read '{before}'")
    lines[hits[0]] = lines[hits[0]].replace(before, after)
    output = Path(options.folder) / Path(source).name
    output.parent.mkdir(parents=True, exist_ok=True)
    output.write_text("".join(lines))
    print(f"index break: {source}:{hits[0] + 1}: {after}")


if __name__ == "__main__":
    main()
