import argparse
import os
import sys

try:
    import odb
except ImportError:
    os.execvp("openroad", ["openroad", "-python", "-exit", "-no_splash", __file__] + sys.argv[1:])


def main():
    parser = argparse.ArgumentParser(description="Copy a database with one signal pin moved onto the notch's lower "
                                                 "edge, as a bad input for flow/views.tcl.")
    parser.add_argument("--odb", required=True)
    parser.add_argument("--output", required=True)
    parser.add_argument("--pin", default="mismatch")
    args = parser.parse_args()

    db = odb.dbDatabase.create()
    odb.read_db(db, args.odb)
    block = db.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()

    # The pin keeps its layer and size and moves to 20 um right of the inner corner, its bottom on the notch edge.
    points = [(point.getX(), point.getY()) for point in block.getDieAreaPolygon().getPoints()]
    inner_x = sorted({x for x, _ in points})[1]
    inner_y = sorted({y for _, y in points})[1]
    bterm = block.findBTerm(args.pin)
    box = bterm.getBPins()[0].getBoxes()[0]
    width, height = box.xMax() - box.xMin(), box.yMax() - box.yMin()
    layer = box.getTechLayer()
    pin = bterm.getBPins()[0]
    odb.dbBPin.destroy(pin)
    pin = odb.dbBPin.create(bterm)
    odb.dbBox.create(pin, layer, inner_x + 20 * dbu, inner_y, inner_x + 20 * dbu + width, inner_y + height)
    pin.setPlacementStatus("FIRM")
    print("moved pin %s to (%.3f, %.3f) um" % (args.pin, inner_x / dbu + 20, inner_y / dbu))
    odb.write_db(db, args.output)
    return 0


if __name__ == "__main__":
    sys.exit(main())
