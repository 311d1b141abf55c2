import argparse
import os
import sys

try:
    import odb
except ImportError:
    os.execvp("openroad", ["openroad", "-python", "-exit", "-no_splash", __file__] + sys.argv[1:])


def main():
    parser = argparse.ArgumentParser(description="Copy a database with too many hold buffers or SLVT cells, "
                                                 "as a bad input for scripts/cell_shares.py.")
    parser.add_argument("--odb", required=True)
    parser.add_argument("--output", required=True)
    parser.add_argument("--what", choices=["hold", "slvt"], required=True)
    parser.add_argument("--share", type=float, help="share to reach, by default 2 points over the limit")
    parser.add_argument("--prefix", choices=["hold", "eco_hold_"], default="hold",
                        help="name of the added hold buffers: the resizer's (hold<N>) or the ECO stage's")
    args = parser.parse_args()
    if args.share is None:
        args.share = 0.12 if args.what == "hold" else 0.30

    db = odb.dbDatabase.create()
    odb.read_db(db, args.odb)
    block = db.getChip().getBlock()
    masters = {master.getName(): master for library in db.getLibs() for master in library.getMasters()}
    cells = [inst for inst in block.getInsts()
             if inst.getMaster().isCore() and inst.getMaster().getType() not in ("CORE_SPACER", "CORE_WELLTAP")]

    if args.what == "hold":
        # Unconnected buffers named as the resizer names hold buffers, enough to pass the share.
        buffer = masters["BUFx2_ASAP7_75t_L"]
        size = buffer.getWidth() * buffer.getHeight()
        area = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight() for inst in cells)
        count = int(args.share * area / (1 - args.share) / size) + 1
        for index in range(count):
            odb.dbInst_create(block, buffer, "%s%d" % (args.prefix, 900000 + index))
        print("added %d unconnected BUFx2 named %s<N>" % (count, args.prefix))
    else:
        # Swap LVT and RVT cells for their SLVT twins, which have the same footprint.
        target = int(args.share * len(cells)) + 1
        slvt = sum(1 for inst in cells if inst.getMaster().getName().endswith("_SL"))
        swapped = 0
        for inst in cells:
            if slvt >= target:
                break
            name = inst.getMaster().getName()
            for suffix in ("_L", "_R"):
                twin = masters.get(name[: -len(suffix)] + "_SL") if name.endswith(suffix) else None
                if twin is not None and inst.swapMaster(twin):
                    slvt += 1
                    swapped += 1
                    break
        print("swapped %d cells to SLVT" % swapped)
    odb.write_db(db, args.output)
    return 0


if __name__ == "__main__":
    sys.exit(main())
