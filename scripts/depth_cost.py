#!/usr/bin/env python3
"""Throughput and header latency of the top's workload run at several mesh VC depths."""

import argparse
import math
import re
import statistics
import sys
from pathlib import Path

CHECK = "depth_cost"
FIGURE = re.compile(r"^FIGURE (\S+) (\S+)\s*$")
FIGURES = [
    "cycles",
    "ingress_pct",
    "egress_pct",
    "fabric_flits_per_cycle",
    "header_count",
    "header_unmatched",
    "header_latency_mean_ns",
    "header_latency_max_ns",
    "header_latency_mean_cycles",
    "header_latency_max_cycles",
]


def fail(message):
    print(f"{CHECK}: FAIL: {message}")
    sys.exit(1)


def read_run(depth, path):
    """Figures of one passing run, every one of FIGURES present."""
    try:
        lines = Path(path).read_text().splitlines()
    except OSError as error:
        fail(f"VC_DEPTH {depth}: cannot read {path}: {error}")

    # Judge the verdict as the top bench target does
    verdict = [line for line in lines if not line.startswith("- ")]
    if not verdict or verdict[-1] != "BENCH PASS" or any("BENCH FAIL" in line for line in lines):
        fail(f"VC_DEPTH {depth}: {path} does not end in BENCH PASS")

    # Collect the figures, each once
    figures = {}
    for line in lines:
        match = FIGURE.match(line)
        if not match:
            continue
        name, text = match.groups()
        if name in figures:
            fail(f"VC_DEPTH {depth}: {path} prints FIGURE {name} twice")
        try:
            figures[name] = float(text)
        except ValueError:
            fail(f"VC_DEPTH {depth}: {path} has an unreadable FIGURE line: {line}")
    missing = [name for name in FIGURES if name not in figures]
    if missing:
        fail(f"VC_DEPTH {depth}: {path} lacks FIGURE {', '.join(missing)}")
    if figures["header_unmatched"] != 0:
        fail(f"VC_DEPTH {depth}: {figures['header_unmatched']:.0f} delivered heads were never injected")
    if figures["header_count"] <= 0:
        fail(f"VC_DEPTH {depth}: no head was measured")
    return figures


def change(new, old, new_error=None, old_error=None):
    """Change from old to new in percent of old, with its standard error where given."""
    if not old:
        return "n/a"
    text = f"{100.0 * (new - old) / old:+.1f}%"
    if new_error is not None:
        text += f" +/- {100.0 * math.hypot(new_error, old_error) / old:.1f}%"
    return text


def pooled(runs):
    """Mean of several runs of one depth with its standard error, and the worst latency of any run."""
    summary = {"header_count": sum(run["header_count"] for run in runs)}
    for name in ("ingress_pct", "egress_pct", "fabric_flits_per_cycle", "header_latency_mean_ns",
                 "header_latency_mean_cycles"):
        values = [run[name] for run in runs]
        summary[name] = statistics.mean(values)
        summary[name + "_error"] = statistics.stdev(values) / math.sqrt(len(values))
    for name in ("header_latency_max_ns", "header_latency_max_cycles"):
        summary[name] = max(run[name] for run in runs)
    return summary


def table(results, errors):
    """Fixed-width rows of one figure set per depth, and each depth's change from the first."""
    rows = [
        ("VC_DEPTH", "accepted", "delivered", "fabric", "latency mean", "latency worst", "heads"),
        ("", "per port", "per port", "per cycle", "ns (cycles)", "ns (cycles)", ""),
    ]
    columns = (("ingress_pct", 0.01, 3), ("egress_pct", 0.01, 3), ("fabric_flits_per_cycle", 1.0, 2),
               ("header_latency_mean_ns", 1.0, 2))
    for depth, figures in results:
        cells = [str(depth)]
        for name, scale, digits in columns:
            cell = f"{figures[name] * scale:.{digits}f}"
            if errors:
                cell += f" +/- {figures[name + '_error'] * scale:.{digits}f}"
            cells.append(cell)
        cells[-1] += f" ({figures['header_latency_mean_cycles']:.1f})"
        cells.append(f"{figures['header_latency_max_ns']:.2f} ({figures['header_latency_max_cycles']:.1f})")
        cells.append(f"{figures['header_count']:.0f}")
        rows.append(tuple(cells))
    base_depth, base = results[0]
    for depth, figures in results[1:]:
        cells = [f"{depth} vs {base_depth}"]
        for name, _, _ in columns:
            if errors:
                cells.append(change(figures[name], base[name], figures[name + "_error"], base[name + "_error"]))
            else:
                cells.append(change(figures[name], base[name]))
        cells.append(change(figures["header_latency_max_ns"], base["header_latency_max_ns"]))
        cells.append("")
        rows.append(tuple(cells))
    widths = [max(len(row[column]) for row in rows) for column in range(len(rows[0]))]
    return ["  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("runs", nargs="+", metavar="DEPTH=LOG[,LOG...]",
                        help="VC depth, its workload run as sign-off runs it, then the same run with other seeds")
    parser.add_argument("--output", required=True, help="table to write")
    args = parser.parse_args()

    # Read every run before writing anything
    depths = []
    for item in args.runs:
        depth, _, paths = item.partition("=")
        if not depth.isdigit() or not paths:
            fail(f"argument {item} is not DEPTH=LOG[,LOG...]")
        runs = []
        for path in paths.split(","):
            print(f"{CHECK}: reading VC_DEPTH {depth} from {path}")
            runs.append(read_run(depth, path))
        depths.append((int(depth), runs))
    counts = sorted({len(runs) for _, runs in depths})
    if len(counts) != 1:
        fail("the depths have different numbers of runs")
    windows = sorted({f"{run['cycles']:.0f}" for _, runs in depths for run in runs})

    # Write the tables
    first = table([(depth, runs[0]) for depth, runs in depths], False)
    text = [
        "Generated by make depth-cost (mk/depth_cost.mk, scripts/depth_cost.py); do not edit.",
        "",
        "Top testbench run +test=workload, saturated uniform-random traffic with every chiplet",
        f"injecting every cycle, measured over a window of {' and '.join(windows)} fabric cycles.",
        "Accepted and delivered flits are per chiplet port and chiplet cycle (1.0 ns). Fabric flits",
        "are delivered flits of all eight ports per fabric cycle. Header latency runs from the head's",
        "sampling edge at the source chiplet's input port to its sampling edge at the destination's",
        "output port, for heads injected in the window, in ns and fabric cycles.",
        "",
        "The run as sign-off runs it",
        "",
        *first,
        "",
    ]
    if counts[0] > 1:
        spread = table([(depth, pooled(runs)) for depth, runs in depths], True)
        text += [
            f"All {counts[0]} runs at each depth, that one and {counts[0] - 1} seeds: the mean of the runs with its",
            "standard error, and the worst latency of any run",
            "",
            *spread,
            "",
        ]
    Path(args.output).write_text("\n".join(text))
    print(f"{CHECK}: wrote {args.output}")
    print("\n".join(f"  {line}" for line in text[9:]))


if __name__ == "__main__":
    main()
