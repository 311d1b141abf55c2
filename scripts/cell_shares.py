import argparse
import os
import re
import sys

try:
    import odb
except ImportError:
    # The database module lives inside OpenROAD, so the script runs itself again there.
    os.execvp("openroad", ["openroad", "-python", "-exit", "-no_splash", __file__] + sys.argv[1:])

HOLD_LIMIT = 0.10  # hold buffers over standard-cell area
SLVT_LIMIT = 0.28  # SLVT cells over standard cells

# The resizer names every buffer that repair_timing -hold inserts hold<N>, and the ECO stage names its own
# eco_hold_<N> (flow/eco.tcl). Flops and nets of the RTL that begin with "hold" (hold_core, hold_snoop) never end in
# bare digits, so they are not counted.
HOLD_NAME = re.compile(r"^(hold[0-9]+|eco_hold_[0-9]+)$")
SLVT_NAME = re.compile(r"_ASAP7_75t_SL$")
PHYSICAL_NAME = re.compile(r"^(TAPCELL|FILLER|DECAP)")


def standard_cell(master):
    """Logic cells only: macros, pads, fill, decap and taps are left out."""
    if master.isBlock() or master.isPad() or not master.isCore():
        return False
    if master.getType() in ("CORE_SPACER", "CORE_WELLTAP") or master.getType().startswith("ENDCAP"):
        return False
    return not PHYSICAL_NAME.match(master.getName())


def main():
    parser = argparse.ArgumentParser(description="Hold-buffer share of standard-cell area and SLVT share of cells.")
    parser.add_argument("--odb", required=True, help="database, normally 6_final.odb")
    parser.add_argument("--report", help="file that receives the figures as well")
    args = parser.parse_args()
    if not os.path.exists(args.odb):
        print("FAIL: database %s not found" % args.odb)
        return 1

    db = odb.dbDatabase.create()
    odb.read_db(db, args.odb)
    block = db.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()

    cells = 0
    slvt = 0
    area = 0
    hold_area = 0
    hold_count = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        if not standard_cell(master):
            continue
        size = master.getWidth() * master.getHeight()
        cells += 1
        area += size
        if SLVT_NAME.search(master.getName()):
            slvt += 1
        leaf = re.split(r"[./]", inst.getName().replace("\\", ""))[-1]
        if HOLD_NAME.match(leaf):
            hold_count += 1
            hold_area += size

    failures = []
    if cells == 0:
        failures.append("the database holds no standard cell")
        hold_share = slvt_share = 0.0
    else:
        hold_share = hold_area / area
        slvt_share = slvt / cells
    lines = [
        "standard cells       %d, %.1f um2 (fill, decap and taps left out)" % (cells, area / dbu / dbu),
        "hold buffers         %d, %.1f um2, %.2f%% of standard-cell area, limit %.0f%%"
        % (hold_count, hold_area / dbu / dbu, 100 * hold_share, 100 * HOLD_LIMIT),
        "SLVT cells           %d, %.2f%% of standard cells, limit %.0f%%" % (slvt, 100 * slvt_share, 100 * SLVT_LIMIT),
    ]
    if hold_share > HOLD_LIMIT:
        failures.append("hold buffers take %.2f%% of standard-cell area" % (100 * hold_share))
    if slvt_share > SLVT_LIMIT:
        failures.append("SLVT cells are %.2f%% of standard cells" % (100 * slvt_share))
    lines += ["FAIL: " + message for message in failures]
    lines.append("cell shares: %s" % ("%d failures" % len(failures) if failures else "within limits"))

    print("\n".join(lines))
    if args.report:
        with open(args.report, "w") as report:
            report.write("database             %s\n" % args.odb)
            report.write("\n".join(lines) + "\n")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
