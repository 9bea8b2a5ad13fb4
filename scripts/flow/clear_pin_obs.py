"""Joins each partition pin's own wire in the pin strip to the pin's port.

The abstract writes every wire of the partition as an obstruction, the stub
that joins an edge pin to the wiring inside included. Over a pin such an
obstruction left the top's router no access point (DRT-0073), and where it
was dropped instead, the top saw nothing there and its wires met the hidden
shapes (sign-off of top-r5: two M5 markers and a short of VSS to
smp_data[3] at the tiles' spine edge). So on the layer of each pin, an
obstruction that touches the pin, directly or through other obstructions
within the 0.3 um strip along the pin's edge, is taken as the pin's own
wire. Its part inside the strip is added to the pin's port as extra
rectangles, so that the top's router sees the same net there and can
connect to it, and its part outside the strip stays an obstruction, which
coarse_obs.py then merges. What lies on the pin's own shapes is dropped as a
copy (the supply pins' wires are written both ways). Every other obstruction
is kept, supply strap ends, macro shapes and the blockages between the pins
included. The blockages beside the pins on the next layers are not in the
abstract at all, because flow/views.tcl takes them out before writing it.

Run before coarse_obs.py, on the same file. Usage: clear_pin_obs.py LEF
"""
import re
import sys

STRIP = 0.3
CELL = 2.0
UNITS = re.compile(r"^\s*DATABASE\s+MICRONS\s+([0-9]+)\s*;")
SIZE = re.compile(r"^\s*SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)\s*;")
RECT = re.compile(r"^(\s*)RECT\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+)\s*;\s*$")


def fail(message):
    sys.exit(f"clear_pin_obs: {message}")


def touches(a, b):
    return a[0] <= b[2] and b[0] <= a[2] and a[1] <= b[3] and b[1] <= a[3]


def clip(a, b):
    box = (max(a[0], b[0]), max(a[1], b[1]), min(a[2], b[2]), min(a[3], b[3]))
    return box if box[0] < box[2] and box[1] < box[3] else None


def subtract(piece, cover):
    if cover[0] >= piece[2] or cover[2] <= piece[0] or cover[1] >= piece[3] or cover[3] <= piece[1]:
        return [piece]
    rest = []
    if piece[0] < cover[0]:
        rest.append((piece[0], piece[1], cover[0], piece[3]))
    if cover[2] < piece[2]:
        rest.append((cover[2], piece[1], piece[2], piece[3]))
    low, high = max(piece[0], cover[0]), min(piece[2], cover[2])
    if piece[1] < cover[1]:
        rest.append((low, piece[1], high, cover[1]))
    if cover[3] < piece[3]:
        rest.append((low, cover[3], high, piece[3]))
    return rest


def subtract_all(pieces, covers):
    for cover in covers:
        pieces = [part for piece in pieces for part in subtract(piece, cover)]
    return pieces


def main(path):
    lines = open(path).read().split("\n")
    units = [UNITS.match(line) for line in lines if UNITS.match(line)]
    sizes = [SIZE.match(line) for line in lines if SIZE.match(line)]
    if len(units) != 1 or len(sizes) != 1:
        fail(f"{path} has {len(units)} DATABASE MICRONS and {len(sizes)} SIZE lines, not one each")
    dbu = int(units[0].group(1))

    def to_dbu(number):
        return round(float(number) * dbu)

    def microns(value):
        return f"{value / dbu:.4f}"

    width, height = (to_dbu(value) for value in sizes[0].groups())
    depth = round(STRIP * dbu)
    strips = {"left": (0, 0, depth, height), "right": (width - depth, 0, width, height),
              "bottom": (0, 0, width, depth), "top": (0, height - depth, width, height)}

    # pin shapes
    pins = []
    pin = None
    layer = None
    for index, line in enumerate(lines):
        word = line.strip().split(" ")[0] if line.strip() else ""
        if line.startswith("  PIN "):
            pin = line.split()[1]
        elif line.startswith("  OBS") or line.startswith("  END"):
            pin = None
        elif word == "LAYER":
            layer = line.split()[1]
        elif word == "RECT" and pin is not None:
            match = RECT.match(line)
            if not match:
                fail(f"cannot read {line!r}")
            box = tuple(to_dbu(value) for value in match.groups()[1:])
            sides = [side for side, hit in (("left", box[0] == 0), ("right", box[2] == width),
                                            ("bottom", box[1] == 0), ("top", box[3] == height)) if hit]
            pins.append({"name": pin, "layer": layer, "box": box, "line": index,
                         "strips": [strips[side] for side in sides]})
    if not pins:
        fail(f"{path} has no pin shape")
    shapes_of = {}
    for item in pins:
        shapes_of.setdefault((item["name"], item["layer"]), []).append(item["box"])
    pin_strips = {}
    for item in pins:
        if item["name"] not in ("VDD", "VSS"):
            pin_strips.setdefault(item["layer"], set()).update(item["strips"])

    # obstructions
    obstructions = []
    layer = None
    in_obs = False
    for index, line in enumerate(lines):
        if line.startswith("  OBS"):
            in_obs = True
        elif in_obs and line.startswith("  END"):
            in_obs = False
        elif in_obs and line.strip().startswith("LAYER"):
            layer = line.split()[1]
        elif in_obs and line.strip().startswith("RECT"):
            match = RECT.match(line)
            if not match:
                fail(f"cannot read {line!r}")
            obstructions.append({"layer": layer, "line": index, "indent": match.group(1),
                                 "box": tuple(to_dbu(value) for value in match.groups()[1:]), "pin": None})

    def cells(name, box):
        size = round(CELL * dbu)
        for i in range(box[0] // size, box[2] // size + 1):
            for j in range(box[1] // size, box[3] // size + 1):
                yield name, i, j

    grid = {}
    for number, item in enumerate(obstructions):
        for cell in cells(item["layer"], item["box"]):
            grid.setdefault(cell, []).append(number)

    # each pin's own wire
    # An obstruction reached from a pin through the strip belongs to that
    # pin; one reached from two pins would mean a blockage written merged
    # with the pins' wires, so the script stops.
    for item in pins:
        layer = item["layer"]
        queue = []
        for number in {n for cell in cells(layer, item["box"]) for n in grid.get(cell, ())}:
            if touches(obstructions[number]["box"], item["box"]):
                queue.append(number)
        while queue:
            number = queue.pop()
            shape = obstructions[number]
            if shape["pin"] == item["name"]:
                continue
            if shape["pin"] is not None:
                fail(f"{shape['layer']} obstruction on line {shape['line'] + 1} touches pins {shape['pin']} and {item['name']}")
            shape["pin"] = item["name"]
            for strip in item["strips"]:
                part = clip(shape["box"], strip)
                if part is None:
                    continue
                for other in {n for cell in cells(layer, part) for n in grid.get(cell, ())}:
                    near = clip(obstructions[other]["box"], strip)
                    if obstructions[other]["pin"] != item["name"] and near and touches(near, part):
                        queue.append(other)

    # ports and obstructions
    pin_strip_list = {}
    for item in pins:
        pin_strip_list.setdefault((item["name"], item["layer"]), set()).update(item["strips"])
    added = {}
    replaced = {}
    joined = 0
    copies = 0
    for shape in obstructions:
        if shape["pin"] is None:
            continue
        joined += 1
        key = (shape["pin"], shape["layer"])
        pieces = subtract_all([shape["box"]], shapes_of[key])
        inside = []
        for strip in pin_strip_list[key]:
            inside.extend(part for part in (clip(piece, strip) for piece in pieces) if part)
        rest = subtract_all(pieces, pin_strip_list[key])
        if not pieces:
            copies += 1
        added.setdefault(key, []).extend(inside)
        replaced[shape["line"]] = [f"{shape['indent']}RECT {' '.join(microns(v) for v in box)} ;" for box in rest]
    port_lines = {}
    for key, boxes in added.items():
        unique = sorted(set(boxes))
        anchor = next(item["line"] for item in pins if (item["name"], item["layer"]) == key)
        indent = RECT.match(lines[anchor]).group(1)
        port_lines[anchor] = [f"{indent}RECT {' '.join(microns(v) for v in box)} ;" for box in unique]
    port_count = sum(len(value) for value in port_lines.values())

    out = []
    for index, line in enumerate(lines):
        if index in replaced:
            out.extend(replaced[index])
            continue
        out.append(line)
        out.extend(port_lines.get(index, ()))
    open(path, "w").write("\n".join(out))

    # obstructions left in the signal pins' strips
    kept = {}
    for shape in obstructions:
        boxes = [shape["box"]] if shape["line"] not in replaced else []
        for strip in pin_strips.get(shape["layer"], ()):
            if any(clip(box, strip) for box in boxes):
                kept[shape["layer"]] = kept.get(shape["layer"], 0) + 1
                break
    print(f"clear_pin_obs: {joined} obstructions on {len({key[0] for key in added})} pins' own wires in {path}, "
          f"{port_count} port rectangles added in the pin strips, {copies} copies of pin shapes dropped; "
          f"obstructions kept in the pin strips: " + (", ".join(f"{count} on {name}" for name, count in sorted(kept.items())) or "none"))


if __name__ == "__main__":
    main(sys.argv[1])
