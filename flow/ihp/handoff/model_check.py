"""Port arcs of the Liberty models against the block's own timing."""

import re
import shutil
import sys
import tempfile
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
# The model's pin capacitance of an output must be the port's wire in the block
TOLERANCE_PF = 0.0005

INTRODUCTION = """\
Port arcs of the Liberty models (corners {corners}) against the block's own
timing of the same ports: report_checks on the final database with the
corner's SPEF and the functional SDC without port drive, in a session with
that corner alone and every load set before the first timing query. All
figures are in ns; loads and wires in fF.

Block is the timing as signed off, with on-chip variation (5%) and the
SDC's clock uncertainty. Block, no OCV is the same path without derating and
uncertainty, which the model leaves out, so the chip must apply its own.
Setup and hold count from the port to the capture edge, clock to output from
the launch edge. The model has one clock to output value per edge, the
latest, and a hold check at the chip uses it too.

An output is compared at the SDC's load plus the port's wire in the block.
The chip's timing reads the model's table at the model's pin capacitance (the
port's wire, written by write_timing_model) plus its own load. OpenSTA, timing
the block with extracted parasitics, loads a port's driver with the larger of
its wire and its set_load instead, so the block is timed here with a load of
the SDC's figure plus the wire.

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


def pin_capacitance(library, port):
    start = library.find(f'pin("{port}")')
    if start < 0:
        sys.exit(f"model_check: no pin {port} in the model")
    found = re.search(r"capacitance : ([0-9.eE-]+);", group(library, start))
    if found is None:
        sys.exit(f"model_check: no capacitance at pin {port} in the model")
    return float(found.group(1))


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
            fields = line.split()
            if len(fields) != 7:
                sys.exit(f"model_check: unparsed line in block_{corner}.txt: {line}")
            kind, port, clock, load, wire, signed_off, nominal = fields
            load, wire, signed_off, nominal = float(load), float(wire), float(signed_off), float(nominal)
            label = f"{port} {LABELS[kind]} ({clock}"
            at = load
            if kind.endswith("output"):
                pin = pin_capacitance(library, port)
                at = load + pin
                label += f", {load * 1000:.0f} + {pin * 1000:.1f} fF)"
                if kind == "late_output" and abs(pin - wire) > TOLERANCE_PF:
                    failures.append(f"{corner} {port}: model pin capacitance {pin * 1000:.2f} fF, "
                                    f"port wire in the block {wire * 1000:.2f} fF")
            else:
                label += ")"
            model = model_value(library, port, clock, kind, at)
            rows.append((corner, label, model, signed_off, model - signed_off, nominal, model - nominal))
            if kind != "early_output" and abs(model - nominal) > TOLERANCE_NS:
                failures.append(f"{corner} {label}: model {model:.3f} ns, block {nominal:.3f} ns")

    header = ("Corner", "Port arc (clock, load + wire)", "Model", "Block", "Model - block", "Block, no OCV",
              "Model - block, no OCV")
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
        sys.exit(f"model_check: {len(failures)} arcs differ from the block by more than {TOLERANCE_NS} ns "
                 f"or {TOLERANCE_PF * 1000} fF")
    return report


def selftest(folder, corners):
    """The check must fail on models 20 ps late and on a wrong pin capacitance."""
    def late(text):
        def shift(match):
            values = ",".join(f"{float(value) + 0.020:.5f}" for value in match.group(2).split(","))
            return f'{match.group(1)}values("{values}")'
        return re.sub(r'((?:cell_rise|cell_fall|rise_constraint|fall_constraint)\([^)]*\) \{\s*'
                      r'(?:index_1\("[^"]*"\);\s*)?)values\("([^"]*)"\)', shift, text)

    def heavy(text):
        return re.sub(r'(pin\("reg_ack"\) \{\s*direction : output;\s*capacitance : )([0-9.]+)',
                      lambda match: f"{match.group(1)}{float(match.group(2)) + 0.002:.4f}", text)

    folder = Path(folder)
    for name, edit in (("models 20 ps late", late), ("reg_ack 2 fF heavier", heavy)):
        with tempfile.TemporaryDirectory() as scratch:
            scratch = Path(scratch)
            shutil.copytree(folder / "work", scratch / "work")
            for corner in corners.split():
                text = (folder / f"skc_{corner}.lib").read_text()
                changed = edit(text)
                if changed == text:
                    sys.exit(f"model_check self-test: {name} changed nothing in skc_{corner}.lib")
                (scratch / f"skc_{corner}.lib").write_text(changed)
            try:
                main(scratch, corners)
            except SystemExit as failed:
                print(f"model_check self-test: {name}: fails as it should ({failed})")
                continue
            sys.exit(f"model_check self-test: {name}: passed, so the check cannot see it")


if __name__ == "__main__":
    arguments = sys.argv[1:]
    if arguments and arguments[0] == "--selftest":
        selftest(*arguments[1:])
        arguments = arguments[1:]
    main(*arguments)
