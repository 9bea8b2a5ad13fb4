#!/usr/bin/env python3
"""Write the bump feed points of signoff/goldfinch.toml, or check them."""

import argparse
import pathlib
import sys

ROOT = pathlib.Path(__file__).resolve().parents[2]
CONFIG = ROOT / "signoff" / "goldfinch.toml"

# bump sites, one per rail every 50 um
BUMP_PITCH = 50.0
BUMP_FIRST = {"VSS": 25.0, "VDD": 50.0}
COLUMNS = 7
ROWS = 6

# the top's M9 straps (flow/goldfinch/grid.tcl), upright, 1.778 um wide, one
# per rail every 5.556 um, VSS first at 2.778 um, running the die's height
STRAP_PITCH = 5.556
STRAP_FIRST = {"VSS": 2.778, "VDD": 5.556}
STRAP_WIDTH = 1.778
STRAP_LOW = 1.0
STRAP_HIGH = 301.4

# Each bump lands on a pad 16 um square, which joins every M9 strap of its
# rail under it. The pad is fed at points 2 um apart along those straps.
PAD = 16.0
STEP = 2.0

BEGIN = "# supply feed\n"
END = "# end of supply feed\n"


def points(rail):
    found = []
    for column in range(COLUMNS):
        for row in range(ROWS):
            x = BUMP_FIRST[rail] + BUMP_PITCH * column
            y = BUMP_FIRST[rail] + BUMP_PITCH * row
            nearest = round((x - STRAP_FIRST[rail]) / STRAP_PITCH)
            for index in range(nearest - 3, nearest + 4):
                strap = STRAP_FIRST[rail] + STRAP_PITCH * index
                if abs(strap - x) + STRAP_WIDTH / 2 > PAD / 2:
                    continue
                for step in range(int(PAD / STEP) + 1):
                    along = y - PAD / 2 + STEP * step
                    if STRAP_LOW <= along <= STRAP_HIGH:
                        found.append((strap, along))
    return found


def block():
    lines = [
        BEGIN,
        "# Written by scripts/flow/bump_sources.py. The SoC's bumps stand one per\n",
        "# rail every 50 um, VSS at (25 + 50i, 25 + 50j) um and VDD at\n",
        "# (50 + 50i, 50 + 50j) um. Each lands on a pad 16 um square that joins the\n",
        "# three M9 straps of its rail under it, fed at points 2 um apart along them.\n",
        "[power]\n",
    ]
    for rail in ("VSS", "VDD"):
        entries = [f'["M9", {x:.3f}, {y:.3f}]' for x, y in points(rail)]
        lines.append(f"sources.{rail} = [\n")
        for start in range(0, len(entries), 6):
            lines.append("    " + ", ".join(entries[start:start + 6]) + ",\n")
        lines.append("]\n")
    lines.append(END)
    return "".join(lines)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--check", action="store_true", help="fail if the configuration differs")
    parser.add_argument("--config", type=pathlib.Path, default=CONFIG)
    arguments = parser.parse_args()
    config = arguments.config
    text = config.read_text()
    start = text.find(BEGIN)
    end = text.find(END)
    if start < 0 or end < start:
        sys.exit(f"bump_sources: {config} has no supply feed block")
    updated = text[:start] + block() + text[end + len(END):]
    if arguments.check:
        if updated != text:
            sys.exit(f"bump_sources: {config} differs from what this script writes")
        print("bump_sources: supply feed up to date")
        return
    config.write_text(updated)


if __name__ == "__main__":
    main()
