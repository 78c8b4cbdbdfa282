#!/usr/bin/env python3
"""Macro outlines of the top."""

import argparse
import itertools
import re

from layout_files import ReadError, fail, read_text

CHECK = "macros"
ORIENTS = ("N", "S", "E", "W", "FN", "FS", "FE", "FW")


def read_macro_shapes(paths, names, shaped):
    """Size and outline of each named macro, in um.

    A shaped macro's outline is its OVERLAP rectangles, else its OBS rectangles; any other
    macro's outline is its whole box."""
    shapes = {}
    for path in paths:
        text = read_text(path)
        for name, body in re.findall(r"^\s*MACRO\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", text, re.S | re.M):
            if name not in names:
                continue
            size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", body, re.M)
            if not size:
                raise ReadError(f"{path}: macro {name} has no SIZE")
            origin = re.search(r"^\s*ORIGIN\s+(-?[\d.]+)\s+(-?[\d.]+)\s*;", body, re.M)
            if origin and (float(origin.group(1)) != 0.0 or float(origin.group(2)) != 0.0):
                raise ReadError(f"{path}: macro {name} has ORIGIN {origin.group(1)} {origin.group(2)}; only 0 0 is read")
            obs = re.search(r"^\s*OBS\s*$(.*?)^\s*END\s*$", body, re.S | re.M)
            by_layer = {}
            if obs:
                layer = None
                for line in obs.group(1).splitlines():
                    found = re.match(r"\s*LAYER\s+(\S+)", line)
                    if found:
                        layer = found.group(1)
                        continue
                    rect = re.match(r"\s*RECT\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s*;", line)
                    if rect and layer:
                        x1, y1, x2, y2 = (float(value) for value in rect.groups())
                        by_layer.setdefault(layer, []).append((min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)))
            box = (0.0, 0.0, float(size.group(1)), float(size.group(2)))
            if name not in shaped:
                outline, source = [box], "SIZE"
            elif "OVERLAP" in by_layer:
                outline, source = sorted(set(by_layer["OVERLAP"])), "OVERLAP"
            elif by_layer:
                outline = sorted({rect for rects in by_layer.values() for rect in rects})
                source = "OBS on " + " ".join(sorted(by_layer))
            else:
                raise ReadError(f"{path}: macro {name} has neither OVERLAP nor OBS rectangles, so its outline is unknown")
            shapes[name] = {"size": (float(size.group(1)), float(size.group(2))), "outline": outline, "source": source}
    for name in names:
        if name not in shapes:
            raise ReadError(f"no LEF defines macro {name}")
    return shapes


def read_placed_macros(path, masters):
    """Die box and the placed instances of the given masters, in um."""
    text = read_text(path)
    units = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text)
    if not units:
        raise ReadError(f"{path} has no UNITS DISTANCE MICRONS")
    scale = float(units.group(1))
    die = re.search(r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*;", text)
    if not die:
        raise ReadError(f"{path} has no rectangular DIEAREA")
    box = tuple(int(value) / scale for value in die.groups())
    section = re.search(r"^COMPONENTS\s+(\d+)\s*;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not section:
        raise ReadError(f"{path} has no COMPONENTS section")
    instances = []
    entries = 0
    for entry in section.group(2).split(";"):
        head = re.match(r"\s*-\s+(\S+)\s+(\S+)(.*)$", entry, re.S)
        if not head:
            if entry.strip():
                raise ReadError(f"{path}: unreadable component entry '{entry.strip()[:60]}'")
            continue
        entries += 1
        name, master, rest = head.groups()
        if master not in masters:
            continue
        place = re.search(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", rest)
        if not place:
            instances.append({"name": name, "master": master, "placed": False})
            continue
        instances.append({"name": name, "master": master, "placed": True,
                          "x": int(place.group(2)) / scale, "y": int(place.group(3)) / scale,
                          "orient": place.group(4)})
    if entries != int(section.group(1)):
        raise ReadError(f"{path}: COMPONENTS declares {section.group(1)} entries, {entries} were read")
    return box, instances


def place_rect(rect, size, x, y, orient):
    """A macro rectangle placed at (x, y) in a DEF orientation."""
    width, height = size
    x1, y1, x2, y2 = rect
    transforms = {
        "N": lambda px, py: (px, py),
        "S": lambda px, py: (width - px, height - py),
        "FN": lambda px, py: (width - px, py),
        "FS": lambda px, py: (px, height - py),
        "W": lambda px, py: (height - py, px),
        "E": lambda px, py: (py, width - px),
        "FW": lambda px, py: (py, px),
        "FE": lambda px, py: (height - py, width - px),
    }
    ax, ay = transforms[orient](x1, y1)
    bx, by = transforms[orient](x2, y2)
    return (x + min(ax, bx), y + min(ay, by), x + max(ax, bx), y + max(ay, by))


def overlap_area(a, b):
    width = min(a[2], b[2]) - max(a[0], b[0])
    height = min(a[3], b[3]) - max(a[1], b[1])
    return width * height if width > 1e-6 and height > 1e-6 else 0.0


def gap(a, b):
    dx = max(0.0, max(a[0], b[0]) - min(a[2], b[2]))
    dy = max(0.0, max(a[1], b[1]) - min(a[3], b[3]))
    return (dx * dx + dy * dy) ** 0.5


def inside(inner, outer, tolerance=1e-6):
    return (inner[0] >= outer[0] - tolerance and inner[1] >= outer[1] - tolerance and
            inner[2] <= outer[2] + tolerance and inner[3] <= outer[3] + tolerance)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", help="placed or routed top DEF")
    parser.add_argument("--lef", action="append", required=True, help="LEF of the tile and of the PHY")
    parser.add_argument("--tile", default="noc_tile", help="tile macro")
    parser.add_argument("--phy", default="d2d_phy", help="PHY macro")
    parser.add_argument("--shaped", action="append", help="macro outlined by its OVERLAP or OBS shapes "
                        "(default: the tile)")
    parser.add_argument("--orient", default="N", help="orientation that the floorplan gives every macro")
    parser.add_argument("--count", type=int, default=8, help="instances of each macro")
    args = parser.parse_args()

    # Read the outlines and the placement
    print(f"{CHECK}: reading {args.def_file}")
    try:
        shapes = read_macro_shapes(args.lef, (args.tile, args.phy), args.shaped or [args.tile])
        die, instances = read_placed_macros(args.def_file, shapes)
    except ReadError as error:
        fail(CHECK, error)
    for master, shape in shapes.items():
        count = len(shape["outline"])
        print(f"{CHECK}: {master} {shape['size'][0]:g} x {shape['size'][1]:g} um, outlined by its "
              f"{shape['source']} ({count} {'rectangle' if count == 1 else 'rectangles'})")
    print(f"{CHECK}: die {die[2] - die[0]:g} x {die[3] - die[1]:g} um")

    faults = []

    # Count the instances and their orientations
    for master in (args.tile, args.phy):
        count = sum(1 for instance in instances if instance["master"] == master)
        if count != args.count:
            faults.append(f"{count} instances of {master}, expected {args.count}")
    for instance in instances:
        if not instance["placed"]:
            faults.append(f"{instance['name']} is not placed")
        elif instance["orient"] not in ORIENTS:
            faults.append(f"{instance['name']} has orientation {instance['orient']}, which is not a DEF orientation")
        elif instance["orient"] != args.orient:
            faults.append(f"{instance['name']} is placed {instance['orient']}, the floorplan gives {args.orient}")
    placed = [instance for instance in instances if instance["placed"] and instance["orient"] in ORIENTS]

    # Place every outline
    for instance in placed:
        shape = shapes[instance["master"]]
        size = shape["size"]
        instance["box"] = place_rect((0.0, 0.0, size[0], size[1]), size, instance["x"], instance["y"], instance["orient"])
        instance["outline"] = [place_rect(rect, size, instance["x"], instance["y"], instance["orient"])
                               for rect in shape["outline"]]

    # Keep every macro inside the die
    for instance in placed:
        if not inside(instance["box"], die):
            faults.append(f"{instance['name']} at ({instance['box'][0]:g}, {instance['box'][1]:g}) "
                          f"reaches outside the die")

    # Compare every pair of outlines
    for first, second in itertools.combinations(placed, 2):
        area = sum(overlap_area(a, b) for a in first["outline"] for b in second["outline"])
        if area > 0.0:
            faults.append(f"{first['name']} and {second['name']} overlap by {area:.3f} um2")

    # Put each PHY in the notch of its own tile
    tiles = {instance["name"]: instance for instance in placed if instance["master"] == args.tile}
    for phy in (instance for instance in placed if instance["master"] == args.phy):
        suffix = re.sub(r"^u_phy", "", phy["name"])
        tile = tiles.get("u_tile" + suffix)
        if tile is None:
            faults.append(f"{phy['name']} has no placed tile u_tile{suffix}")
            continue
        on_l = sum(overlap_area(phy["box"], rect) for rect in tile["outline"])
        clearance = min(gap(phy["box"], rect) for rect in tile["outline"])
        if not inside(phy["box"], tile["box"]):
            faults.append(f"{phy['name']} is not inside the box of {tile['name']}")
        elif on_l > 0.0:
            faults.append(f"{phy['name']} lies on the L of {tile['name']}")
        else:
            print(f"{CHECK}: {phy['name']} in the notch of {tile['name']}, {clearance:.3f} um from its L")

    # Judge
    for fault in faults:
        print(f"{CHECK}: {fault}")
    if faults:
        print(f"{CHECK}: FAIL: {len(faults)} faults in {len(placed)} placed macros")
        raise SystemExit(1)
    print(f"{CHECK}: PASS: {len(placed)} macros inside the die, none overlapping, every PHY in its tile's notch")


if __name__ == "__main__":
    main()
