"""Merges a partition's obstructions below the reserved M6 layer into one shape a layer.

The abstract holds every wire of the partition as an obstruction, some 10^5
to 10^6 rectangles a block, and the top's detailed router loads all of them
into each window over a partition. The top uses no track of a partition
below M6, so on M1 to M5 and the cuts V1 to V5 one rectangle a layer over
the block serves as well: it covers the outline and leaves out only the
strips along the edges that hold pins on that layer or on a layer next to
it. Inside those strips the original obstructions are kept, so that the
strips stay exact where the top reaches the pins. There clear_pin_obs.py has
already written each pin's own wire into the pin's port, and the part of
that wire beyond the strip is covered by the layer's one rectangle. M6 and
above keep their own shapes, so the M6 tracks left to the top stay open.
Each M6 track that the partition keeps (0.080 and 0.144 um in every
0.192 um) is closed by a strip of the track's width wherever no pin lies on
it, because the top's router otherwise took free partition tracks over the
tiles (run top-r2, 18 wires and 22 vias). The strips stay out of the pin
strip along an edge with M5 pins, where the top reaches them from M6: with
the strips there, the tiles' clock pins had no access point at the top (run
top-r3, DRT-0073). A track that crosses the strip's inner edge is closed, since
only the tracks wholly inside the strip lie over the pins.

Run after clear_pin_obs.py, on the same file. Usage: coarse_obs.py LEF
"""
import re
import sys

COARSE = ("M1", "M2", "M3", "M4", "M5", "V1", "V2", "V3", "V4", "V5")
NEIGHBOURS = {"M3": ("V2", "M2", "V3", "M4"), "M4": ("V3", "M3", "V4", "M5"), "M5": ("V4", "M4", "V5")}
STRIP = 0.3
M6_PITCH = 0.192
M6_OWNED = (0.080, 0.144)
M6_HALF = 0.016
SIZE = re.compile(r"^\s*SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)\s*;")
RECT = re.compile(r"^\s*RECT\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+)\s*;")


def fail(message):
    sys.exit(f"coarse_obs: {message}")


def main(path):
    lines = open(path).read().split("\n")
    sizes = [SIZE.match(line) for line in lines if SIZE.match(line)]
    if len(sizes) != 1:
        fail(f"{path} has {len(sizes)} SIZE lines, not one")
    width, height = (float(value) for value in sizes[0].groups())

    # edges with pins, by layer
    edges = {}
    layer = None
    in_pin = False
    pin_count = 0
    for line in lines:
        text = line.strip()
        if line.startswith("  PIN "):
            in_pin = True
        elif line.startswith("  END ") and in_pin:
            in_pin = False
        elif in_pin and text.startswith("LAYER"):
            layer = text.split()[1]
        elif in_pin and text.startswith("RECT"):
            match = RECT.match(line)
            if not match:
                fail(f"cannot read {line!r}")
            box = tuple(float(value) for value in match.groups())
            pin_count += 1
            sides = []
            if abs(box[0]) < 1e-6:
                sides.append("left")
            if abs(box[2] - width) < 1e-6:
                sides.append("right")
            if abs(box[1]) < 1e-6:
                sides.append("bottom")
            if abs(box[3] - height) < 1e-6:
                sides.append("top")
            for name in (layer,) + NEIGHBOURS.get(layer, ()):
                edges.setdefault(name, set()).update(sides)
    if pin_count == 0:
        fail(f"{path} has no pin shape")

    # M6 pin shapes, which the strips leave open
    m6_pins = []
    layer = None
    in_pin = False
    for line in lines:
        text = line.strip()
        if line.startswith("  PIN "):
            in_pin = True
        elif line.startswith("  END ") and in_pin:
            in_pin = False
        elif in_pin and text.startswith("LAYER"):
            layer = text.split()[1]
        elif in_pin and layer == "M6" and text.startswith("RECT"):
            m6_pins.append(tuple(float(value) for value in RECT.match(line).groups()))
    # Along an edge with M5 pins the strips stop short of the pin strip,
    # where the top reaches those pins from M6.
    m5_sides = set()
    layer = None
    in_pin = False
    for line in lines:
        text = line.strip()
        if line.startswith("  PIN "):
            in_pin = True
        elif line.startswith("  END ") and in_pin:
            in_pin = False
        elif in_pin and text.startswith("LAYER"):
            layer = text.split()[1]
        elif in_pin and layer == "M5" and text.startswith("RECT"):
            box = tuple(float(value) for value in RECT.match(line).groups())
            if abs(box[0]) < 1e-6:
                m5_sides.add("left")
            if abs(box[2] - width) < 1e-6:
                m5_sides.add("right")
            if abs(box[1]) < 1e-6:
                m5_sides.add("bottom")
            if abs(box[3] - height) < 1e-6:
                m5_sides.add("top")
    strip_left = STRIP if "left" in m5_sides else 0.0
    strip_right = width - (STRIP if "right" in m5_sides else 0.0)
    strip_bottom = STRIP if "bottom" in m5_sides else 0.0
    strip_top = height - (STRIP if "top" in m5_sides else 0.0)
    strips = []
    track = 0
    while True:
        base = track * M6_PITCH
        if base > height:
            break
        for offset in M6_OWNED:
            y = base + offset
            # A track that lies only partly in the pin strip is closed: no
            # pin reaches it, and in run top-r6 the top ran a wire 44 um
            # along one such track over a tile, 0.026 um inside the strip's
            # inner edge.
            if y + M6_HALF <= strip_bottom + 1e-6 or y - M6_HALF >= strip_top - 1e-6:
                continue
            gaps = [(strip_left, strip_right)]
            for pin in m6_pins:
                if pin[3] <= y - M6_HALF + 1e-6 or pin[1] >= y + M6_HALF - 1e-6:
                    continue
                split = []
                for g0, g1 in gaps:
                    if pin[2] <= g0 or pin[0] >= g1:
                        split.append((g0, g1))
                        continue
                    if pin[0] > g0:
                        split.append((g0, pin[0]))
                    if pin[2] < g1:
                        split.append((pin[2], g1))
                gaps = split
            strips.extend((g0, y - M6_HALF, g1, y + M6_HALF) for g0, g1 in gaps if g1 - g0 > 1e-6)
        track += 1

    def interior(name):
        sides = edges.get(name, set())
        return (STRIP if "left" in sides else 0.0, STRIP if "bottom" in sides else 0.0,
                width - (STRIP if "right" in sides else 0.0), height - (STRIP if "top" in sides else 0.0))

    def inside(box, area):
        return box[0] >= area[0] - 1e-6 and box[1] >= area[1] - 1e-6 and box[2] <= area[2] + 1e-6 and box[3] <= area[3] + 1e-6

    out = []
    in_obs = False
    seen_obs = False
    before = 0
    after = 0
    written = set()
    for line in lines:
        text = line.strip()
        if line.startswith("  OBS"):
            in_obs = True
            seen_obs = True
            out.append(line)
            continue
        if in_obs and line.startswith("  END"):
            in_obs = False
            out.append(line)
            continue
        if in_obs and text.startswith("LAYER"):
            layer = text.split()[1]
            out.append(line)
            if layer in COARSE and layer not in written and layer.startswith("M"):
                area = interior(layer)
                out.append(f"        RECT {area[0]:.4f} {area[1]:.4f} {area[2]:.4f} {area[3]:.4f} ;")
                written.add(layer)
                after += 1
            if layer == "M6" and "M6" not in written:
                for strip in strips:
                    out.append(f"        RECT {strip[0]:.4f} {strip[1]:.4f} {strip[2]:.4f} {strip[3]:.4f} ;")
                written.add("M6")
                after += len(strips)
            continue
        if in_obs and text.startswith("RECT"):
            match = RECT.match(line)
            if not match:
                fail(f"cannot read {line!r}")
            before += 1
            box = tuple(float(value) for value in match.groups())
            if layer in COARSE and inside(box, interior(layer)):
                continue
            after += 1
        elif in_obs and text and not text.startswith("#"):
            fail(f"unexpected obstruction line {line!r}")
        out.append(line)
    if not seen_obs:
        fail(f"{path} has no obstruction section")
    missing = [name for name in COARSE if name.startswith("M") and name not in written]
    if missing:
        fail(f"{path} has no obstruction on {' '.join(missing)}")
    if "M6" not in written:
        fail(f"{path} has no M6 obstruction to add the track strips to")
    open(path, "w").write("\n".join(out))
    print(f"coarse_obs: {before} obstruction rectangles became {after} in {path}, {len(strips)} of them M6 track strips")


if __name__ == "__main__":
    main(sys.argv[1])
