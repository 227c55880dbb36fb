"""Floorplan picture of a routed skc database: macros, cells and the clock trunk."""

import argparse
import re
from pathlib import Path

import klayout.db as kdb
import klayout.lay as lay
import odb

TRUNK_RULE = "skc_trunk"
TRUNK_LAYERS = ("Metal4", "Metal5")
WIDTH = 1200
MARGIN = 24.0
LEGEND_TEXT = 26.0

# std_font glyphs are 0.8 um tall at magnification 1.
GLYPH_HEIGHT = 0.8


def read_block(path):
    if not Path(path).is_file():
        raise SystemExit(f"no database at {path}")
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    block = db.getChip().getBlock()
    return db, block, block.getDbUnitsPerMicron()


def box_of(rect, dbu):
    return kdb.DBox(rect.xMin() / dbu, rect.yMin() / dbu, rect.xMax() / dbu, rect.yMax() / dbu)


def short_name(name):
    """Row bank 3, kernel 1, or the last part of the instance name."""
    name = name.replace("\\", "")
    match = re.search(r"g_bank\[(\d+)\]", name)
    if match:
        return f"row bank {match.group(1)}"
    match = re.search(r"kernel\[(\d+)\]", name)
    if match:
        return f"kernel {match.group(1)}"
    return re.split(r"[/.]", name)[-1]


def macros(block, dbu):
    found = sorted((short_name(inst.getName()), box_of(inst.getBBox(), dbu))
                   for inst in block.getInsts() if inst.getMaster().isBlock())
    if not found:
        raise SystemExit("no macros in the database")
    return found


def trunk_nets(block):
    found = [net for net in block.getNets()
             if net.getNonDefaultRule() is not None and net.getNonDefaultRule().getName() == TRUNK_RULE]
    if not found:
        raise SystemExit(f"no nets carry the rule {TRUNK_RULE}")
    return found


def is_scan_run(net):
    """The scan_clk pin net and the shift_trunk buffer nets of the clock plan."""
    return net.getName().startswith("shift_trunk_") or any(
        bterm.getName() == "scan_clk" for bterm in net.getBTerms())


def trunk_buffers(block):
    """Trunk and tap buffers, by the names the clock plan gives them."""
    pattern = re.compile(r"clock_trunk_|clock_tap_|shift_trunk_")
    return [inst for inst in block.getInsts() if pattern.match(inst.getName())]


def wire_boxes(net, dbu, layers):
    """Routed segments of a net on the given layers."""
    wire = net.getWire()
    if wire is None:
        return []
    found = []
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    piece = odb.dbWirePathShape()
    while paths.getNextPath(path):
        while paths.getNextShape(piece):
            shape = piece.shape
            if not shape.isVia() and shape.getTechLayer().getName() in layers:
                found.append(box_of(shape, dbu))
    return found


def thickened(box, half_width):
    """A wire at least 2 x half_width across, so that it shows at picture scale."""
    return box.enlarged(max(0.0, half_width - box.width() / 2), max(0.0, half_width - box.height() / 2))


class Picture:
    """A scratch layout of boxes and text, one layer for each look."""

    def __init__(self):
        self.layout = kdb.Layout()
        self.layout.dbu = 0.001
        self.top = self.layout.create_cell("picture")
        self.styles = []
        self.font = kdb.TextGenerator.default_generator()

    def style(self, fill, frame=None, hollow=False, width=1):
        """A new layer, drawn above every earlier one."""
        index = len(self.styles) + 1
        self.styles.append((index, fill, fill if frame is None else frame, 1 if hollow else 0, width))
        return self.layout.layer(index, 0)

    def box(self, layer, box):
        self.top.shapes(layer).insert(box)

    def glyphs(self, text, height):
        return self.font.text(text.upper(), self.layout.dbu, height / GLYPH_HEIGHT)

    def label(self, layer, text, x, y, height, centred=False):
        """Text of the given height in um, its middle at y and its left end (or centre) at x."""
        region = self.glyphs(text, height)
        bounds = region.bbox()
        dx = x / self.layout.dbu - (bounds.center().x if centred else bounds.left)
        dy = y / self.layout.dbu - bounds.center().y
        self.top.shapes(layer).insert(region.moved(round(dx), round(dy)))

    def text_width(self, text, height):
        return self.glyphs(text, height).bbox().width() * self.layout.dbu

    def legend(self, text, items, x, y):
        """Swatches and names in one row from (x, y); items are (layer, "box" or "line", name)."""
        size = LEGEND_TEXT * 1.2
        for layer, kind, name in items:
            length = size * 1.6 if kind == "line" else size
            thickness = size * 0.25 if kind == "line" else size
            self.box(layer, kdb.DBox(x, y - thickness / 2, x + length, y + thickness / 2))
            x += length + LEGEND_TEXT * 0.6
            self.label(text, name, x, y, LEGEND_TEXT)
            x += self.text_width(name, LEGEND_TEXT) + LEGEND_TEXT * 2.0

    def finish(self, text, die, rows, caption, path, width):
        """Legend rows under the die, the caption at the right of the last, and the PNG."""
        y = die.bottom - MARGIN - LEGEND_TEXT
        for items in rows:
            self.legend(text, items, die.left, y)
            y -= 2.2 * LEGEND_TEXT
        self.label(text, caption, die.right - self.text_width(caption, LEGEND_TEXT), y + 2.2 * LEGEND_TEXT,
                   LEGEND_TEXT)
        world = kdb.DBox(die.left - MARGIN, y + 1.2 * LEGEND_TEXT - MARGIN, die.right + MARGIN, die.top + MARGIN)
        height = round(width * world.height() / world.width())

        view = lay.LayoutView()
        view.show_layout(self.layout, False)
        view.clear_layers()
        view.set_config("background-color", "#ffffff")
        view.set_config("grid-visible", "false")
        for index, fill, frame, pattern, line_width in self.styles:
            props = lay.LayerPropertiesNode()
            props.source = f"{index}/0@1"
            props.fill_color = fill
            props.frame_color = frame
            props.dither_pattern = pattern
            props.width = line_width
            view.insert_layer(view.end_layers(), props)
        view.max_hier()
        view.save_image_with_options(path, width, height, 0, 2, 0, world, False)
        print(f"wrote {path}, {width} x {height} px")


def arguments(description):
    parser = argparse.ArgumentParser(description=description)
    parser.add_argument("database", help="routed .odb")
    parser.add_argument("png")
    parser.add_argument("--run", help="run name for the caption")
    parser.add_argument("--width", type=int, default=WIDTH, help="picture width in pixels")
    return parser


def main():
    args = arguments(__doc__.splitlines()[0]).parse_args()
    db, block, dbu = read_block(args.database)
    die = box_of(block.getDieArea(), dbu)
    picture = Picture()

    # Looks, from the bottom up
    supply = picture.style(0xebeef2, 0xd5dae2)
    core_frame = picture.style(0xffffff, 0xc0c0c0, hollow=True)
    cells = picture.style(0x9fb8d6)
    macro = picture.style(0xf3e6c4, 0x8a6d2f, width=2)
    scan_run = picture.style(0x8e44ad)
    trunk = picture.style(0xd7191c)
    buffer = picture.style(0x5c0a0b)
    die_frame = picture.style(0xffffff, 0x404040, hollow=True, width=2)
    text = picture.style(0x202020)

    # Supply straps on TopMetal1, faint
    for net in block.getNets():
        if net.getSigType() not in ("POWER", "GROUND"):
            continue
        for swire in net.getSWires():
            for shape in swire.getWires():
                if not shape.isVia() and shape.getTechLayer().getName() == "TopMetal1":
                    picture.box(supply, box_of(shape, dbu))

    # Standard cells, fillers left out
    for inst in block.getInsts():
        if inst.getMaster().getType() == "CORE":
            picture.box(cells, box_of(inst.getBBox(), dbu))
    picture.box(core_frame, box_of(block.getCoreArea(), dbu))
    picture.box(die_frame, die)

    # Macros
    for name, box in macros(block, dbu):
        picture.box(macro, box)
        picture.label(text, name, box.center().x, box.center().y, 30.0, centred=True)

    # Clock trunk
    half_width = 2.5 * die.width() / args.width
    for net in trunk_nets(block):
        layer = scan_run if is_scan_run(net) else trunk
        for box in wire_boxes(net, dbu, TRUNK_LAYERS):
            picture.box(layer, thickened(box, half_width))
    for inst in trunk_buffers(block):
        picture.box(buffer, box_of(inst.getBBox(), dbu).enlarged(4.0, 4.0))

    picture.finish(text, die, [
        [(macro, "box", "SRAM macro"),
         (cells, "box", "standard cells"),
         (supply, "box", "TopMetal1 straps")],
        [(trunk, "line", "clock trunk, Metal4/Metal5"),
         (scan_run, "line", "scan_clk run"),
         (buffer, "box", "trunk and tap buffers")],
    ], "skc" + (f", run {args.run}" if args.run else ""), args.png, args.width)


if __name__ == "__main__":
    main()
