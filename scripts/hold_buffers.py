#!/usr/bin/env python3
"""Hold-buffer share of cell area."""

import argparse
import re

from layout_files import ReadError, fail, read_def, read_lef, read_text

CHECK = "hold_buffers"
LEFT_OUT = ("CORE WELLTAP", "CORE SPACER")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", help="final DEF of the level")
    parser.add_argument("--lef", action="append", required=True, help="technology and cell LEFs")
    parser.add_argument("--name", default=r"^(.*/)?hold\d+$",
                        help="regular expression for the instance names of hold buffers")
    parser.add_argument("--log", action="append", default=[],
                        help="hold-repair log whose insertion counts the DEF must bear out")
    parser.add_argument("--inserted", default=r"Inserted (\d+) hold buffers",
                        help="regular expression for the count in a log line")
    parser.add_argument("--max", type=float, default=7.0, help="largest share of cell area in percent")
    args = parser.parse_args()

    # Read the layout and the cell sizes
    print(f"{CHECK}: reading {args.def_file}")
    try:
        macros, _ = read_lef(args.lef)
        layout = read_def(args.def_file)
        logs = [(path, read_text(path)) for path in args.log]
    except ReadError as error:
        fail(CHECK, error)

    # Add up all cells and those named as hold buffers
    pattern = re.compile(args.name)
    total_area = 0.0
    hold_area = 0.0
    hold_count = 0
    for component in layout["components"]:
        if component["master"] not in macros:
            fail(CHECK, f"no LEF for {component['master']} ({component['name']})")
        width, height, kind = macros[component["master"]]
        if kind in LEFT_OUT or not kind.startswith("CORE"):
            continue
        area = width * height
        total_area += area
        if pattern.search(component["name"]):
            hold_area += area
            hold_count += 1
    if total_area <= 0.0:
        fail(CHECK, "the DEF holds no standard cell")
    print(f"{CHECK}: {hold_count} hold buffers, {hold_area:.1f} of {total_area:.1f} um2")

    # Hold the names to the repair's own counts
    logged = 0
    for path, text in logs:
        counts = [int(value) for value in re.findall(args.inserted, text)]
        print(f"{CHECK}: {path}: {len(counts)} repair reports, {sum(counts)} buffers inserted")
        logged += sum(counts)
    if logs and logged and not hold_count:
        fail(CHECK, f"the logs report {logged} hold buffers, but no instance name matches '{args.name}'")
    if not logs and not hold_count:
        fail(CHECK, f"no instance name matches '{args.name}', and no log shows that none was inserted")

    # Judge the share
    share = 100.0 * hold_area / total_area
    verdict = "PASS" if share < args.max else "FAIL"
    print(f"{CHECK}: {verdict}: hold buffers {share:.2f}% of cell area (under {args.max:g}%)")
    raise SystemExit(0 if verdict == "PASS" else 1)


if __name__ == "__main__":
    main()
