#!/usr/bin/env python3
"""Utilization of the tile's L."""

import argparse

from layout_files import ReadError, fail, read_def, read_lef

CHECK = "util_l"
LEFT_OUT = ("CORE WELLTAP", "CORE SPACER")


def overlap(low_a, high_a, low_b, high_b):
    return max(0.0, min(high_a, high_b) - max(low_a, low_b))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", help="placed or routed tile DEF")
    parser.add_argument("--lef", action="append", required=True, help="technology and cell LEFs")
    parser.add_argument("--target", type=float, default=62.0, help="planned utilization in percent")
    parser.add_argument("--tolerance", type=float, default=2.0, help="allowed distance from the target in points")
    args = parser.parse_args()

    # Read the layout and the cell sizes
    print(f"{CHECK}: reading {args.def_file}")
    try:
        macros, sites = read_lef(args.lef)
        layout = read_def(args.def_file)
    except ReadError as error:
        fail(CHECK, error)

    # Find the L: the die's square box less its south-west quarter
    x_low, y_low, x_high, y_high = layout["box"]
    width = x_high - x_low
    height = y_high - y_low
    print(f"{CHECK}: box {width:.2f} x {height:.2f} um")
    if abs(width - height) > 0.01 * max(width, height):
        fail(CHECK, f"the box is not square ({width:.2f} x {height:.2f} um)")
    notch = (x_low, y_low, x_low + width / 2, y_low + height / 2)

    # Add up the rows, none of which may enter the notch
    row_area = 0.0
    for row in layout["rows"]:
        if row["site"] not in sites:
            fail(CHECK, f"row {row['name']} uses site {row['site']}, which no LEF defines")
        site_width, site_height = sites[row["site"]]
        row_width = site_width + (row["count_x"] - 1) * max(row["step_x"], site_width)
        row_height = site_height + (row["count_y"] - 1) * max(row["step_y"], site_height)
        inside = overlap(row["x"], row["x"] + row_width, notch[0], notch[2]) * \
            overlap(row["y"], row["y"] + row_height, notch[1], notch[3])
        if inside > 1e-6:
            fail(CHECK, f"row {row['name']} at ({row['x']:.3f}, {row['y']:.3f}) enters the notch")
        row_area += row_width * row_height
    if row_area <= 0.0:
        fail(CHECK, "the DEF has no rows")
    print(f"{CHECK}: {len(layout['rows'])} rows, {row_area:.1f} um2")

    # Add up the placed cells, without taps, fill and decap
    cell_area = 0.0
    cells = 0
    for component in layout["components"]:
        if component["master"] not in macros:
            fail(CHECK, f"no LEF for {component['master']} ({component['name']})")
        cell_width, cell_height, kind = macros[component["master"]]
        if kind in LEFT_OUT:
            continue
        if component["status"] not in ("PLACED", "FIXED"):
            fail(CHECK, f"{component['name']} is not placed")
        cell_area += cell_width * cell_height
        cells += 1
    print(f"{CHECK}: {cells} placed cells, {cell_area:.1f} um2")

    # Judge against the plan
    utilization = 100.0 * cell_area / row_area
    verdict = "PASS" if abs(utilization - args.target) <= args.tolerance else "FAIL"
    print(f"{CHECK}: {verdict}: utilization of the L {utilization:.1f}% "
          f"(planned {args.target:g}% within {args.tolerance:g} points)")
    raise SystemExit(0 if verdict == "PASS" else 1)


if __name__ == "__main__":
    main()
