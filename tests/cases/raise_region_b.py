import argparse
import os
import sys

try:
    import odb
except ImportError:
    os.execvp("openroad", ["openroad", "-python", "-exit", "-no_splash", __file__] + sys.argv[1:])


def main():
    parser = argparse.ArgumentParser(description="Copy a placed database with one of cache B's tag macros and one of "
                                                 "its pipeline flops moved up beside the data macros, as a bad input "
                                                 "for scripts/check_floorplan.py.")
    parser.add_argument("--odb", required=True)
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    db = odb.dbDatabase.create()
    odb.read_db(db, args.odb)
    block = db.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()
    points = [(point.getX(), point.getY()) for point in block.getDieAreaPolygon().getPoints()]
    height = max(y for _, y in points)
    left = block.getCoreArea().xMin()

    # Both go to the strip left of the data row, 30 um under the top edge, as route-4 had B's T stage.
    tag = next(inst for inst in block.getInsts() if inst.getName().replace("\\", "").startswith("u_cache_b.g_way[0].u_tag"))
    tag.setPlacementStatus("PLACED")
    tag.setLocation(left + 2 * dbu, height - 30 * dbu)
    flop = next(inst for inst in block.getInsts()
                if inst.getName().startswith("u_cache_b.u_pipe.") and inst.getMaster().isSequential())
    flop.setLocation(left + 2 * dbu, height - 40 * dbu)
    print("moved %s and %s into the strip left of B's data macros" % (tag.getName(), flop.getName()))
    odb.write_db(db, args.output)
    return 0


if __name__ == "__main__":
    sys.exit(main())
