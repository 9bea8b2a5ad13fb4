import re
import sys

# usage: make_fault.py FAULT LEF OUT
fault, source, target = sys.argv[1:4]
lines = open(source).read().split("\n")
size = next(re.match(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", line) for line in lines if re.match(r"^\s*SIZE\s", line))
width, height = float(size.group(1)), float(size.group(2))
RECT = re.compile(r"^(\s*RECT\s+)(\S+)\s+(\S+)\s+(\S+)\s+(\S+)(\s*;.*)$")


def sections():
    # (line index, section, layer) of every RECT line
    section, layer = None, None
    for index, line in enumerate(lines):
        text = line.strip()
        if line.startswith("  PIN "):
            section = ("pin", text.split()[1])
        elif line.startswith("  OBS"):
            section = ("obs", None)
        elif text.startswith("LAYER"):
            layer = text.split()[1]
        elif RECT.match(line):
            yield index, section, layer


# one signal pin shape moved one M6 pitch along its edge
if fault == "pin":
    for index, section, layer in sections():
        if section[0] != "pin" or section[1] in ("VDD", "VSS") or layer not in ("M4", "M5"):
            continue
        head, x0, y0, x1, y1, tail = RECT.match(lines[index]).groups()
        box = [float(value) for value in (x0, y0, x1, y1)]
        step = 0.192
        if abs(box[1]) < 1e-6 or abs(box[3] - height) < 1e-6:
            box = [box[0] + step, box[1], box[2] + step, box[3]]
        else:
            box = [box[0], box[1] + step, box[2], box[3] + step]
        lines[index] = head + " ".join(f"{value:.4f}" for value in box) + tail
        print(f"pin {section[1]}: {layer} shape moved by {step} um along its edge, line {index + 1}")
        break
    else:
        sys.exit("no signal pin shape on M4 or M5")

# one signal pin given a second rectangle, on another pin's wire or
# outside the outline, where the layout has nothing
elif fault in ("foreign", "stray"):
    found = [(index, section[1], layer) for index, section, layer in sections()
             if section[0] == "pin" and section[1] not in ("VDD", "VSS") and layer in ("M4", "M5")]
    if len(found) < 2:
        sys.exit("fewer than two signal pin shapes on M4 or M5")
    index, name, layer = found[0]
    head, x0, y0, x1, y1, tail = RECT.match(lines[index]).groups()
    box = [float(value) for value in (x0, y0, x1, y1)]
    if fault == "foreign":
        other = next(item for item in found[1:] if item[1] != name and item[2] == layer)
        box = [float(value) for value in RECT.match(lines[other[0]]).groups()[1:5]]
        where = f"on the shape of pin {other[1]}"
    else:
        reach = 0.1
        if abs(box[3] - height) < 1e-6:
            box = [box[0], height, box[2], height + reach]
        elif abs(box[1]) < 1e-6:
            box = [box[0], -reach, box[2], 0.0]
        elif abs(box[2] - width) < 1e-6:
            box = [width, box[1], width + reach, box[3]]
        else:
            box = [-reach, box[1], 0.0, box[3]]
        where = "outside the outline"
    lines.insert(index + 1, head + " ".join(f"{value:.4f}" for value in box) + tail)
    print(f"pin {name}: {layer} rectangle added {where}, line {index + 2}")

# the largest M4 obstruction removed
elif fault == "obs":
    candidates = []
    for index, section, layer in sections():
        if section[0] == "obs" and layer == "M4":
            x0, y0, x1, y1 = (float(value) for value in RECT.match(lines[index]).groups()[1:5])
            candidates.append(((x1 - x0) * (y1 - y0), index))
    if not candidates:
        sys.exit("no M4 obstruction")
    area, index = max(candidates)
    print(f"M4 obstruction of {area:.1f} um2 removed, line {index + 1}")
    del lines[index]

# an M6 obstruction on a reserved track across the middle of the block
elif fault == "reserved":
    y = round(height / 2 / 0.192) * 0.192 + 0.016
    for index, section, layer in sections():
        if section[0] == "obs" and layer == "M6":
            lines.insert(index, f"        RECT {width / 4:.4f} {y - 0.016:.4f} {3 * width / 4:.4f} {y + 0.016:.4f} ;")
            print(f"M6 obstruction added on the reserved track at {y:.3f} um, line {index + 1}")
            break
    else:
        sys.exit("no M6 obstruction")

# a statement that the check does not read
elif fault == "unparsed":
    for index, section, layer in sections():
        if section[0] == "obs" and layer == "M5":
            lines.insert(index, "        POLYGON 1.0 1.0 2.0 1.0 2.0 2.0 ;")
            print(f"polygon added among the M5 obstructions, line {index + 1}")
            break
    else:
        sys.exit("no M5 obstruction")

else:
    sys.exit(f"unknown fault {fault}")

open(target, "w").write("\n".join(lines))
