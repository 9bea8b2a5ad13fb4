#!/usr/bin/env python3
"""Cells and area per unit from the synthesis unit report (flow/synth.tcl writes synth_units.txt)."""
import re
import sys
from collections import OrderedDict


def read_units(path):
    units = OrderedDict()
    level = None
    module = None
    with open(path) as report:
        for line in report:
            header = re.match(r"^=== (\S+) ===$", line)
            if header:
                module = header.group(1)
                continue
            if module is None or module == "design":
                continue
            count = re.match(r"^\s+(\d+)\s+([\d.E+-]+) cells$", line)
            if not count:
                continue
            if "$" in module:
                kind, path = module.split("$", 1)
                parts = path.split(".")
                level = parts[0]
                unit = parts[1] if len(parts) > 1 else "(own logic)"
            else:
                level = module
                unit = "(own logic)"
            entry = units.setdefault(unit, ["", 0, 0.0])
            if "$" in module and len(parts) == 2:
                entry[0] = kind
            entry[1] += int(count.group(1))
            entry[2] += float(count.group(2))
            module = None
    if not units:
        sys.exit(f"{path}: no unit counts found")
    return level, units


def main():
    if len(sys.argv) < 2:
        sys.exit("usage: unit_counts.py SYNTH_UNITS.txt ...")
    for path in sys.argv[1:]:
        level, units = read_units(path)
        print(level)
        print("-" * len(level))
        print()
        print(".. list-table::")
        print("   :header-rows: 1")
        print()
        print("   * - Instance\n     - Module\n     - Cells\n     - Area (um2)")
        total = [0, 0.0]
        for unit, (kind, cells, area) in units.items():
            print(f"   * - ``{unit}``\n     - {kind and '``' + kind + '``'}\n     - {cells:,}\n     - {area:,.0f}")
            total[0] += cells
            total[1] += area
        print(f"   * - total\n     -\n     - {total[0]:,}\n     - {total[1]:,.0f}")
        print()


if __name__ == "__main__":
    main()
