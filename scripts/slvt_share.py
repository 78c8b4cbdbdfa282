#!/usr/bin/env python3
"""SLVT share of standard cells."""

import argparse
import re
from collections import Counter

from layout_files import ReadError, fail, read_def, read_netlist_cells

CHECK = "slvt_share"
FLAVOR = re.compile(r"_ASAP7_75t_(R|L|SL|SRAM)$")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("layout", help="gate-level Verilog netlist (.v) or DEF (.def)")
    parser.add_argument("--max", type=float, default=35.0, help="largest SLVT share in percent")
    args = parser.parse_args()

    # Read the instance masters
    print(f"{CHECK}: reading {args.layout}")
    try:
        if args.layout.endswith(".def"):
            masters = [component["master"] for component in read_def(args.layout)["components"]]
        else:
            masters = read_netlist_cells(args.layout)
    except ReadError as error:
        fail(CHECK, error)

    # Count standard cells by flavor, leaving out taps, fill and decap
    flavors = Counter()
    other = Counter()
    for master in masters:
        match = FLAVOR.search(master)
        if not match:
            other[master] += 1
        elif not PHYSICAL.match(master):
            flavors[match.group(1)] += 1
    total = sum(flavors.values())
    if total == 0:
        fail(CHECK, "no ASAP7 standard cell was found")
    for master, count in sorted(other.items()):
        print(f"{CHECK}: not a standard cell, left out: {master} x {count}")
    for flavor in ("R", "L", "SL", "SRAM"):
        print(f"{CHECK}: {flavor:>4} {flavors[flavor]:8d} cells")

    # Judge the share
    share = 100.0 * flavors["SL"] / total
    verdict = "PASS" if share <= args.max else "FAIL"
    print(f"{CHECK}: {verdict}: SLVT {flavors['SL']} of {total} cells, {share:.1f}% (at most {args.max:g}%)")
    raise SystemExit(0 if verdict == "PASS" else 1)


if __name__ == "__main__":
    main()
