#!/usr/bin/env python3
"""Mask comparison of two layouts."""

import argparse
import collections
import hashlib
import os
import re
import sys
import time
import xml.etree.ElementTree as ElementTree

import klayout.db as db

METAL = re.compile(r"^M[1-9]$")
VIA = re.compile(r"^V[0-9]$")
MASK_PURPOSES = ("drawing", "pin", "label")
LISTED_FAILURES = 200
START = time.time()


class CompareError(Exception):
    pass


def progress(message):
    print(f"compare_masks: {time.time() - START:6.1f} s  {message}", flush=True)


def read_kit_layers(technology_file):
    """Layer names by (layer, datatype) from the kit's layer properties and layer map."""
    if not os.path.isfile(technology_file):
        raise CompareError(f"no technology file {technology_file}")
    technology = ElementTree.parse(technology_file).getroot()
    names = {}

    # Take the display names first
    properties_name = technology.findtext("layer-properties_file") or ""
    properties_file = os.path.join(os.path.dirname(technology_file), os.path.basename(properties_name))
    if not os.path.isfile(properties_file):
        raise CompareError(f"no layer properties file {properties_file}")
    for entry in ElementTree.parse(properties_file).getroot().iter("properties"):
        source = re.match(r"^(\d+)/(\d+)", entry.findtext("source") or "")
        label = re.sub(r"^\s*\d+\s*/\s*\d+\s*", "", entry.findtext("name") or "").strip()
        if source and label:
            names.setdefault((int(source.group(1)), int(source.group(2))), label)

    # Fill in from the LEF/DEF layer map and the connectivity symbols
    declared = set()
    for layer_map in technology.iter("layer-map"):
        for name, layer, datatype in re.findall(r"'\s*([\w.]+)\s*:\s*(\d+)/(\d+)\s*'", layer_map.text or ""):
            declared.add(name)
            names.setdefault((int(layer), int(datatype)), name)
    for symbol in technology.iter("symbols"):
        found = re.match(r"^\s*(\w+)\s*=\s*'(\d+)/(\d+)'\s*$", symbol.text or "")
        if found:
            declared.add(found.group(1))
            names.setdefault((int(found.group(2)), int(found.group(3))), found.group(1))

    # Keep the names that the DEF reader gives its own layers
    for tag in ("cell-outline-layer", "placement-blockage-layer", "region-layer"):
        for element in technology.iter(tag):
            if element.text:
                declared.add(element.text.strip())
    return names, declared


def layer_class(name):
    """metal, via or base, from the kit's name of the layer."""
    words = name.replace(".", " ").split()
    base = words[0]
    purpose = words[1].lower() if len(words) > 1 else "drawing"
    if purpose not in MASK_PURPOSES:
        return "base"
    if METAL.match(base):
        return "metal"
    if VIA.match(base):
        return "via"
    return "base"


def read_layout(path):
    if not os.path.isfile(path):
        raise CompareError(f"no such file {path}")
    layout = db.Layout()
    try:
        layout.read(path)
    except Exception as error:
        raise CompareError(f"cannot read {path}: {error}")
    if layout.cells() == 0:
        raise CompareError(f"{path} holds no cell")
    return layout


def shape_key(shape, cell_name, layer):
    if shape.is_text():
        return ("text", shape.text)
    if shape.is_box() or shape.is_polygon() or shape.is_simple_polygon() or shape.is_path():
        return ("polygon", shape.polygon)
    if shape.is_edge():
        return ("edge", shape.edge)
    if shape.is_point():
        return ("point", shape.point)
    raise CompareError(f"cell {cell_name} layer {layer}: shape of unknown kind {shape}")


class Side:
    """One layout, with its layers by number and its metal-only cells."""

    def __init__(self, layout, classes):
        self.layout = layout
        self.layers = {}
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            self.layers[(info.layer, info.datatype)] = index
        self.metal_only = {}
        self.signatures = {}
        self.flat_counts = {}
        self.find_metal_only(classes)

    def find_metal_only(self, classes):
        """Cells whose every shape, down the hierarchy, is on a metal or via layer.

        Via cells are of this kind. Their instances are compared by content and not by name,
        because the GDS merge renames clashing via cells and the suffixes can shift between
        two builds."""
        layout = self.layout
        for cell_index in layout.each_cell_bottom_up():
            cell = layout.cell(cell_index)
            own = {number: cell.shapes(index).size() for number, index in self.layers.items()}
            shaped = any(own.values())
            metal = all(count == 0 or classes[number] != "base" for number, count in own.items())
            children = list(cell.each_child_cell())
            if metal:
                metal = all(self.metal_only[child] for child in children)
            if metal and not shaped and not children:
                metal = False
            self.metal_only[cell_index] = metal

            # Count its shapes flat, per layer
            counts = collections.Counter({number: count for number, count in own.items() if count})
            for instance in cell.each_inst():
                size = instance.size()
                for number, count in self.flat_counts[instance.cell_index].items():
                    counts[number] += count * size
            self.flat_counts[cell_index] = counts
            if not metal:
                continue

            # Hash its content, children by their own hash
            lines = []
            for number, index in sorted(self.layers.items()):
                for shape in cell.shapes(index).each():
                    lines.append(f"{number} {shape_key(shape, cell.name, number)}")
            for instance in cell.each_inst():
                lines.append(f"inst {self.signatures[instance.cell_index]} {instance_place(instance)}")
            lines.sort()
            self.signatures[cell_index] = hashlib.sha1("\n".join(lines).encode()).hexdigest()

    def child_key(self, instance):
        if self.metal_only[instance.cell_index]:
            return ("metal-only", self.signatures[instance.cell_index])
        return ("cell", instance.cell.name)


def instance_place(instance):
    """Transformation and array of an instance as plain numbers."""
    trans = instance.cplx_trans
    displacement = trans.disp
    place = (trans.angle, trans.is_mirror(), trans.mag, displacement.x, displacement.y)
    if instance.is_regular_array():
        place += (instance.a.x, instance.a.y, instance.b.x, instance.b.y, instance.na, instance.nb)
    return place


def describe_place(place):
    angle, mirror, magnification, x, y = place[:5]
    text = f"r{angle:g}{' mirror' if mirror else ''} at ({x}, {y})"
    if magnification != 1:
        text += f" mag {magnification:g}"
    if len(place) > 5:
        text += f" array {place[9]}x{place[10]}"
    return text


def instance_name(instance):
    if instance.has_prop_id():
        for value in dict(instance.properties()).values():
            return str(value)
    return None


class Comparison:
    def __init__(self, base, eco, names, classes, allow_metal):
        self.base = base
        self.eco = eco
        self.names = names
        self.classes = classes
        self.allow_metal = allow_metal
        self.only_base = collections.Counter()
        self.only_eco = collections.Counter()
        self.cell_changes = {}
        self.failures = []
        self.notes = []

    def run(self):
        base_cells = {cell.name: cell for cell in self.base.layout.each_cell()}
        eco_cells = {cell.name: cell for cell in self.eco.layout.each_cell()}
        compared = 0
        for name in sorted(set(base_cells) | set(eco_cells)):
            base_cell = base_cells.get(name)
            eco_cell = eco_cells.get(name)
            base_metal = base_cell is not None and self.base.metal_only[base_cell.cell_index()] \
                and not base_cell.is_top()
            eco_metal = eco_cell is not None and self.eco.metal_only[eco_cell.cell_index()] \
                and not eco_cell.is_top()

            # Leave placed metal-only cells to the comparison of their instances
            if (base_cell is None or base_metal) and (eco_cell is None or eco_metal):
                if base_cell is None or eco_cell is None:
                    side = "base" if eco_cell is None else "ECO"
                    self.notes.append(f"metal-only cell {name} is only in the {side}")
                continue
            if base_cell is None:
                self.failures.append(f"cell {name} is added in the ECO")
                continue
            if eco_cell is None:
                self.failures.append(f"cell {name} is removed in the ECO")
                continue

            self.compare_shapes(name, base_cell, eco_cell)
            self.compare_instances(name, base_cell, eco_cell)
            compared += 1
            if base_cell.child_instances() > 1000:
                progress(f"compared cell {name}, {base_cell.child_instances()} instances")
        progress(f"compared {compared} cells by name")

    def compare_shapes(self, name, base_cell, eco_cell):
        for number in sorted(set(self.base.layers) | set(self.eco.layers)):
            base_keys = self.cell_shapes(self.base, base_cell, number)
            eco_keys = self.cell_shapes(self.eco, eco_cell, number)
            if base_keys == eco_keys:
                continue
            removed = sum((base_keys - eco_keys).values())
            added = sum((eco_keys - base_keys).values())
            self.record(name, number, removed, added, "own shapes")

    def cell_shapes(self, side, cell, number):
        index = side.layers.get(number)
        if index is None:
            return collections.Counter()
        shapes = cell.shapes(index)
        if shapes.is_empty():
            return collections.Counter()
        return collections.Counter(shape_key(shape, cell.name, number) for shape in shapes.each())

    def compare_instances(self, name, base_cell, eco_cell):
        base_instances = self.cell_instances(self.base, base_cell)
        eco_instances = self.cell_instances(self.eco, eco_cell)
        if base_instances.keys() == eco_instances.keys() and all(
                len(base_instances[key]) == len(eco_instances[key]) for key in base_instances):
            return
        removed = []
        added = []
        for key in set(base_instances) | set(eco_instances):
            surplus = len(base_instances.get(key, [])) - len(eco_instances.get(key, []))
            if surplus > 0:
                removed += [(key, instance) for instance in base_instances[key][:surplus]]
            elif surplus < 0:
                added += [(key, instance) for instance in eco_instances[key][:-surplus]]

        # Count the instances as shapes on their layers
        # Only metal-only instances are judged by layer. Any other instance that differs fails
        # on its own, and its shapes are counted to show which masks it touches.
        cells_removed = {}
        cells_added = {}
        for entries, side, target, sign in ((removed, self.base, cells_removed, -1),
                                           (added, self.eco, cells_added, 1)):
            metal_counts = collections.Counter()
            cell_counts = collections.Counter()
            for (child, place), instance in entries:
                counts = metal_counts if child[0] == "metal-only" else cell_counts
                for number, count in side.flat_counts[instance.cell_index].items():
                    counts[number] += count * instance.size()
                if child[0] != "metal-only":
                    target.setdefault(instance_name(instance), []).append((child[1], place))
            for counts, what, judge in ((metal_counts, "via and wire instances", True),
                                        (cell_counts, "cell instances", False)):
                for number, count in sorted(counts.items()):
                    self.record(name, number, count if sign < 0 else 0, count if sign > 0 else 0, what, judge)

        # Pair the rest by instance name, so that a move reads as one
        for instance in sorted(set(cells_removed) | set(cells_added), key=lambda name: name or ""):
            before = cells_removed.get(instance, [])
            after = cells_added.get(instance, [])
            if instance is not None and len(before) == 1 and len(after) == 1:
                (old_cell, old_place), (new_cell, new_place) = before[0], after[0]
                if old_cell == new_cell:
                    self.failures.append(f"cell {name}: instance {instance} of {old_cell} is moved from "
                                         f"{describe_place(old_place)} to {describe_place(new_place)}")
                else:
                    self.failures.append(f"cell {name}: instance {instance} is changed from {old_cell} "
                                         f"to {new_cell}")
                continue
            label = f"instance {instance} of" if instance is not None else "an instance of"
            for child_name, place in before:
                self.failures.append(f"cell {name}: {label} {child_name} at {describe_place(place)} is removed")
            for child_name, place in after:
                self.failures.append(f"cell {name}: {label} {child_name} at {describe_place(place)} is added")

    def cell_instances(self, side, cell):
        instances = {}
        for instance in cell.each_inst():
            key = (side.child_key(instance), instance_place(instance))
            instances.setdefault(key, []).append(instance)
        return instances

    def record(self, cell_name, number, removed, added, what, judge=True):
        self.only_base[number] += removed
        self.only_eco[number] += added
        counts = self.cell_changes.setdefault((cell_name, number, what), [0, 0])
        counts[0] += removed
        counts[1] += added
        if judge and (self.classes[number] == "base" or not self.allow_metal):
            self.failures.append(f"cell {cell_name}: {self.layer_label(number)} differs "
                                 f"({removed} shapes only in base, {added} only in ECO)")

    def layer_label(self, number):
        return f"{self.names[number]} {number[0]}/{number[1]}"


def write_report(path, lines):
    if not path:
        return
    directory = os.path.dirname(path)
    if directory:
        os.makedirs(directory, exist_ok=True)
    with open(path, "w") as report:
        report.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("base", help="GDS of the base layout")
    parser.add_argument("eco", help="GDS of the ECO layout")
    parser.add_argument("--top", required=True, help="top cell")
    parser.add_argument("--report", required=True, help="report to write")
    parser.add_argument("--allow", choices=("none", "metal-and-via"), default="none",
                        help="changes that pass (default none)")
    parser.add_argument("--layer-name", action="append", default=[], metavar="LAYER/DATATYPE=NAME",
                        help="number of a layer that the kit names without one")
    args = parser.parse_args()

    header = [f"Mask comparison of {args.top}", "",
              f"Base     {args.base}", f"ECO      {args.eco}", f"Allowed  {args.allow}", ""]
    try:
        lines, passed = compare(args)
    except CompareError as error:
        lines, passed = [f"MASKS FAIL: {error}"], False
        progress(f"FAIL: {error}")
    write_report(args.report, header + lines)
    progress(f"{lines[-1]}")
    progress(f"report in {args.report}")
    sys.exit(0 if passed else 1)


def compare(args):
    # Name every layer from the kit
    flow_home = os.environ.get("FLOW_HOME")
    if not flow_home:
        raise CompareError("FLOW_HOME is not set, so the kit's layer names can't be read")
    technology_file = os.path.join(flow_home, "platforms", "asap7", "KLayout", "asap7.lyt")
    names, declared = read_kit_layers(technology_file)
    progress(f"read {len(names)} layer names from {technology_file}")
    for entry in args.layer_name:
        found = re.match(r"^(\d+)/(\d+)=([\w.]+)$", entry)
        if not found:
            raise CompareError(f"--layer-name {entry} is not LAYER/DATATYPE=NAME")
        if found.group(3) not in declared:
            raise CompareError(f"--layer-name {entry}: the kit declares no layer {found.group(3)}")
        names[(int(found.group(1)), int(found.group(2)))] = found.group(3)

    # Read both layouts
    layouts = []
    for label, path in (("base", args.base), ("ECO", args.eco)):
        progress(f"reading {label} {path}")
        layouts.append(read_layout(path))
    if layouts[0].dbu != layouts[1].dbu:
        raise CompareError(f"database units differ ({layouts[0].dbu} and {layouts[1].dbu} um)")
    for label, layout in zip(("base", "ECO"), layouts):
        if not layout.has_cell(args.top):
            raise CompareError(f"the {label} has no cell {args.top}")

    # Refuse a layer that the kit doesn't name
    numbers = set()
    for layout in layouts:
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            numbers.add((info.layer, info.datatype))
    unnamed = sorted(number for number in numbers if number not in names)
    if unnamed:
        raise CompareError("the kit names no layer " + ", ".join(f"{layer}/{datatype}" for layer, datatype in unnamed))
    classes = {number: layer_class(names[number]) for number in numbers}

    # Find the metal-only cells of each side
    sides = []
    for label, layout in zip(("base", "ECO"), layouts):
        side = Side(layout, classes)
        metal_cells = sum(side.metal_only.values())
        progress(f"{label}: {layout.cells()} cells, {metal_cells} of them metal-only, {len(side.layers)} layers")
        sides.append(side)

    comparison = Comparison(sides[0], sides[1], names, classes, args.allow == "metal-and-via")
    comparison.run()

    # Layer table
    lines = ["Shapes are counted once in the cell that holds them, not once per placement of that",
             "cell. An instance that differs is counted with every shape below it.", ""]
    lines += [f"{'Layer':<20} {'Number':>8}  {'Class':<6} {'Only base':>10} {'Only ECO':>10}"]
    for number in sorted(numbers):
        lines.append(f"{names[number]:<20} {number[0]:>4}/{number[1]:<3}  {classes[number]:<6} "
                     f"{comparison.only_base[number]:>10} {comparison.only_eco[number]:>10}")
    lines.append("")

    # Differences by cell
    if comparison.cell_changes:
        lines.append("Changed shapes by cell")
        for (cell_name, number, what), (removed, added) in comparison.cell_changes.items():
            lines.append(f"  {cell_name:<24} {comparison.layer_label(number):<24} {what:<24} "
                         f"only base {removed}, only ECO {added}")
        lines.append("")
    if comparison.notes:
        lines.append("Notes")
        lines += [f"  {note}" for note in comparison.notes]
        lines.append("")
    if comparison.failures:
        lines.append("Base-layer changes" if comparison.allow_metal else "Changes")
        lines += [f"  {failure}" for failure in comparison.failures[:LISTED_FAILURES]]
        if len(comparison.failures) > LISTED_FAILURES:
            lines.append(f"  and {len(comparison.failures) - LISTED_FAILURES} more")
        lines.append("")

    changed = [number for number in sorted(numbers) if comparison.only_base[number] or comparison.only_eco[number]]
    lines.append("Changed mask layers: " + (", ".join(comparison.layer_label(number) for number in changed) or "none"))
    if comparison.failures:
        reason = comparison.failures[0]
        if len(comparison.failures) > 1:
            reason += f", and {len(comparison.failures) - 1} more changes"
        lines.append(f"MASKS FAIL: {reason}")
        return lines, False
    if changed:
        lines.append("MASKS PASS: only metal and via layers differ")
    else:
        lines.append("MASKS PASS: the layouts are the same on every layer")
    return lines, True


if __name__ == "__main__":
    main()
