"""Tile placement by unit."""

import argparse
import collections
import re
from pathlib import Path

import klayout.db as db
import klayout.lay as lay

from layout_files import ReadError, fail, read_def, read_lef, read_lef_pins, read_netlist_pins

CHECK = "tile_units"
CLOCK_UNIT = "Clock, reset and scan"

# Units by instance name, first match wins
# The router holds no logic of its own, so its loose cells are the crossbar's selection of
# the granted VC, which synthesis moves out across the crossbar's kept border.
UNITS = [
    (CLOCK_UNIT, "#000000",
     r"^(clkbuf_|clock_trunk_|scan_out_stage_)|^(g_group\[\d+\]\.)?u_\w*clock_mux/|^u_\w*reset\w*/|/u_icg$"),
    ("Mesh input ports", "#4e79a7", r"^u_router/u_input_(north|east|south|west)/"),
    ("Router local input and output", "#76b7b2", r"^u_router/u_(input|output)_local/"),
    ("Allocator", "#e15759", r"^u_router/u_allocator/"),
    ("Crossbar", "#f28e2b", r"^u_router/(u_crossbar/|_\d+_$)"),
    ("Mesh output ports", "#edc948", r"^u_router/u_output_(north|east|south|west)/"),
    ("Monitor and range table", "#b07aa1", r"^u_monitor/"),
    ("Local port and FIFOs", "#59a14f", r"^u_local_port/"),
]
SPARES = "Spare cells"
UNKNOWN = "Not attributed"
PHYSICAL = "Fill, decap and taps"
NEUTRAL_COLORS = {SPARES: "#b9b0a8", UNKNOWN: "#7f7f7f", PHYSICAL: "#e6e6e6"}
LEGEND_LINE_PIXELS = 20
LEGEND_PIXELS = 470

# Cells that the layout adds carry the name of the module they were put in, not of the unit
# they serve, and synthesis leaves logic between units loose at the tile level.
ADDED = re.compile(r"(^|/)(rebuffer|hold|input|output|fanout|load_slew|wire|max_length|split|clone)\d+$|^_\d+_$")
SPARE = re.compile(r"^spare_")
SCAN_PINS = ("SE", "SI")

# Synthesis maps no latch, so a latch in the layout is a lock-up latch of the scan chains
LATCH = re.compile(r"^(DHL|DLL)x")


def unit_by_name(name, master):
    if LATCH.match(master):
        return CLOCK_UNIT
    if SPARE.match(name):
        return SPARES
    for unit, _, pattern in UNITS:
        if re.search(pattern, name):
            return unit
    return UNKNOWN


def attribute(instances, pins, named):
    """Units of the added cells, from the loads they reach through other added cells, else the drivers."""
    drivers = {}
    loads = collections.defaultdict(list)
    for name, (master, connections) in instances.items():
        for pin, net in connections.items():
            if not net:
                continue
            if pins[master][pin][0] == "OUTPUT":
                drivers[net] = name
            else:
                loads[net].append((name, pin))

    def outputs(name):
        master, connections = instances[name]
        return [net for pin, net in connections.items() if net and pins[master][pin][0] == "OUTPUT"]

    def inputs(name):
        master, connections = instances[name]
        return [net for pin, net in connections.items()
                if net and pins[master][pin][0] == "INPUT" and pins[master][pin][1] == "SIGNAL"]

    def reach(start, forward):
        found = set()
        seen = {start}
        stack = [start]
        while stack:
            name = stack.pop()
            if forward:
                ends = [(load, pin) for net in outputs(name) for load, pin in loads.get(net, [])]
            else:
                ends = [(drivers[net], None) for net in inputs(name) if net in drivers]
            # Count scan and clock pins for the clock unit, whatever their cell's own unit
            for other, pin in ends:
                master = instances[other][0]
                if pin is not None and (pin in SCAN_PINS or pins[master][pin][1] == "CLOCK"):
                    found.add(CLOCK_UNIT)
                elif other in named:
                    found.add(named[other])
                elif other not in seen:
                    seen.add(other)
                    stack.append(other)
        return found

    units = {}
    for name in instances:
        if name in named:
            continue
        for forward in (True, False):
            found = reach(name, forward)
            if len(found) == 1:
                units[name] = found.pop()
                break
        else:
            units[name] = UNKNOWN
    return units


def draw(layout_data, cells, units_of, colors, table, design, output, height):
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell(design)

    # Add the cells on one layer a unit
    layer_of = {}
    for number, group in enumerate(colors, start=1):
        layer_of[group] = layout.layer(number, 0)
    for cell in cells:
        x, y, cell_width, cell_height = cell["box"]
        top.shapes(layer_of[units_of[cell["name"]]]).insert(db.DBox(x, y, x + cell_width, y + cell_height))

    # Outline the rows, which give the L
    rows = db.Region()
    for row in layout_data["rows"]:
        rows.insert(db.DBox(row["x"], row["y"], row["x"] + row["width"], row["y"] + row["height"]).to_itype(layout.dbu))
    outline_layer = layout.layer(100, 0)
    top.shapes(outline_layer).insert(rows.merged())

    # Size the legend in pixels, since the view draws text at a fixed size
    x_low, y_low, x_high, y_high = layout_data["box"]
    margin = 0.03 * max(x_high - x_low, y_high - y_low)
    um_per_pixel = (y_high - y_low + 2 * margin) / height
    step = LEGEND_LINE_PIXELS * um_per_pixel
    left = x_high + margin * 2

    # Write the legend beside the tile
    text_layer = layout.layer(101, 0)

    def write(line, x, y):
        text = db.DText(line, x, y)
        text.valign = db.VAlign.VAlignCenter
        top.shapes(text_layer).insert(text)

    line_y = y_high - step
    write(f"{design} placement by unit", left, line_y)
    line_y -= step * 1.5
    write(table[0], left + step * 1.5, line_y)
    for line, group in zip(table[1:], colors):
        line_y -= step
        top.shapes(layer_of[group]).insert(db.DBox(left, line_y - step * 0.35, left + step, line_y + step * 0.35))
        write(line, left + step * 1.5, line_y)

    # Draw offscreen
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-color", "#000000")
    view.set_config("text-lazy-rendering", "false")
    index = view.show_layout(layout, False)
    view.max_hier()
    view.clear_layers()
    styles = [(layer_of[group], color, 0, 0) for group, color in colors.items()]
    styles += [(outline_layer, "#202020", 1, 1), (text_layer, "#000000", 1, 0)]
    for layer, color, pattern, frame_width in styles:
        properties = lay.LayerPropertiesNode()
        properties.source_layer_index = layer
        properties.source_cellview = index
        properties.fill_color = int(color[1:], 16)
        properties.frame_color = int(color[1:], 16)
        properties.dither_pattern = pattern
        properties.width = frame_width
        view.insert_layer(view.end_layers(), properties)
    right = left + LEGEND_PIXELS * um_per_pixel
    width = int(round((right - x_low + margin) / um_per_pixel))
    view.zoom_box(db.DBox(x_low - margin, y_low - margin, right, y_high + margin))
    view.save_image(str(output), width, height)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", help="routed tile DEF")
    parser.add_argument("--netlist", required=True, help="the same layout's flat Verilog netlist")
    parser.add_argument("--lef", action="append", required=True, help="technology and cell LEFs")
    parser.add_argument("--output", required=True, help="PNG to write")
    parser.add_argument("--report", help="text file for the table")
    parser.add_argument("--limit", type=float, default=10.0, help="most cell area in percent left without a unit")
    parser.add_argument("--height", type=int, default=560, help="picture height in pixels")
    args = parser.parse_args()
    output = Path(args.output)
    output.unlink(missing_ok=True)

    # Read the layout, its netlist and the cells
    print(f"{CHECK}: reading {args.def_file} and {args.netlist}")
    try:
        macros, sites = read_lef(args.lef)
        pins = read_lef_pins(args.lef)
        layout_data = read_def(args.def_file)
        instances = read_netlist_pins(args.netlist)
    except ReadError as error:
        fail(CHECK, error)
    for row in layout_data["rows"]:
        if row["site"] not in sites:
            fail(CHECK, f"row {row['name']} uses site {row['site']}, which no LEF defines")
        site_width, site_height = sites[row["site"]]
        row["width"] = site_width + (row["count_x"] - 1) * max(row["step_x"], site_width)
        row["height"] = site_height + (row["count_y"] - 1) * max(row["step_y"], site_height)

    # Match the placed cells with the netlist
    cells = []
    logic = set()
    for component in layout_data["components"]:
        name, master = component["name"], component["master"]
        if master not in macros:
            fail(CHECK, f"no LEF for {master} ({name})")
        if "x" not in component:
            fail(CHECK, f"{name} is not placed")
        cell_width, cell_height, kind = macros[master]
        physical = kind in ("CORE WELLTAP", "CORE SPACER")
        if not physical:
            logic.add(name)
            if name not in instances:
                fail(CHECK, f"{name} is placed but not in {args.netlist}")
        cells.append({"name": name, "master": master, "physical": physical,
                      "box": (component["x"], component["y"], cell_width, cell_height)})
    missing = [name for name in instances if name not in logic]
    if missing:
        fail(CHECK, f"{len(missing)} cells of the netlist are not placed, {missing[0]} first")
    for name, (master, connections) in instances.items():
        unknown = [pin for pin in connections if pin not in pins.get(master, {})]
        if unknown:
            fail(CHECK, f"{name} connects pins {', '.join(unknown)} that the LEF of {master} does not have")
    print(f"{CHECK}: {len(logic)} cells, {len(cells) - len(logic)} fill, decap and tap cells")

    # Name the unit of each cell, then follow the nets of the added ones
    named = {}
    for name, (master, _) in instances.items():
        if not ADDED.search(name):
            named[name] = unit_by_name(name, master)
    added = attribute(instances, pins, named)
    print(f"{CHECK}: {len(named)} cells named by unit, {len(added)} added cells followed through their nets")
    units_of = {**named, **added}
    for cell in cells:
        if cell["physical"]:
            units_of[cell["name"]] = PHYSICAL

    # Count cells and area by unit
    count = collections.Counter()
    area = collections.Counter()
    for cell in cells:
        group = units_of[cell["name"]]
        count[group] += 1
        area[group] += cell["box"][2] * cell["box"][3]
    logic_area = sum(value for group, value in area.items() if group != PHYSICAL)
    groups = [unit for unit, _, _ in UNITS] + [SPARES, UNKNOWN, PHYSICAL]
    table = [f"{'unit':<30}{'cells':>7}{'um2':>9}{'share':>8}"]
    for group in groups:
        share = f"{100.0 * area[group] / logic_area:7.1f}%" if group != PHYSICAL else ""
        table.append(f"{group:<30}{count[group]:7d}{area[group]:9.1f}{share}")
    text = f"{layout_data['design']} placement by unit, {args.def_file}\n" + "\n".join(table) + "\n"
    print(text, end="")
    if args.report:
        Path(args.report).write_text(text)

    # Judge the mapping
    empty = [unit for unit, _, _ in UNITS if count[unit] == 0]
    if empty:
        fail(CHECK, f"no cell found for {', '.join(empty)}")
    left_out = 100.0 * (area[UNKNOWN] + area[SPARES]) / logic_area
    if left_out > args.limit:
        scopes = collections.Counter(cell["name"].rpartition("/")[0] or "the tile level" for cell in cells
                                     if units_of[cell["name"]] == UNKNOWN)
        largest = ", ".join(f"{scope} ({number} cells)" for scope, number in scopes.most_common(3))
        fail(CHECK, f"{left_out:.1f}% of cell area has no unit (limit {args.limit:g}%), most of it in {largest}")

    # Draw the placement
    colors = {unit: color for unit, color, _ in UNITS}
    colors.update(NEUTRAL_COLORS)
    draw(layout_data, cells, units_of, colors, table, layout_data["design"], output, args.height)
    print(f"{CHECK}: PASS: {left_out:.1f}% of cell area without a unit (limit {args.limit:g}%), "
          f"every unit placed; wrote {output} ({output.stat().st_size // 1024} kB)")


if __name__ == "__main__":
    main()
