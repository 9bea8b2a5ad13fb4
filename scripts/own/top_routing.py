import os
import sys

import odb

# The partitions leave the top every third M6 track, at 0.016 um plus a
# multiple of 0.192 um in top coordinates. Along each outline edge the top
# reaches the partition pins on M4 and M5, so the rules apply inside an
# outline shrunk by the pin strip.
RESERVED_PITCH = 0.192
RESERVED_OFFSET = 0.016
PIN_STRIP = 0.3
SHOWN = 8


def fail(message):
    print(f"top_routing: {message}")
    print("TOP ROUTING FAIL")
    sys.exit(1)


database = os.environ.get("OWN_DATABASE", "")
masters = os.environ.get("OWN_PARTITIONS", "").split()
if not database or not os.path.isfile(database):
    fail(f"no database '{database}'")
if not masters:
    fail("no partition master given")

db = odb.read_db(odb.dbDatabase.create(), database)
if db is None or db.getChip() is None or db.getChip().getBlock() is None:
    fail(f"{database} holds no block")
block = db.getChip().getBlock()
tech = db.getTech()
dbu = tech.getDbUnitsPerMicron()
m6 = tech.findLayer("M6")
m7 = tech.findLayer("M7")
if m6 is None or m7 is None:
    fail("the technology has no M6 or M7")
m6_level = m6.getRoutingLevel()
m7_level = m7.getRoutingLevel()
m6_width = min(m6.getWidth(), m6.getMinWidth())
pitch = round(RESERVED_PITCH * dbu)
offset = round(RESERVED_OFFSET * dbu)
strip = round(PIN_STRIP * dbu)
print(f"database {database}, block {block.getName()}")
print(f"reserved M6 tracks at {RESERVED_OFFSET} + n * {RESERVED_PITCH} um, "
      f"width at most {m6_width / dbu:.3f} um, pin strip {PIN_STRIP} um")

# partitions
partitions = []
for inst in block.getInsts():
    if inst.getMaster().getName() in masters:
        box = inst.getBBox()
        outline = (box.xMin(), box.yMin(), box.xMax(), box.yMax())
        inner = (outline[0] + strip, outline[1] + strip, outline[2] - strip, outline[3] - strip)
        partitions.append((inst, outline, inner))
if not partitions:
    fail(f"no instance of {' '.join(masters)} in the block")

# the top's own M6 tracks must include the reserved ones
grid = block.findTrackGrid(m6)
if grid is None:
    fail("the top has no M6 track grid")
tracks = grid.getGridY()
if not any(y % pitch == offset for y in tracks):
    fail(f"no M6 track of the top lies at {RESERVED_OFFSET} um modulo {RESERVED_PITCH} um")

layer_names = [layer.getName() for layer in tech.getLayers()
               if layer.getType() == "ROUTING" and 2 <= layer.getRoutingLevel() <= m7_level]
length = {inst.getName(): {name: 0.0 for name in layer_names} for inst, _, _ in partitions}
violations = {inst.getName(): [0, 0] for inst, _, _ in partitions}
findings = {}


def overlaps(box, area):
    return box[0] < area[2] and box[2] > area[0] and box[1] < area[3] and box[3] > area[1]


def where(box):
    return f"({box[0] / dbu:.3f} {box[1] / dbu:.3f}) ({box[2] / dbu:.3f} {box[3] / dbu:.3f})"


def complain(inst, kind, category, message):
    violations[inst.getName()][kind] += 1
    findings.setdefault(category, []).append(f"{message} over {inst.getName()}")


def on_reserved_track(box):
    middle = (box[1] + box[3]) // 2
    return box[3] - box[1] <= m6_width and (box[1] + box[3]) % 2 == 0 and middle % pitch == offset


def centre_length(box, area):
    # centre line of a segment whose ends extend by half its width
    if box[2] - box[0] >= box[3] - box[1]:
        half = (box[3] - box[1]) / 2
        middle = (box[1] + box[3]) / 2
        if not area[1] <= middle <= area[3]:
            return 0.0
        return max(0.0, min(box[2] - half, area[2]) - max(box[0] + half, area[0]))
    half = (box[2] - box[0]) / 2
    middle = (box[0] + box[2]) / 2
    if not area[0] <= middle <= area[2]:
        return 0.0
    return max(0.0, min(box[3] - half, area[3]) - max(box[1] + half, area[1]))


# supply pin vias
# The grid script draws a VIA67 wherever an M7 strap of a rail crosses a
# partition's M6 pin of the same rail. Those are the only shapes below M7
# that the top's grid may place over a partition.
pin_boxes = {}
for inst, _, _ in partitions:
    for iterm in inst.getITerms():
        if iterm.getSigType() not in ("POWER", "GROUND") or iterm.getNet() is None:
            continue
        boxes = pin_boxes.setdefault(iterm.getNet().getName(), [])
        for layer, rect in iterm.getGeometries():
            if layer == m6:
                boxes.append((rect.xMin(), rect.yMin(), rect.xMax(), rect.yMax()))
m7_straps = {}
for net in block.getNets():
    if not net.isSpecial():
        continue
    for swire in net.getSWires():
        for box in swire.getWires():
            if not box.isVia() and box.getTechLayer() == m7:
                m7_straps.setdefault(net.getName(), []).append((box.xMin(), box.yMin(), box.xMax(), box.yMax()))


def landing(net_name, x, y):
    on_pin = any(b[0] <= x <= b[2] and b[1] <= y <= b[3] for b in pin_boxes.get(net_name, []))
    on_strap = any(b[0] <= x <= b[2] and b[1] <= y <= b[3] for b in m7_straps.get(net_name, []))
    return on_pin and on_strap


# patches
# The path iterator leaves out the RECT patches of a wire, so they are taken
# from the decoder. It gives no access to a patch's offsets, so these are read
# from the k-th RECT opcode of the wire (opcode 14 under mask 0x1F).
RECT_OPCODE = 14
Decoder = odb.dbWireDecoder


def patches(net, wire):
    raw = [index for index in range(wire.length()) if wire.getOpcode(index) & 0x1F == RECT_OPCODE]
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
            found.append((decoder.getLayer(), (point[0] + low_x, point[1] + low_y, point[0] + high_x, point[1] + high_y)))
    if len(found) != len(raw):
        fail(f"net {net.getName()} has {len(raw)} patches and the decoder gave {len(found)}")
    return found


def check_metal(net, layer, box, kind):
    level = layer.getRoutingLevel()
    for inst, _, inner in partitions:
        if not overlaps(box, inner) or level >= m7_level:
            continue
        if level == m6_level and not net.isSpecial() and on_reserved_track(box):
            continue
        if level == m6_level:
            complain(inst, 0, f"signal M6 {kind} off the reserved tracks",
                     f"net {net.getName()}: M6 {kind} at {where(box)} off the reserved tracks")
        else:
            complain(inst, 0, f"signal {layer.getName()} {kind}", f"net {net.getName()}: {layer.getName()} {kind} at {where(box)}")


# signal nets
segments = 0
vias = 0
patch_count = 0
wire_path = odb.dbWirePath()
shape = odb.dbWirePathShape()
paths = odb.dbWirePathItr()
for net in block.getNets():
    wire = net.getWire()
    if wire is None:
        continue
    special = net.isSpecial()
    paths.begin(wire)
    while paths.getNextPath(wire_path):
        while paths.getNextShape(shape):
            item = shape.shape
            box = (item.xMin(), item.yMin(), item.xMax(), item.yMax())
            if item.isVia():
                vias += 1
                via = item.getTechVia() or item.getVia()
                bottom = via.getBottomLayer()
                for inst, _, inner in partitions:
                    if not overlaps(box, inner):
                        continue
                    if bottom.getRoutingLevel() < m6_level or (special and bottom.getRoutingLevel() < m7_level):
                        complain(inst, 0, f"signal via {via.getName()}", f"net {net.getName()}: via {via.getName()} at {where(box)}")
                    elif bottom == m6:
                        # its M6 enclosure sits on the track as a wire would
                        point = shape.point
                        for via_box in via.getBoxes():
                            if via_box.getTechLayer() != m6:
                                continue
                            enclosure = (point.getX() + via_box.xMin(), point.getY() + via_box.yMin(),
                                         point.getX() + via_box.xMax(), point.getY() + via_box.yMax())
                            if overlaps(enclosure, inner) and not on_reserved_track(enclosure):
                                complain(inst, 0, f"signal via {via.getName()} off the reserved tracks",
                                         f"net {net.getName()}: via {via.getName()} M6 enclosure "
                                         f"at {where(enclosure)} off the reserved tracks")
                continue
            segments += 1
            layer = item.getTechLayer()
            for inst, outline, _ in partitions:
                if layer.getName() in length[inst.getName()]:
                    length[inst.getName()][layer.getName()] += centre_length(box, outline) / dbu
            check_metal(net, layer, box, "wire")
    for layer, box in patches(net, wire):
        patch_count += 1
        check_metal(net, layer, box, "patch")
if segments == 0:
    fail("no wire segment read from the signal nets")

# special nets
special_shapes = 0
for net in block.getNets():
    if not net.isSpecial():
        continue
    for swire in net.getSWires():
        for item in swire.getWires():
            special_shapes += 1
            box = (item.xMin(), item.yMin(), item.xMax(), item.yMax())
            if item.isVia():
                via = item.getTechVia() or item.getBlockVia()
                level = via.getBottomLayer().getRoutingLevel()
                name = via.getName()
            else:
                level = item.getTechLayer().getRoutingLevel()
                name = item.getTechLayer().getName()
            if level >= m7_level:
                continue
            for inst, _, inner in partitions:
                if not overlaps(box, inner):
                    continue
                x, y = (box[0] + box[2]) // 2, (box[1] + box[3]) // 2
                if item.isVia() and name == "VIA67" and landing(net.getName(), x, y):
                    continue
                if item.isVia():
                    complain(inst, 1, f"special via {name} off the supply pins", f"special net {net.getName()}: via {name} at {where(box)} lands on no "
                             f"{net.getName()} pin under a {net.getName()} M7 strap")
                else:
                    complain(inst, 1, f"special {name} shape", f"special net {net.getName()}: {name} shape at {where(box)}")

# report
print(f"read {segments} segments, {patch_count} patches and {vias} vias of routed nets, {special_shapes} special shapes")
print()
print("signal wire length inside each partition outline (um), violations inside the outline less the pin strip")
header = f"{'instance':<10} {'master':<12}" + "".join(f"{name:>10}" for name in layer_names) + f"{'signal':>9}{'special':>9}"
print(header)
for inst, _, _ in partitions:
    name = inst.getName()
    row = f"{name:<10} {inst.getMaster().getName():<12}"
    row += "".join(f"{length[name][layer]:>10.1f}" for layer in layer_names)
    row += f"{violations[name][0]:>9}{violations[name][1]:>9}"
    print(row)
total_m6 = sum(length[inst.getName()]["M6"] for inst, _, _ in partitions)
total_m7 = sum(length[inst.getName()]["M7"] for inst, _, _ in partitions)
print(f"over all partitions: M6 {total_m6:.1f} um, M7 {total_m7:.1f} um")
print()
count = 0
for category, messages in sorted(findings.items()):
    print(f"{category}: {len(messages)}")
    for message in messages[:SHOWN]:
        print(f"finding: {message}")
    if len(messages) > SHOWN:
        print(f"  ({len(messages) - SHOWN} more)")
    count += len(messages)
print(f"violations: {count}")
listing = os.environ.get("OWN_FINDINGS", "")
if listing:
    with open(listing, "w") as handle:
        for category, messages in sorted(findings.items()):
            handle.writelines(f"finding: {message}\n" for message in messages)
    print(f"every finding is listed in {listing}")
if count:
    print("TOP ROUTING FAIL")
    sys.exit(1)
print("TOP ROUTING PASS")
