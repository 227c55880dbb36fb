"""Cut the pin shapes out of the obstructions of a bloated abstract."""

import sys
from collections import defaultdict

DBU = 1000


def to_dbu(words):
    return tuple(round(float(word) * DBU) for word in words)


def to_um(value):
    return f"{value / DBU:.3f}".rstrip("0").rstrip(".")


def read_abstract(lines):
    size = None
    pins = defaultdict(list)
    obstruction = None
    layer = None
    in_pin = False
    for index, line in enumerate(lines):
        words = line.split()
        if not words:
            continue
        if words[0] == "SIZE":
            size = to_dbu([words[1], words[3]])
        elif words[0] == "PIN":
            in_pin = True
        elif words[0] == "OBS":
            obstruction = index
            in_pin = False
        elif words[0] == "LAYER":
            layer = words[1]
        elif words[0] == "POLYGON":
            sys.exit(f"abstract: line {index + 1} has a polygon, which this script does not cut")
        elif words[0] == "RECT" and in_pin:
            pins[layer].append(to_dbu(words[1:5]))
    if size is None or obstruction is None:
        sys.exit("abstract: no SIZE or no OBS section")
    end = next(index for index in range(obstruction + 1, len(lines)) if lines[index].split() == ["END"])
    layers = [line.split()[1] for line in lines[obstruction:end] if line.split()[:1] == ["LAYER"]]
    return size, pins, obstruction, end, layers


def free_spans(low, high, covered):
    spans = []
    for bottom, top in sorted(covered):
        if bottom > low:
            spans.append((low, bottom))
        low = max(low, top)
    if low < high:
        spans.append((low, high))
    return tuple(spans)


def cut(width, height, holes):
    holes = [(max(x0, 0), max(y0, 0), min(x1, width), min(y1, height)) for x0, y0, x1, y1 in holes]
    edges = sorted({0, width} | {x for hole in holes for x in (hole[0], hole[2])})
    rectangles = []
    start, spans = 0, None
    for left, right in zip(edges, edges[1:]):
        covered = [(y0, y1) for x0, y0, x1, y1 in holes if x0 <= left and x1 >= right]
        slab = free_spans(0, height, covered)
        if slab != spans:
            if spans is not None:
                rectangles += [(start, bottom, left, top) for bottom, top in spans]
            start, spans = left, slab
    rectangles += [(start, bottom, width, top) for bottom, top in spans]
    return rectangles


def main(source, target):
    with open(source) as handle:
        lines = handle.read().splitlines()
    (width, height), pins, obstruction, end, layers = read_abstract(lines)
    section = ["  OBS"]
    for layer in layers:
        rectangles = cut(width, height, pins.get(layer, []))
        section.append(f"    LAYER {layer} ;")
        section += [f"     RECT  {' '.join(to_um(value) for value in rectangle)} ;" for rectangle in rectangles]
        print(f"abstract: {layer} obstruction cut around {len(pins.get(layer, []))} pin shapes, {len(rectangles)} rectangles")
    with open(target, "w") as handle:
        handle.write("\n".join(lines[:obstruction] + section + lines[end:]) + "\n")


if __name__ == "__main__":
    main(*sys.argv[1:])
