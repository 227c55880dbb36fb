"""Hold a placed skc database and the flow settings to the floorplan and scan targets."""

import argparse
import csv
import re
import sys
from pathlib import Path

import odb

ROOT = Path(__file__).resolve().parent.parent
SETTINGS = ROOT / "flow" / "ihp" / "config.mk"
PIN_ORDER = ROOT / "constraints" / "ihp" / "skc_pin_order.csv"

ROW_BANK = "RM_IHPSG13_1P_512x32_c2_bm_bist"
KERNEL_BANK = "RM_IHPSG13_1P_256x48_c2_bm_bist"
ASPECT = 1.6
START_UTILIZATION = 0.53
PLACED_UTILIZATION = (0.53, 0.72)
HALO = 40.0
CHANNEL = 80.0
CLOCK_CORRIDOR = 60.0
EAST_CORRIDOR = 60.0
CORNER_CLOCKS = ("clk", "scan_clk")
CORNER_REACH = 120.0
TEST_REACH = 300.0
CHAINS = 8
TOP_SIGNAL_LAYER = "Metal5"
RING_MARGIN = 4.5 + 5.0 + 2.0 + 5.0


def read_settings(path):
    """Plain assignments of the ORFS configuration, as name -> text."""
    settings = {}
    for line in Path(path).read_text().splitlines():
        match = re.match(r"\s*(?:export\s+)?([A-Za-z_][A-Za-z0-9_]*)\s*[:?]?=\s*(.*?)\s*$", line)
        if match:
            settings[match.group(1)] = match.group(2)
    return settings


class Box:
    def __init__(self, x0, y0, x1, y1):
        self.x0, self.y0, self.x1, self.y1 = x0, y0, x1, y1

    @classmethod
    def of(cls, rect, dbu):
        return cls(rect.xMin() / dbu, rect.yMin() / dbu, rect.xMax() / dbu, rect.yMax() / dbu)

    def grown(self, margin):
        return Box(self.x0 - margin, self.y0 - margin, self.x1 + margin, self.y1 + margin)

    def overlaps(self, other):
        return self.x0 < other.x1 and other.x0 < self.x1 and self.y0 < other.y1 and other.y0 < self.y1

    def inside(self, other):
        return self.x0 >= other.x0 and self.y0 >= other.y0 and self.x1 <= other.x1 and self.y1 <= other.y1

    def gap(self, other):
        dx = max(other.x0 - self.x1, self.x0 - other.x1, 0.0)
        dy = max(other.y0 - self.y1, self.y0 - other.y1, 0.0)
        return max(dx, dy)

    @property
    def area(self):
        return (self.x1 - self.x0) * (self.y1 - self.y0)


class Design:
    """The facts the checks need, taken from the database once."""

    def __init__(self, block):
        self.block = block
        self.dbu = block.getDbUnitsPerMicron()
        self.core = Box.of(block.getCoreArea(), self.dbu)
        self.die = Box.of(block.getDieArea(), self.dbu)
        self.macros = {}
        self.pin_edge = {}
        for inst in block.getInsts():
            master = inst.getMaster()
            if not master.isBlock():
                continue
            box = Box.of(inst.getBBox(), self.dbu)
            self.macros[inst.getName()] = (master.getName(), box, inst.getOrient())
            heights = [
                (iterm.getBBox().yMin() + iterm.getBBox().yMax()) / 2 / self.dbu
                for iterm in inst.getITerms()
                if iterm.getSigType() == "SIGNAL" and iterm.getBBox().xMax() > iterm.getBBox().xMin()
            ]
            mean = sum(heights) / len(heights) if heights else (box.y0 + box.y1) / 2
            self.pin_edge[inst.getName()] = "south" if mean - box.y0 < box.y1 - mean else "north"
        self.pins = {}
        for bterm in block.getBTerms():
            placed = [bpin for bpin in bterm.getBPins() if bpin.getPlacementStatus() in ("PLACED", "FIRM", "LOCKED", "COVER")]
            if bterm.getSigType() in ("POWER", "GROUND"):
                continue
            if not placed:
                self.pins[bterm.getName()] = None
                continue
            boxes = [box for bpin in placed for box in bpin.getBoxes()]
            layers = {box.getTechLayer().getName() for box in boxes}
            x = sum((box.xMin() + box.xMax()) / 2 for box in boxes) / len(boxes) / self.dbu
            y = sum((box.yMin() + box.yMax()) / 2 for box in boxes) / len(boxes) / self.dbu
            self.pins[bterm.getName()] = (x, y, layers)
        self.cell_area = 0.0
        self.cells = []
        for inst in block.getInsts():
            master = inst.getMaster()
            if master.isBlock() or master.isFiller() or not inst.isPlaced():
                continue
            self.cell_area += master.getWidth() * master.getHeight() / self.dbu**2
            self.cells.append((inst.getName(), Box.of(inst.getBBox(), self.dbu)))
        self.rows = [Box.of(row.getBBox(), self.dbu) for row in block.getRows()]

    def edge_of(self, x, y):
        distances = {
            "west": abs(x - self.die.x0),
            "east": abs(x - self.die.x1),
            "south": abs(y - self.die.y0),
            "north": abs(y - self.die.y1),
        }
        return min(distances, key=distances.get)


def by_master(design, master):
    return sorted(name for name, (kind, _, _) in design.macros.items() if kind == master)


def check_outline(design, settings):
    failures = []
    width = design.core.x1 - design.core.x0
    height = design.core.y1 - design.core.y0
    if abs(width / height - ASPECT) > 0.02:
        failures.append(f"core is {width:.1f} x {height:.1f} um, aspect {width / height:.3f}, not {ASPECT}:1")
    margin = min(
        design.core.x0 - design.die.x0,
        design.core.y0 - design.die.y0,
        design.die.x1 - design.core.x1,
        design.die.y1 - design.core.y1,
    )
    if margin < RING_MARGIN:
        failures.append(f"die leaves {margin:.2f} um around the core, under the {RING_MARGIN} um of the power ring")
    try:
        cell_area = float(settings["cell_area"])
        macro_area = float(settings["macro_area"])
    except (KeyError, ValueError):
        return failures + ["settings give no cell_area and macro_area for the outline"]
    start = (cell_area + macro_area) / (width * height)
    if abs(start - START_UTILIZATION) > 0.01:
        failures.append(f"outline starts at {start:.3f} utilization, not {START_UTILIZATION}")
    placed_macros = sum(box.area for _, box, _ in design.macros.values())
    if abs(placed_macros - macro_area) > 10.0:
        failures.append(f"macros cover {placed_macros:.0f} um2, settings count {macro_area:.0f}")
    placed = (design.cell_area + placed_macros) / (width * height)
    low, high = PLACED_UTILIZATION
    if not low <= placed <= high:
        failures.append(f"placed utilization {placed:.3f} outside {low} to {high}")
    return failures


def check_macros(design):
    failures = []
    rows = by_master(design, ROW_BANK)
    kernels = by_master(design, KERNEL_BANK)
    if len(rows) != 6 or len(kernels) != 4 or len(design.macros) != 10:
        return [f"expected 6 row banks and 4 kernel banks, found {len(rows)}, {len(kernels)} of {len(design.macros)} macros"]

    # Islands: kernel banks back to back, pin edges turned away from each other
    islands = set()
    for upper in kernels:
        for lower in kernels:
            _, top, _ = design.macros[upper]
            _, bottom, _ = design.macros[lower]
            if (
                upper != lower
                and abs(top.x0 - bottom.x0) < 0.01
                and 0 <= top.y0 - bottom.y1 < HALO
                and design.pin_edge[upper] == "north"
                and design.pin_edge[lower] == "south"
            ):
                islands.add(frozenset((upper, lower)))
    if len(islands) != 2:
        failures.append(f"kernel banks form {len(islands)} back-to-back islands, not 2")

    names = sorted(design.macros)
    for i, first in enumerate(names):
        _, box, orient = design.macros[first]
        if orient not in ("R0", "MX"):
            failures.append(f"{first} is {orient}, not R0 or MX")
        if not box.inside(design.core):
            failures.append(f"{first} leaves the core")
        for edge, gap in (
            ("west", box.x0 - design.core.x0),
            ("east", design.core.x1 - box.x1),
            ("south", box.y0 - design.core.y0),
            ("north", design.core.y1 - box.y1),
        ):
            if 0.01 < gap < HALO - 0.01:
                failures.append(f"{first} is {gap:.1f} um from the core's {edge} edge, neither flush nor a {HALO:.0f} um channel")
        for second in names[i + 1 :]:
            other = design.macros[second][1]
            if box.overlaps(other):
                failures.append(f"{first} overlaps {second}")
            elif frozenset((first, second)) not in islands and box.gap(other) < CHANNEL - 0.01:
                failures.append(f"{first} and {second} are {box.gap(other):.1f} um apart, under {CHANNEL:.0f}")

        # Pin edge faces a channel of placeable rows
        depth = HALO + 20.0
        if design.pin_edge[first] == "south":
            front = Box(box.x0, box.y0 - depth, box.x1, box.y0)
        else:
            front = Box(box.x0, box.y1, box.x1, box.y1 + depth)
        if not front.inside(design.core) or any(
            front.overlaps(other) for name, (_, other, _) in design.macros.items() if name != first
        ):
            failures.append(f"{first} has its pins on the {design.pin_edge[first]} edge, facing no open channel")
        if not any(row.overlaps(front) for row in design.rows):
            failures.append(f"{first} pin edge faces no placement rows within {depth:.0f} um")

    # Strips face the central channel
    centre = (design.core.y0 + design.core.y1) / 2
    for name in rows:
        _, box, _ = design.macros[name]
        toward = "south" if (box.y0 + box.y1) / 2 > centre else "north"
        if design.pin_edge[name] != toward:
            failures.append(f"row bank {name} has its pins {design.pin_edge[name]}, away from the channel")

    # Corridors
    south = [box for _, box, _ in design.macros.values() if box.y0 - design.core.y0 < HALO]
    if south and min(box.x0 for box in south) - design.core.x0 < CLOCK_CORRIDOR:
        failures.append(f"clock corridor at the southwest corner is under {CLOCK_CORRIDOR:.0f} um")
    east = design.core.x1 - max(design.macros[name][1].x1 for name in kernels)
    if east < EAST_CORRIDOR:
        failures.append(f"corridor east of the spatial island is {east:.1f} um, under {EAST_CORRIDOR:.0f}")
    return failures


def check_keepouts(design):
    failures = []
    halos = [(name, box.grown(HALO - 0.01)) for name, (_, box, _) in design.macros.items()]
    for name, halo in halos:
        rows = [row for row in design.rows if row.overlaps(halo)]
        if rows:
            failures.append(f"{len(rows)} rows reach into the {HALO:.0f} um keep-out of {name}")
        cells = [cell for cell, box in design.cells if box.overlaps(halo)]
        if cells:
            failures.append(f"{len(cells)} cells in the keep-out of {name}, such as {cells[0]}")
    return failures


def check_pins(design):
    failures = []
    missing = [name for name, place in design.pins.items() if place is None]
    if missing:
        failures.append(f"{len(missing)} ports unplaced, such as {missing[0]}")
    placed = {name: place for name, place in design.pins.items() if place is not None}

    north = [box for name, (_, box, _) in design.macros.items() if box.y1 > design.core.y1 - HALO]
    south = [box for name, (_, box, _) in design.macros.items() if box.y0 < design.core.y0 + HALO]
    channel_low = max((box.y1 for box in south), default=design.core.y0)
    channel_high = min((box.y0 for box in north), default=design.core.y1)
    channel_centre = (channel_low + channel_high) / 2
    strip_end = max((box.x1 for box in north), default=design.core.x0)

    def group(pattern):
        return {name: place for name, place in placed.items() if re.fullmatch(pattern, name)}

    for pattern, edge in ((r"pix_in_.*", "west"), (r"pix_out_.*", "east")):
        pins = group(pattern)
        if not pins:
            failures.append(f"no port matches {pattern}")
            continue
        wrong = [name for name, (x, y, _) in pins.items() if design.edge_of(x, y) != edge]
        if wrong:
            failures.append(f"{len(wrong)} of {pattern} off the {edge} edge, such as {wrong[0]}")
        heights = [y for _, y, _ in pins.values()]
        middle = (min(heights) + max(heights)) / 2
        if min(heights) < channel_low + HALO or max(heights) > channel_high - HALO or abs(middle - channel_centre) > 20:
            failures.append(
                f"{pattern} span {min(heights):.0f} to {max(heights):.0f} um, not centred on the channel at {channel_centre:.0f}"
            )

    pins = group(r"reg_.*")
    wrong = [name for name, (x, y, _) in pins.items() if design.edge_of(x, y) != "north" or x < strip_end]
    if not pins or wrong:
        failures.append(f"register port pins off the north edge east of the row banks: {wrong[:3] or 'none found'}")

    for name, reach in [(clock, CORNER_REACH) for clock in CORNER_CLOCKS] + [
        (name, TEST_REACH) for name in placed if re.fullmatch(r"scan_(in|out|en|mode).*|rst_n", name)
    ]:
        if name not in placed:
            failures.append(f"port {name} missing")
            continue
        x, y, _ = placed[name]
        if design.edge_of(x, y) not in ("south", "west") or (x - design.die.x0) + (y - design.die.y0) > reach:
            failures.append(f"{name} at ({x:.0f}, {y:.0f}) is not within {reach:.0f} um of the southwest corner")
    return failures


def check_pin_order(design, table):
    """Every signal port on the edge, layer and position of the pin order table, in its order."""
    failures = []
    listed = set()
    along = {}
    for row in table:
        name = row["port"]
        listed.add(name)
        place = design.pins.get(name)
        if place is None:
            failures.append(f"{name} of the pin order is not a placed port")
            continue
        x, y, layers = place
        position = y if row["edge"] in ("west", "east") else x
        if design.edge_of(x, y) != row["edge"] or layers != {row["layer"]} or abs(position - float(row["position_um"])) > 0.005:
            failures.append(
                f"{name} on the {design.edge_of(x, y)} edge at {position:.2f} um on {sorted(layers)}, "
                f"not {row['edge']} at {row['position_um']} on {row['layer']}"
            )
        along.setdefault(row["edge"], []).append((int(row["order"]), float(row["position_um"]), name))
    for edge, pins in along.items():
        pins.sort()
        if [order for order, _, _ in pins] != list(range(1, len(pins) + 1)):
            failures.append(f"the {edge} edge's order numbers are not 1 to {len(pins)}")
        for (_, low, first), (_, high, second) in zip(pins, pins[1:]):
            if high <= low:
                failures.append(f"{second} follows {first} in the order but not along the {edge} edge")
    unlisted = sorted(set(design.pins) - listed)
    if unlisted:
        failures.append(f"{len(unlisted)} ports missing from the pin order, such as {unlisted[0]}")
    return failures


def read_pin_order(path):
    with open(path, newline="") as table:
        rows = list(csv.DictReader(table))
    if not rows or set(rows[0]) != {"port", "edge", "layer", "order", "position_um"}:
        raise SystemExit(f"FAIL  {path} is not a pin order table")
    return rows


def check_layers(design, settings, tech):
    failures = []
    if settings.get("MAX_ROUTING_LAYER") != TOP_SIGNAL_LAYER:
        failures.append(f"MAX_ROUTING_LAYER is {settings.get('MAX_ROUTING_LAYER')}, not {TOP_SIGNAL_LAYER}")
    top = tech.findLayer(TOP_SIGNAL_LAYER).getRoutingLevel()
    for name, place in design.pins.items():
        if place is None:
            continue
        high = [layer for layer in place[2] if tech.findLayer(layer).getRoutingLevel() > top]
        if high:
            failures.append(f"port {name} on {high[0]}, above {TOP_SIGNAL_LAYER}")
    if design.block.getMaxRoutingLayer() > top:
        failures.append(f"the database routes signals up to routing level {design.block.getMaxRoutingLayer()}")

    # Signal wires, where there are any
    decoder = odb.dbWireDecoder()
    for net in design.block.getNets():
        wire = net.getWire()
        if net.isSpecial() or wire is None:
            continue
        decoder.begin(wire)
        operation = decoder.next()
        while operation != odb.dbWireDecoder.END_DECODE:
            layer = decoder.getLayer()
            if layer is not None and layer.getRoutingLevel() > top:
                failures.append(f"net {net.getName()} is routed on {layer.getName()}")
                break
            operation = decoder.next()
    return failures


def driver_of(net):
    if net is None:
        return None
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm
    return None


def loads_of(net):
    return [iterm for iterm in net.getITerms() if iterm.isInputSignal()] if net else []


def through_buffers(net):
    """Loads of a net, looking through buffers and delay cells that repair inserted."""
    found = []
    for iterm in loads_of(net):
        name = iterm.getInst().getMaster().getName()
        if re.match(r"sg13g2_(buf|dlygate)", name):
            found += through_buffers(iterm.getInst().findITerm("X").getNet())
        else:
            found.append(iterm)
    return found


def reaches(net, bterm):
    """Whether a net reaches a port, directly or through buffers and delay cells."""
    if net is None:
        return False
    if bterm in net.getBTerms():
        return True
    return any(
        reaches(iterm.getInst().findITerm("X").getNet(), bterm)
        for iterm in loads_of(net)
        if re.match(r"sg13g2_(buf|dlygate)", iterm.getInst().getMaster().getName())
    )


def clock_tree(net):
    while net is not None:
        for bterm in net.getBTerms():
            return bterm.getName()
        driver = driver_of(net)
        if driver is None:
            return ""
        inst = driver.getInst()
        name = inst.getMaster().getName()
        if name.startswith("sg13g2_mux2"):
            net = inst.findITerm("A0").getNet()
        elif name.startswith("sg13g2_slgcp"):
            net = inst.findITerm("CLK").getNet()
        elif re.match(r"sg13g2_(buf|inv|dlygate)", name):
            net = inst.findITerm("A").getNet()
        else:
            return ""
    return ""


def check_scan(design):
    failures = []
    block = design.block
    flops = [inst for inst in block.getInsts() if inst.findITerm("SCD") is not None]
    plain = [inst.getName() for inst in block.getInsts() if re.match(r"sg13g2_(df|dl)", inst.getMaster().getName())]
    if not flops:
        return ["no scan flops"]
    if plain:
        failures.append(f"{len(plain)} flops or latches without scan, such as {plain[0]}")
    tree = {inst.getName(): clock_tree(inst.findITerm("CLK").getNet()) for inst in flops}
    stitched = [inst for inst in flops if inst.findITerm("SCD").getNet() is not None]
    if not stitched:
        return failures

    by_name = {inst.getName(): inst for inst in flops}
    first_stages = set()
    for inst in flops:
        source = driver_of(inst.findITerm("D").getNet())
        if source is None:
            continue
        source_inst = source.getInst().getName()
        if source.getInst().getMaster().getName().startswith("sg13g2_tie") or (
            source_inst in tree and tree[source_inst] != tree[inst.getName()]
        ):
            first_stages.add(inst.getName())

    seen = set()
    for index in range(CHAINS):
        scan_in = block.findBTerm(f"scan_in[{index}]")
        scan_out = block.findBTerm(f"scan_out[{index}]")
        if scan_in is None or scan_out is None:
            failures.append(f"chain {index} has no scan_in or scan_out port")
            continue
        chain = []
        net = scan_in.getNet()
        while True:
            loads = [iterm for iterm in through_buffers(net) if iterm.getMTerm().getName() == "SCD"]
            if len(loads) != 1:
                break
            inst = loads[0].getInst()
            if inst.getName() in seen or inst.getName() in chain:
                failures.append(f"chain {index} loops back to {inst.getName()}")
                break
            chain.append(inst.getName())
            net = inst.findITerm("Q").getNet()
        reaches_port = reaches(net, scan_out)
        if not chain or not reaches_port:
            failures.append(f"chain {index} does not run from scan_in[{index}] to scan_out[{index}]")
            continue
        trees = {tree[name] for name in chain}
        if len(trees) != 1 or trees - {"clk", "reg_clk"}:
            failures.append(f"chain {index} mixes clock trees {sorted(trees)}")
        if chain[-1] in first_stages:
            failures.append(f"chain {index} ends on synchronizer first stage {chain[-1]}")
        seen.update(chain)
    left = sorted(set(by_name) - seen)
    if left:
        failures.append(f"{len(left)} scan flops on no chain, such as {left[0]}")
    return failures


def run_checks(block, settings, pin_order):
    design = Design(block)
    tech = block.getDataBase().getTech()
    results = {}
    results["outline and utilization"] = check_outline(design, settings)
    results["macros and channels"] = check_macros(design)
    results["keep-outs"] = check_keepouts(design)
    results["pin sides"] = check_pins(design)
    results["pin order"] = check_pin_order(design, pin_order)
    results["routing layers"] = check_layers(design, settings, tech)
    results["scan"] = check_scan(design)
    return results


def report(results):
    failed = 0
    for name, failures in results.items():
        print(f"{'FAIL' if failures else 'pass'}  {name}")
        for failure in failures:
            print(f"      {failure}")
        failed += bool(failures)
    return failed


def selftest(path, settings, pin_order):
    """Show the macro, layer, pin order and scan checks failing once: a moved macro, a wrong top layer, clk listed on another edge, a cut chain."""
    passed = 0

    database = odb.dbDatabase.create()
    odb.read_db(database, str(path))
    block = database.getChip().getBlock()
    moved = min((inst for inst in block.getInsts() if inst.getMaster().getName() == ROW_BANK), key=lambda inst: inst.getName())
    x, y = moved.getLocation()
    moved.setPlacementStatus("PLACED")
    moved.setLocation(x + int(10 * block.getDbUnitsPerMicron()), y)
    failures = run_checks(block, settings, pin_order)["macros and channels"]
    print(f"selftest: {moved.getName()} moved 10 um east")
    for failure in failures:
        print(f"      {failure}")
    passed += not failures

    database = odb.dbDatabase.create()
    odb.read_db(database, str(path))
    failures = run_checks(database.getChip().getBlock(), dict(settings, MAX_ROUTING_LAYER="TopMetal1"), pin_order)["routing layers"]
    print("selftest: settings with MAX_ROUTING_LAYER = TopMetal1")
    for failure in failures:
        print(f"      {failure}")
    passed += not failures

    wrong_order = [dict(row, edge="north") if row["port"] == "clk" else row for row in pin_order]
    database = odb.dbDatabase.create()
    odb.read_db(database, str(path))
    failures = run_checks(database.getChip().getBlock(), settings, wrong_order)["pin order"]
    print("selftest: pin order with clk on the north edge")
    for failure in failures:
        print(f"      {failure}")
    passed += not failures

    # The port buffer of scan_out[0] taken out, so the chain ends short of it
    database = odb.dbDatabase.create()
    odb.read_db(database, str(path))
    block = database.getChip().getBlock()
    port = block.findBTerm("scan_out[0]")
    driver = next((iterm for iterm in port.getNet().getITerms() if iterm.isOutputSignal()), None)
    if driver is not None:
        driver.disconnect()
    failures = run_checks(block, settings, pin_order)["scan"]
    print("selftest: scan_out[0] cut from its driver")
    for failure in failures:
        print(f"      {failure}")
    passed += not failures
    return passed


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("database")
    parser.add_argument("--settings", default=str(SETTINGS))
    parser.add_argument("--pin-order", default=str(PIN_ORDER))
    parser.add_argument("--selftest", action="store_true", help="also show each check failing on a bad input")
    args = parser.parse_args()

    settings = read_settings(args.settings)
    pin_order = read_pin_order(args.pin_order)
    database = odb.dbDatabase.create()
    if not Path(args.database).is_file():
        print(f"FAIL  no database {args.database}")
        return 1
    odb.read_db(database, args.database)
    failed = report(run_checks(database.getChip().getBlock(), settings, pin_order))
    if args.selftest:
        passed = selftest(args.database, settings, pin_order)
        if passed:
            print(f"FAIL  selftest: {passed} bad inputs passed")
            failed += 1
        else:
            print("pass  selftest: every bad input failed")
    print("floorplan check " + ("FAILED" if failed else "passed"))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
