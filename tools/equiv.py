#!/usr/bin/env python3
"""Equivalence of a netlist against the RTL with gatesyn's reference and eqcheck."""

import argparse
import collections
import json
import os
import pathlib
import re
import shlex
import subprocess
import sys
import time

VERDICTS = {0: "equivalent", 1: "not equivalent", 2: "no answer", 3: "netlist refused",
            4: "job, library or reference refused", 5: "could not run"}


def step(message):
    print(f"equiv: {message}", flush=True)


def run(command, log, cwd=None):
    with open(log, "w") as handle:
        return subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, cwd=cwd).returncode


def remove_ports(source, target, top, ports):
    """Copy a netlist with some outputs of its top turned into plain wires."""
    text = source.read_text()
    header = re.search(rf"^module\s+{re.escape(top)}\s*\((.*?)\);", text, re.S | re.M)
    if not header:
        sys.exit(f"equiv: no module {top} in {source}")
    names = [name.strip() for name in header.group(1).split(",")]
    kept = [name for name in names if name not in ports]
    if len(names) - len(kept) != len(ports):
        sys.exit(f"equiv: {source} lacks a port among {', '.join(ports)}")
    body = text[header.end():]
    for port in ports:
        body, count = re.subn(rf"^(\s*)output(\s+(\[[^\]]*\]\s*)?{re.escape(port)}\s*;)", r"\1wire\2", body,
                              count=1, flags=re.M)
        if count != 1:
            sys.exit(f"equiv: no output declaration of {port} in {source}")
    target.write_text(text[:header.start()] + f"module {top} (" + ", ".join(kept) + ");" + body)


def yaml_list(items):
    return "[" + ", ".join(f"'{item}'" for item in items) + "]"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--work", required=True, help="folder of the run; its inputs go one folder below")
    parser.add_argument("--rtl", nargs="+", required=True)
    parser.add_argument("--lib", nargs="+", required=True)
    parser.add_argument("--clock", nargs="+", required=True)
    parser.add_argument("--blackbox", nargs="*", default=[])
    parser.add_argument("--remove-port", nargs="*", default=[])
    parser.add_argument("--constant", nargs="*", default=[], help="NAME=VALUE inputs held in the netlist")
    parser.add_argument("--reset", nargs="*", default=[], help="NAME=VALUE resets that start both designs")
    parser.add_argument("--define", nargs="*", default=[], help="NAME=VALUE macros of the RTL")
    parser.add_argument("--hints", help="stages folder of the synthesis")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--wall", type=int, default=3600)
    parser.add_argument("--reference-command", default="gatesyn ref")
    parser.add_argument("--equiv-command", default="eqcheck")
    parser.add_argument("--expect", choices=("equivalent", "different"), default="equivalent")
    args = parser.parse_args()

    # Work in the real folder, which the checker needs free of links
    work = pathlib.Path(args.work).resolve()
    inputs = work / "in"
    inputs.mkdir(parents=True, exist_ok=True)
    for old in ("report.json", "eqcheck.log", "run.log"):
        (work / old).unlink(missing_ok=True)
    netlist = pathlib.Path(args.netlist).resolve()
    if not netlist.is_file():
        sys.exit(f"equiv: no netlist {args.netlist}")

    # Write the reference
    step(f"{args.top}: reference from {len(args.rtl)} RTL files")
    command = shlex.split(args.reference_command) + ["--top", args.top, "--findings", str(inputs / "findings.txt"),
                                                    "-o", str(inputs / "ref.v")]
    for lib in args.lib:
        command += ["--lib", lib]
    for box in args.blackbox:
        command += ["--blackbox", box]
    for port in args.remove_port:
        command += ["--remove-port", port]
    for define in args.define:
        command += [f"-D{define}"]
    command += args.rtl
    if run(command, work / "reference.log") != 0 or not (inputs / "ref.v").is_file():
        sys.exit(f"equiv: the reference failed, see {work / 'reference.log'}")
    kinds = collections.Counter(line.split()[0] for line in (inputs / "findings.txt").read_text().splitlines()
                                if line.strip())
    notable = {kind: kinds[kind] for kind in ("x", "z", "undriven", "latch", "full_case", "parallel_case", "stop")
               if kinds[kind]}
    step(f"{args.top}: reference findings {notable or 'none of note'}")
    if "stop" in notable:
        sys.exit("equiv: the reference was stopped")

    # Copy the netlist without the ports that the reference lacks
    step(f"{args.top}: netlist {args.netlist}")
    remove_ports(netlist, inputs / "net.v", args.top, args.remove_port)

    # Write the job
    constants = dict(item.split("=", 1) for item in args.constant)
    lines = [
        "input_paths:",
        "  - ['in/ref.v', 'in/ref.v.boxes']",
        "  - ['in/net.v', 'in/ref.v.boxes']",
        f"verilog_design1_top: '{args.top}'",
        f"verilog_design2_top: '{args.top}'",
        f"liberty_files: {yaml_list(args.lib)}",
        "mode: replace",
        "golden_x: free",
        "coarse_cells: true",
        f"clock: {yaml_list(args.clock)}",
    ]
    # Several clocks: glitches and crossings are left to the crossing check and the bench
    if len(args.clock) > 1:
        lines.append("control_rule: off")
    if constants:
        lines.append("constants: {" + ", ".join(f"{name}: {value}" for name, value in constants.items()) + "}")
    resets = dict(item.split("=", 1) for item in args.reset)
    if resets:
        lines.append("reset: {" + ", ".join(f"{name}: {value}" for name, value in resets.items()) + "}")
        lines.append("reset_cycles: 4")
    if args.hints:
        hints = pathlib.Path(args.hints).resolve()
        if not hints.is_dir():
            sys.exit(f"equiv: no hints folder {args.hints}")
        lines.append(f"hints: ['{hints}']")
    lines += [
        "report_json: 'report.json'",
        "log_file: 'eqcheck.log'",
        f"threads: {args.threads}",
        f"budget_wall_s: {args.wall}",
    ]
    (work / "job.yaml").write_text("\n".join(lines) + "\n")

    # Run the check
    step(f"{args.top}: proving, {args.threads} threads, at most {args.wall} s")
    start = time.monotonic()
    code = run(shlex.split(args.equiv_command) + ["--config", "job.yaml"], work / "run.log", cwd=work)
    seconds = time.monotonic() - start

    # Report the figures
    report_file = work / "report.json"
    if report_file.is_file():
        report = json.loads(report_file.read_text())
        golden, candidate = report["designs"][0], report["designs"][1]
        comparison = report.get("comparison", {})
        points = golden["compare_points"]
        step(f"{args.top}: {report.get('verdict')} in {seconds:.1f} s, "
             f"{comparison.get('compare_points_compared', 0)} points compared "
             f"({points['top_outputs']} outputs, {points['sequential_inputs']} register words, "
             f"{points['other']} box pins), "
             f"{candidate['free_variables']['sequential_outputs']} stores in the netlist, "
             f"{comparison.get('differences_found', 0)} differences")
        for assumption in report.get("assumes", []):
            step(f"{args.top}: assumes {assumption}")
    else:
        step(f"{args.top}: no report after {seconds:.1f} s")
    for line in (work / "run.log").read_text().splitlines():
        if "Found difference for" in line or "suspect:" in line:
            step(f"{args.top}: {line.split('] ', 3)[-1]}")

    # Judge by the exit code alone
    verdict = VERDICTS.get(code, f"exit {code}")
    if args.expect == "equivalent":
        if code != 0:
            sys.exit(f"equiv: FAIL {args.top}: {verdict} (exit {code}), see {work / 'run.log'}")
        step(f"PASS {args.top}: equivalent to the RTL")
    else:
        if code != 1:
            sys.exit(f"equiv: FAIL {args.top}: a changed netlist gave '{verdict}' (exit {code}), not a difference")
        step(f"PASS {args.top}: the changed netlist was found different, as it should be")


if __name__ == "__main__":
    main()
