#!/usr/bin/env python3
"""Copy of an RTL file with the reset of one register removed, for the reset check."""

import argparse
import re
import sys
from pathlib import Path

RESET_BRANCH = re.compile(r"^(\s*)if \((core_|fabric_)?reset\) begin\s*$")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("output")
    parser.add_argument("--file", default="rtl/rss_ahb.v")
    parser.add_argument("--register", default="hreadyout")
    options = parser.parse_args()

    # the register's assignments inside every reset branch
    assignment = re.compile(rf"^\s*{re.escape(options.register)}\s*<=")
    lines = Path(options.file).read_text().splitlines(keepends=True)
    kept = []
    removed = []
    branch_indent = None
    for number, line in enumerate(lines, 1):
        if branch_indent is None:
            branch = RESET_BRANCH.match(line)
            if branch:
                branch_indent = branch.group(1)
        elif re.match(rf"^{branch_indent}end\b", line):
            branch_indent = None
        elif assignment.match(line):
            removed.append(f"{options.file}:{number}: {line.strip()}")
            continue
        kept.append(line)

    if not removed:
        sys.exit(f"reset break: no reset of {options.register} in {options.file}")
    Path(options.output).parent.mkdir(parents=True, exist_ok=True)
    Path(options.output).write_text("".join(kept))
    for entry in removed:
        print(f"reset break: removed {entry}")


if __name__ == "__main__":
    main()
