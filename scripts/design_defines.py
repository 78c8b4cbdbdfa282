#!/usr/bin/env python3
"""Defines of a product's design descriptions"""

import argparse
import json
import sys


def defines_of(path):
    with open(path) as handle:
        design = json.load(handle)
    defines = design.get("defines")
    if not isinstance(defines, dict) or not defines:
        sys.exit(f"design_defines: {path} has no defines table")
    return {name: str(value) for name, value in defines.items()}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("designs", nargs="+", help="design descriptions that must agree")
    args = parser.parse_args()

    # Every level of a product builds the tile at one depth
    first = defines_of(args.designs[0])
    for path in args.designs[1:]:
        if defines_of(path) != first:
            sys.exit(f"design_defines: {path} and {args.designs[0]} give different defines")
    print(" ".join(f"{name}={value}" for name, value in sorted(first.items())))


if __name__ == "__main__":
    main()
