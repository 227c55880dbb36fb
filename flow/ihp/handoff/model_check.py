"""Port arcs of the Liberty models against the block's own timing."""

import re
import sys
from pathlib import Path

CHECKS = {
    "setup": ("setup_rising", "rise_constraint", "fall_constraint"),
    "hold": ("hold_rising", "rise_constraint", "fall_constraint"),
    "late_output": ("rising_edge", "cell_rise", "cell_fall"),
    "early_output": ("rising_edge", "cell_rise", "cell_fall"),
}
LABELS = {
    "setup": "setup",
    "hold": "hold",
    "late_output": "clock to output, latest",
    "early_output": "clock to output, earliest",
}
# The model leaves out on-chip variation and uncertainty, so it must agree
# with the block's own timing without them.
TOLERANCE_NS = 0.010

INTRODUCTION = """\
Port arcs of the Liberty models (corners {corners}) against the block's own
timing of the same ports: report_checks on the final database with the
corner's SPEF and the functional SDC without port drive, in a session with
that corner alone. All figures are in ns.

Block is the timing as signed off, with on-chip variation (5%) and the
SDC's clock uncertainty. Block, no OCV is the same path without derating and
uncertainty, which the model leaves out, so the chip must apply its own.
Setup and hold count from the port to the capture edge, clock to output from
the launch edge, at the port load of the SDC. The model has one clock to
output value per edge, the latest, and a hold check at the chip uses it too.

"""


def group(text, start):
    """The text between the brace that opens at or after start and its match."""
    opening = text.index("{", start)
    depth = 0
    for index in range(opening, len(text)):
        depth += {"{": 1, "}": -1}.get(text[index], 0)
        if depth == 0:
            return text[opening + 1:index]
    raise ValueError("unbalanced braces")


def numbers(text):
    return [float(value) for value in re.findall(r"-?[0-9.]+(?:e-?[0-9]+)?", text)]


def model_value(library, port, clock, kind, load):
    start = library.find(f'pin("{port}")')
    if start < 0:
        sys.exit(f"model_check: no pin {port} in the model")
    pin = group(library, start)
    timing_type, *tables = CHECKS[kind]
    for match in re.finditer(r"timing\(\)", pin):
        arc = group(pin, match.start())
        if f'related_pin : "{clock}";' not in arc or f"timing_type : {timing_type};" not in arc:
            continue
        values = []
        for table in tables:
            body = group(arc, arc.index(f"{table}("))
            values_text = re.search(r'values\("([^"]*)"\)', body).group(1)
            index = re.search(r'index_1\("([^"]*)"\)', body)
            if index is None:
                values.append(numbers(values_text)[0])
                continue
            loads, delays = numbers(index.group(1)), numbers(values_text)
            right = next((i for i, value in enumerate(loads) if value >= load), len(loads) - 1)
            right = max(right, 1)
            left = right - 1
            share = (load - loads[left]) / (loads[right] - loads[left])
            values.append(delays[left] + share * (delays[right] - delays[left]))
        return max(values)
    sys.exit(f"model_check: no {timing_type} arc from {clock} at {port} in the model")


def main(folder, corners):
    folder = Path(folder)
    rows = []
    failures = []
    for corner in corners.split():
        library = (folder / f"skc_{corner}.lib").read_text()
        for line in (folder / "work" / f"block_{corner}.txt").read_text().splitlines():
            kind, port, clock, load, signed_off, nominal = line.split()
            load, signed_off, nominal = float(load), float(signed_off), float(nominal)
            model = model_value(library, port, clock, kind, load)
            label = f"{port} {LABELS[kind]} ({clock}"
            label += f", {load * 1000:.0f} fF)" if kind.endswith("output") else ")"
            rows.append((corner, label, model, signed_off, model - signed_off, nominal, model - nominal))
            if kind != "early_output" and abs(model - nominal) > TOLERANCE_NS:
                failures.append(f"{corner} {label}: model {model:.3f} ns, block {nominal:.3f} ns")

    header = ("Corner", "Port arc", "Model", "Block", "Model - block", "Block, no OCV", "Model - block, no OCV")
    widths = [max(len(header[i]), *(len(f"{row[i]:.3f}" if isinstance(row[i], float) else row[i]) for row in rows))
              for i in range(len(header))]
    lines = ["  ".join(title.ljust(width) for title, width in zip(header, widths))]
    lines.append("  ".join("-" * width for width in widths))
    for row in rows:
        cells = [f"{cell:.3f}" if isinstance(cell, float) else cell for cell in row]
        lines.append("  ".join(cell.ljust(width) for cell, width in zip(cells, widths)))
    report = "\n".join(lines)
    print(report)
    (folder / "skc_model_check.txt").write_text(INTRODUCTION.format(corners=corners) + report + "\n")
    for failure in failures:
        print(f"FAIL  {failure}")
    if failures:
        sys.exit(f"model_check: {len(failures)} arcs differ from the block by more than {TOLERANCE_NS} ns")
    return report


if __name__ == "__main__":
    main(*sys.argv[1:])
