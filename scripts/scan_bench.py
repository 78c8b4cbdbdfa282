#!/usr/bin/env python3
"""Scan shift bench tables from a stitched netlist and its chain report."""

import argparse
import collections
import csv
import pathlib
import re
import sys

SCAN_FLOP = re.compile(r"^\s*(SDF\w+)\s+(\\\S+|\w+)\s*\(", re.M)
STAGE_FLOP = re.compile(r"^\s*(DFF[HL]QN\w+)\s+(\\\S+|\w+)\s*\(", re.M)
DECLARATION = re.compile(r"^\s*(input|output|inout)\s+(\[\s*(\d+)\s*:\s*(\d+)\s*\]\s*)?([\w$]+)\s*;", re.M)


def fail(message):
    print(f"scan_bench: {message}", file=sys.stderr)
    sys.exit(1)


def top_module(text, top):
    start = re.search(rf"^module\s+{re.escape(top)}\s*\(", text, re.M)
    if not start:
        fail(f"no module {top} in the netlist")
    end = text.find("endmodule", start.end())
    if end < 0:
        fail(f"module {top} has no end")
    return text[start.start():end]


def read_chains(path):
    chains = collections.defaultdict(list)
    with open(path, newline="") as handle:
        rows = csv.DictReader(handle, delimiter="\t")
        needed = {"chain", "position", "group", "domain", "flop"}
        if rows.fieldnames is None or not needed <= set(rows.fieldnames):
            fail(f"{path}: header must hold {', '.join(sorted(needed))}")
        for line, row in enumerate(rows, start=2):
            try:
                chain = int(row["chain"])
                position = int(row["position"])
                group = int(row["group"])
            except (TypeError, ValueError):
                fail(f"{path}:{line}: unreadable line")
            if group not in range(4) or row["domain"] not in ("fabric", "chiplet"):
                fail(f"{path}:{line}: group {row['group']} or domain {row['domain']} unknown")
            chains[chain].append((position, group, row["domain"], row["flop"]))
    if not chains:
        fail(f"{path}: no chains")
    if sorted(chains) != list(range(len(chains))):
        fail(f"{path}: chains are not numbered 0 to {len(chains) - 1}")
    table = []
    for chain in range(len(chains)):
        flops = sorted(chains[chain])
        if [entry[0] for entry in flops] != list(range(len(flops))):
            fail(f"{path}: chain {chain} has gaps in its positions")
        groups = {entry[1] for entry in flops}
        domains = {entry[2] for entry in flops}
        if len(groups) != 1 or len(domains) != 1:
            fail(f"{path}: chain {chain} spans groups {sorted(groups)} or domains {sorted(domains)}")
        table.append((len(flops), groups.pop(), domains.pop(), [entry[3] for entry in flops]))
    return table


def port_binding(name, direction):
    if direction == "output":
        return ""
    if name == "scan_in":
        return "scan_in"
    if name in ("test_mode", "scan_en") or name.endswith("rst_n"):
        return "1'b1"
    match = re.fullmatch(r"shift_clk(\d)", name)
    if match:
        return f"shift_clk[{match.group(1)}]"
    return "'0"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("chains", help="chain report: chain, position, group, domain, flop, ...")
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True, help="folder for scan_chains.svh and scan_dut.svh")
    args = parser.parse_args()

    text = pathlib.Path(args.netlist).read_text()
    module = top_module(text, args.top)
    table = read_chains(args.chains)

    # Match the report's flops against the netlist's scan flops
    # The layout database escapes brackets inside a name, and Verilog escapes the whole name.
    netlist_flops = {name.replace("\\", "") for _, name in SCAN_FLOP.findall(module)}
    report_flops = [flop.replace("\\", "") for _, _, _, flops in table for flop in flops]
    if len(set(report_flops)) != len(report_flops):
        fail("a flop stands in the chain report twice")
    # A chain may end on a plain output stage beside its pin
    stage_flops = {name.replace("\\", "") for _, name in STAGE_FLOP.findall(module)}
    last_flops = {flops[-1].replace("\\", "") for _, _, _, flops in table}
    missing = set(report_flops) - netlist_flops - (stage_flops & last_flops)
    unchained = netlist_flops - set(report_flops)
    if missing or unchained:
        for name in sorted(missing)[:5]:
            print(f"  in the report, not a scan flop of the netlist: {name}", file=sys.stderr)
        for name in sorted(unchained)[:5]:
            print(f"  a scan flop of the netlist on no chain: {name}", file=sys.stderr)
        fail(f"{len(missing)} reported flops missing, {len(unchained)} scan flops unchained")

    # Read the ports
    ports = []
    for direction, _, high, low, name in DECLARATION.findall(module):
        ports.append((direction, name, int(high) if high else None, int(low) if low else None))
    names = {name for _, name, _, _ in ports}
    for needed in ("scan_in", "scan_out", "scan_en", "test_mode"):
        if needed not in names:
            fail(f"module {args.top} has no port {needed}")
    scan_width = next(high - low + 1 for _, name, high, low in ports if name == "scan_out")
    if scan_width != len(table):
        fail(f"scan_out has {scan_width} bits for {len(table)} chains")

    out = pathlib.Path(args.out)
    out.mkdir(parents=True, exist_ok=True)

    # Write the chain table
    lengths = ", ".join(str(length) for length, _, _, _ in table)
    groups = ", ".join(str(group) for _, group, _, _ in table)
    chiplet = ", ".join("1" if domain == "chiplet" else "0" for _, _, domain, _ in table)
    (out / "scan_chains.svh").write_text(
        f"localparam string DESIGN = \"{args.top}\";\n"
        f"localparam int CHAIN_COUNT = {len(table)};\n"
        f"localparam int CHAIN_LENGTH[CHAIN_COUNT] = '{{{lengths}}};\n"
        f"localparam int CHAIN_GROUP[CHAIN_COUNT] = '{{{groups}}};\n"
        f"localparam bit CHAIN_CHIPLET[CHAIN_COUNT] = '{{{chiplet}}};\n")

    # Write the instance, shift mode held and functional inputs quiet
    bindings = [f"    .{name}({port_binding(name, direction)})" for direction, name, _, _ in ports
                if name != "scan_out"]
    bindings.append("    .scan_out(scan_out)")
    (out / "scan_dut.svh").write_text(f"  {args.top} u_dut (\n" + ",\n".join(bindings) + "\n  );\n")

    flop_count = sum(length for length, _, _, _ in table)
    per_group = collections.Counter()
    for length, group, _, _ in table:
        per_group[group] += length
    summary = ", ".join(f"group {group} {per_group[group]}" for group in sorted(per_group))
    print(f"scan_bench: {args.top}, {len(table)} chains, {flop_count} flops ({summary}), "
          f"longest {max(length for length, _, _, _ in table)}")


if __name__ == "__main__":
    main()
