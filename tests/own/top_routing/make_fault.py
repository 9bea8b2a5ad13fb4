import os
import sys

import odb

fault = os.environ["OWN_FAULT"]
db = odb.read_db(odb.dbDatabase.create(), os.environ["OWN_DATABASE"])
block = db.getChip().getBlock()
tech = db.getTech()
dbu = tech.getDbUnitsPerMicron()
pitch = round(0.192 * dbu)
m5, m6, m7 = (tech.findLayer(name) for name in ("M5", "M6", "M7"))


def centre(name):
    box = block.findInst(name).getBBox()
    return (box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2


def track(y, offset):
    return y // pitch * pitch + round(offset * dbu)


def new_wire(name):
    net = odb.dbNet_create(block, name)
    encoder = odb.dbWireEncoder()
    encoder.begin(odb.dbWire_create(net))
    return encoder


def supply_via(net_name, inst_name):
    # a VIA67 that the grid script drew onto a pin of this partition
    for swire in block.findNet(net_name).getSWires():
        for box in swire.getWires():
            via = box.getTechVia() if box.isVia() else None
            if via is not None and via.getName() == "VIA67":
                x, y = (box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2
                outline = block.findInst(inst_name).getBBox()
                if outline.xMin() + 1000 < x < outline.xMax() - 1000 and outline.yMin() + 1000 < y < outline.yMax() - 1000:
                    return x, y
    sys.exit(f"no VIA67 of {net_name} over {inst_name}")


# an M5 wire across the middle of a tile
if fault == "m5":
    x, y = centre("u_tile0")
    x = x // 48 * 48
    encoder = new_wire("fault_m5")
    encoder.newPath(m5, "ROUTED")
    encoder.addPoint(x, y - 4000)
    encoder.addPoint(x, y + 4000)
    encoder.end()

# an M6 wire on a partition track over a mirrored tile
elif fault == "track":
    x, y = centre("u_tile2")
    y = track(y, 0.080)
    encoder = new_wire("fault_track")
    encoder.newPath(m6, "ROUTED")
    encoder.addPoint(x - 5000, y)
    encoder.addPoint(x + 5000, y)
    encoder.end()

# a wide M6 wire centred on a reserved track
elif fault == "wide":
    x, y = centre("u_tile1")
    y = track(y, 0.016)
    encoder = new_wire("fault_wide")
    encoder.newPath(m6, "ROUTED")
    encoder.addPoint(x - 5000, y, 0)
    encoder.addRect(-3000, -32, 3000, 32)
    encoder.addPoint(x + 5000, y, 0)
    encoder.end()

# a VIA56 under a reserved-track M6 wire over the transform
elif fault == "via":
    x, y = centre("u_xform")
    y = track(y, 0.016)
    x = x // 48 * 48
    encoder = new_wire("fault_via")
    encoder.newPath(m6, "ROUTED")
    encoder.addPoint(x - 3000, y)
    encoder.addPoint(x, y)
    encoder.addTechVia(tech.findVia("VIA56"))
    encoder.addPoint(x, y - 480)
    encoder.end()

# a route the reservation allows: reserved M6 track, VIA67, M7
elif fault == "legal":
    x, y = centre("u_tile1")
    y = track(y, 0.016)
    x = x // 64 * 64
    encoder = new_wire("fault_legal")
    encoder.newPath(m6, "ROUTED")
    encoder.addPoint(x - 5000, y)
    encoder.addPoint(x, y)
    encoder.addTechVia(tech.findVia("VIA67"))
    encoder.addPoint(x, y + 5000)
    encoder.end()

# a VDD via dropped onto a VSS pin
elif fault == "supply":
    x, y = supply_via("VSS", "u_tile3")
    swire = odb.dbSWire_create(block.findNet("VDD"), "ROUTED")
    odb.dbSBox_create(swire, tech.findVia("VIA67"), x, y, "STRIPE")

# a grid strap on M6 across a tile, on a rail of its own
elif fault == "strap":
    x, y = centre("u_tile1")
    net = odb.dbNet_create(block, "fault_strap")
    net.setSpecial()
    net.setSigType("POWER")
    swire = odb.dbSWire_create(net, "ROUTED")
    odb.dbSBox_create(swire, m6, x - 5000, y - 144, x + 5000, y + 144, "STRIPE")

else:
    sys.exit(f"unknown fault {fault}")

odb.write_db(db, os.environ["OWN_FAULT_OUT"])
