#!/usr/bin/env python3
"""Floorplan and scan targets of a placed or routed layout."""

import argparse
import re
import sys
from pathlib import Path

import klayout.db as db

from layout_files import ReadError, read_def, read_lef
from check_scan_chains import ChainError, check_chains

CHECK = "floorplan"
LEFT_OUT = ("CORE WELLTAP", "CORE SPACER")
LAYER_ORDER = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]
EDGE_TOLERANCE = 0.002


def layer_index(name):
    return LAYER_ORDER.index(name) if name in LAYER_ORDER else -1


def read_pins(text, scale):
    """Pins as {name: [(layer, x1, y1, x2, y2), ..]} in um, for pins placed in the N orientation."""
    section = re.search(r"^PINS\s+\d+\s*;(.*?)^END PINS", text, re.S | re.M)
    if not section:
        raise ReadError("the DEF has no PINS section")
    pins = {}
    for entry in section.group(1).split(";"):
        head = re.match(r"\s*-\s+(\S+)(.*)", entry, re.S)
        if not head:
            continue
        name = head.group(1).replace("\\", "")
        body = head.group(2)
        for port in re.split(r"\+\s+PORT\b", body):
            layers = re.findall(r"\+\s+LAYER\s+(\S+)(?:\s+MASK\s+\d+)?\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", port)
            place = re.search(r"\+\s+(?:FIXED|PLACED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", port)
            if not layers:
                continue
            if not place:
                raise ReadError(f"pin {name} is not placed")
            x, y, orient = int(place.group(1)), int(place.group(2)), place.group(3)
            if orient != "N":
                raise ReadError(f"pin {name} has orientation {orient}; only N is read")
            for layer, x1, y1, x2, y2 in layers:
                pins.setdefault(name, []).append(
                    (layer, (x + int(x1)) / scale, (y + int(y1)) / scale, (x + int(x2)) / scale, (y + int(y2)) / scale))
    return pins


def read_wires(text, scale, section_name):
    """Wire rectangles and via points of a NETS or SPECIALNETS section, in um, with their layers."""
    section = re.search(rf"^{section_name}\s+\d+\s*;(.*?)^END {section_name}", text, re.S | re.M)
    if not section:
        return []
    shapes = []
    token = re.compile(r"(\(\s*(?:-?\d+|\*)\s+(?:-?\d+|\*)(?:\s+-?\d+)?\s*\))|(\+\s*ROUTED|\+\s*FIXED|\+\s*COVER|\+\s*SHIELD\s+\S+|NEW)\s+(\S+)(?:\s+(\d+))?|\+\s*RECT\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)")
    for entry in section.group(1).split(";"):
        layer = None
        width = 0
        last = None
        for match in token.finditer(entry):
            if match.group(2):
                layer = match.group(3)
                width = int(match.group(4) or 0) if section_name == "SPECIALNETS" else 0
                last = None
            elif match.group(5):
                x1, y1, x2, y2 = (int(match.group(i)) for i in range(6, 10))
                shapes.append((match.group(5), min(x1, x2) / scale, min(y1, y2) / scale,
                               max(x1, x2) / scale, max(y1, y2) / scale))
            elif match.group(1) and layer:
                values = match.group(1).strip("() ").split()
                x = last[0] if values[0] == "*" else int(values[0])
                y = last[1] if values[1] == "*" else int(values[1])
                half = width / 2
                if last is None:
                    shapes.append((layer, (x - half) / scale, (y - half) / scale, (x + half) / scale, (y + half) / scale))
                else:
                    shapes.append((layer, (min(x, last[0]) - half) / scale, (min(y, last[1]) - half) / scale,
                                   (max(x, last[0]) + half) / scale, (max(y, last[1]) + half) / scale))
                last = (x, y)
    return shapes


def inside_notch(shape, half, x0, y0):
    _, x1, y1, x2, y2 = shape
    return x1 < x0 + half - EDGE_TOLERANCE and y1 < y0 + half - EDGE_TOLERANCE and x2 > x0 and y2 > y0


def read_def_layout(path, lefs):
    """Every shape of a DEF as KLayout builds it from the LEFs, cells included, on layers named as in the LEF."""
    options = db.LoadLayoutOptions()
    config = options.lefdef_config
    config.lef_files = lefs
    config.read_lef_with_def = False
    # Draw each cell from its LEF macro, not as an empty stand-in for the cell's own layout
    config.macro_resolution_mode = 1
    outline_layer = config.cell_outline_layer
    options.lefdef_config = config
    layout = db.Layout()
    layout.read(path, options)
    return layout, outline_layer


def read_gds_layout(path, technology_file):
    """A GDS with its layers named by the technology's layer map."""
    technology = db.Technology()
    technology.load(technology_file)
    names = {}
    options = technology.load_layout_options
    config = options.lefdef_config
    for line in config.layer_map.to_string().splitlines():
        name, _, target = line.partition(":")
        layer, _, datatype = target.strip().partition("/")
        if layer.isdigit() and datatype.isdigit():
            names[(int(layer), int(datatype))] = name.strip()
    if "DIEAREA" not in names.values():
        raise ReadError(f"{technology_file} maps no DIEAREA layer")
    layout = db.Layout()
    layout.read(path)
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        name = names.get((info.layer, info.datatype), f"{info.layer}/{info.datatype}")
        layout.set_info(index, db.LayerInfo(info.layer, info.datatype, name))
    return layout, "DIEAREA"


def notch_shapes(layout, outline_layer, notch):
    """Shapes of any layer and any cell that enter the notch, as (layer, box in um).

    The only shape that may cover the notch is the layout's own outline. A shape that touches
    the notch's edges from outside does not enter it."""
    top = layout.top_cell()
    notch_box = db.DBox(*notch).to_itype(layout.dbu)
    notch_region = db.Region(notch_box)
    found = []
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        name = info.name or f"{info.layer}/{info.datatype}"
        shapes = top.begin_shapes_rec_overlapping(index, notch_box)
        while not shapes.at_end():
            shape = shapes.shape()
            own_outline = name == outline_layer and shapes.cell_index() == top.cell_index()
            if not shape.is_text() and not own_outline:
                polygon = shape.polygon.transformed(shapes.trans())
                if not (db.Region(polygon) & notch_region).is_empty():
                    found.append((name, polygon.bbox().to_dtype(layout.dbu)))
            shapes.next()
    return found


def check_notch(label, layout, outline_layer, notch, faults):
    """Nothing of the tile in the notch, where the top places the PHY and routes to it."""
    found = notch_shapes(layout, outline_layer, notch)
    layers = sorted({name for name, _ in found})
    print(f"{CHECK}: {label}: {len(found)} shapes in the notch" + (f" on {', '.join(layers)}" if layers else ""))
    for name, box in found[:10]:
        depth = min(notch[2] - box.left, notch[3] - box.bottom) * 1000
        faults.append(f"{label}: {name} shape {box.left:.3f} {box.bottom:.3f} {box.right:.3f} {box.top:.3f} "
                      f"enters the notch by {depth:.0f} nm")
    if len(found) > 10:
        faults.append(f"{label}: {len(found) - 10} more shapes in the notch")


def check_pin_sides(pins, box, faults):
    """Each port on the edge that the plan gives it, mesh pairs face to face."""
    x0, y0, x1, y1 = box
    half_x = (x0 + x1) / 2
    half_y = (y0 + y1) / 2
    rules = [
        (r"mesh_n_", "north", lambda r: abs(r[4] - y1) < EDGE_TOLERANCE and r[1] >= half_x),
        (r"mesh_s_", "south", lambda r: abs(r[2] - y0) < EDGE_TOLERANCE and r[1] >= half_x),
        (r"mesh_e_", "east", lambda r: abs(r[3] - x1) < EDGE_TOLERANCE and r[2] >= half_y),
        (r"mesh_w_", "west", lambda r: abs(r[1] - x0) < EDGE_TOLERANCE and r[2] >= half_y),
        (r"(cfg_|scan_|test_mode$|fab_rst_n$|shift_clk)", "north, west half",
         lambda r: abs(r[4] - y1) < EDGE_TOLERANCE and r[3] <= half_x),
        (r"fab_clk$", "north, middle",
         lambda r: abs(r[4] - y1) < EDGE_TOLERANCE and abs((r[1] + r[3]) / 2 - half_x) < 0.5),
        (r"(lcl_rx_|cpl_rst_n$)", "notch, inner north edge",
         lambda r: abs(r[2] - half_y) < EDGE_TOLERANCE and r[3] <= half_x),
        (r"(lcl_tx_|lcl_link_up$|cpl_clk$)", "notch, inner east edge",
         lambda r: abs(r[1] - half_x) < EDGE_TOLERANCE and r[4] <= half_y),
    ]
    placed = 0
    for name, shapes in sorted(pins.items()):
        if name in ("VDD", "VSS"):
            continue
        for pattern, edge, rule in rules:
            if re.match(pattern, name):
                if not all(rule(shape) for shape in shapes):
                    faults.append(f"pin {name} is not on the {edge} edge")
                placed += 1
                break
        else:
            faults.append(f"pin {name} has no edge in the plan")
    print(f"{CHECK}: {placed} signal pins on their edges")

    # Partners across a channel share a track
    pairs = 0
    for name, shapes in pins.items():
        match = re.match(r"mesh_([ne])_(rx|tx)_(.*)$", name)
        if not match:
            continue
        side, way, field = match.groups()
        partner = f"mesh_{'s' if side == 'n' else 'w'}_{'tx' if way == 'rx' else 'rx'}_{field}"
        if partner not in pins:
            faults.append(f"pin {name} has no partner {partner}")
            continue
        axis = (1, 3) if side == "n" else (2, 4)
        mine = sum(shapes[0][i] for i in axis) / 2
        theirs = sum(pins[partner][0][i] for i in axis) / 2
        if abs(mine - theirs) > EDGE_TOLERANCE:
            faults.append(f"pin {name} is {mine - theirs:+.3f} um off its partner {partner}")
        pairs += 1
    print(f"{CHECK}: {pairs} mesh pin pairs face each other")


def check_tile(args, text, layout, macros, faults):
    x0, y0, x1, y1 = layout["box"]
    width = x1 - x0
    height = y1 - y0
    half = width / 2
    print(f"{CHECK}: box {width:.2f} x {height:.2f} um")
    if abs(width - height) > EDGE_TOLERANCE:
        faults.append(f"the box is not square ({width:.3f} x {height:.3f} um)")

    # Rows only over the L
    row_area = 0.0
    for row in layout["rows"]:
        site_width, site_height = args.sites[row["site"]]
        row_width = site_width * row["count_x"]
        row_height = site_height * row["count_y"]
        shape = ("row", row["x"], row["y"], row["x"] + row_width, row["y"] + row_height)
        if inside_notch(shape, half, x0, y0):
            faults.append(f"row {row['name']} enters the notch")
        row_area += row_width * row_height
    print(f"{CHECK}: {len(layout['rows'])} rows, {row_area:.1f} um2")

    # Cells placed over the L, and their utilization
    cell_area = 0.0
    cells = 0
    for component in layout["components"]:
        if component["master"] not in macros:
            faults.append(f"no LEF for {component['master']}")
            continue
        cell_width, cell_height, kind = macros[component["master"]]
        if component["status"] not in ("PLACED", "FIXED"):
            faults.append(f"{component['name']} is not placed")
        if kind not in LEFT_OUT:
            cell_area += cell_width * cell_height
            cells += 1
    for name, x, y in re.findall(r"^\s*-\s+(\S+)\s+\S+.*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)",
                                 text.split("END COMPONENTS")[0], re.M):
        if int(x) / layout["scale"] < x0 + half and int(y) / layout["scale"] < y0 + half:
            faults.append(f"cell {name} stands in the notch")
    # The specification sets the finished layout's cells, so a finished DEF may give them
    if args.finished_def:
        cell_area = 0.0
        cells = 0
        for component in read_def(args.finished_def)["components"]:
            if component["master"] not in macros:
                faults.append(f"no LEF for {component['master']} in {args.finished_def}")
                continue
            cell_width, cell_height, kind = macros[component["master"]]
            if kind not in LEFT_OUT:
                cell_area += cell_width * cell_height
                cells += 1
        print(f"{CHECK}: cells counted in {args.finished_def}")
    utilization = 100.0 * cell_area / row_area if row_area else 0.0
    print(f"{CHECK}: {cells} cells, {cell_area:.1f} um2, {utilization:.1f}% of the L")
    if abs(utilization - args.utilization) > args.tolerance:
        faults.append(f"utilization of the L is {utilization:.1f}%, not {args.utilization:g}% "
                      f"within {args.tolerance:g} points")

    # Nothing of the tile in the notch, in every layout given
    notch = (x0, y0, x0 + half, y0 + half)
    for path in [args.def_file] + ([args.finished_def] if args.finished_def else []):
        check_notch(path, *read_def_layout(path, args.lef), notch, faults)
    if args.gds:
        check_notch(args.gds, *read_gds_layout(args.gds, args.tech), notch, faults)

    # Layers of wires and pins
    pins = read_pins(text, layout["scale"])
    shapes = read_wires(text, layout["scale"], "SPECIALNETS") + read_wires(text, layout["scale"], "NETS")
    for name, pin_shapes in pins.items():
        shapes += pin_shapes
    for shape in shapes:
        if layer_index(shape[0]) > layer_index(args.top_layer):
            faults.append(f"{shape[0]} shape above {args.top_layer} at ({shape[1]:.3f}, {shape[2]:.3f})")
            break
    for supply in ("VDD", "VSS"):
        layers = {shape[0] for shape in pins.get(supply, [])}
        if layers != {args.supply_layer}:
            faults.append(f"{supply} pins on {sorted(layers) or 'no layer'}, not {args.supply_layer}")

    check_pin_sides(pins, layout["box"], faults)


def read_placements(text, scale):
    """Placed components as {name: (master, x, y, orientation)} in um."""
    placements = {}
    for name, master, x, y, orient in re.findall(
            r"^\s*-\s+(\S+)\s+(\S+)\s.*?\+\s+(?:PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)",
            text.split("END COMPONENTS")[0], re.M):
        placements[name.replace("\\", "")] = (master, int(x) / scale, int(y) / scale, orient)
    return placements


def check_top(args, text, layout, macros, faults):
    """Tiles unmirrored in a 4 x 2 array, PHYs in the notches, link registers in the channels."""
    placements = read_placements(text, layout["scale"])
    tile_width, tile_height = macros["noc_tile"][:2]
    phy_width, phy_height = macros["d2d_phy"][:2]
    tiles = {}
    for name, (master, x, y, orient) in placements.items():
        match = re.match(r"u_tile_x(\d)_y(\d)$", name)
        if match:
            tiles[(int(match.group(1)), int(match.group(2)))] = (x, y)
            if orient != "N":
                faults.append(f"{name} is placed {orient}, not unmirrored")
    if sorted(tiles) != [(x, y) for x in range(4) for y in range(2)]:
        faults.append(f"tiles found at {sorted(tiles)}, not a 4 x 2 array")
        return
    for y in range(2):
        for x in range(3):
            gap = tiles[(x + 1, y)][0] - tiles[(x, y)][0] - tile_width
            if not 0 < gap <= args.channel + EDGE_TOLERANCE:
                faults.append(f"channel east of tile ({x}, {y}) is {gap:.3f} um wide")
    for x in range(4):
        gap = tiles[(x, 1)][1] - tiles[(x, 0)][1] - tile_height
        if not 0 < gap <= args.channel + EDGE_TOLERANCE:
            faults.append(f"channel north of tile ({x}, 0) is {gap:.3f} um wide")
        if abs(tiles[(x, 1)][0] - tiles[(x, 0)][0]) > EDGE_TOLERANCE:
            faults.append(f"column {x} is not straight")
    print(f"{CHECK}: 8 tiles in a 4 x 2 array, channels at most {args.channel:g} um")

    # Each PHY inside its tile's notch
    for (x, y), (tile_x, tile_y) in sorted(tiles.items()):
        phy = placements.get(f"u_phy_x{x}_y{y}")
        if phy is None:
            faults.append(f"u_phy_x{x}_y{y} is not placed")
            continue
        _, phy_x, phy_y, _ = phy
        if not (phy_x >= tile_x and phy_y >= tile_y and phy_x + phy_width <= tile_x + tile_width / 2
                and phy_y + phy_height <= tile_y + tile_height / 2):
            faults.append(f"u_phy_x{x}_y{y} is not inside the notch of u_tile_x{x}_y{y}")
    print(f"{CHECK}: PHYs checked against the notches")

    # Link registers in their channels
    counted = 0
    for name, (master, px, py, _) in placements.items():
        horizontal = re.match(r"u_link_h_x(\d)_y(\d)_\w+/", name)
        vertical = re.match(r"u_link_v_x(\d)_\w+/", name)
        if horizontal:
            x, y = int(horizontal.group(1)), int(horizontal.group(2))
            low_x = tiles[(x, y)][0] + tile_width
            high_x = tiles[(x + 1, y)][0]
            inside = low_x <= px <= high_x and tiles[(x, y)][1] <= py <= tiles[(x, y)][1] + tile_height
        elif vertical:
            x = int(vertical.group(1))
            low_y = tiles[(x, 0)][1] + tile_height
            high_y = tiles[(x, 1)][1]
            inside = low_y <= py <= high_y and tiles[(x, 0)][0] <= px <= tiles[(x, 0)][0] + tile_width
        else:
            continue
        counted += 1
        if not inside:
            faults.append(f"link register cell {name} lies outside its channel")
    if not counted:
        faults.append("no link register cell found")
    print(f"{CHECK}: {counted} link register cells checked against their channels")

    # Layers of wires and pins
    pins = read_pins(text, layout["scale"])
    shapes = read_wires(text, layout["scale"], "NETS")
    for name, pin_shapes in pins.items():
        if name not in ("VDD", "VSS"):
            shapes += pin_shapes
    for shape in shapes:
        if layer_index(shape[0]) > layer_index(args.top_layer):
            faults.append(f"{shape[0]} signal shape above {args.top_layer} at ({shape[1]:.3f}, {shape[2]:.3f})")
            break
    print(f"{CHECK}: {len(shapes)} signal shapes within {args.top_layer}")


def check_flow_layers(flow_dir, top_layer, faults):
    """The flow's routing layers stay within the level's top layer."""
    found = 0
    for script in sorted(Path(flow_dir).glob("*.tcl")):
        for low, high in re.findall(r"set_routing_layers\s+-(?:signal|clock)\s+(M\d)-(M\d)", script.read_text()):
            found += 1
            if layer_index(high) > layer_index(top_layer):
                faults.append(f"{script}: routes up to {high}, above {top_layer}")
    if not found:
        faults.append(f"no set_routing_layers in {flow_dir}")
    print(f"{CHECK}: {found} routing layer settings in {flow_dir}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", help="placed or routed DEF")
    parser.add_argument("--lef", action="append", required=True, help="technology and cell LEFs")
    parser.add_argument("--flow", help="the level's folder of flow scripts")
    parser.add_argument("--chains", nargs=2, metavar=("ORDER", "SUMMARY"), help="chain order file and summary")
    parser.add_argument("--utilization", type=float, default=62.0, help="planned utilization of the L in percent")
    parser.add_argument("--finished-def", help="finished DEF whose cells count for the utilization")
    parser.add_argument("--tolerance", type=float, default=2.0, help="allowed distance from it in points")
    parser.add_argument("--gds", help="tile GDS to hold to the notch as well")
    parser.add_argument("--tech", help="KLayout technology file whose layer map names the GDS layers")
    parser.add_argument("--top-layer", default="M6", help="highest signal layer")
    parser.add_argument("--supply-layer", default="M6", help="layer of the supply pins")
    parser.add_argument("--level", choices=("tile", "top"), default="tile", help="level of the layout")
    parser.add_argument("--channel", type=float, default=10.0, help="widest channel between tiles, top only")
    parser.add_argument("--tile-chains-per-group", type=int, default=6, help="scan chains in each group of a tile")
    parser.add_argument("--pending", default="signoff/pending", help="list of known misses")
    args = parser.parse_args()
    if args.gds and not args.tech:
        parser.error("--gds needs --tech")

    faults = []
    try:
        print(f"{CHECK}: reading {args.def_file}")
        macros, args.sites = read_lef(args.lef)
        layout = read_def(args.def_file)
        text = Path(args.def_file).read_text()
        if args.level == "tile":
            check_tile(args, text, layout, macros, faults)
        else:
            check_top(args, text, layout, macros, faults)
        if args.flow:
            check_flow_layers(args.flow, args.top_layer, faults)
        if args.chains and args.level == "tile":
            last = 4 * args.tile_chains_per_group
            faults += check_chains(args.chains[0], args.chains[1], args.def_file,
                                   chains_per_group=args.tile_chains_per_group, chiplet_chains=(last - 2, last - 1))
        elif args.chains:
            faults += check_chains(args.chains[0], args.chains[1], args.def_file, chains_per_group=2,
                                   chiplet_chains=(), first_port=32 * args.tile_chains_per_group)
    except (ReadError, ChainError, KeyError, ValueError, RuntimeError) as error:
        print(f"{CHECK}: FAIL: {error}")
        sys.exit(1)
    # Hold a listed miss to its pending row
    # Only the scan groups' balance can be listed, under floorplan_LEVEL_scan_groups.
    pending = read_pending(args.pending)
    listed = []
    for fault in faults:
        key = f"floorplan_{args.level}_scan_groups"
        if fault.startswith("group sizes") and key in pending:
            print(f"{CHECK}: listed: {key}: {fault} ({pending[key]})")
            listed.append(fault)
    faults = [fault for fault in faults if fault not in listed]
    for fault in faults[:60]:
        print(f"{CHECK}: {fault}")
    print(f"{CHECK}: {'FAIL' if faults else 'PASS'}: {len(faults)} faults, {len(listed)} listed")
    sys.exit(1 if faults else 0)


def read_pending(path):
    """Rows of the pending list by key; none if the file is absent."""
    rows = {}
    if path and Path(path).exists():
        for line in Path(path).read_text().splitlines():
            key, _, reason = line.strip().partition(" ")
            if key and not key.startswith("#"):
                rows[key] = reason.strip()
    return rows


if __name__ == "__main__":
    main()
