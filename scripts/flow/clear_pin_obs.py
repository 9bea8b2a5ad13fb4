"""Takes a partition's own pin wiring out of its abstract's obstructions.

The abstract writes every wire of the partition as an obstruction, the stubs
and vias that join a pin included, and the blockages that keep the tracks
between edge pins and the layers beside each pin free. Over an edge pin they
left the top's router no access point (DRT-0073). Dropped are: obstructions
on the pin's layer that touch the pin, obstructions on the pin's layer inside
the blocked strip along a pin edge, and obstructions on the layers next to
the pin's layer that lie inside the pin's keep-clear window (the pin and
0.05 um to either side, 0.2 um deep), which the partition's route blocked.
An obstruction on a next layer that reaches outside that window is a
partition shape the top could touch, so it is kept.
"""
import re
import sys

NEIGHBOURS = {"M3": ("V2", "M3", "V3", "M4", "V4"), "M4": ("V3", "M3", "V4", "M5"), "M5": ("V4", "M4", "V5", "M6")}
STRIP = 0.3 + 1e-6
SIDE = 0.05
DEPTH = 0.2
SIZE = re.compile(r"^\s*SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)\s*;")
RECT = re.compile(r"^\s*RECT\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+)\s*;")


def main(path):
    lines = open(path).read().split("\n")
    pins = []
    layer = None
    in_pin = False
    in_obs = False
    for line in lines:
        word = line.strip().split(" ")[0] if line.strip() else ""
        if line.startswith("  PIN "):
            in_pin = True
        elif line.startswith("  END ") and in_pin:
            in_pin = False
        elif line.strip().startswith("LAYER"):
            layer = line.split()[1]
        elif in_pin and word == "RECT":
            box = tuple(float(value) for value in RECT.match(line).groups())
            pins.append((layer, box))
    if not pins:
        sys.exit(f"clear_pin_obs: {path} has no pin shape")
    size = [SIZE.match(line) for line in lines if SIZE.match(line)]
    if len(size) != 1:
        sys.exit(f"clear_pin_obs: {path} has {len(size)} SIZE lines, not one")
    width, height = (float(value) for value in size[0].groups())
    edges = set()
    for pin_layer, box in pins:
        if box[0] == 0.0:
            edges.add((pin_layer, "left"))
        if abs(box[2] - width) < 1e-6:
            edges.add((pin_layer, "right"))
        if box[1] == 0.0:
            edges.add((pin_layer, "bottom"))
        if abs(box[3] - height) < 1e-6:
            edges.add((pin_layer, "top"))

    def in_strip(obs_layer, box):
        return (((obs_layer, "left") in edges and box[2] <= STRIP)
                or ((obs_layer, "right") in edges and box[0] >= width - STRIP)
                or ((obs_layer, "bottom") in edges and box[3] <= STRIP)
                or ((obs_layer, "top") in edges and box[1] >= height - STRIP))

    pins_by_layer = {}
    for pin_layer, box in pins:
        for name in NEIGHBOURS.get(pin_layer, ()) + (pin_layer,):
            pins_by_layer.setdefault(name, []).append((pin_layer, box))

    def window(pin):
        if abs(pin[0]) < 1e-6:
            return (pin[0], pin[1] - SIDE, pin[0] + DEPTH, pin[3] + SIDE)
        if abs(pin[2] - width) < 1e-6:
            return (pin[2] - DEPTH, pin[1] - SIDE, pin[2], pin[3] + SIDE)
        if abs(pin[1]) < 1e-6:
            return (pin[0] - SIDE, pin[1], pin[2] + SIDE, pin[1] + DEPTH)
        if abs(pin[3] - height) < 1e-6:
            return (pin[0] - SIDE, pin[3] - DEPTH, pin[2] + SIDE, pin[3])
        return pin

    def overlaps(a, b):
        return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]

    def inside(a, b):
        return a[0] >= b[0] - 1e-6 and a[1] >= b[1] - 1e-6 and a[2] <= b[2] + 1e-6 and a[3] <= b[3] + 1e-6

    # The blockages of neighbouring pins overlap and are written merged, so
    # a shape counts as inside when it lies in the union of the windows
    # along its edge.
    bands = {}
    for pin_layer, pin in pins:
        area = window(pin)
        if area is pin:
            continue
        side = "x" if abs(area[0]) < 1e-6 or abs(area[2] - width) < 1e-6 else "y"
        key = (side, round(area[0], 4) if side == "x" else round(area[1], 4), round(area[2], 4) if side == "x" else round(area[3], 4))
        bands.setdefault(key, []).append((area[1], area[3]) if side == "x" else (area[0], area[2]))
    merged = {}
    for key, spans in bands.items():
        spans.sort()
        joined = [list(spans[0])]
        for low, high in spans[1:]:
            if low <= joined[-1][1] + 1e-6:
                joined[-1][1] = max(joined[-1][1], high)
            else:
                joined.append([low, high])
        merged[key] = joined

    def in_windows(box):
        for (side, low, high), joined in merged.items():
            if side == "x":
                if box[0] < low - 1e-6 or box[2] > high + 1e-6:
                    continue
                if any(box[1] >= a - 1e-6 and box[3] <= b + 1e-6 for a, b in joined):
                    return True
            else:
                if box[1] < low - 1e-6 or box[3] > high + 1e-6:
                    continue
                if any(box[0] >= a - 1e-6 and box[2] <= b + 1e-6 for a, b in joined):
                    return True
        return False

    kept_beside = 0

    def blocks_pin(obs_layer, box):
        nonlocal kept_beside
        for pin_layer, pin in pins_by_layer.get(obs_layer, ()):
            if obs_layer == pin_layer:
                if box[0] <= pin[2] and pin[0] <= box[2] and box[1] <= pin[3] and pin[1] <= box[3]:
                    return True
            elif overlaps(box, pin):
                if inside(box, window(pin)) or in_windows(box):
                    return True
                kept_beside += 1
                return False
        return False

    kept = []
    dropped = 0
    for line in lines:
        if line.startswith("  OBS"):
            in_obs = True
        elif in_obs and line.startswith("  END"):
            in_obs = False
        elif in_obs and line.strip().startswith("LAYER"):
            layer = line.split()[1]
        elif in_obs and line.strip().startswith("RECT"):
            match = RECT.match(line)
            if not match:
                sys.exit(f"clear_pin_obs: cannot read {line!r}")
            box = tuple(float(value) for value in match.groups())
            if blocks_pin(layer, box) or in_strip(layer, box):
                dropped += 1
                continue
        kept.append(line)
    open(path, "w").write("\n".join(kept))
    print(f"clear_pin_obs: {dropped} obstructions over {len(pins)} pin shapes dropped from {path}, "
          f"{kept_beside} on the next layers kept where they reach outside a pin's window")


if __name__ == "__main__":
    main(sys.argv[1])
