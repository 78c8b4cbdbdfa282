#!/usr/bin/env python3
"""What the derivative saves against the full-size product, from their sign-off runs"""

import argparse
import json
import pathlib
import sys

FIGURES = [
    ("placed_cells", "cells", "{:,.0f}"),
    ("cell_area_um2", "cell area (um2)", "{:,.1f}"),
    ("die_area_um2", "die area (um2)", "{:,.1f}"),
    ("power_mw", "power at the workload (mW)", "{:.2f}"),
    ("leakage_power_mw", "leakage (mW)", "{:.3f}"),
    ("setup_slack_ns", "setup slack (ps)", "{:+.1f}"),
    ("hold_slack_ns", "hold slack (ps)", "{:+.1f}"),
]


def figures(folder, config):
    path = pathlib.Path(folder) / config / "report.json"
    try:
        report = json.loads(path.read_text())
        found = report["figures"]
    except (OSError, ValueError, KeyError) as error:
        sys.exit(f"compare_products: FAIL: no readable report {path} ({error})")
    missing = [name for name, _, _ in FIGURES if not isinstance(found.get(name), (int, float))]
    if missing:
        sys.exit(f"compare_products: FAIL: {path} lacks {', '.join(missing)}")
    return {name: found[name] * (1000.0 if name.endswith("_ns") else 1.0) for name, _, _ in FIGURES}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folder", help="folder of the sign-off runs")
    parser.add_argument("--level", nargs=3, action="append", required=True,
                        metavar=("LEVEL", "PRODUCT_RUN", "DERIVATIVE_RUN"))
    args = parser.parse_args()

    # One table a level
    faults = []
    for level, product, derivative in args.level:
        full = figures(args.folder, product)
        small = figures(args.folder, derivative)
        print(f"{level}: {product} against {derivative}")
        print(f"  {'figure':28} {'full size':>12} {'VC_DEPTH 6':>12} {'change':>9}")
        for name, label, form in FIGURES:
            change = 100.0 * (small[name] - full[name]) / full[name] if full[name] and not name.endswith("_ns") else None
            shown = f"{change:+.1f}%" if change is not None else ""
            print(f"  {label:28} {form.format(full[name]):>12} {form.format(small[name]):>12} {shown:>9}")

        # The derivative draws no more than the product at the workload
        if small["power_mw"] > full["power_mw"]:
            faults.append(f"{level}: the derivative draws {small['power_mw']:.2f} mW, over the product's {full['power_mw']:.2f} mW")
    for fault in faults:
        print(f"compare_products: FAULT: {fault}")
    print(f"compare_products: {'FAIL' if faults else 'PASS'}")
    sys.exit(1 if faults else 0)


if __name__ == "__main__":
    main()
