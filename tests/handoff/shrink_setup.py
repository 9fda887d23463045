#!/usr/bin/env python3
"""Deliberate test fault: copy a Liberty model with the first setup table made
smaller by a number of ps, so that the model comparison must find it
optimistic. Prints the pin and table changed.

Usage: shrink_setup.py IN_LIB OUT_LIB PS
"""

import re
import sys
from pathlib import Path


def main():
    if len(sys.argv) != 4:
        sys.exit(__doc__)
    source, target, step = Path(sys.argv[1]), Path(sys.argv[2]), float(sys.argv[3])
    lines = source.read_text().splitlines()
    pin = None
    in_setup = False
    for index, line in enumerate(lines):
        match = re.match(r"\s*pin \((.*)\) \{", line)
        if match:
            pin = match.group(1)
        if "timing_type : setup_rising;" in line:
            in_setup = True
        if in_setup and line.strip().startswith("values ("):
            numbers = re.findall(r"-?[0-9]+\.[0-9]+", line)
            if not numbers:
                sys.exit(f"shrink_setup: no numbers in {line.strip()}")
            changed = re.sub(r"-?[0-9]+\.[0-9]+", lambda m: f"{float(m.group(0)) - step:.2f}", line)
            lines[index] = changed
            table = lines[index - 3].strip()
            target.parent.mkdir(parents=True, exist_ok=True)
            target.write_text("\n".join(lines) + "\n")
            print(f"shrink_setup: {pin} {table} {line.strip()} -> {changed.strip()}")
            return
    sys.exit(f"shrink_setup: {source} has no setup table")


if __name__ == "__main__":
    main()
