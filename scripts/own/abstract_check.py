import os
import re
import sys

import odb

# The top reaches the partitions' edge pins on M4 and M5 from the layers
# beside them, so within the band along the outline the abstract must cover
# every shape of those layers.
LAYERS = ("M3", "M4", "M5", "M6")
BAND = 2.0
RESERVED_PITCH = 0.192
RESERVED_OFFSET = 0.016
RESERVED_HALF = 0.016
SHOWN = 8

level = os.environ.get("OWN_LEVEL", "")
lef_path = os.environ.get("OWN_LEF", "")
database = os.environ.get("OWN_DATABASE", "")
listing = os.environ.get("OWN_FINDINGS", "")


def fail(message):
    print(f"abstract_check: {level} failed: {message}")
    sys.exit(1)


for name, path in (("abstract", lef_path), ("database", database)):
    if not path or not os.path.isfile(path):
        fail(f"no {name} '{path}'")

db = odb.read_db(odb.dbDatabase.create(), database)
if db is None or db.getChip() is None or db.getChip().getBlock() is None:
    fail(f"{database} holds no block")
block = db.getChip().getBlock()
tech = db.getTech()
dbu = tech.getDbUnitsPerMicron()
die = block.getDieArea()
# shapes are taken from the die's lower left corner, the abstract's origin
origin_x, origin_y = die.xMin(), die.yMin()
width, height = die.xMax() - origin_x, die.yMax() - origin_y
band = round(BAND * dbu)
inner = (band, band, width - band, height - band)
pitch = round(RESERVED_PITCH * dbu)
reserved_low = round((RESERVED_OFFSET - RESERVED_HALF) * dbu)
reserved_high = round((RESERVED_OFFSET + RESERVED_HALF) * dbu)
if block.getName() != level:
    fail(f"{database} holds block {block.getName()}, not {level}")
print(f"database {database}, block {block.getName()}, die {width / dbu:.3f} x {height / dbu:.3f} um")
print(f"abstract {lef_path}")
print(f"layers {' '.join(LAYERS)}, band {BAND} um, reserved M6 tracks at {RESERVED_OFFSET} + n * {RESERVED_PITCH} um")


def microns(text):
    return round(float(text) * dbu)


def where(box):
    return f"({box[0] / dbu:.3f} {box[1] / dbu:.3f}) ({box[2] / dbu:.3f} {box[3] / dbu:.3f})"


# abstract
# Every line must be understood: a statement the reader does not know could
# carry geometry that the comparison would then leave out.
NUMBER = r"-?[0-9]+(?:\.[0-9]*)?(?:[eE][-+]?[0-9]+)?"
RECT = re.compile(rf"^RECT\s+({NUMBER})\s+({NUMBER})\s+({NUMBER})\s+({NUMBER})\s*;$")
HEADER = re.compile(r"^(VERSION\s+\S+|BUSBITCHARS\s+\"\S+\"|DIVIDERCHAR\s+\"\S+\"|NAMESCASESENSITIVE\s+\S+)\s*;$")
PIN_ATTRIBUTE = re.compile(r"^(DIRECTION\s+\w+|USE\s+\w+|SHAPE\s+\w+)\s*;$")
LAYER = re.compile(r"^LAYER\s+(\S+)\s*;$")
lef_pins = []
lef_obs = []
macro = None
size = None
state = "top"
pin = None
layer = None
try:
    lines = open(lef_path).read().split("\n")
except (OSError, UnicodeDecodeError) as error:
    fail(f"cannot read {lef_path}: {error}")
for number, raw in enumerate(lines, 1):
    text = raw.split("#", 1)[0].strip()
    if not text:
        continue
    words = text.split()
    rect = RECT.match(text)
    known = True
    if state == "top":
        if HEADER.match(text):
            pass
        elif text == "UNITS":
            state = "units"
        elif words[0] == "MACRO" and len(words) == 2 and macro is None:
            macro = words[1]
            state = "macro"
        elif text == "END LIBRARY":
            state = "done"
        else:
            known = False
    elif state == "units":
        if re.match(rf"^DATABASE\s+MICRONS\s+{NUMBER}\s*;$", text):
            pass
        elif text == "END UNITS":
            state = "top"
        else:
            known = False
    elif state == "macro":
        if text == "CLASS BLOCK ;":
            pass
        elif re.match(rf"^FOREIGN\s+\S+\s+0(\.0*)?\s+0(\.0*)?\s*;$", text) or re.match(r"^FOREIGN\s+\S+\s*;$", text):
            pass
        elif re.match(r"^ORIGIN\s+0(\.0*)?\s+0(\.0*)?\s*;$", text):
            pass
        elif re.match(rf"^SIZE\s+({NUMBER})\s+BY\s+({NUMBER})\s*;$", text):
            size = (microns(words[1]), microns(words[3]))
        elif re.match(r"^SYMMETRY(\s+\w+)*\s*;$", text):
            pass
        elif words[0] == "PIN" and len(words) == 2:
            pin = words[1]
            state = "pin"
        elif text == "OBS":
            state = "obs"
            layer = None
        elif words[0] == "END" and len(words) == 2 and words[1] == macro:
            state = "top"
        else:
            known = False
    elif state == "pin":
        if PIN_ATTRIBUTE.match(text):
            pass
        elif text == "PORT":
            state = "port"
            layer = None
        elif words[0] == "END" and len(words) == 2 and words[1] == pin:
            state = "macro"
        else:
            known = False
    elif state == "port":
        if LAYER.match(text):
            layer = LAYER.match(text).group(1)
        elif rect and layer is not None:
            lef_pins.append((pin, layer, number, tuple(microns(value) for value in rect.groups())))
        elif text == "END":
            state = "pin"
        else:
            known = False
    elif state == "obs":
        if LAYER.match(text):
            layer = LAYER.match(text).group(1)
        elif rect and layer is not None:
            lef_obs.append((layer, number, tuple(microns(value) for value in rect.groups())))
        elif text == "END":
            state = "macro"
        else:
            known = False
    else:
        known = False
    if not known:
        fail(f"cannot read line {number} of {lef_path}: {raw.strip()!r}")
if state != "done":
    fail(f"{lef_path} has no END LIBRARY")
if macro != level:
    fail(f"{lef_path} holds macro {macro}, not {level}")
if size != (width, height):
    fail(f"{lef_path} gives SIZE {size[0] / dbu:.3f} by {size[1] / dbu:.3f} um "
          f"against a die of {width / dbu:.3f} x {height / dbu:.3f} um" if size else f"{lef_path} has no SIZE")
if not lef_pins:
    fail(f"{lef_path} has no pin shape")
print(f"read {len(lef_pins)} pin shapes and {len(lef_obs)} obstruction rectangles from the abstract")

# layout shapes
layers = {name: tech.findLayer(name) for name in LAYERS}
if None in layers.values():
    fail(f"the technology lacks one of {' '.join(LAYERS)}")
wanted = set(layers.values())
shapes = {name: [] for name in LAYERS}


def add(layer, x0, y0, x1, y1, owner):
    if layer in wanted:
        shapes[layer.getName()].append(((x0 - origin_x, y0 - origin_y, x1 - origin_x, y1 - origin_y), owner))


def add_via(via, x, y, owner):
    for box in via.getBoxes():
        add(box.getTechLayer(), x + box.xMin(), y + box.yMin(), x + box.xMax(), y + box.yMax(), owner)


# block pins
layout_pins = {}
for bterm in block.getBTerms():
    for bpin in bterm.getBPins():
        for box in bpin.getBoxes():
            item = (box.getTechLayer().getName(), (box.xMin() - origin_x, box.yMin() - origin_y,
                                                   box.xMax() - origin_x, box.yMax() - origin_y))
            layout_pins.setdefault(bterm.getName(), []).append(item)
            add(box.getTechLayer(), box.xMin(), box.yMin(), box.xMax(), box.yMax(), (f"pin {bterm.getName()}", "block pins"))
if not layout_pins:
    fail(f"{database} has no block pin")

# routed nets
# The path iterator leaves out the RECT patches of a wire, so these are read
# from the decoder, with their offsets from the k-th RECT opcode of the wire
# (opcode 14 under mask 0x1F).
RECT_OPCODE = 14
Decoder = odb.dbWireDecoder


def patches(net, wire):
    raw = [index for index in range(wire.length()) if wire.getOpcode(index) & 0x1F == RECT_OPCODE]
    if not raw:
        return []
    decoder = Decoder()
    decoder.begin(wire)
    point = None
    found = []
    while True:
        opcode = decoder.next()
        if opcode == Decoder.END_DECODE:
            break
        if opcode in (Decoder.PATH, Decoder.SHORT, Decoder.VWIRE):
            point = None
        elif opcode == Decoder.JUNCTION:
            junction = wire.getCoord(decoder.getJunctionValue())
            point = (junction.getX(), junction.getY())
        elif opcode == Decoder.POINT:
            point = tuple(decoder.getPoint()[:2])
        elif opcode == Decoder.POINT_EXT:
            point = tuple(decoder.getPoint_ext()[:2])
        elif opcode == Decoder.RECT:
            if point is None or len(found) >= len(raw):
                fail(f"cannot place a patch of net {net.getName()}")
            index = raw[len(found)]
            low_x, low_y, high_x, high_y = (wire.getData(index + step) for step in range(4))
            found.append((decoder.getLayer(), point[0] + low_x, point[1] + low_y, point[0] + high_x, point[1] + high_y))
    if len(found) != len(raw):
        fail(f"net {net.getName()} has {len(raw)} patches and the decoder gave {len(found)}")
    return found


segments = 0
wire_path = odb.dbWirePath()
path_shape = odb.dbWirePathShape()
paths = odb.dbWirePathItr()
for net in block.getNets():
    wire = net.getWire()
    if wire is None:
        continue
    owner = (f"net {net.getName()}", "pin nets" if net.getBTerms() else "other nets")
    paths.begin(wire)
    while paths.getNextPath(wire_path):
        while paths.getNextShape(path_shape):
            item = path_shape.shape
            if item.isVia():
                via = item.getTechVia() or item.getVia()
                add_via(via, path_shape.point.getX(), path_shape.point.getY(), owner)
            else:
                add(item.getTechLayer(), item.xMin(), item.yMin(), item.xMax(), item.yMax(), owner)
            segments += 1
    for patch in patches(net, wire):
        add(*patch, owner)

# supply wires
special = 0
for net in block.getNets():
    for swire in net.getSWires():
        owner = (f"special net {net.getName()}", "supply nets")
        for box in swire.getWires():
            special += 1
            if box.isVia():
                via = box.getTechVia() or box.getBlockVia()
                x, y = box.getViaXY()
                add_via(via, x, y, owner)
            else:
                add(box.getTechLayer(), box.xMin(), box.yMin(), box.xMax(), box.yMax(), owner)

# cells and macros
ORIENTS = {
    "R0": lambda x, y: (x, y), "R90": lambda x, y: (-y, x), "R180": lambda x, y: (-x, -y), "R270": lambda x, y: (y, -x),
    "MY": lambda x, y: (-x, y), "MX": lambda x, y: (x, -y), "MXR90": lambda x, y: (y, x), "MYR90": lambda x, y: (-y, -x),
}
master_shapes = {}
for inst in block.getInsts():
    master = inst.getMaster()
    if master.getName() not in master_shapes:
        boxes = list(master.getObstructions())
        for mterm in master.getMTerms():
            for mpin in mterm.getMPins():
                boxes.extend(mpin.getGeometry())
        kept = []
        for box in boxes:
            if box.isVia():
                via = box.getTechVia()
                x, y = box.getViaXY()
                kept.extend((via_box.getTechLayer(), (x + via_box.xMin(), y + via_box.yMin(), x + via_box.xMax(), y + via_box.yMax()))
                            for via_box in via.getBoxes() if via_box.getTechLayer() in wanted)
            elif box.getTechLayer() in wanted:
                kept.append((box.getTechLayer(), (box.xMin(), box.yMin(), box.xMax(), box.yMax())))
        master_shapes[master.getName()] = kept
    if not master_shapes[master.getName()]:
        continue
    turn = ORIENTS[inst.getOrient()]
    offset = inst.getTransform().getOffset()
    for layer, rect in master_shapes[master.getName()]:
        corners = [turn(rect[0], rect[1]), turn(rect[2], rect[3])]
        add(layer, min(c[0] for c in corners) + offset[0], min(c[1] for c in corners) + offset[1],
            max(c[0] for c in corners) + offset[0], max(c[1] for c in corners) + offset[1],
            (f"instance {inst.getName()} ({master.getName()})", "cells" if master.isCore() else "macros"))
print(f"read {segments} wire segments and vias, {special} supply shapes and {len(block.getInsts())} instances; "
      + ", ".join(f"{len(shapes[name])} shapes on {name}" for name in LAYERS))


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


findings = {}


def complain(category, message):
    findings.setdefault(category, []).append(message)


# pins
# The abstract joins each pin's own wire in the pin strip to its port, so a
# pin rectangle other than a block pin shape must lie wholly on the shapes
# of the pin's own net.
layout_pin_set = {(name, layer, box) for name, items in layout_pins.items() for layer, box in items}
own_labels = {}
for bterm in block.getBTerms():
    labels = {f"pin {bterm.getName()}"}
    if bterm.getNet() is not None:
        labels |= {f"net {bterm.getNet().getName()}", f"special net {bterm.getNet().getName()}"}
    own_labels[bterm.getName()] = labels
own_shapes = {}
for name in LAYERS:
    for box, owner in shapes[name]:
        own_shapes.setdefault((owner[0], name), []).append(box)
lef_pin_set = set()
joined = 0
for name, layer, number, box in lef_pins:
    lef_pin_set.add((name, layer, box))
    if (name, layer, box) in layout_pin_set:
        continue
    others = [item for item in layout_pins.get(name, []) if item[0] == layer]
    if name not in layout_pins:
        complain("abstract pins missing from the layout", f"pin {name}: {layer} {where(box)} (line {number}) has no block pin of that name")
        continue
    pieces = [box]
    for label in own_labels[name]:
        for cover in own_shapes.get((label, layer), ()):
            pieces = [part for piece in pieces for part in subtract(piece, cover)]
            if not pieces:
                break
        if not pieces:
            break
    if not pieces:
        joined += 1
        continue
    area = sum((p[2] - p[0]) * (p[3] - p[1]) for p in pieces) / dbu / dbu
    nearest = f", the layout has {where(others[0][1])}" if others else f", the layout has none on {layer}"
    complain("abstract pin shapes off the pin's own net", f"pin {name}: {layer} {where(box)} (line {number}) is no shape of the pin "
             f"and leaves {area:.5f} um2 off its net, first at {where(pieces[0])}{nearest}")
print(f"{joined} abstract pin rectangles lie on their pins' own wires")
for name, layer, box in sorted(layout_pin_set - lef_pin_set):
    complain("layout pin shapes missing from the abstract", f"pin {name}: {layer} {where(box)} is not in the abstract")

# edge band coverage
covers = {name: [] for name in LAYERS}
for name, layer, number, box in lef_pins:
    if layer in covers:
        covers[layer].append(box)
for layer, number, box in lef_obs:
    if layer in covers:
        covers[layer].append(box)
CELL = round(4.0 * dbu)


def cells(box):
    for i in range(box[0] // CELL, (box[2] - 1) // CELL + 1):
        for j in range(box[1] // CELL, (box[3] - 1) // CELL + 1):
            yield i, j


checked = 0
for name in LAYERS:
    grid = {}
    for box in covers[name]:
        for cell in cells(box):
            grid.setdefault(cell, []).append(box)
    for box, owner in shapes[name]:
        pieces = subtract(box, inner)
        if not pieces:
            continue
        checked += 1
        candidates = {cover for cell in cells(box) for cover in grid.get(cell, ())}
        for cover in candidates:
            pieces = [part for piece in pieces for part in subtract(piece, cover)]
            if not pieces:
                break
        if pieces:
            area = sum((p[2] - p[0]) * (p[3] - p[1]) for p in pieces) / dbu / dbu
            complain(f"uncovered {name} shapes in the edge band ({owner[1]})", f"{owner[0]}: {name} {where(box)} leaves {area:.5f} um2 uncovered, "
                     f"first at {where(pieces[0])}")
print(f"checked {checked} layout shapes within {BAND} um of the edge against {sum(len(v) for v in covers.values())} abstract rectangles")


# reserved M6 tracks
def on_reserved(box):
    first = (box[1] - reserved_high) // pitch
    for k in range(first, box[3] // pitch + 1):
        low, high = k * pitch + reserved_low, k * pitch + reserved_high
        if box[1] < high and box[3] > low:
            return low
    return None


for box, owner in shapes["M6"]:
    track = on_reserved(box)
    if track is not None:
        complain("partition M6 shapes on reserved tracks", f"{owner[0]}: M6 {where(box)} on the track at {(track + reserved_high) / dbu - RESERVED_HALF:.3f} um")
for layer, number, box in lef_obs:
    track = on_reserved(box) if layer == "M6" else None
    if track is not None:
        complain("abstract M6 obstructions on reserved tracks", f"line {number}: M6 {where(box)} on the track at {(track + reserved_high) / dbu - RESERVED_HALF:.3f} um")
for name, layer, number, box in lef_pins:
    track = on_reserved(box) if layer == "M6" else None
    if track is not None:
        complain("abstract M6 pins on reserved tracks", f"pin {name} line {number}: M6 {where(box)} on the track at {(track + reserved_high) / dbu - RESERVED_HALF:.3f} um")
m6_grid = block.findTrackGrid(layers["M6"])
if m6_grid is not None:
    for y in m6_grid.getGridY():
        if (y - origin_y) % pitch == round(RESERVED_OFFSET * dbu):
            complain("partition M6 tracks on reserved tracks", f"the database has an M6 track at {(y - origin_y) / dbu:.3f} um")
            break

# report
count = 0
for category, messages in sorted(findings.items()):
    print(f"{category}: {len(messages)}")
    for message in messages[:SHOWN]:
        print(f"finding: {message}")
    if len(messages) > SHOWN:
        print(f"  ({len(messages) - SHOWN} more)")
    count += len(messages)
print(f"findings: {count}")
if listing:
    with open(listing, "w") as handle:
        for category, messages in sorted(findings.items()):
            handle.writelines(f"finding: {message}\n" for message in messages)
if count:
    summary = ", ".join(f"{len(messages)} {category}" for category, messages in sorted(findings.items()))
    print(f"abstract_check: {level} failed: {summary}")
    sys.exit(1)
print(f"abstract_check: {level} passed")
