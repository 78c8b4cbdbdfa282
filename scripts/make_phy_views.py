#!/usr/bin/env python3
"""Die-to-die PHY abstract and timing views."""

import argparse
import math
import sys
from pathlib import Path

# ASAP7 placement grid and the router's track grids (offset, pitch), in um
SITE_WIDTH = 0.054
ROW_HEIGHT = 0.270
M4_TRACK = (0.012, 0.048)
M5_TRACK = (0.012, 0.048)
PIN_WIDTH = 0.024
PIN_DEPTH = 0.192
EDGE_MARGIN = 1.0

# Room left open around each pin in the obstructions, in um. The router takes an obstruction
# for wide metal, which wants 72 nm to a minimum wire on M4 and M5.
PIN_CLEARANCE = 0.080

# Supply straps on M6, VDD and VSS alternating
STRAP_WIDTH = 0.288
STRAP_PITCH = 4.32
STRAP_OFFSET = 1.08

# Corners as the kit's Liberty files name them, with their operating points
CORNERS = {
    "ss": {"name": "SS", "process": 1, "temperature": 100, "voltage": 0.63, "scale": 1.42},
    "tt": {"name": "TT", "process": 1, "temperature": 25, "voltage": 0.70, "scale": 1.00},
    "ff": {"name": "FF", "process": 1, "temperature": 0, "voltage": 0.77, "scale": 0.72},
}

# Typical-corner register figures at 20 ps input slew and 2.88 fF load, in ps and fF
CLOCK_TO_OUTPUT = 45.0
SETUP = 15.0
HOLD = 5.0
DELAY_PER_FF = 1.2
SLEW_BASE = 12.0
SLEW_PER_FF = 2.0
INPUT_CAP = 0.6
CLOCK_CAP = 2.0
MAX_CAP = 46.08

SLEW_INDEX = [5, 10, 20, 40, 80, 160, 320]
LOAD_INDEX = [0.72, 1.44, 2.88, 5.76, 11.52, 23.04, 46.08]


def bus(name, width):
    return [f"{name}[{bit}]" for bit in range(width)]


def flit(prefix):
    return [f"{prefix}_valid", f"{prefix}_vc"] + bus(f"{prefix}_type", 2) + bus(f"{prefix}_data", 64)


# Ports: (name, width, direction), in model order
PORTS = [
    ("clk", 1, "input"),
    ("bump_rx_valid", 1, "input"),
    ("bump_rx_vc", 1, "input"),
    ("bump_rx_type", 2, "input"),
    ("bump_rx_data", 64, "input"),
    ("bump_rx_credit", 2, "output"),
    ("bump_tx_valid", 1, "output"),
    ("bump_tx_vc", 1, "output"),
    ("bump_tx_type", 2, "output"),
    ("bump_tx_data", 64, "output"),
    ("bump_tx_credit", 2, "input"),
    ("bump_link_up", 1, "output"),
    ("lcl_rx_valid", 1, "output"),
    ("lcl_rx_vc", 1, "output"),
    ("lcl_rx_type", 2, "output"),
    ("lcl_rx_data", 64, "output"),
    ("lcl_rx_credit", 2, "input"),
    ("lcl_tx_valid", 1, "input"),
    ("lcl_tx_vc", 1, "input"),
    ("lcl_tx_type", 2, "input"),
    ("lcl_tx_data", 64, "input"),
    ("lcl_tx_credit", 2, "output"),
    ("lcl_link_up", 1, "input"),
]

# Pin order along each edge, west to east or south to north
NORTH_PINS = flit("lcl_rx") + bus("lcl_rx_credit", 2)
EAST_PINS = (flit("lcl_tx")[:36] + ["clk"] + flit("lcl_tx")[36:]
             + bus("lcl_tx_credit", 2) + ["lcl_link_up"])
SOUTH_PINS = flit("bump_tx") + bus("bump_tx_credit", 2) + ["bump_link_up"]
WEST_PINS = flit("bump_rx") + bus("bump_rx_credit", 2)


def snap_up(value, step):
    return math.ceil(round(value / step, 6)) * step


def snap_down(value, step):
    return math.floor(round(value / step, 6)) * step


def on_track(value, track):
    offset, pitch = track
    return offset + round((value - offset) / pitch) * pitch


def edge_centres(count, length, track):
    """Spread pins evenly over the middle of an edge, each centred on a track."""
    usable = length - 2 * EDGE_MARGIN
    step = snap_down(usable / count, track[1])
    if step < 2 * track[1]:
        sys.exit(f"make_phy_views: {count} pins do not fit on a {length:.3f} um edge")
    start = (length - (count - 1) * step) / 2
    return [on_track(start + index * step, track) for index in range(count)]


def pin_shapes(width, height):
    """Return {pin: (layer, x0, y0, x1, y1)} for every signal pin."""
    shapes = {}
    for name, x in zip(NORTH_PINS, edge_centres(len(NORTH_PINS), width, M5_TRACK)):
        shapes[name] = ("M5", x - PIN_WIDTH / 2, height - PIN_DEPTH, x + PIN_WIDTH / 2, height)
    for name, x in zip(SOUTH_PINS, edge_centres(len(SOUTH_PINS), width, M5_TRACK)):
        shapes[name] = ("M5", x - PIN_WIDTH / 2, 0.0, x + PIN_WIDTH / 2, PIN_DEPTH)
    for name, y in zip(EAST_PINS, edge_centres(len(EAST_PINS), height, M4_TRACK)):
        shapes[name] = ("M4", width - PIN_DEPTH, y - PIN_WIDTH / 2, width, y + PIN_WIDTH / 2)
    for name, y in zip(WEST_PINS, edge_centres(len(WEST_PINS), height, M4_TRACK)):
        shapes[name] = ("M4", 0.0, y - PIN_WIDTH / 2, PIN_DEPTH, y + PIN_WIDTH / 2)
    return shapes


def strap_shapes(width, height):
    """Return the VDD and VSS straps as lists of (x0, y0, x1, y1)."""
    straps = {"VDD": [], "VSS": []}
    centre = STRAP_OFFSET
    index = 0
    while centre + STRAP_WIDTH / 2 <= height - STRAP_OFFSET + 1e-9:
        net = "VDD" if index % 2 == 0 else "VSS"
        straps[net].append((0.0, centre - STRAP_WIDTH / 2, width, centre + STRAP_WIDTH / 2))
        centre += STRAP_PITCH / 2
        index += 1
    return straps


def obstruction_boxes(layer, shapes, width, height):
    """Cover the box on one layer, leaving each pin of that layer open with room beside it."""
    openings = sorted((x0 - PIN_CLEARANCE, y0 - PIN_CLEARANCE, x1 + PIN_CLEARANCE, y1 + PIN_CLEARANCE)
                      for pin_layer, x0, y0, x1, y1 in shapes.values() if pin_layer == layer)
    if not openings:
        return [(0.0, 0.0, width, height)]
    # Keep a strip along each edge that holds pins, cut into pieces between the openings
    depth = max(max(x1 - x0, y1 - y0) for x0, y0, x1, y1 in openings)
    edges = {
        "south": [o for o in openings if o[1] < 0], "north": [o for o in openings if o[3] > height],
        "west": [o for o in openings if o[0] < 0], "east": [o for o in openings if o[2] > width],
    }
    low_x = depth if edges["west"] else 0.0
    high_x = width - depth if edges["east"] else width
    low_y = depth if edges["south"] else 0.0
    high_y = height - depth if edges["north"] else height
    boxes = [(low_x, low_y, high_x, high_y)]
    for edge, pins in edges.items():
        if not pins:
            continue
        if edge in ("south", "north"):
            y0, y1 = (0.0, low_y) if edge == "south" else (high_y, height)
            cuts = [(o[0], o[2]) for o in sorted(pins)]
            start, end = 0.0, width
        else:
            x0, x1 = (0.0, low_x) if edge == "west" else (high_x, width)
            cuts = [(o[1], o[3]) for o in sorted(pins, key=lambda o: o[1])]
            start, end = 0.0, height
        position = start
        for cut_low, cut_high in cuts + [(end, end)]:
            if cut_low > position + 1e-6:
                if edge in ("south", "north"):
                    boxes.append((position, y0, cut_low, y1))
                else:
                    boxes.append((x0, position, x1, cut_low))
            position = max(position, cut_high)
    return [(max(0.0, x0), max(0.0, y0), min(width, x1), min(height, y1)) for x0, y0, x1, y1 in boxes]


def check_pins():
    names = [name for name, width, _ in PORTS for name in ([name] if width == 1 else bus(name, width))]
    placed = NORTH_PINS + EAST_PINS + SOUTH_PINS + WEST_PINS
    if sorted(names) != sorted(placed) or len(set(placed)) != len(placed):
        sys.exit("make_phy_views: the edge lists do not cover every port exactly once")


def direction_of(pin):
    base = pin.split("[")[0]
    for name, _, direction in PORTS:
        if name == base:
            return direction
    raise KeyError(pin)


def write_lef(path, width, height, command):
    shapes = pin_shapes(width, height)
    straps = strap_shapes(width, height)
    lines = [
        f"# Written by scripts/make_phy_views.py ({command}); do not edit",
        "VERSION 5.8 ;",
        'BUSBITCHARS "[]" ;',
        'DIVIDERCHAR "/" ;',
        "",
        "MACRO d2d_phy",
        "  CLASS BLOCK ;",
        "  FOREIGN d2d_phy 0 0 ;",
        "  ORIGIN 0 0 ;",
        f"  SIZE {width:.3f} BY {height:.3f} ;",
        "  SYMMETRY X Y ;",
    ]
    for pin in NORTH_PINS + EAST_PINS + SOUTH_PINS + WEST_PINS:
        layer, x0, y0, x1, y1 = shapes[pin]
        direction = direction_of(pin).upper()
        use = "CLOCK" if pin == "clk" else "SIGNAL"
        lines += [
            f"  PIN {pin}",
            f"    DIRECTION {direction} ;",
            f"    USE {use} ;",
            "    PORT",
            f"      LAYER {layer} ;",
            f"        RECT {x0:.3f} {y0:.3f} {x1:.3f} {y1:.3f} ;",
            "    END",
            f"  END {pin}",
        ]
    for net, use in (("VDD", "POWER"), ("VSS", "GROUND")):
        lines += [f"  PIN {net}", "    DIRECTION INOUT ;", f"    USE {use} ;", "    PORT", "      LAYER M6 ;"]
        lines += [f"        RECT {x0:.3f} {y0:.3f} {x1:.3f} {y1:.3f} ;" for x0, y0, x1, y1 in straps[net]]
        lines += ["    END", f"  END {net}"]
    lines.append("  OBS")
    for layer in ("M1", "M2", "M3", "M4", "M5", "M6"):
        lines.append(f"    LAYER {layer} ;")
        lines += [f"      RECT {x0:.3f} {y0:.3f} {x1:.3f} {y1:.3f} ;"
                  for x0, y0, x1, y1 in obstruction_boxes(layer, shapes, width, height)]
    lines += ["  END", "END d2d_phy", "", "END LIBRARY", ""]
    path.write_text("\n".join(lines))


def table(values_of_row, rows, columns):
    text = []
    for row in rows:
        text.append('"' + ", ".join(f"{values_of_row(row, column):.3f}" for column in columns) + '"')
    return ", \\\n            ".join(text)


def write_liberty(path, corner, width, height, command):
    point = CORNERS[corner]
    scale = point["scale"]
    library = f"d2d_phy_{point['name']}"
    condition = f"PVT_{str(point['voltage']).replace('.', 'P')}V_{point['temperature']}C"

    def delay(slew, load):
        return scale * (CLOCK_TO_OUTPUT + DELAY_PER_FF * (load - 2.88) + 0.05 * (slew - 20))

    def transition(slew, load):
        return scale * (SLEW_BASE + SLEW_PER_FF * load) + 0.02 * slew

    def setup(data_slew, clock_slew):
        return scale * (SETUP + 0.05 * (data_slew - 20) - 0.02 * (clock_slew - 20))

    def hold(data_slew, clock_slew):
        return scale * (HOLD - 0.02 * (data_slew - 20) + 0.03 * (clock_slew - 20))

    index_slew = ", ".join(str(value) for value in SLEW_INDEX)
    index_load = ", ".join(str(value) for value in LOAD_INDEX)

    out = []
    emit = out.append
    emit(f"/* Written by scripts/make_phy_views.py ({command}); do not edit */")
    emit(f"library ({library}) {{")
    emit("  delay_model : table_lookup;")
    emit("  capacitive_load_unit (1,ff);")
    emit('  current_unit : "1mA";')
    emit('  leakage_power_unit : "1pW";')
    emit('  pulling_resistance_unit : "1kohm";')
    emit('  time_unit : "1ps";')
    emit('  voltage_unit : "1V";')
    emit(f"  voltage_map (VDD, {point['voltage']});")
    emit("  voltage_map (VSS, 0);")
    emit("  default_max_transition : 320;")
    emit("  input_threshold_pct_fall : 50;")
    emit("  input_threshold_pct_rise : 50;")
    emit("  output_threshold_pct_fall : 50;")
    emit("  output_threshold_pct_rise : 50;")
    emit("  slew_derate_from_library : 1;")
    emit("  slew_lower_threshold_pct_fall : 10;")
    emit("  slew_lower_threshold_pct_rise : 10;")
    emit("  slew_upper_threshold_pct_fall : 90;")
    emit("  slew_upper_threshold_pct_rise : 90;")
    emit(f"  nom_process : {point['process']};")
    emit(f"  nom_temperature : {point['temperature']};")
    emit(f"  nom_voltage : {point['voltage']};")
    emit(f"  operating_conditions ({condition}) {{")
    emit(f"    process : {point['process']};")
    emit(f"    temperature : {point['temperature']};")
    emit(f"    voltage : {point['voltage']};")
    emit("  }")
    emit(f"  default_operating_conditions : {condition};")
    emit("  lu_table_template (phy_constraint_7x7) {")
    emit("    variable_1 : constrained_pin_transition;")
    emit("    variable_2 : related_pin_transition;")
    emit(f'    index_1 ("{index_slew}");')
    emit(f'    index_2 ("{index_slew}");')
    emit("  }")
    emit("  lu_table_template (phy_delay_7x7) {")
    emit("    variable_1 : input_net_transition;")
    emit("    variable_2 : total_output_net_capacitance;")
    emit(f'    index_1 ("{index_slew}");')
    emit(f'    index_2 ("{index_load}");')
    emit("  }")
    for bits in (2, 64):
        emit(f"  type (phy_bus_{bits}) {{")
        emit("    base_type : array;")
        emit("    data_type : bit;")
        emit(f"    bit_width : {bits};")
        emit(f"    bit_from : {bits - 1};")
        emit("    bit_to : 0;")
        emit("    downto : true;")
        emit("  }")
    emit("  cell (d2d_phy) {")
    emit(f"    area : {width * height:.4f};")
    emit("    is_macro_cell : true;")
    emit("    dont_touch : true;")
    emit("    dont_use : true;")
    emit("    pg_pin (VDD) {")
    emit("      pg_type : primary_power;")
    emit('      voltage_name : "VDD";')
    emit("    }")
    emit("    pg_pin (VSS) {")
    emit("      pg_type : primary_ground;")
    emit('      voltage_name : "VSS";')
    emit("    }")

    def constraint_arcs(indent):
        for kind, function in (("setup_rising", setup), ("hold_rising", hold)):
            emit(f"{indent}timing () {{")
            emit(f'{indent}  related_pin : "clk";')
            emit(f"{indent}  timing_type : {kind};")
            for edge in ("rise_constraint", "fall_constraint"):
                emit(f"{indent}  {edge} (phy_constraint_7x7) {{")
                emit(f"{indent}    values ( \\")
                emit(f"{indent}      {table(function, SLEW_INDEX, SLEW_INDEX)});")
                emit(f"{indent}  }}")
            emit(f"{indent}}}")

    def output_arc(indent):
        emit(f"{indent}timing () {{")
        emit(f'{indent}  related_pin : "clk";')
        emit(f"{indent}  timing_type : rising_edge;")
        emit(f"{indent}  timing_sense : non_unate;")
        for edge, function in (("cell_rise", delay), ("rise_transition", transition),
                               ("cell_fall", delay), ("fall_transition", transition)):
            emit(f"{indent}  {edge} (phy_delay_7x7) {{")
            emit(f"{indent}    values ( \\")
            emit(f"{indent}      {table(function, SLEW_INDEX, LOAD_INDEX)});")
            emit(f"{indent}  }}")
        emit(f"{indent}}}")

    for name, bits, direction in PORTS:
        indent = "    "
        if bits == 1:
            emit(f"{indent}pin ({name}) {{")
        else:
            emit(f"{indent}bus ({name}) {{")
            emit(f"{indent}  bus_type : phy_bus_{bits};")
        emit(f"{indent}  direction : {direction};")
        emit(f"{indent}  related_power_pin : VDD;")
        emit(f"{indent}  related_ground_pin : VSS;")
        if name == "clk":
            emit(f"{indent}  clock : true;")
            emit(f"{indent}  capacitance : {CLOCK_CAP};")
        elif direction == "input":
            emit(f"{indent}  capacitance : {INPUT_CAP};")
            constraint_arcs(indent + "  ")
        else:
            emit(f"{indent}  max_capacitance : {MAX_CAP};")
            output_arc(indent + "  ")
        emit(f"{indent}}}")
    emit("  }")
    emit("}")
    emit("")
    path.write_text("\n".join(out))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--width", type=float, default=44.0, help="width in um, rounded up to the site width")
    parser.add_argument("--height", type=float, default=44.0, help="height in um, rounded up to the row height")
    parser.add_argument("--out", type=Path, default=Path("views"), help="output folder")
    arguments = parser.parse_args()

    check_pins()
    width = snap_up(arguments.width, SITE_WIDTH)
    height = snap_up(arguments.height, ROW_HEIGHT)
    command = f"--width {arguments.width:g} --height {arguments.height:g}"
    arguments.out.mkdir(parents=True, exist_ok=True)

    lef = arguments.out / "d2d_phy.lef"
    write_lef(lef, width, height, command)
    print(f"make_phy_views: {lef}, {width:.3f} x {height:.3f} um")
    for corner in CORNERS:
        liberty = arguments.out / f"d2d_phy_{corner}.lib"
        write_liberty(liberty, corner, width, height, command)
        print(f"make_phy_views: {liberty}")


if __name__ == "__main__":
    main()
