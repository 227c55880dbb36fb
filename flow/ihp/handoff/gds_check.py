"""Read-back of the hand-off GDS (klayout -zz -r, with -rd gds=, macros=, top=)."""

import sys

import pya

layout = pya.Layout()
layout.read(gds)
tops = [cell.name for cell in layout.top_cells()]
print(f"GDS read-back: {gds}, top cell {' '.join(tops)}, {layout.cells()} cells, database unit {layout.dbu} um")
failures = []
if tops != [top]:
    failures.append(f"top cells {tops}, expected {top} alone")
else:
    outline = layout.top_cell().dbbox()
    print(f"  {top}: {outline.width():.2f} x {outline.height():.2f} um")

# Every SRAM cell present, placed as often as in the database, with geometry
placed = {}
if not failures:
    for instance in layout.top_cell().each_inst():
        name = instance.cell.name
        placed[name] = placed.get(name, 0) + instance.size()
with open(macros) as listing:
    for line in listing:
        name, count = line.split()
        cell = layout.cell(name)
        if cell is None:
            failures.append(f"no cell {name}")
            continue
        tree = [cell.cell_index()] + list(cell.called_cells())
        shapes = sum(layout.cell(index).shapes(layer).size() for index in tree for layer in layout.layer_indexes())
        box = cell.dbbox()
        print(f"  {name}: {placed.get(name, 0)} instances, {box.width():.2f} x {box.height():.2f} um, "
              f"{shapes} shapes in {len(tree)} cells")
        if placed.get(name, 0) != int(count):
            failures.append(f"{name} placed {placed.get(name, 0)} times, the database has {count}")
        if shapes == 0 or box.empty():
            failures.append(f"{name} has no geometry")

for failure in failures:
    print(f"FAIL  {failure}")
if failures:
    sys.exit(1)
print("GDS read-back: pass")
