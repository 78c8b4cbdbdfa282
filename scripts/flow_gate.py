#!/usr/bin/env python3
"""Flow gate for continuous integration"""

import argparse
import re
import sys
from pathlib import Path


def read_pending(path):
    rows = {}
    if not path.exists():
        return rows
    for line in path.read_text().splitlines():
        line = line.strip()
        if not line or line.startswith("#"):
            continue
        key, _, reason = line.partition(" ")
        rows[key] = reason.strip()
    return rows


def read_slacks(path):
    text = path.read_text()
    setup = re.search(r"^wns max (-?[\d.]+)$", text, re.M)
    hold = re.search(r"^worst slack min (-?[\d.]+)$", text, re.M)
    if not setup or not hold:
        raise ValueError(f"{path}: no 'wns max' or 'worst slack min' line")
    return float(setup.group(1)), float(hold.group(1))


def read_router_violations(log):
    counts = re.findall(r"Number of violations = (\d+)\.", log.read_text())
    if not counts:
        raise ValueError(f"{log}: no router violation count")
    return int(counts[-1])


def read_route_overflow(log):
    """Overflow left by each global route: edges over their adjusted capacity, and routes ended short."""
    text = log.read_text()
    over = sum(int(count) for count in re.findall(r"GRT-9010\] (\d+) gcell edges exceed", text))
    short = len(re.findall(r"GRT-0115\]", text))
    return over, short


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--build", required=True, type=Path)
    parser.add_argument("--stage", required=True, help="last stage reached: place, cts, route or finish")
    parser.add_argument("--routed-stages", nargs="+", default=["route"],
                        help="stages that route, whose last router violation count must be zero")
    parser.add_argument("--pending", type=Path, default=Path("signoff/pending"))
    args = parser.parse_args()

    pending = read_pending(args.pending)
    reports = args.build / "reports"
    misses = []

    # Read the slack of the last stage
    setup, hold = read_slacks(reports / f"{args.stage}_wns.rpt")
    print(f"{args.level} {args.stage}: setup WNS {setup:.1f} ps, hold worst {hold:.1f} ps")
    if setup < 0:
        misses.append((f"flow_{args.level}_setup", f"setup WNS {setup:.1f} ps"))
    if hold < 0:
        misses.append((f"flow_{args.level}_hold", f"hold worst {hold:.1f} ps"))

    # Count the router's violations
    if args.stage in ("route", "finish"):
        stages = args.routed_stages if args.stage == "finish" else ["route"]
        for stage in stages:
            violations = read_router_violations(args.build / "logs" / f"{stage}.log")
            print(f"{args.level} {stage}: {violations} router violations")
            if violations:
                misses.append((f"flow_{args.level}_drc", f"{violations} router violations after {stage}"))

    # Count the global routes' overflow ahead of each detailed route
    if args.stage in ("route", "finish"):
        stages = args.routed_stages if args.stage == "finish" else ["route"]
        for stage in stages:
            over, short = read_route_overflow(args.build / "logs" / f"{stage}.log")
            print(f"{args.level} {stage}: global route overflow on {over} gcell edges, {short} routes ended short")
            if over or short:
                misses.append((f"flow_{args.level}_overflow",
                               f"{over} gcell edges over capacity and {short} routes ended short in {stage}"))

    # Hold each miss to the pending list
    failed = False
    for key, figure in misses:
        if key in pending:
            print(f"listed: {key}: {figure} ({pending[key]})")
        else:
            print(f"MISS not listed in {args.pending}: {key}: {figure}")
            failed = True
    print("flow gate: FAIL" if failed else "flow gate: pass")
    return 1 if failed else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, ValueError) as error:
        print(f"flow gate: cannot read: {error}")
        sys.exit(2)
