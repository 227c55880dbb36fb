"""Clock tree picture of a routed skc database: trunk, taps and tap regions."""

import re
import sys
from pathlib import Path

import klayout.db as kdb

sys.path.insert(0, str(Path(__file__).resolve().parent))
from layout_picture import (TRUNK_LAYERS, Picture, arguments, box_of, is_scan_run, macros, read_block,
                            thickened, trunk_buffers, trunk_nets, wire_boxes)

SETTINGS = Path(__file__).resolve().parent.parent / "flow" / "ihp" / "config.mk"


def setting(path, name):
    for line in Path(path).read_text().splitlines():
        match = re.match(rf"\s*(?:export\s+)?{name}\s*[:?]?=\s*(\S+)", line)
        if match:
            return match.group(1)
    raise SystemExit(f"{name} is not set in {path}")


def square(box, size):
    centre = box.center()
    return kdb.DBox(centre.x - size / 2, centre.y - size / 2, centre.x + size / 2, centre.y + size / 2)


def main():
    parser = arguments(__doc__.splitlines()[0])
    parser.add_argument("--settings", default=str(SETTINGS), help="flow configuration with the tap grid")
    args = parser.parse_args()
    columns = int(setting(args.settings, "SKC_TAP_COLUMNS"))
    rows = int(setting(args.settings, "SKC_TAP_ROWS"))
    db, block, dbu = read_block(args.database)
    die = box_of(block.getDieArea(), dbu)
    picture = Picture()

    # Looks, from the bottom up
    tints = [picture.style(0xf5f7fa), picture.style(0xe1e7ef)]
    macro = picture.style(0xffffff, 0xb0b0b0, hollow=True)
    tree = picture.style(0x8fb3d9)
    tree_buffer = picture.style(0x5b86b5)
    scan_run = picture.style(0x8e44ad)
    trunk = picture.style(0xd7191c)
    register_tap = picture.style(0x1f5fbf)
    gate_tap = picture.style(0x1a9641)
    trunk_buffer = picture.style(0x5c0a0b)
    die_frame = picture.style(0xffffff, 0x404040, hollow=True, width=2)
    faint_text = picture.style(0x9a9a9a)
    text = picture.style(0x202020)

    # Tap regions, cut from the die as the clock plan cuts them
    region_width = die.width() / columns
    region_height = die.height() / rows
    for row in range(rows):
        for column in range(columns):
            x = die.left + column * region_width
            y = die.bottom + row * region_height
            picture.box(tints[(row + column) % 2], kdb.DBox(x, y, x + region_width, y + region_height))
            picture.label(text, f"region {row * columns + column}", x + 14.0, y + region_height - 30.0, 24.0)
    picture.box(die_frame, die)

    for name, box in macros(block, dbu):
        picture.box(macro, box)
        picture.label(faint_text, name, box.center().x, box.center().y, 18.0, centred=True)

    # Tree below the taps
    # Clock nets above the leaves are routed on the trunk layers, so their
    # Metal4/Metal5 wires outline the tree without the leaf wiring.
    trunk_ids = {net.getId() for net in trunk_nets(block)}
    half_width = 1.0 * die.width() / args.width
    for net in block.getNets():
        if net.getSigType() != "CLOCK" or net.getId() in trunk_ids:
            continue
        for box in wire_boxes(net, dbu, TRUNK_LAYERS):
            picture.box(tree, thickened(box, half_width))
        for iterm in net.getITerms():
            if iterm.isOutputSignal() and iterm.getInst().getName().startswith("clkbuf"):
                picture.box(tree_buffer, square(box_of(iterm.getInst().getBBox(), dbu), 6.0))

    # Trunk
    half_width = 2.5 * die.width() / args.width
    for net in trunk_nets(block):
        layer = scan_run if is_scan_run(net) else trunk
        for box in wire_boxes(net, dbu, TRUNK_LAYERS):
            picture.box(layer, thickened(box, half_width))

    # Register taps stand just north of the trunk and gate taps just south, so
    # their marks grow away from it to stay clear of the trunk buffer's.
    taps = {"register": 0, "gate": 0}
    for inst in trunk_buffers(block):
        centre = box_of(inst.getBBox(), dbu).center()
        if inst.getName().endswith("_gates"):
            taps["gate"] += 1
            picture.box(gate_tap, kdb.DBox(centre.x - 9.0, centre.y - 16.0, centre.x + 9.0, centre.y))
        elif inst.getName().startswith("clock_tap_"):
            taps["register"] += 1
            picture.box(register_tap, kdb.DBox(centre.x - 9.0, centre.y, centre.x + 9.0, centre.y + 16.0))
        else:
            picture.box(trunk_buffer, square(box_of(inst.getBBox(), dbu), 14.0))
    if not taps["register"]:
        raise SystemExit("no clock_tap buffers in the database")

    # Clock pins
    pins = [(name, box_of(block.findBTerm(name).getBBox(), dbu))
            for name in ("clk", "scan_clk") if block.findBTerm(name) is not None]
    if pins:
        right = max(box.right for _, box in pins)
        picture.label(text, " and ".join(name for name, _ in pins) + " pins", right + 10.0, die.bottom + 14.0, 18.0)

    picture.finish(text, die, [
        [(trunk, "line", "clock trunk"),
         (scan_run, "line", "scan_clk run"),
         (trunk_buffer, "box", "trunk buffer"),
         (register_tap, "box", f"register tap ({taps['register']})"),
         (gate_tap, "box", f"gate tap ({taps['gate']})")],
        [(tree, "line", "tree below the taps, Metal4/Metal5"),
         (tree_buffer, "box", "tree buffer"),
         (tints[1], "box", f"{columns} x {rows} tap regions")],
    ], "skc" + (f", run {args.run}" if args.run else ""), args.png, args.width)


if __name__ == "__main__":
    main()
