import argparse
import os
import subprocess
import sys
import tempfile

# Each unit in its own colour, first match wins; the rest of the logic is grey.
UNITS = [
    ("u_cache_a.u_pipe", 0x1f77b4, "cache A pipeline"),
    ("u_cache_a.u_line_buf", 0x17becf, "cache A line buffers"),
    ("u_cache_a", 0xaec7e8, "cache A, other"),
    ("u_cache_b.u_pipe", 0xd62728, "cache B pipeline"),
    ("u_cache_b.u_line_buf", 0xff9896, "cache B line buffers"),
    ("u_cache_b", 0xf7b6d2, "cache B, other"),
    ("u_lockstep", 0x2ca02c, "comparator and delay lines"),
    ("u_mode", 0x9467bd, "mode sequencer"),
    ("u_ring", 0xff7f0e, "register ring"),
    ("", 0xb0b0b0, "clock tree, buffers, other"),
]
MACRO_COLOR = 0x505050
HIGHLIGHT_COLOR = 0x000000


def dump(odb_path, output):
    import odb

    db = odb.dbDatabase.create()
    odb.read_db(db, odb_path)
    block = db.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()
    with open(output, "w") as shapes:
        die = block.getDieAreaPolygon().getPoints()
        shapes.write("die %s\n" % " ".join("%d %d" % (point.getX(), point.getY()) for point in die))
        for inst in block.getInsts():
            master = inst.getMaster()
            if not inst.isPlaced() or master.getType().startswith("CORE_WELLTAP") or master.getType() == "CORE_SPACER":
                continue
            box = inst.getBBox()
            kind = "macro" if master.isBlock() else "cell"
            shapes.write("%s %s %d %d %d %d\n" % (kind, inst.getName().replace("\\", "").replace(" ", "_"),
                                                 box.xMin(), box.yMin(), box.xMax(), box.yMax()))
        shapes.write("dbu %d\n" % dbu)


def draw(shapes_path, output, width, highlight=frozenset(), highlight_label=""):
    import klayout.db
    import klayout.lay

    layout = klayout.db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("placement")
    layers = {}
    for index, (prefix, color, _) in enumerate(UNITS):
        layers[prefix] = (layout.layer(index + 1, 0), color)
    macro_layer = layout.layer(100, 0)
    die_layer = layout.layer(101, 0)
    highlight_layer = layout.layer(102, 0)
    text_layer = layout.layer(103, 0)
    scale = 1.0
    with open(shapes_path) as shapes:
        rows = [line.split() for line in shapes]
    for row in rows:
        if row[0] == "dbu":
            scale = 1000.0 / int(row[1])
    for row in rows:
        if row[0] == "die":
            values = [int(value) for value in row[1:]]
            points = [klayout.db.Point(int(values[i] * scale), int(values[i + 1] * scale)) for i in range(0, len(values), 2)]
            top.shapes(die_layer).insert(klayout.db.Polygon(points))
        elif row[0] in ("cell", "macro"):
            box = klayout.db.Box(*[int(int(value) * scale) for value in row[2:6]])
            if row[0] == "macro":
                top.shapes(macro_layer).insert(box)
                continue
            if row[1] in highlight:
                top.shapes(highlight_layer).insert(box)
                continue
            for prefix, _, _ in UNITS:
                if row[1].startswith(prefix):
                    top.shapes(layers[prefix][0]).insert(box)
                    break

    # LEGEND
    # A column of swatches right of the die, each with its unit's name
    die_box = top.bbox()
    size = die_box.height() // 40
    x = die_box.right + size
    entries = [(layers[prefix][0], label) for prefix, _, label in UNITS] + [(macro_layer, "SRAM macros")]
    if highlight:
        entries.append((highlight_layer, highlight_label))
    for row, (layer, label) in enumerate(entries):
        y = die_box.top - (row + 1) * size * 2
        top.shapes(layer).insert(klayout.db.Box(x, y, x + size, y + size))
        top.shapes(text_layer).insert(klayout.db.Text(label, klayout.db.Trans(x + size * 3 // 2, y + size // 2)))

    view = klayout.lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.show_layout(layout, False)
    view.clear_layers()
    for prefix, (layer, color) in layers.items():
        add_layer(view, layout, layer, color, 0)
    add_layer(view, layout, macro_layer, MACRO_COLOR, 5)
    add_layer(view, layout, highlight_layer, HIGHLIGHT_COLOR, 0)
    add_layer(view, layout, die_layer, 0x000000, 1, filled=False)
    add_layer(view, layout, text_layer, 0x000000, 1, filled=False)
    view.set_config("text-visible", "true")
    view.set_config("text-color", "#000000")
    view.set_config("default-text-size", "%g" % (size * 0.8 / 1000.0))
    view.set_config("grid-visible", "false")
    view.max_hier()
    box = klayout.db.DBox(die_box.left / 1000.0 - 2, die_box.bottom / 1000.0 - 2,
                          (x + size * 22) / 1000.0, die_box.top / 1000.0 + 2)
    view.zoom_box(box)
    view.save_image(output, width, int(width * box.height() / box.width()))


def add_layer(view, layout, layer, color, pattern, filled=True):
    import klayout.lay

    properties = klayout.lay.LayerPropertiesNode()
    info = layout.get_info(layer)
    properties.source = "%d/%d" % (info.layer, info.datatype)
    properties.fill_color = color
    properties.frame_color = color
    properties.dither_pattern = pattern if filled else 1
    properties.transparent = not filled
    properties.width = 1
    view.insert_layer(view.end_layers(), properties)


def main():
    parser = argparse.ArgumentParser(description="Draw the placement of a database as a PNG, coloured by unit.")
    parser.add_argument("--odb", required=True)
    parser.add_argument("--output", required=True)
    parser.add_argument("--width", type=int, default=900)
    parser.add_argument("--highlight", help="cells drawn in black, one name a line (the ECO's new cells)")
    parser.add_argument("--highlight-label", default="cells added by the ECO")
    parser.add_argument("--dump", help=argparse.SUPPRESS)
    args = parser.parse_args()

    # The database is read inside OpenROAD and drawn with KLayout, so the script runs in both.
    if args.dump:
        dump(args.odb, args.dump)
        return 0
    with tempfile.TemporaryDirectory() as folder:
        shapes = os.path.join(folder, "shapes.txt")
        subprocess.run(["openroad", "-python", "-exit", "-no_splash", os.path.abspath(__file__),
                        "--odb", os.path.abspath(args.odb), "--output", args.output, "--dump", shapes],
                       check=True, stdout=subprocess.DEVNULL)
        highlight = frozenset()
        if args.highlight:
            with open(args.highlight) as names:
                highlight = frozenset(line.strip().replace("\\", "").replace(" ", "_") for line in names if line.strip())
        draw(shapes, args.output, args.width, highlight, args.highlight_label)
    print("wrote %s" % args.output)
    return 0


if __name__ == "__main__":
    sys.exit(main())
