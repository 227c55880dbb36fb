"""Placement picture of an skc database with every standard cell coloured by its unit."""

import argparse
import re
import sys
from pathlib import Path

import klayout.db as kdb

sys.path.insert(0, str(Path(__file__).resolve().parent))
from layout_picture import LEGEND_TEXT, WIDTH, Picture, box_of, read_block, short_name

OTHER = "other"

# Units in legend order, each with its colour and instance name prefixes
UNITS = (
    ("lane 0 spectral filter", 0xd62728, ("u_datapath/spectral[0].u_mac/",)),
    ("lane 0 row select", 0xf7a08a, ("u_datapath/spectral[0].u_row_select/",)),
    ("lane 0 spatial filter", 0xff8c00, ("u_datapath/spatial[0].u_mac/",)),
    ("lane 0 crossbar", 0xf2c500, ("u_datapath/spatial[0].u_crossbar/",)),
    ("kernel 0 registers", 0x7a0c0c, ("u_datapath/kernel[0].u_bank/",)),
    ("kernel 2 registers", 0x6b3a12, ("u_datapath/kernel[2].u_bank/",)),
    ("lane 1 spectral filter", 0x1f4fd6, ("u_datapath/spectral[1].u_mac/",)),
    ("lane 1 row select", 0x8cc4e8, ("u_datapath/spectral[1].u_row_select/",)),
    ("lane 1 spatial filter", 0x14b8c8, ("u_datapath/spatial[1].u_mac/",)),
    ("lane 1 crossbar", 0x7b4fc9, ("u_datapath/spatial[1].u_crossbar/",)),
    ("kernel 1 registers", 0x0b2466, ("u_datapath/kernel[1].u_bank/",)),
    ("kernel 3 registers", 0x00665a, ("u_datapath/kernel[3].u_bank/",)),
    ("row store", 0x2ca02c, ("u_row_store/",)),
    ("smile evaluator", 0xe377c2, ("u_datapath/u_smile/",)),
    ("keystone evaluator", 0x9c0f6e, ("u_datapath/u_keystone/",)),
    ("window", 0x9a9a1e, ("u_datapath/u_window/",)),
    ("register file", 0x4a4a4a, ("u_regs/", "u_reg_if/")),
    ("sequencer", 0xc9b3e6, ("u_seq/",)),
    ("pixel ports", 0x96e07e, ("u_pix_in/", "u_datapath/u_pix_out/")),
    (OTHER, 0xdcdcdc, ()),
)

# Legend rows, by unit name
GROUPS = (
    [name for name, _, _ in UNITS[0:6]],
    [name for name, _, _ in UNITS[6:12]],
    [name for name, _, _ in UNITS[12:]],
)

# Master types that are not drawn or counted
PHYSICAL_ONLY = ("CORE_SPACER", "CORE_WELLTAP", "CORE_ANTENNACELL", "ENDCAP")

# Side of the placed box that holds the master's bottom edge, where every SRAM pin sits
PIN_EDGE = {"R0": "bottom", "MY": "bottom", "MX": "top", "R180": "top"}
PIN_LINE = 8.0
MACRO_TEXT = 30.0

SEGMENT = re.compile(r"[^\[\]]+(\[[^\[\]]+\][^\[\]]*)*")


def plain_name(name):
    """The instance name without escapes, or SystemExit if it does not split into hierarchy levels."""
    plain = name.replace("\\", "")
    if not all(SEGMENT.fullmatch(level) for level in plain.split("/")):
        raise SystemExit(f"can't parse the instance name {name!r}")
    return plain


def unit_of(name):
    plain = plain_name(name)
    for unit, _, prefixes in UNITS:
        if any(plain.startswith(prefix) for prefix in prefixes):
            return unit
    return OTHER


def selftest():
    cases = [
        ("u_row_store/_01234_", "row store"),
        ("u_datapath/u_smile/acc_reg[3]$_DFF_P_", "smile evaluator"),
        ("u_datapath/u_keystone/_00412_", "keystone evaluator"),
        ("u_datapath/spectral[0].u_mac/_08538_", "lane 0 spectral filter"),
        ("u_datapath/spectral\\[1\\].u_mac/sum\\[7\\]$_DFF_P_", "lane 1 spectral filter"),
        ("u_datapath/spectral[0].u_row_select/_00017_", "lane 0 row select"),
        ("u_datapath/spectral\\[1\\].u_row_select/_00102_", "lane 1 row select"),
        ("u_datapath/spatial[0].u_mac/_11200_", "lane 0 spatial filter"),
        ("u_datapath/spatial\\[1\\].u_mac/_11201_", "lane 1 spatial filter"),
        ("u_datapath/spatial[0].u_crossbar/_00660_", "lane 0 crossbar"),
        ("u_datapath/spatial[1].u_crossbar/taps[9]$_DFF_P_", "lane 1 crossbar"),
        ("u_datapath/u_window/_02000_", "window"),
        ("u_datapath/kernel[0].u_bank/rdata[0]$_DFF_P_", "kernel 0 registers"),
        ("u_datapath/kernel[1].u_bank/u_copy/q[5]$_DFF_P_", "kernel 1 registers"),
        ("u_datapath/kernel\\[2\\].u_bank/rdata\\[13\\]$_DFF_P_", "kernel 2 registers"),
        ("u_datapath/kernel[3].u_bank/_00047_", "kernel 3 registers"),
        ("u_regs/ctrl[0]$_DFFE_PN0P_", "register file"),
        ("u_reg_if/_00311_", "register file"),
        ("u_seq/_00920_", "sequencer"),
        ("u_pix_in/_00021_", "pixel ports"),
        ("u_datapath/u_pix_out/_00300_", "pixel ports"),
        ("clkbuf_4_7_0_clk", OTHER),
        ("u_datapath/_05511_", OTHER),
        ("u_datapath/kernel[2].u_bank_copy/_00001_", OTHER),
    ]
    missing = {unit for unit, _, _ in UNITS} - {unit for _, unit in cases}
    if missing:
        raise SystemExit(f"selftest: no case for {', '.join(sorted(missing))}")

    failures = [(name, unit_of(name), expected) for name, expected in cases if unit_of(name) != expected]
    for name, unit, expected in failures:
        print(f"selftest: {name} is {unit}, expected {expected}")

    # A malformed name must stop the run
    try:
        unit_of("u_datapath/spectral[0.u_mac/_08538_")
        failures.append(("u_datapath/spectral[0.u_mac/_08538_", "parsed", "an error"))
        print("selftest: an unbalanced bracket was parsed")
    except SystemExit:
        pass
    if failures:
        raise SystemExit(f"selftest FAILED, {len(failures)} of {len(cases) + 1} cases wrong")
    print(f"selftest passed, {len(cases) + 1} cases")


def standard_cells(block, dbu):
    """Placed standard cells by unit, as (box, area in um2), and the number left unplaced."""
    found = {unit: [] for unit, _, _ in UNITS}
    unplaced = {unit: 0 for unit, _, _ in UNITS}
    for inst in block.getInsts():
        master = inst.getMaster()
        kind = master.getType()
        if not kind.startswith("CORE") or kind in PHYSICAL_ONLY:
            continue
        unit = unit_of(inst.getName())
        if not inst.isPlaced():
            unplaced[unit] += 1
            continue
        area = master.getWidth() * master.getHeight() / dbu ** 2
        found[unit].append((box_of(inst.getBBox(), dbu), area))
    if not any(found.values()):
        raise SystemExit("no placed standard cells in the database")
    empty = [unit for unit in found if unit != OTHER and not found[unit] and not unplaced[unit]]
    if empty:
        raise SystemExit(f"no cells at all for {', '.join(empty)}")
    return found, sum(unplaced.values())


def percentile(values, fraction):
    """Linear interpolation between the closest ranks of sorted values."""
    position = fraction * (len(values) - 1)
    low = int(position)
    high = min(low + 1, len(values) - 1)
    return values[low] + (values[high] - values[low]) * (position - low)


def unit_table(found):
    header = (f"{'unit':<24}{'cells':>7}{'area um2':>11}"
              f"{'x p5':>9}{'x p50':>9}{'x p95':>9}{'y p5':>9}{'y p50':>9}{'y p95':>9}")
    lines = [header]
    for unit, _, _ in UNITS:
        cells = found[unit]
        if not cells:
            lines.append(f"{unit:<24}{0:>7}{0.0:>11.1f}" + f"{'-':>9}" * 6)
            continue
        xs = sorted(box.center().x for box, _ in cells)
        ys = sorted(box.center().y for box, _ in cells)
        spread = [percentile(values, fraction) for values in (xs, ys) for fraction in (0.05, 0.5, 0.95)]
        lines.append(f"{unit:<24}{len(cells):>7}{sum(area for _, area in cells):>11.1f}"
                     + "".join(f"{value:>9.1f}" for value in spread))
    total = sum(len(cells) for cells in found.values())
    area = sum(area for cells in found.values() for _, area in cells)
    lines.append(f"{'total':<24}{total:>7}{area:>11.1f}")
    return "\n".join(lines) + "\n"


def macro_boxes(block, dbu):
    """Macros as (name, box, pin edge box or None)."""
    found = []
    for inst in block.getInsts():
        if not inst.getMaster().isBlock():
            continue
        name = short_name(inst.getName())
        box = box_of(inst.getBBox(), dbu)
        edge = None
        if name.startswith("kernel"):
            orient = inst.getOrient()
            if orient not in PIN_EDGE:
                raise SystemExit(f"{inst.getName()} is placed {orient}, pin edge unknown")
            if PIN_EDGE[orient] == "bottom":
                edge = kdb.DBox(box.left, box.bottom, box.right, box.bottom + PIN_LINE)
            else:
                edge = kdb.DBox(box.left, box.top - PIN_LINE, box.right, box.top)
        found.append((name, box, edge))
    if not found:
        raise SystemExit("no macros in the database")
    return sorted(found, key=lambda item: item[0])


def legend_rows(picture, items, width):
    """Legend items wrapped to rows no wider than the die, in the spacing Picture.legend uses."""
    size = LEGEND_TEXT * 1.2
    rows = [[]]
    used = 0.0
    for item in items:
        swatch = size * 1.6 if item[1] == "line" else size
        step = swatch + LEGEND_TEXT * 0.6 + picture.text_width(item[2], LEGEND_TEXT)
        if rows[-1] and used + step > width:
            rows.append([])
            used = 0.0
        rows[-1].append(item)
        used += step + LEGEND_TEXT * 2.0
    return rows, used - LEGEND_TEXT * 2.0


def arguments():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("database", nargs="?", help="placed or routed .odb")
    parser.add_argument("png", nargs="?")
    parser.add_argument("--run", help="run name for the caption")
    parser.add_argument("--table", help="also write the unit table to this file")
    parser.add_argument("--width", type=int, default=WIDTH, help="picture width in pixels")
    parser.add_argument("--selftest", action="store_true", help="check the unit classification and stop")
    return parser


def main():
    parser = arguments()
    args = parser.parse_args()
    if args.selftest:
        selftest()
        return
    if not args.database or not args.png:
        parser.error("a database and a PNG are needed")

    db, block, dbu = read_block(args.database)
    found, unplaced = standard_cells(block, dbu)
    macros = macro_boxes(block, dbu)
    table = unit_table(found)
    print(table, end="")
    if unplaced:
        print(f"{unplaced} standard cells are not placed and are left out", file=sys.stderr)
    if args.table:
        Path(args.table).write_text(table)
        print(f"wrote {args.table}")

    # Looks, from the bottom up
    die = box_of(block.getDieArea(), dbu)
    picture = Picture()
    core_frame = picture.style(0xffffff, 0xc0c0c0, hollow=True)
    looks = {unit: picture.style(colour) for unit, colour, _ in UNITS}
    macro = picture.style(0xffffff, 0x404040, hollow=True, width=2)
    pin_edge = picture.style(0x202020)
    die_frame = picture.style(0xffffff, 0x404040, hollow=True, width=2)
    text = picture.style(0x202020)

    # Cells
    picture.box(core_frame, box_of(block.getCoreArea(), dbu))
    for unit, cells in found.items():
        for box, _ in cells:
            picture.box(looks[unit], box)
    picture.box(die_frame, die)

    # Macros and the kernel banks' pin edges
    for name, box, edge in macros:
        picture.box(macro, box)
        picture.label(text, name, box.center().x, box.center().y, MACRO_TEXT, centred=True)
        if edge is not None:
            picture.box(pin_edge, edge)

    # Legend, the caption on the last row when it fits
    rows = []
    for group in GROUPS:
        wrapped, _ = legend_rows(picture, [(looks[unit], "box", unit) for unit in group], die.width())
        rows += wrapped
    wrapped, used = legend_rows(picture, [(macro, "box", "SRAM macro"),
                                          (pin_edge, "line", "kernel bank pin edge")], die.width())
    rows += wrapped
    caption = "skc" + (f", run {args.run}" if args.run else "")
    if used + LEGEND_TEXT * 2.0 + picture.text_width(caption, LEGEND_TEXT) > die.width():
        rows.append([])
    picture.finish(text, die, rows, caption, args.png, args.width)


if __name__ == "__main__":
    main()
