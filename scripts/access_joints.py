"""Pins whose routed wire joins them far from their preferred access point.

Run with OpenROAD's Python on a routed database:

    openroad -python -no_init -exit scripts/access_joints.py DB.odb [DISTANCE_NM]

For every instance pin of a routed net, the points of the net's wire on M1 and M2 (path points and the lower end of
each via) that fall inside the pin's own M1 or M2 shapes are its joints. The script counts the pins whose nearest
joint lies more than DISTANCE_NM (default 800) from every preferred access point that the router stored for the pin,
by cell and pin name, and the nets that hold them. A pin with no preferred access point and a joint counts too.
It reads the database only. The ECO stage's route (flow/eco_apply.tcl) stopped with DRT-1231 at such pins.
"""
import collections
import sys

import odb


def placed_xy(inst, x, y):
    """A point of the master in the die, for the orientations that rows use."""
    master = inst.getMaster()
    width, height = master.getWidth(), master.getHeight()
    ox, oy = inst.getLocation()
    orient = inst.getOrient()
    if orient == "R0":
        return ox + x, oy + y
    if orient == "MX":
        return ox + x, oy + height - y
    if orient == "MY":
        return ox + width - x, oy + y
    if orient == "R180":
        return ox + width - x, oy + height - y
    raise SystemExit(f"access_joints: orientation {orient} of {inst.getName()} is not handled")


def pin_shapes(inst, mterm):
    shapes = []
    for mpin in mterm.getMPins():
        for box in mpin.getGeometry():
            layer = box.getTechLayer()
            if layer is None or layer.getName() not in ("M1", "M2"):
                continue
            x1, y1 = placed_xy(inst, box.xMin(), box.yMin())
            x2, y2 = placed_xy(inst, box.xMax(), box.yMax())
            shapes.append((layer.getName(), min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)))
    return shapes


def wire_points(wire):
    """(layer, x, y) of each path point, and of each via's lower end."""
    points = []
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    layer = None
    last = None
    while True:
        op = decoder.next()
        if op == odb.dbWireDecoder.END_DECODE:
            return points
        if op in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION, odb.dbWireDecoder.SHORT,
                  odb.dbWireDecoder.VWIRE):
            layer = decoder.getLayer().getName()
        elif op in (odb.dbWireDecoder.POINT, odb.dbWireDecoder.POINT_EXT):
            last = decoder.getPoint()
            points.append((layer, last[0], last[1]))
        elif op in (odb.dbWireDecoder.TECH_VIA, odb.dbWireDecoder.VIA):
            via = decoder.getTechVia() if op == odb.dbWireDecoder.TECH_VIA else decoder.getVia()
            if last is not None:
                points.append((via.getBottomLayer().getName(), last[0], last[1]))
            layer = via.getTopLayer().getName()


def main():
    if len(sys.argv) not in (2, 3):
        raise SystemExit(__doc__)
    distance = int(sys.argv[2]) if len(sys.argv) == 3 else 800
    db = odb.dbDatabase.create()
    if odb.read_db(db, sys.argv[1]) is None:
        raise SystemExit(f"access_joints: cannot read {sys.argv[1]}")
    block = db.getChip().getBlock()
    checked = 0
    far = collections.Counter()
    far_nets = set()
    for net in block.getNets():
        wire = net.getWire()
        if wire is None or net.getSigType() in ("POWER", "GROUND"):
            continue
        low = [p for p in wire_points(wire) if p[0] in ("M1", "M2")]
        if not low:
            continue
        for iterm in net.getITerms():
            inst = iterm.getInst()
            if inst.getMaster().isBlock():
                continue
            shapes = pin_shapes(inst, iterm.getMTerm())
            joints = [(x, y) for (layer, x, y) in low for (shape_layer, x1, y1, x2, y2) in shapes
                      if layer == shape_layer and x1 <= x <= x2 and y1 <= y <= y2]
            if not joints:
                continue
            checked += 1
            ox, oy = inst.getLocation()
            # Access points are stored with the instance's orientation applied, relative to its origin.
            points = [(ox + ap.getPoint()[0], oy + ap.getPoint()[1]) for ap in iterm.getPrefAccessPoints()]
            nearest = min((abs(x - ax) + abs(y - ay) for (x, y) in joints for (ax, ay) in points), default=None)
            if nearest is None or nearest > distance:
                far[f"{inst.getMaster().getName()}/{iterm.getMTerm().getName()}"] += 1
                far_nets.add(net.getName())
    print(f"access_joints: {checked} joined pins read, {sum(far.values())} joined more than {distance} nm from "
          f"their preferred access point, on {len(far_nets)} nets")
    for name, count in far.most_common():
        print(f"  {count:6d}  {name}")


main()
