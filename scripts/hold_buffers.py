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
                        help="regular expression for the instance names of the hold repair's buffers")
    parser.add_argument("--eco-name", default=r"^(.*/)?eco_hold\d+$",
                        help="regular expression for the instance names of the hold ECO's cells")
    parser.add_argument("--log", action="append", default=[],
                        help="layout log whose insertion counts the DEF must bear out")
    parser.add_argument("--inserted", default=r"Inserted (\d+) hold buffers",
                        help="regular expression for the hold repair's count in a log line")
    parser.add_argument("--eco-inserted", default=r"^ECO: (\d+) hold cells inserted$",
                        help="regular expression for the hold ECO's count in a log line")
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

    # Add up all cells and the hold cells of the repair and of the ECO
    repair_pattern = re.compile(args.name)
    eco_pattern = re.compile(args.eco_name)
    total_area = 0.0
    hold_area = 0.0
    repair_count = 0
    eco_count = 0
    for component in layout["components"]:
        if component["master"] not in macros:
            fail(CHECK, f"no LEF for {component['master']} ({component['name']})")
        width, height, kind = macros[component["master"]]
        if kind in LEFT_OUT or not kind.startswith("CORE"):
            continue
        area = width * height
        total_area += area
        if repair_pattern.search(component["name"]):
            repair_count += 1
        elif eco_pattern.search(component["name"]):
            eco_count += 1
        else:
            continue
        hold_area += area
    if total_area <= 0.0:
        fail(CHECK, "the DEF holds no standard cell")
    print(f"{CHECK}: {repair_count} repair buffers and {eco_count} ECO cells, "
          f"{hold_area:.1f} of {total_area:.1f} um2")

    # Hold the names to the counts in the logs
    # Later repairs may take out a repair's buffers, so only their presence is checked. No stage
    # after the ECO removes a cell, so its cells must match its count exactly.
    repair_logged = 0
    eco_logged = 0
    for path, text in logs:
        repair = [int(value) for value in re.findall(args.inserted, text, re.M)]
        eco = [int(value) for value in re.findall(args.eco_inserted, text, re.M)]
        print(f"{CHECK}: {path}: {len(repair)} repair reports, {sum(repair)} buffers inserted; "
              f"{len(eco)} ECO reports, {sum(eco)} cells inserted")
        repair_logged += sum(repair)
        eco_logged += sum(eco)
    if logs and repair_logged and not repair_count:
        fail(CHECK, f"the logs report {repair_logged} repair buffers, but no instance name matches '{args.name}'")
    if logs and eco_count != eco_logged:
        fail(CHECK, f"the logs report {eco_logged} ECO hold cells, but {eco_count} instance names match "
                    f"'{args.eco_name}'")
    if not logs and not repair_count and not eco_count:
        fail(CHECK, f"no instance name matches '{args.name}' or '{args.eco_name}', "
                    "and no log shows that none was inserted")

    # Judge the share
    share = 100.0 * hold_area / total_area
    verdict = "PASS" if share < args.max else "FAIL"
    print(f"{CHECK}: {verdict}: hold buffers {share:.2f}% of cell area (under {args.max:g}%)")
    raise SystemExit(0 if verdict == "PASS" else 1)


if __name__ == "__main__":
    main()
