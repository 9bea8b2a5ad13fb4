import os
import re
import sys

import odb

# usage: PIN_PLAN_DATABASES="DATABASE ..." openroad -python -exit scripts/pin_plan.py
SINGLES = ("core_clk", "fabric_clk", "core_rst_n", "fabric_rst_n", "rst_n", "scan_en", "scan_in", "scan_out",
           "tile_id", "VDD", "VSS")


def group_of(name):
    base = re.sub(r"\[\d+\]$", "", name)
    if base in SINGLES:
        return base
    return base.split("_", 1)[0] + "_"


def table(path):
    db = odb.read_db(odb.dbDatabase.create(), path)
    if db is None or db.getChip() is None or db.getChip().getBlock() is None:
        sys.exit(f"pin_plan: {path} holds no block")
    block = db.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()
    die = block.getDieArea()
    rows = {}
    order = []
    for bterm in block.getBTerms():
        group = group_of(bterm.getName())
        for bpin in bterm.getBPins():
            for box in bpin.getBoxes():
                if box.xMin() == die.xMin() and box.xMax() == die.xMax():
                    edge, along = "across", (box.yMin() + box.yMax()) / 2 - die.yMin()
                elif box.xMin() == die.xMin():
                    edge, along = "west", (box.yMin() + box.yMax()) / 2 - die.yMin()
                elif box.xMax() == die.xMax():
                    edge, along = "east", (box.yMin() + box.yMax()) / 2 - die.yMin()
                elif box.yMin() == die.yMin():
                    edge, along = "south", (box.xMin() + box.xMax()) / 2 - die.xMin()
                elif box.yMax() == die.yMax():
                    edge, along = "north", (box.xMin() + box.xMax()) / 2 - die.xMin()
                else:
                    edge, along = "inside", (box.xMin() + box.xMax()) / 2 - die.xMin()
                key = (group, edge, box.getTechLayer().getName())
                if key not in rows:
                    rows[key] = {"names": set(), "shapes": 0, "low": along, "high": along}
                    order.append(key)
                row = rows[key]
                row["names"].add(bterm.getName())
                row["shapes"] += 1
                row["low"] = min(row["low"], along)
                row["high"] = max(row["high"], along)
    print(f"{block.getName()}, die {die.dx() / dbu:.3f} x {die.dy() / dbu:.3f} um, from {os.path.abspath(path)}")
    print()
    print(".. list-table::")
    print("   :header-rows: 1")
    print("   :widths: 20 12 10 34 12")
    print()
    print("   * - Port group")
    for cell in ("Edge", "Layer", "Span along the edge (um)", "Ports"):
        print(f"     - {cell}")
    for key in sorted(order, key=lambda key: (key[1] == "across", key[1], rows[key]["low"], key[0])):
        group, edge, layer = key
        row = rows[key]
        label = f"``{group}*``" if group.endswith("_") else f"``{group}``"
        span = f"{row['low'] / dbu:.3f}"
        if row["high"] != row["low"]:
            span += f" to {row['high'] / dbu:.3f}"
        if edge == "across":
            span = f"y = {span}, {row['shapes']} wires"
        print(f"   * - {label}")
        print(f"     - {edge}")
        print(f"     - {layer}")
        print(f"     - {span}")
        print(f"     - {len(row['names'])}")
    print()


paths = os.environ.get("PIN_PLAN_DATABASES", "").split()
if not paths:
    sys.exit("pin_plan: PIN_PLAN_DATABASES names no database")
for path in paths:
    if not os.path.isfile(path):
        sys.exit(f"pin_plan: no database {path}")
    table(path)
