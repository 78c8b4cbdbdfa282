#!/usr/bin/env python3
"""Entry wires in a timing view's setup tables"""

import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

from splice_view_pins import group_end, pin_groups, templates

SCRIPT = "entry_wire_tables"
LATE_CHECKS = re.compile(r"timing_type : (setup|recovery)_(rising|falling);")
CHECK_TYPES = re.compile(r"timing_type : (setup|recovery|hold|removal)_(rising|falling);")
TABLE = re.compile(r"(rise|fall)_constraint\((\w+)\)\s*\{\s*values\(([^;]*)\);")


def stop(text):
    sys.exit(f"{SCRIPT}: {text}")


def read_wires(path):
    """Late entry wire delay of each port by edge, as (slew, delay) points in slew order."""
    wires = defaultdict(lambda: {"rise": [], "fall": []})
    lines = path.read_text().splitlines()
    if not lines or lines[0].split("\t") != ["port", "slew", "rise", "fall"]:
        stop(f"{path} lacks its header line")
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != 4:
            stop(f"{path} line {number} not understood: {line}")
        port, slew, rise, fall = fields[0], float(fields[1]), float(fields[2]), float(fields[3])
        wires[port]["rise"].append((slew, rise))
        wires[port]["fall"].append((slew, fall))
    for port, edges in wires.items():
        for points in edges.values():
            points.sort()
            if points[0][0] != 0:
                stop(f"{path} has no zero slew point for {port}")
    return wires


def growth(points, slew):
    """Delay at a slew over that at a zero slew, linear between the timed slews."""
    for (low, low_delay), (high, high_delay) in zip(points, points[1:]):
        if low <= slew <= high:
            delay = low_delay + (high_delay - low_delay) * (slew - low) / (high - low)
            return delay - points[0][1]
    stop(f"slew {slew} ps lies beyond the timed entry wire slews (up to {points[-1][0]} ps)")


def data_slew_axis(template, name):
    """Axis number and points of a template's constrained pin slew."""
    variables = dict(re.findall(r"variable_(\d) : (\w+);", template))
    indexes = dict(re.findall(r'index_(\d)\("([^"]*)"\)', template))
    for axis, variable in variables.items():
        if variable == "constrained_pin_transition":
            return axis, [float(value) for value in indexes[axis].split(",")]
    stop(f"template {name} has no constrained pin slew axis")


def corrected_table(match, axis, slews, points):
    """Values of one constraint table with the entry wire's growth added along the data slew."""
    rows = [[float(value) for value in row.split(",")] for row in re.findall(r'"([^"]*)"', match.group(3))]
    for row_number, row in enumerate(rows):
        for column, value in enumerate(row):
            slew = slews[column] if axis == "2" or len(rows) == 1 else slews[row_number]
            row[column] = value + growth(points, slew)
    text = ",\\\n ".join('"' + ",".join(f"{value:.2f}" for value in row) + '"' for row in rows)
    return match.group(0)[:match.start(3) - match.start(0)] + text + ");"


def main():
    parser = argparse.ArgumentParser(description="Add the entry wire's slew-dependent delay to a view's setup tables")
    parser.add_argument("view", type=Path)
    parser.add_argument("wires", type=Path, help="late entry wire delays by port and port slew")
    parser.add_argument("out", type=Path)
    args = parser.parse_args()

    text = args.view.read_text()
    wires = read_wires(args.wires)
    table_templates = templates(text)
    pins = pin_groups(text)

    # Stop on input arcs other than checks, which the correction does not reach
    for name, (start, end) in pins.items():
        for timing in re.finditer(r"timing\(\)\s*\{", text[start:end]):
            block = text[start + timing.start():start + group_end(text, start + timing.start())]
            related = re.search(r'related_pin : "([^"]+)";', block)
            if related and related.group(1) in wires and not CHECK_TYPES.search(block):
                stop(f"arc {related.group(1)} to {name} is not a check, and its entry wire is not corrected")

    # Correct each input's setup and recovery tables, last pin first so that the spans hold
    out = text
    tables = 0
    largest = (0.0, "")
    for name, (start, end) in sorted(pins.items(), key=lambda item: item[1][0], reverse=True):
        block = text[start:end]
        if not LATE_CHECKS.search(block):
            continue
        if name not in wires:
            stop(f"input {name} has setup tables but no timed entry wire")
        pieces = re.split(r"(timing\(\)\s*\{)", block)
        for index in range(2, len(pieces), 2):
            if not LATE_CHECKS.search(pieces[index]) or "sdf_cond" in pieces[index]:
                continue
            corrected = []
            last = 0
            for match in TABLE.finditer(pieces[index]):
                template = match.group(2)
                if template not in table_templates:
                    stop(f"pin {name} names template {template}, which the view lacks")
                axis, slews = data_slew_axis(table_templates[template], template)
                points = wires[name][match.group(1)]
                corrected += [pieces[index][last:match.start()], corrected_table(match, axis, slews, points)]
                last = match.end()
                tables += 1
                if growth(points, 40.0) > largest[0]:
                    largest = (growth(points, 40.0), name)
            pieces[index] = "".join(corrected) + pieces[index][last:]
        out = out[:start] + "".join(pieces) + out[end:]

    args.out.write_text(out)
    print(f"{SCRIPT}: {tables} setup tables corrected, largest growth at a 40 ps slew "
          f"{largest[0]:.2f} ps at {largest[1] or 'no pin'}, wrote {args.out}")


if __name__ == "__main__":
    main()
