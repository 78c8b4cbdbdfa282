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


def write_reference(args, sources, target, log, label):
    """Write one design as the checker's word-level reference."""
    findings = target.with_name(target.stem + "_findings.txt")
    command = shlex.split(args.reference_command) + ["--top", args.top, "--findings", str(findings),
                                                    "-o", str(target)]
    for lib in args.lib:
        command += ["--lib", lib]
    for box in args.blackbox:
        command += ["--blackbox", box]
    for port in args.remove_port:
        command += ["--remove-port", port]
    for define in args.define:
        command += [f"-D{define}"]
    command += sources
    if run(command, log) != 0 or not target.is_file():
        sys.exit(f"equiv: the reference failed, see {log}")
    kinds = collections.Counter(line.split()[0] for line in findings.read_text().splitlines() if line.strip())
    notable = {kind: kinds[kind] for kind in ("x", "z", "undriven", "latch", "full_case", "parallel_case", "stop")
               if kinds[kind]}
    step(f"{args.top}: {label} findings {notable or 'none of note'}")
    if "stop" in notable:
        sys.exit("equiv: the reference was stopped")


def lower(args, reference, target, log):
    """Lower a word-level reference to generic gates, since the checker takes no word cells as candidate.

    Bits that the lowering leaves undefined, such as those of a shift read past the end of its word,
    are tied to 0 and counted.
    """
    raw = target.with_name(target.stem + "_raw.v")
    boxes = reference.with_name(reference.name + ".boxes")
    script = (f"read_verilog {boxes}; " if boxes.is_file() else "") + \
        f"read_verilog -icells {reference}; hierarchy -top {args.top}; techmap; " \
        f"write_verilog -noattr -noexpr {raw}; setundef -zero; write_verilog -noattr -noexpr {target}"
    if run(shlex.split(args.lower_command) + ["-q", "-p", script], log) != 0 or not target.is_file():
        sys.exit(f"equiv: the lowering failed, see {log}")
    undefined = 0
    for base, value in re.findall(r"\d+'([bh])([0-9a-fA-FxXzZ_]+)", raw.read_text()):
        digits = sum(value.lower().count(letter) for letter in "xz")
        undefined += digits * (4 if base == "h" else 1)
    return undefined


def yaml_list(items):
    return "[" + ", ".join(f"'{item}'" for item in items) + "]"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", required=True)
    candidate = parser.add_mutually_exclusive_group(required=True)
    candidate.add_argument("--netlist")
    candidate.add_argument("--candidate-rtl", nargs="+", help="RTL of the candidate, lowered to generic gates")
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
    parser.add_argument("--hint-file", nargs="*", default=[], help="relations between the designs' registers")
    parser.add_argument("--mode", choices=("replace", "reset", "twoway", "strict", "settled"), default="replace")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--wall", type=int, default=3600)
    parser.add_argument("--reference-command", default="gatesyn ref")
    parser.add_argument("--equiv-command", default="eqcheck")
    parser.add_argument("--lower-command", default="yosys")
    parser.add_argument("--expect", choices=("equivalent", "different"), default="equivalent")
    args = parser.parse_args()

    # Work in the real folder, which the checker needs free of links
    work = pathlib.Path(args.work).resolve()
    inputs = work / "in"
    inputs.mkdir(parents=True, exist_ok=True)
    for old in ("report.json", "eqcheck.log", "run.log"):
        (work / old).unlink(missing_ok=True)
    if args.netlist:
        netlist = pathlib.Path(args.netlist).resolve()
        if not netlist.is_file():
            sys.exit(f"equiv: no netlist {args.netlist}")
    hint_files = [pathlib.Path(name).resolve() for name in args.hint_file]
    for hint in hint_files:
        if not hint.is_file():
            sys.exit(f"equiv: no hint file {hint}")

    # Write the reference
    step(f"{args.top}: reference from {len(args.rtl)} RTL files")
    write_reference(args, args.rtl, inputs / "ref.v", work / "reference.log", "reference")

    # Lower the candidate RTL, or copy the netlist without the ports that the reference lacks
    if args.candidate_rtl:
        step(f"{args.top}: candidate from {len(args.candidate_rtl)} RTL files")
        write_reference(args, args.candidate_rtl, inputs / "candidate_ref.v", work / "candidate_reference.log",
                        "candidate")
        if (inputs / "candidate_ref.v.boxes").read_text() != (inputs / "ref.v.boxes").read_text():
            sys.exit("equiv: the two designs' black boxes differ")
        undefined = lower(args, inputs / "candidate_ref.v", inputs / "net.v", work / "lower.log")
        step(f"{args.top}: candidate lowered to generic gates, {undefined} undefined bits tied to 0")
    else:
        step(f"{args.top}: netlist {args.netlist}")
        remove_ports(netlist, inputs / "net.v", args.top, args.remove_port)

    # Copy the hint files, each into a folder of its own
    hint_folders = []
    for index, hint in enumerate(hint_files):
        folder = inputs / f"hint_{index}"
        folder.mkdir(exist_ok=True)
        (folder / "hints.lec").write_text(hint.read_text())
        hint_folders.append(str(folder))
        step(f"{args.top}: hints {hint.name}")

    # Write the job
    constants = dict(item.split("=", 1) for item in args.constant)
    lines = [
        "input_paths:",
        "  - ['in/ref.v', 'in/ref.v.boxes']",
        "  - ['in/net.v', 'in/ref.v.boxes']",
        f"verilog_design1_top: '{args.top}'",
        f"verilog_design2_top: '{args.top}'",
        f"liberty_files: {yaml_list(args.lib)}",
        f"mode: {args.mode}",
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
    # A candidate of generic gates needs the checker to read them
    if args.candidate_rtl:
        lines.append("fine_cells: both")
    if args.hints:
        hints = pathlib.Path(args.hints).resolve()
        if not hints.is_dir():
            sys.exit(f"equiv: no hints folder {args.hints}")
        hint_folders.insert(0, str(hints))
    if hint_folders:
        lines.append(f"hints: {yaml_list(hint_folders)}")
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
        if hint_files:
            hint_note = str(report.get("hints", "none"))
            step(f"{args.top}: hints {hint_note[:160]}{' ...' if len(hint_note) > 160 else ''}")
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
