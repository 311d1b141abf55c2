import argparse
import os
import re
import sys

try:
    import odb
except ImportError:
    # The database module lives inside OpenROAD, so the script runs itself again there.
    os.execvp("openroad", ["openroad", "-python", "-exit", "-no_splash", __file__] + sys.argv[1:])

UTILIZATION = 0.54
UTILIZATION_TOLERANCE = 0.02
SIGNAL_LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]
POWER_LAYERS = ["M8", "M9"]
CORE_CHAINS = 16
CHAIN_SPREAD = 0.02  # longest over shortest core chain, less one
NOTCH_GAP_UM = 6.0  # farthest a data macro may stand from its notch edge


def read_config(path, variables=None):
    """The plain assignments of a make file and those it includes, without expanding anything else."""
    variables = {} if variables is None else variables
    folder = os.path.dirname(os.path.abspath(path))
    with open(path) as config:
        for line in config:
            line = line.split("#", 1)[0].strip()
            include = re.match(r"^-?include\s+(\S+)$", line)
            if include:
                read_config(include.group(1).replace("$(FLOW_DIR)", folder), variables)
                continue
            assignment = re.match(r"^(?:export\s+)?([A-Z_0-9]+)\s*[?:+]?=\s*(.*)$", line)
            if assignment:
                variables[assignment.group(1)] = assignment.group(2).strip()
    return variables


class Check:
    def __init__(self):
        self.failures = []

    def expect(self, condition, message):
        if not condition:
            self.failures.append(message)
            print("FAIL: " + message)
        return condition


def load(path):
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    return db, db.getChip().getBlock()


def outline(block, config):
    dbu = block.getDbUnitsPerMicron()
    values = [float(value) for value in config["DIE_AREA"].split()]
    width, inner_y, inner_x, height = values[2], values[5], values[6], values[9]
    return {name: round(value * dbu) for name, value in
            (("width", width), ("height", height), ("inner_x", inner_x), ("inner_y", inner_y))}


def in_notch(box, edges):
    return box.xMax() > edges["inner_x"] and box.yMax() > edges["inner_y"]


def check_utilization(check, block, config):
    dbu = block.getDbUnitsPerMicron()
    row_area = 0
    for row in block.getRows():
        box = row.getBBox()
        row_area += box.dx() * box.dy()
    cell_area = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock() or (master.isCore() and not master.getType().startswith("CORE_WELLTAP")
                                and master.getType() != "CORE_SPACER"):
            cell_area += master.getWidth() * master.getHeight()
    # Macros stand on cut rows, so the core L is taken from the outline, not from the rows.
    edges = outline(block, config)
    margin = block.getCoreArea().xMin()
    core = ((edges["width"] - 2 * margin) * (edges["inner_y"] - 2 * margin)
            + (edges["inner_x"] - 2 * margin) * (edges["height"] - edges["inner_y"]))
    utilization = cell_area / core
    print("utilization over the L: %.1f%% (%.0f um2 of cells and macros, %.0f um2 of core, %.0f um2 of rows)"
          % (100 * utilization, cell_area / dbu / dbu, core / dbu / dbu, row_area / dbu / dbu))

    # The target fixes the outline from the synthesis at RTL freeze, whose figures the outline file keeps. Logic
    # added after the freeze raises the starting utilization inside that same outline, which is reported.
    frozen_area = float(config["OUTLINE_CELL_AREA"]) + float(config["OUTLINE_MACRO_AREA"])
    frozen = frozen_area * dbu * dbu / core
    print("utilization over the L at RTL freeze: %.1f%% (%.0f um2 of cells and macros)" % (100 * frozen, frozen_area))
    check.expect(abs(frozen - UTILIZATION) <= UTILIZATION_TOLERANCE,
                 "the outline gives %.1f%% at RTL freeze, not near %.0f%%" % (100 * frozen, 100 * UTILIZATION))
    if abs(utilization - UTILIZATION) > UTILIZATION_TOLERANCE:
        print("note: the netlist starts at %.1f%% in the outline of RTL freeze, against %.0f%% at the freeze"
              % (100 * utilization, 100 * UTILIZATION))


def check_notch(check, block, config):
    edges = outline(block, config)
    for row in block.getRows():
        check.expect(not in_notch(row.getBBox(), edges), "row %s reaches into the notch" % row.getName())
    for inst in block.getInsts():
        if inst.isPlaced():
            check.expect(not in_notch(inst.getBBox(), edges), "instance %s lies in the notch" % inst.getName())
    dbu = block.getDbUnitsPerMicron()
    for net in block.getNets():
        for swire in net.getSWires():
            for box in swire.getWires():
                if in_notch(box, edges):
                    check.expect(False, "supply shape of %s at (%.2f, %.2f) lies in the notch"
                                 % (net.getName(), box.xMin() / dbu, box.yMin() / dbu))
    for bterm in block.getBTerms():
        for pin in bterm.getBPins():
            box = pin.getBBox()
            on_notch_edge = ((box.xMax() >= edges["inner_x"] and box.yMin() >= edges["inner_y"]) or
                             (box.xMin() >= edges["inner_x"] and box.yMax() >= edges["inner_y"]))
            check.expect(not on_notch_edge, "pin %s lies on a notch edge" % bterm.getName())


def check_keepouts(check, block, config):
    dbu = block.getDbUnitsPerMicron()
    keepout = round(float(config.get("MACRO_KEEPOUT", "1.0")) * dbu)
    blockages = [blockage.getBBox() for blockage in block.getBlockages()
                 if not blockage.isSoft() and blockage.getMaxDensity() == 0]
    macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
    for macro in macros:
        box = macro.getBBox()
        ring = [(box.xMin() - keepout, box.yMin() - keepout, box.xMin(), box.yMax() + keepout),
                (box.xMax(), box.yMin() - keepout, box.xMax() + keepout, box.yMax() + keepout),
                (box.xMin(), box.yMin() - keepout, box.xMax(), box.yMin()),
                (box.xMin(), box.yMax(), box.xMax(), box.yMax() + keepout)]
        covered = all(any(b.xMin() <= x0 and b.yMin() <= y0 and b.xMax() >= x1 and b.yMax() >= y1 for b in blockages)
                      for x0, y0, x1, y1 in ring)
        check.expect(covered, "macro %s has no keep-out of %.1f um" % (macro.getName(), keepout / dbu))
    tolerance = dbu // 10
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock() or not inst.isPlaced() or master.getType().startswith("CORE_WELLTAP"):
            continue
        cell = inst.getBBox()
        for macro in macros:
            box = macro.getBBox()
            if (cell.xMax() > box.xMin() - keepout + tolerance and cell.xMin() < box.xMax() + keepout - tolerance and
                    cell.yMax() > box.yMin() - keepout + tolerance and cell.yMin() < box.yMax() + keepout - tolerance):
                check.expect(False, "cell %s lies in the keep-out of %s" % (inst.getName(), macro.getName()))


def check_macros(check, block, config):
    dbu = block.getDbUnitsPerMicron()
    edges = outline(block, config)
    core = block.getCoreArea()
    gap = NOTCH_GAP_UM * dbu
    arms = {"lower": [], "upper": []}
    for inst in block.getInsts():
        if not inst.getMaster().isBlock():
            continue
        check.expect(inst.getOrient() in ("R0", "MY"), "macro %s has orientation %s" % (inst.getName(), inst.getOrient()))
        if inst.getMaster().getName() == "fakeram_256x128":
            arms["lower" if inst.getBBox().yMax() <= edges["inner_y"] else "upper"].append(inst)

    # Four data macros in each arm, side by side as mirrored pairs, the row against the notch edge of its arm.
    for arm, macros in arms.items():
        if not check.expect(len(macros) == 4, "the %s arm holds %d data macros, not 4" % (arm, len(macros))):
            continue
        macros.sort(key=lambda inst: inst.getBBox().xMin())
        orients = [inst.getOrient() for inst in macros]
        check.expect(orients == ["MY", "R0", "MY", "R0"], "data macros in the %s arm are not in mirrored pairs (%s)"
                     % (arm, " ".join(orients)))
        if arm == "lower":
            near = all(edges["inner_y"] - core.yMin() - inst.getBBox().yMax() <= gap for inst in macros)
        else:
            near = edges["inner_x"] - core.xMin() - macros[-1].getBBox().xMax() <= gap
        check.expect(near, "data macros in the %s arm do not stand against the notch edge" % arm)

    # Region B: the data row under the top edge, the tag and check macros between it and the joint, and no flop in the
    # arm, so that cache B's pipeline and its clock gates stay at the joint.
    upper = arms["upper"]
    if len(upper) == 4:
        top = min(edges["height"] - core.yMin() - inst.getBBox().yMax() for inst in upper)
        check.expect(top <= gap, "data macros in the upper arm do not stand against the top edge")
        data_bottom = min(inst.getBBox().yMin() for inst in upper)
        for inst in block.getInsts():
            box = inst.getBBox()
            if (inst.getMaster().isBlock() and inst not in upper and box.yMin() >= edges["inner_y"]
                    and box.yMax() > data_bottom):
                check.expect(False, "macro %s in the upper arm is not below the data macros" % inst.getName())
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isSequential() and not master.isBlock() and inst.isPlaced() and inst.getBBox().yMax() > edges["inner_y"]:
            check.expect(False, "flop %s lies in the upper arm" % inst.getName())


def pin_box(bterm):
    pins = bterm.getBPins()
    return pins[0].getBBox() if pins else None


def check_pins(check, block, config):
    edges = outline(block, config)
    clock = pin_box(block.findBTerm("clk"))
    if not check.expect(clock is not None, "clk has no pin"):
        return
    clock_x = (clock.xMin() + clock.xMax()) // 2
    dbu = block.getDbUnitsPerMicron()
    check.expect(clock.yMin() == 0 and abs(clock_x - edges["inner_x"]) <= 5 * dbu,
                 "clk is not on the bottom edge below the inner corner")
    rules = [
        (r"^core_a_", "right", lambda box: box.xMax() == edges["width"] and box.yMax() <= edges["inner_y"]),
        (r"^core_b_", "top", lambda box: box.yMax() == edges["height"] and box.xMax() <= edges["inner_x"]),
        (r"^(axi|ace)_b_", "bottom, left of clk", lambda box: box.yMin() == 0 and box.xMax() < clock_x),
        (r"^(axi|ace)_a_", "bottom, right of clk", lambda box: box.yMin() == 0 and box.xMin() > clock_x),
        (r"^rst_n$", "bottom below the inner corner",
         lambda box: box.yMin() == 0 and abs(box.xMin() - edges["inner_x"]) <= 5 * dbu),
        (r"^(ring_|mismatch$|scan_)", "left", lambda box: box.xMin() == 0),
    ]
    for bterm in block.getBTerms():
        name = bterm.getName()
        if name == "clk" or bterm.getSigType() in ("POWER", "GROUND"):
            continue
        box = pin_box(bterm)
        if not check.expect(box is not None, "port %s has no pin" % name):
            continue
        layer = bterm.getBPins()[0].getBoxes()[0].getTechLayer().getName()
        check.expect(layer in SIGNAL_LAYERS, "port %s is on %s" % (name, layer))
        for pattern, side, rule in rules:
            if re.match(pattern, name):
                check.expect(rule(box), "port %s is not on the %s edge" % (name, side))
                break
        else:
            check.expect(False, "port %s has no side in the plan" % name)


def check_layers(check, block, config):
    check.expect(config.get("MIN_ROUTING_LAYER") == "M2" and config.get("MAX_ROUTING_LAYER") == "M7",
                 "signal routing layers are %s to %s, not M2 to M7"
                 % (config.get("MIN_ROUTING_LAYER"), config.get("MAX_ROUTING_LAYER")))
    supply_layers = set()
    supply_pins = set()
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND"):
            for swire in net.getSWires():
                for box in swire.getWires():
                    if not box.isVia():
                        supply_layers.add(box.getTechLayer().getName())
            for bterm in net.getBTerms():
                for pin in bterm.getBPins():
                    supply_pins.update(box.getTechLayer().getName() for box in pin.getBoxes())
        else:
            for wire_layer in signal_wire_layers(net):
                check.expect(wire_layer in SIGNAL_LAYERS, "net %s is routed on %s" % (net.getName(), wire_layer))
    check.expect(set(POWER_LAYERS) <= supply_layers, "the power grid has no mesh on %s" % " and ".join(POWER_LAYERS))
    check.expect(supply_pins == {"M9"}, "supply pins are on %s, not M9" % (", ".join(sorted(supply_pins)) or "no layer"))


def signal_wire_layers(net):
    wire = net.getWire()
    if wire is None:
        return set()
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    layers = set()
    while True:
        opcode = decoder.next()
        if opcode == odb.dbWireDecoder.END_DECODE:
            break
        layer = decoder.getLayer()
        if layer is not None:
            layers.add(layer.getName())
    return layers


def follow(net, seen):
    """The scan flop fed by this net, through buffers and inverters."""
    for iterm in net.getITerms():
        if not iterm.isInputSignal():
            continue
        inst = iterm.getInst()
        pin = iterm.getMTerm().getName()
        if pin == "SI":
            return inst
        if pin == "A" and re.match(r"^(BUF|INV)", inst.getMaster().getName()) and inst.getName() not in seen:
            seen.add(inst.getName())
            output = [term for term in inst.getITerms() if term.isOutputSignal()][0]
            if output.getNet() is not None:
                found = follow(output.getNet(), seen)
                if found is not None:
                    return found
    return None


def ends_at(net, port, seen):
    if net is None:
        return False
    if any(bterm.getName() == port for bterm in net.getBTerms()):
        return True
    for iterm in net.getITerms():
        inst = iterm.getInst()
        if (iterm.isInputSignal() and iterm.getMTerm().getName() == "A"
                and re.match(r"^(BUF|INV)", inst.getMaster().getName()) and inst.getName() not in seen):
            seen.add(inst.getName())
            output = [term for term in inst.getITerms() if term.isOutputSignal()][0]
            if ends_at(output.getNet(), port, seen):
                return True
    return False


def trace(block, first, last):
    bterm = block.findBTerm(first)
    if bterm is None or bterm.getNet() is None:
        return None
    length = 0
    flop = follow(bterm.getNet(), set())
    seen = set()
    while flop is not None and flop.getName() not in seen:
        seen.add(flop.getName())
        length += 1
        output = flop.findITerm("QN")
        if output is None or output.getNet() is None:
            return None
        if ends_at(output.getNet(), last, set()):
            return length
        flop = follow(output.getNet(), set())
    return None


def check_chains(check, block, stitched):
    if not stitched:
        print("scan chains: not judged, the flow has no stitch step")
        return
    lengths = []
    for index in range(CORE_CHAINS):
        length = trace(block, "scan_in[%d]" % index, "scan_out[%d]" % index)
        if check.expect(length, "scan_in[%d] does not reach scan_out[%d] through a chain" % (index, index)):
            lengths.append(length)
    ring = trace(block, "scan_ring_in", "scan_ring_out")
    check.expect(ring, "scan_ring_in does not reach scan_ring_out through a chain")
    if lengths:
        print("scan chains: %d core chains of %d to %d flops, ring chain of %s flops"
              % (len(lengths), min(lengths), max(lengths), ring))
        check.expect(max(lengths) <= min(lengths) * (1 + CHAIN_SPREAD) + 1,
                     "core chains are not balanced (%d to %d flops)" % (min(lengths), max(lengths)))


def main():
    parser = argparse.ArgumentParser(description="Hold the placed design to the floorplan and scan targets.")
    parser.add_argument("--odb", required=True, help="placed database")
    parser.add_argument("--floorplan", help="floorplan database; default: 2_floorplan.odb beside --odb")
    parser.add_argument("--config", default="flow/config.mk")
    args = parser.parse_args()

    config = read_config(args.config)
    floorplan = args.floorplan or os.path.join(os.path.dirname(args.odb), "2_floorplan.odb")
    check = Check()
    for path in (args.odb, floorplan):
        if not os.path.exists(path):
            check.expect(False, "%s is missing" % path)
    if check.failures:
        return 1

    # Each database object is kept, since its block lives only as long as it does.
    planned_db, planned = load(floorplan)
    check_utilization(check, planned, config)
    placed_db, placed = load(args.odb)
    check_notch(check, placed, config)
    check_keepouts(check, placed, config)
    check_macros(check, placed, config)
    check_pins(check, placed, config)
    check_layers(check, placed, config)
    root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
    stitched = os.path.exists(os.path.join(root, "flow", "scan_stitch.tcl"))
    check_chains(check, placed, stitched)

    if check.failures:
        print("floorplan check: %d failures" % len(check.failures))
        return 1
    print("floorplan check: clean")
    return 0


if __name__ == "__main__":
    sys.exit(main())
