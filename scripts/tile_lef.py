#!/usr/bin/env python3
"""Tile LEF with obstructions over the L alone, from the layout's abstract."""

import argparse
import re
import sys
from pathlib import Path

import klayout.db as db

CHECK = "tile_lef"
# Room left open around each pin, in nm. The router takes an obstruction for wide metal, which
# wants 72 nm to a minimum wire on M4 and M5.
PIN_CLEARANCE = 80


def fail(message):
    print(f"{CHECK}: FAIL: {message}")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("abstract", help="abstract LEF that blocks each used layer over the whole box")
    parser.add_argument("out", help="LEF to write")
    args = parser.parse_args()

    text = Path(args.abstract).read_text()
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", text, re.M)
    if not size:
        fail(f"{args.abstract} has no SIZE")
    width, height = float(size.group(1)), float(size.group(2))
    half_x, half_y = width / 2, height / 2
    print(f"{CHECK}: box {width:.3f} x {height:.3f} um, notch {half_x:.3f} x {half_y:.3f} um")

    # Collect the signal pins' shapes by layer, in nanometres
    pin_shapes = {}
    for name, pin in re.findall(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", text, re.S | re.M):
        if name in ("VDD", "VSS"):
            continue
        layer = None
        for line in pin.splitlines():
            found = re.match(r"^\s*LAYER\s+(\S+)", line)
            if found:
                layer = found.group(1)
            rect = re.match(r"^\s*RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)", line)
            if rect and layer:
                box = db.Box(*(round(float(value) * 1000) for value in rect.groups()))
                pin_shapes.setdefault(layer, db.Region()).insert(box)

    # Cut the south-west quarter out of every obstruction
    obstruction = re.search(r"^(\s*OBS\s*\n)(.*?)(^\s*END\s*\n)", text, re.S | re.M)
    if not obstruction:
        fail(f"{args.abstract} has no OBS section")
    lines = []
    layers = 0
    layer_name = None
    for line in obstruction.group(2).splitlines():
        rect = re.match(r"^(\s*)RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s*;", line)
        if not rect:
            found = re.match(r"^\s*LAYER\s+(\S+)", line)
            if found:
                layers += 1
                layer_name = found.group(1)
            lines.append(line)
            continue
        indent = rect.group(1)
        x0, y0, x1, y1 = (float(rect.group(i)) for i in range(2, 6))
        pieces = [(x0, max(y0, half_y), x1, y1), (max(x0, half_x), y0, x1, min(y1, half_y))]
        layer = layer_name
        if layer not in pin_shapes:
            for px0, py0, px1, py1 in pieces:
                if px1 > px0 and py1 > py0:
                    lines.append(f"{indent}RECT {px0:.3f} {py0:.3f} {px1:.3f} {py1:.3f} ;")
            continue
        # Leave each pin of this layer open, with room for a wire beside it, so that the top
        # reaches it from outside the L
        blocked = db.Region()
        for px0, py0, px1, py1 in pieces:
            if px1 > px0 and py1 > py0:
                blocked.insert(db.Box(*(round(value * 1000) for value in (px0, py0, px1, py1))))
        blocked = (blocked - pin_shapes[layer].sized(PIN_CLEARANCE)).merged()
        for polygon in blocked.each():
            points = " ".join(f"{point.x / 1000:.3f} {point.y / 1000:.3f}" for point in polygon.each_point_hull())
            lines.append(f"{indent}POLYGON {points} ;")
    body = obstruction.group(1) + "\n".join(lines) + "\n" + obstruction.group(3)
    text = text[:obstruction.start()] + body + text[obstruction.end():]

    # Check that no pin shape enters the notch
    pins = 0
    for name, pin in re.findall(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", text, re.S | re.M):
        pins += 1
        for x0, y0, x1, y1 in re.findall(r"RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)", pin):
            if float(x0) < half_x - 1e-3 and float(y0) < half_y - 1e-3 and float(x1) > 0 and float(y1) > 0:
                fail(f"pin {name} has a shape in the notch")
    Path(args.out).write_text(text)
    print(f"{CHECK}: {layers} obstructed layers cut to the L, {pins} pins, wrote {args.out}")


if __name__ == "__main__":
    main()
