"""Power of one level by clock network, registers, unit and threshold voltage."""

import argparse
import collections
import csv
import json
import re
import sys
from pathlib import Path

# Units by cell name, first match wins
# Cells that carry no unit in their name (tree, repair and hold buffers, and logic that
# synthesis placed at a shared level) take the unit of the named cells that they drive.
UNITS = {
    "tile": [
        ("input VC buffers", r"^u_router/u_input_\w+/g_vc\["),
        ("route compute", r"^u_router/u_input_\w+/"),
        ("allocator", r"^u_router/u_allocator/"),
        ("crossbar", r"^u_router/u_crossbar/"),
        ("output ports", r"^u_router/u_output_\w+/"),
        ("monitor and range table", r"^u_monitor/"),
        ("boundary FIFOs", r"^u_local_port/(u_ingress_fifo|u_egress_fifo|u_fabric_pointer_reset|u_chiplet_pointer_reset)/"),
        ("link control", r"^u_local_port/"),
        ("resets and clock selection", r"^(u_\w*reset\w*/|u_chiplet_clock_mux/|g_group\[\d+\]\.u_clock_mux/)"),
        ("port buffers", r"^(input|output)\d+$"),
    ],
    "top": [
        ("link registers", r"^u_link_[hv]_\w+/"),
        ("rate timer", r"^u_control/epoch_"),
        ("AHB-Lite slave and log", r"^u_control/"),
        ("configuration relays", r"^u_relay_x\d+/"),
        ("test controller", r"^u_test_control/"),
        ("clock taps and PHY delay chains", r"^(tap_delay\d+|chiplet_delay_\w+|clock_\w+|clkbuf_\w+)$"),
        ("port buffers", r"^(input|output)\d+$"),
    ],
}

# Clock gates grouped by the register array that they serve
GATE_GROUPS = [
    ("VC buffer entries", r"/g_vc\[\d+\]\.u_buffer/g_entry\[\d+\]\.u_gate/"),
    ("range table entries", r"^u_monitor/u_table/g_entry\[\d+\]\.u_gate/"),
    ("error and sink queue entries", r"^u_monitor/u_(error|sink)_queue/g_entry\[\d+\]\.u_gate/"),
    ("boundary FIFO entries", r"^u_local_port/u_(ingress|egress)_fifo/g_entry\[\d+\]\.u_gate/"),
    ("monitor stages and records", r"^u_monitor/"),
    ("log entries", r"^u_control/g_entry\[\d+\]\.u_entry_gate/"),
    ("configuration words", r"^(u_control|u_relay_x\d+)/"),
]

# Hardened blocks whose power comes from their own report
BLOCK_REPORTS = {"tile": [], "top": ["noc_tile"]}

VT_OF = {"R": "RVT", "L": "LVT", "SL": "SLVT"}

PARTS = ["tree", "gates", "clock pins", "registers", "logic", "leakage"]


def fail(level, activity, message):
    print(f"POWER FAIL {level} {activity}: {message}")
    sys.exit(1)


def read_summary(path):
    values = {}
    for line in Path(path).read_text().splitlines():
        key, _, value = line.partition(" ")
        values[key] = value
    return values


def read_units(level, path):
    if path is None:
        return [(name, re.compile(pattern)) for name, pattern in UNITS[level]]
    units = []
    for row in csv.reader(Path(path).open(), delimiter="\t"):
        if row and not row[0].startswith("#"):
            units.append((row[0], re.compile(row[1])))
    return units


def vt_of(master):
    found = re.search(r"_ASAP7_75t_(R|L|SL)$", master)
    return VT_OF[found.group(1)] if found else None


def attribute(cells, units):
    """Give every cell a unit: by name, else by the named cells it drives, else by its drivers."""
    unit = {}
    for name in cells:
        for unit_name, pattern in units:
            if pattern.search(name):
                unit[name] = unit_name
                break
    for direction in ("loads", "drivers"):
        changed = True
        while changed:
            changed = False
            for name, cell in cells.items():
                if name in unit:
                    continue
                votes = collections.Counter(unit[other] for other in cell[direction] if other in unit)
                if votes:
                    unit[name] = sorted(votes.items(), key=lambda item: (-item[1], item[0]))[0][0]
                    changed = True
    return unit


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level", choices=sorted(UNITS))
    parser.add_argument("activity", choices=["workload", "shift"])
    parser.add_argument("folder", help="output of power_report.tcl")
    parser.add_argument("--signoff", required=True, help="sign-off's run folder of this level")
    parser.add_argument("--units", help="tab-separated unit names and patterns, in place of the built-in ones")
    parser.add_argument("--block-power", action="append", default=[],
                        help="NAME=FOLDER: a hardened block's own report of the same activity")
    args = parser.parse_args()
    level, activity, folder = args.level, args.activity, Path(args.folder)

    for needed in ("summary.txt", "cells.tsv", "gates.tsv"):
        if not (folder / needed).is_file():
            fail(level, activity, f"{folder / needed} is missing")
    summary = read_summary(folder / "summary.txt")
    if summary.get("activity") != activity or summary.get("level") != level:
        fail(level, activity, f"{folder} holds the {summary.get('level')} {summary.get('activity')} run")
    corner = summary["corner"]

    cells = {}
    with (folder / "cells.tsv").open() as table:
        for row in csv.DictReader(table, delimiter="\t"):
            row["loads"] = [name for name in row["loads"].split(",") if name]
            row["drivers"] = [name for name in row["drivers"].split(",") if name]
            for key in ("internal_w", "switching_w", "leakage_w", "clock_pin_w"):
                row[key] = float(row[key])
            if row["kind"] != "block" and max(row[key] for key in ("internal_w", "switching_w", "leakage_w")) == 0.0:
                continue
            cells[row["cell"]] = row
    if not cells:
        fail(level, activity, "cells.tsv holds no cell")

    units = read_units(level, args.units)
    unit_of = attribute(cells, units)

    # Split each cell's power into the parts of the table
    table = collections.defaultdict(lambda: collections.defaultdict(float))
    leakage_by_vt = collections.defaultdict(float)
    unknown_vt = []
    blocks = collections.Counter()
    block_pins_w = collections.defaultdict(float)
    for name, cell in cells.items():
        unit = unit_of.get(name, "no unit found")
        dynamic = cell["internal_w"] + cell["switching_w"]
        if cell["kind"] == "block":
            blocks[cell["master"]] += 1
            block_pins_w[cell["master"]] += dynamic + cell["leakage_w"]
            continue
        if cell["kind"] == "clock":
            part = "gates" if cell["master"].startswith("ICG") else "tree"
            table[unit][part] += dynamic
        elif cell["kind"] == "sequential":
            table[unit]["clock pins"] += cell["clock_pin_w"]
            table[unit]["registers"] += dynamic - cell["clock_pin_w"]
        else:
            table[unit]["logic"] += dynamic
        table[unit]["leakage"] += cell["leakage_w"]
        if cell["leakage_w"] > 0:
            vt = vt_of(cell["master"])
            if vt is None:
                unknown_vt.append(cell["master"])
            leakage_by_vt[vt or "other"] += cell["leakage_w"]
    if unknown_vt:
        fail(level, activity, f"cells of no known threshold voltage: {sorted(set(unknown_vt))[:5]}")

    missing = [unit for unit, _ in units if unit not in table]
    if missing:
        fail(level, activity, f"no cell found for unit {', '.join(missing)}")

    # Hardened blocks take their own report of the same activity
    block_w = {}
    for entry in args.block_power:
        master, _, block_folder = entry.partition("=")
        block_summary = read_summary(Path(block_folder) / "summary.txt")
        if block_summary.get("activity") != activity or block_summary.get("corner") != corner:
            fail(level, activity, f"{block_folder} is not a {activity} run at {corner}")
        if master not in blocks:
            fail(level, activity, f"no instance of {master}")
        block_w[master] = float(block_summary["total_mw"]) / 1e3 * blocks[master]

    own_w = sum(sum(parts.values()) for parts in table.values())
    total_w = own_w + sum(block_pins_w.values()) + sum(block_w.values())
    unreported = [master for master in BLOCK_REPORTS[level] if master not in block_w]
    if unreported:
        fail(level, activity, f"no power for {', '.join(unreported)}: give its own report")

    # Compare with sign-off's power check, whose run read this activity
    signoff_line = "shift activity is not judged by sign-off"
    if activity == "workload":
        report = json.loads((Path(args.signoff) / "report.json").read_text())
        power = report["checks"].get("power")
        if not power or "power_mw" not in power.get("figures", {}):
            fail(level, activity, f"{args.signoff}/report.json has no power figure")
        signoff_mw = power["figures"]["power_mw"]["value"]
        difference = abs(total_w * 1e3 - signoff_mw) / signoff_mw * 100
        signoff_line = f"sign-off's power check {signoff_mw:.3f} mW, {difference:.2f}% apart"
        if difference > 1.0:
            fail(level, activity, signoff_line)

    # Clock gating
    registers = [cell for cell in cells.values() if cell["kind"] == "sequential"]
    gated = [cell for cell in registers if cell["gate"]]
    gate_rows = list(csv.DictReader((folder / "gates.tsv").open(), delimiter="\t"))
    if registers and not gate_rows:
        fail(level, activity, "no clock gate found")
    groups = collections.OrderedDict()
    for row in gate_rows:
        group = next((name for name, pattern in GATE_GROUPS if re.search(pattern, row["gate"])), "other gates")
        entry = groups.setdefault(group, {"gates": 0, "registers": 0, "enable": 0.0})
        entry["gates"] += 1
        entry["registers"] += int(row["registers"])
        entry["enable"] += float(row["enable_duty"]) * int(row["registers"])

    # Write the report
    mw = 1e3
    lines = [f"Power of {summary['design']} at {corner}, {activity} activity",
             f"total {total_w * mw:.3f} mW; {signoff_line}", ""]
    sums = collections.defaultdict(float)
    for parts in table.values():
        for part, value in parts.items():
            sums[part] += value
    clock_w = sums["tree"] + sums["gates"] + sums["clock pins"]
    lines += ["group                                  mW    share",
              f"clock network                    {clock_w * mw:8.3f}  {clock_w / total_w * 100:5.1f}%",
              f"  tree buffers and inverters     {sums['tree'] * mw:8.3f}  {sums['tree'] / total_w * 100:5.1f}%",
              f"  clock gates                    {sums['gates'] * mw:8.3f}  {sums['gates'] / total_w * 100:5.1f}%",
              f"  registers' clock pins          {sums['clock pins'] * mw:8.3f}  {sums['clock pins'] / total_w * 100:5.1f}%",
              f"registers' data and outputs      {sums['registers'] * mw:8.3f}  {sums['registers'] / total_w * 100:5.1f}%",
              f"combinational logic              {sums['logic'] * mw:8.3f}  {sums['logic'] / total_w * 100:5.1f}%",
              f"leakage                          {sums['leakage'] * mw:8.3f}  {sums['leakage'] / total_w * 100:5.1f}%"]
    for vt in ("RVT", "LVT", "SLVT"):
        lines.append(f"  {vt:<30} {leakage_by_vt[vt] * mw:8.3f}  {leakage_by_vt[vt] / total_w * 100:5.1f}%")
    for master in sorted(blocks):
        value = block_w.get(master, 0.0) + block_pins_w[master]
        label = f"{blocks[master]} x {master}"
        lines.append(f"{label:<32} {value * mw:8.3f}  {value / total_w * 100:5.1f}%")
    lines += ["", "unit                              " + "".join(f"{part:>11}" for part in PARTS) + "      total"]
    order = [unit for unit, _ in units] + sorted(set(table) - {unit for unit, _ in units})
    for unit in order:
        parts = table[unit]
        lines.append(f"{unit:<34}" + "".join(f"{parts[part] * mw:11.4f}" for part in PARTS)
                     + f"{sum(parts.values()) * mw:11.4f}")
    lines += ["", f"registers behind a clock gate: {len(gated)} of {len(registers)}"
              f" ({len(gated) / max(len(registers), 1) * 100:.1f}%)"]
    if activity == "workload":
        lines.append("gate group                          gates  registers  mean enable")
        for group, entry in groups.items():
            enable = entry["enable"] / max(entry["registers"], 1)
            lines.append(f"{group:<34}{entry['gates']:7d}{entry['registers']:11d}{enable:13.3f}")
    text = "\n".join(lines) + "\n"
    (folder / "report.txt").write_text(text)
    (folder / "summary.txt").write_text((folder / "summary.txt").read_text().rstrip("\n").split("\ntotal_mw")[0]
                                        + f"\ntotal_mw {total_w * mw}\n")
    with (folder / "units.tsv").open("w") as out:
        out.write("unit\t" + "\t".join(f"{part.replace(' ', '_')}_mw" for part in PARTS) + "\n")
        for unit in order:
            out.write(unit + "\t" + "\t".join(f"{table[unit][part] * mw:.5f}" for part in PARTS) + "\n")
    print(text, end="")
    print(f"POWER PASS {level} {activity}: {total_w * mw:.3f} mW")


if __name__ == "__main__":
    main()
