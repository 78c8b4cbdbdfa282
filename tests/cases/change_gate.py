#!/usr/bin/env python3
"""Copy a netlist with one AND gate turned into an OR gate."""

import argparse
import pathlib
import re
import sys

AND_GATE = re.compile(r"^(\s*)AND2(x\d+_ASAP7_75t_\w+)(\s+\S+\s*\()", re.M)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--top", required=True)
    args = parser.parse_args()

    text = pathlib.Path(args.netlist).read_text()

    # Take the first AND gate of the top module
    top = re.search(rf"^module\s+{re.escape(args.top)}\s*\(", text, re.M)
    if not top:
        sys.exit(f"change_gate: no module {args.top} in {args.netlist}")
    gate = AND_GATE.search(text, top.end())
    if not gate:
        sys.exit(f"change_gate: no AND2 gate in module {args.top}")

    # Swap its cell for the OR of the same size and flavor
    changed = f"{gate.group(1)}OR2{gate.group(2)}{gate.group(3)}"
    pathlib.Path(args.output).write_text(text[:gate.start()] + changed + text[gate.end():])
    name = gate.group(3).strip().rstrip("(").strip()
    print(f"change_gate: {name} AND2{gate.group(2)} -> OR2{gate.group(2)} in {args.output}")


if __name__ == "__main__":
    main()
