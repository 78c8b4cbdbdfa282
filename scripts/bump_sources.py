#!/usr/bin/env python3
"""Bump feed points for the top's power.sources."""

import argparse
import re
import sys
from pathlib import Path

BEGIN = "# Bump feed points, written by scripts/bump_sources.py"
END = "# End of bump feed points"


def fail(message):
    print(f"bump_sources: FAIL: {message}")
    sys.exit(1)


def read_def(path):
    """Die box and the vertical wires of each supply net on one layer, in um."""
    try:
        text = Path(path).read_text()
    except OSError as error:
        fail(f"cannot read {path}: {error}")

    units = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text)
    die = re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    if not units or not die:
        fail(f"{path} has no UNITS or rectangular DIEAREA")
    scale = float(units.group(1))
    box = [int(value) / scale for value in die.groups()]

    section = re.search(r"^SPECIALNETS\s+\d+\s*;(.*?)^END SPECIALNETS", text, re.S | re.M)
    if not section:
        fail(f"{path} has no SPECIALNETS")
    wires = {}
    for net_text in section.group(1).split(";"):
        name = re.match(r"\s*-\s+(\S+)", net_text)
        if not name:
            continue
        segments = re.findall(
            r"(?:ROUTED|NEW)\s+(\S+)\s+(\d+)\s+\+\s+SHAPE\s+\S+\s+"
            r"\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(\*|-?\d+)\s+(\*|-?\d+)\s*\)",
            net_text)
        for layer, width, x0, y0, x1, y1 in segments:
            x1 = x0 if x1 == "*" else x1
            y1 = y0 if y1 == "*" else y1
            if x0 != x1:
                continue
            wire = (layer, int(x0) / scale, min(int(y0), int(y1)) / scale,
                    max(int(y0), int(y1)) / scale, int(width) / scale)
            wires.setdefault(name.group(1), []).append(wire)
    return box, wires


def bump_sites(box, pitch, pad):
    """Bump centres on the array, VDD and VSS alternating along rows and columns alike.

    In a checkerboard every point of the die has a bump of each net within one pitch, where
    columns of one net had left the east 100 um without a VDD bump. The M9 mesh puts straps of
    both nets under every pad.
    """
    x_low, y_low, x_high, y_high = box
    sites = []
    row = 0
    y = y_low + pitch / 2
    while y + pad / 2 <= y_high:
        column = 0
        x = x_low + pitch / 2
        while x + pad / 2 <= x_high:
            net = "VDD" if (column + row) % 2 == 0 else "VSS"
            sites.append((net, round(x, 3), round(y, 3)))
            column += 1
            x += pitch
        row += 1
        y += pitch
    return sites


def points_on_straps(sites, wires, layer, pad):
    """Three points along each strap of the bump's own net that runs under its pad."""
    points = {"VDD": [], "VSS": []}
    for net, x, y in sites:
        under = [wire for wire in wires.get(net, [])
                 if wire[0] == layer and abs(wire[1] - x) <= pad / 2
                 and wire[2] <= y - pad / 4 and wire[3] >= y + pad / 4]
        if not under:
            fail(f"no {layer} strap of {net} under the bump at ({x}, {y})")
        for wire in under:
            for offset in (-pad / 4, 0.0, pad / 4):
                points[net].append((layer, round(wire[1], 3), round(y + offset, 3)))
    return points


def points_at_centres(sites, layer, pad):
    """Three points along the pad's centre line, where the grid puts a strap of its net."""
    points = {"VDD": [], "VSS": []}
    for net, x, y in sites:
        for offset in (-pad / 4, 0.0, pad / 4):
            points[net].append((layer, x, round(y + offset, 3)))
    return points


def fragment(points, origin):
    lines = [BEGIN, f"# from {origin}; rerun the script after the top's floorplan changes", "[power]"]
    for net in ("VDD", "VSS"):
        lines.append(f"sources.{net} = [")
        lines += [f'  ["{layer}", {x}, {y}],' for layer, x, y in points[net]]
        lines.append("]")
    lines.append(END)
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", help="routed or gridded top DEF")
    parser.add_argument("--die", nargs=2, type=float, metavar=("WIDTH", "HEIGHT"),
                        help="die size in um, used when no DEF is given")
    parser.add_argument("--pitch", type=float, default=50.0)
    parser.add_argument("--pad", type=float, default=16.0)
    parser.add_argument("--layer", default="M9")
    parser.add_argument("--toml", required=True, help="configuration whose marked block is rewritten")
    args = parser.parse_args()

    # Find the die and the straps
    if args.def_file:
        print(f"bump_sources: reading {args.def_file}")
        box, wires = read_def(args.def_file)
        origin = args.def_file
    elif args.die:
        box, wires = [0.0, 0.0, args.die[0], args.die[1]], None
        origin = f"a placeholder die of {args.die[0]:g} x {args.die[1]:g} um"
    else:
        fail("give --def or --die")
    print(f"bump_sources: die {box[2] - box[0]:g} x {box[3] - box[1]:g} um, pitch {args.pitch:g} um")

    # Place the bumps and their feed points
    sites = bump_sites(box, args.pitch, args.pad)
    if not sites:
        fail("the die holds no bump")
    if wires is None:
        points = points_at_centres(sites, args.layer, args.pad)
    else:
        points = points_on_straps(sites, wires, args.layer, args.pad)
    print(f"bump_sources: {len(sites)} bumps, {len(points['VDD'])} VDD and {len(points['VSS'])} VSS points")

    # Rewrite the marked block
    path = Path(args.toml)
    try:
        text = path.read_text()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    block = fragment(points, origin)
    if BEGIN in text:
        head, rest = text.split(BEGIN, 1)
        if END not in rest:
            fail(f"{path} has the block's start but not its end")
        tail = rest.split(END, 1)[1].lstrip("\n")
        text = head + block + tail
    else:
        text = text.rstrip("\n") + "\n\n" + block
    path.write_text(text)
    print(f"bump_sources: wrote {path}")


if __name__ == "__main__":
    main()
