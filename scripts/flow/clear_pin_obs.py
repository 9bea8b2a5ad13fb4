"""Takes a partition's own pin wiring out of its abstract's obstructions.

The abstract writes every wire of the partition as an obstruction, the stubs
and vias that join a pin included, and the blockages that keep the tracks
between edge pins free. Over an edge pin they left the top's router no access
point (DRT-0073), so any obstruction on the pin's layer that touches the pin,
any on the layers next to it that overlaps the pin, and any on the pin's layer
that lies within the blocked strip along a pin edge, is dropped. The
partition has no wire of its own in that strip.
"""
import re
import sys

NEIGHBOURS = {"M3": ("V2", "M3", "V3", "M4", "V4"), "M4": ("V3", "M3", "V4", "M5"), "M5": ("V4", "M4", "V5", "M6")}
STRIP = 0.3 + 1e-6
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

    def blocks_pin(obs_layer, box):
        for pin_layer, pin in pins_by_layer.get(obs_layer, ()):
            if obs_layer == pin_layer:
                if box[0] <= pin[2] and pin[0] <= box[2] and box[1] <= pin[3] and pin[1] <= box[3]:
                    return True
            elif box[0] < pin[2] and pin[0] < box[2] and box[1] < pin[3] and pin[1] < box[3]:
                return True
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
    print(f"clear_pin_obs: {dropped} obstructions over {len(pins)} pin shapes dropped from {path}")


if __name__ == "__main__":
    main(sys.argv[1])
