#!/usr/bin/env python3
"""Timing views against the netlist's own port timing."""

import argparse
import re
import sys
from pathlib import Path

CHECK = "view_correlation"

# Arcs that the read-back compares, and clock pin checks that it leaves to sign-off
COMPARED = {"setup_rising", "hold_rising", "rising_edge", "min_clock_tree_path", "max_clock_tree_path"}
CLOCK_PIN_CHECKS = {"min_pulse_width", "minimum_period"}
TABLES = {"cell_rise", "cell_fall", "rise_transition", "fall_transition", "rise_constraint", "fall_constraint"}
JUDGED = {"setup", "hold", "max", "min", "early", "late"}
TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[A-Za-z_0-9.+\-\[\]!\']+|[(){}:;,]')


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.children = []


def tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S).replace("\\\n", " ")
    return TOKEN.findall(text)


def parse_liberty(path):
    """Groups of a Liberty file as a tree; raises ValueError where the syntax breaks."""
    words = tokens(Path(path).read_text(errors="replace"))
    root = Group("file", [])
    stack = [root]
    index = 0
    while index < len(words):
        word = words[index]
        if word == "}":
            if len(stack) == 1:
                raise ValueError("unbalanced brace")
            stack.pop()
            index += 1
            continue
        if index + 1 >= len(words):
            raise ValueError(f"file ends after {word}")
        after = words[index + 1]
        if after == ":":
            value = words[index + 2]
            if index + 3 >= len(words) or words[index + 3] != ";":
                raise ValueError(f"attribute {word} lacks its semicolon")
            stack[-1].attributes[word] = value.strip('"')
            index += 4
        elif after == "(":
            close = words.index(")", index)
            args = [item.strip('"') for item in words[index + 2:close] if item != ","]
            if close + 1 < len(words) and words[close + 1] == "{":
                group = Group(word, args)
                stack[-1].children.append(group)
                stack.append(group)
                index = close + 2
            else:
                stack[-1].children.append(Group(word, args))
                if close + 1 < len(words) and words[close + 1] == ";":
                    close += 1
                index = close + 1
        else:
            raise ValueError(f"unexpected {word} {after}")
    if len(stack) != 1:
        raise ValueError("file ends inside a group")
    return root


def numbers(texts):
    values = []
    for text in texts:
        for item in text.split(","):
            values.append(float(item))
    return values


def check_lib(path, cell_name):
    """Parse every arc of the cell, and return its arc counts and problems."""
    problems = []
    try:
        root = parse_liberty(path)
    except (OSError, ValueError) as error:
        return {}, [f"{path}: not parsed ({error})"]
    libraries = [group for group in root.children if group.kind == "library"]
    if len(libraries) != 1:
        return {}, [f"{path}: {len(libraries)} library groups"]
    library = libraries[0]
    templates = {}
    for group in library.children:
        if group.kind == "lu_table_template":
            sizes = []
            for key in ("index_1", "index_2", "index_3"):
                index = [child for child in group.children if child.kind == key]
                if index:
                    sizes.append(len(numbers(index[0].args)))
            templates[group.args[0]] = sizes
    cells = [group for group in library.children if group.kind == "cell" and group.args == [cell_name]]
    if len(cells) != 1:
        return {}, [f"{path}: {len(cells)} cells named {cell_name}"]

    # Collect the pins, bus bits included
    pins = {}
    for group in cells[0].children:
        if group.kind == "pin":
            pins[group.args[0]] = group
        elif group.kind == "bus":
            pins.update((pin.args[0], pin) for pin in group.children if pin.kind == "pin")
    counts = {}
    for name, pin in pins.items():
        for timing in (child for child in pin.children if child.kind == "timing"):
            kind = timing.attributes.get("timing_type", "combinational")
            counts[kind] = counts.get(kind, 0) + 1
            if kind not in COMPARED | CLOCK_PIN_CHECKS:
                problems.append(f"pin {name}: {kind} arcs are not compared")
            related = timing.attributes.get("related_pin")
            if related is None and kind not in ("min_clock_tree_path", "max_clock_tree_path"):
                problems.append(f"pin {name}: {kind} arc without a related pin")
            elif related is not None and related not in pins:
                problems.append(f"pin {name}: {kind} arc related to {related}, which the cell lacks")
            for table in (child for child in timing.children if child.kind in TABLES):
                values = [child for child in table.children if child.kind == "values"]
                if len(values) != 1:
                    problems.append(f"pin {name}: {kind} {table.kind} has {len(values)} value lists")
                    continue
                try:
                    found = len(numbers(values[0].args))
                except ValueError:
                    problems.append(f"pin {name}: {kind} {table.kind} holds a value that is no number")
                    continue
                template = table.args[0] if table.args else "scalar"
                sizes = [1] if template == "scalar" else templates.get(template)
                if sizes is None:
                    problems.append(f"pin {name}: {kind} {table.kind} names no known template {template}")
                    continue
                expected = 1
                for size in sizes:
                    expected *= size
                if found != expected:
                    problems.append(f"pin {name}: {kind} {table.kind} holds {found} values, {template} wants {expected}")
    if not counts:
        problems.append(f"{path}: cell {cell_name} has no arcs")
    return counts, problems


def read_figures(path):
    """Figures, problems and the end line of one session's table."""
    figures, problems, ended = {}, [], False
    try:
        lines = Path(path).read_text().splitlines()
    except OSError as error:
        return figures, [f"cannot read {path}: {error.strerror}"], False
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        if fields[0] == "problem":
            problems.append(fields[1] if len(fields) > 1 else "unnamed problem")
        elif fields[0] == "end":
            ended = True
        elif fields[0] in ("input", "output", "insertion"):
            try:
                figures[tuple(fields[:4])] = (float(fields[4]), fields[5] if len(fields) > 5 else "")
            except (IndexError, ValueError):
                problems.append(f"{path} line {number} not understood")
        elif fields[0] not in ("clock", "lef"):
            problems.append(f"{path} line {number} not understood")
    if not ended:
        problems.append(f"{path} has no end line: the session did not finish")
    return figures, problems, ended


def compare(args):
    netlist, netlist_problems, _ = read_figures(args.netlist)
    view, view_problems, _ = read_figures(args.view)
    problems = [f"netlist side: {text}" for text in netlist_problems] + [f"view side: {text}" for text in view_problems]
    for lib in args.lib:
        counts, lib_problems = check_lib(lib, args.cell)
        problems += [f"{Path(lib).name}: {text}" for text in lib_problems]
        listed = ", ".join(f"{count} {kind}" for kind, count in sorted(counts.items()))
        print(f"{CHECK}: {Path(lib).name} arcs: {listed or 'none'}")

    # Compare every figure that either side has
    rows = []
    for key in sorted(set(netlist) | set(view)):
        kind, group, clock, check = key
        ours = netlist.get(key)
        theirs = view.get(key)
        where = (ours or theirs)[1]
        if check not in JUDGED:
            result = "info"
        elif ours is None:
            result = "FAIL"
            where = "missing on the netlist side"
        elif theirs is None:
            result = "FAIL"
            where = "missing in the view"
        else:
            result = None
        if ours is not None and theirs is not None:
            difference = theirs[0] - ours[0]
            tolerance = max(args.tolerance_ps, args.tolerance_share * max(abs(ours[0]), abs(theirs[0])))
            if result is None:
                result = "pass" if abs(difference) <= tolerance else "FAIL"
            cells = [f"{ours[0]:.2f}", f"{theirs[0]:.2f}", f"{difference:.2f}", f"{tolerance:.2f}"]
        else:
            difference = None
            cells = [f"{ours[0]:.2f}" if ours else "-", f"{theirs[0]:.2f}" if theirs else "-", "-", "-"]
        rows.append((kind, group, clock, check, *cells, result, where, difference))

    with open(args.table, "w") as handle:
        handle.write("kind\tgroup\tclock\tcheck\tnetlist_ps\tview_ps\tdifference_ps\ttolerance_ps\tresult\twhere\n")
        for row in rows:
            handle.write("\t".join(row[:-1]) + "\n")

    # Name the worst figure of each kind and the verdict
    judged = [row for row in rows if row[8] != "info"]
    failed = [row for row in judged if row[8] == "FAIL"]
    compared = [row for row in judged if row[-1] is not None]
    for kind in ("insertion", "input", "output"):
        of_kind = [row for row in compared if row[0] == kind]
        if of_kind:
            worst = max(of_kind, key=lambda row: abs(row[-1]))
            print(f"{CHECK}: {kind:9s} {len(of_kind):4d} figures, worst {worst[-1]:+.2f} ps at "
                  f"{worst[1]} {worst[2]} {worst[3]}")
    order = {"insertion": 0, "input": 1, "output": 2}
    failed.sort(key=lambda row: (order[row[0]], -abs(row[-1]) if row[-1] is not None else 0))
    for row in failed[:12]:
        print(f"{CHECK}: FAIL {' '.join(row[:4])}: netlist {row[4]} ps, view {row[5]} ps ({row[9]})")
    if len(failed) > 12:
        print(f"{CHECK}: {len(failed) - 12} more failures in {args.table}")
    if not judged:
        problems.append("no figure was compared")
    rule = f"tolerance max({args.tolerance_ps:g} ps, {100 * args.tolerance_share:g}%)"
    if compared:
        worst = max(compared, key=lambda row: abs(row[-1]))
        summary = f"{len(judged)} figures, worst {worst[-1]:+.2f} ps at {' '.join(worst[:4])}, {rule}"
    else:
        summary = f"{len(judged)} figures, {rule}"
    verdict = "FAIL" if failed or problems else "PASS"
    line = f"VIEWS {verdict} {args.label}: "
    if failed:
        line += f"{len(failed)} beyond tolerance or missing, "
    line += summary
    if problems:
        shown = problems[:3] + ([f"{len(problems) - 3} more"] if len(problems) > 3 else [])
        line += f" ({'; '.join(shown)})"
    print(line)
    Path(args.verdict).write_text(line + "\n")
    return 0 if verdict == "PASS" else 1


def shift_tree(args):
    """Copy a view with one clock pin's tree paths moved by a fixed time."""
    text = Path(args.lib).read_text()
    start = text.find(f'pin("{args.pin}")')
    if start < 0:
        print(f"{CHECK}: {args.lib} has no pin {args.pin}")
        return 1
    depth, end = 0, text.index("{", start)
    for end in range(end, len(text)):
        depth += {"{": 1, "}": -1}.get(text[end], 0)
        if depth == 0:
            break
    block = text[start:end]
    shifted = 0

    def move(match):
        values = ",".join(f"{float(value) + args.ps:.2f}" for value in match.group(1).split(","))
        return f'values("{values}")'

    pieces = re.split(r"(timing\(\)\s*\{)", block)
    for index in range(2, len(pieces), 2):
        if re.search(r"timing_type : (min|max)_clock_tree_path;", pieces[index].split("timing()")[0]):
            pieces[index] = re.sub(r'values\("([^"]*)"\)', move, pieces[index])
            shifted += 1
    if shifted != 2:
        print(f"{CHECK}: pin {args.pin} has {shifted} clock tree path arcs, not two")
        return 1
    Path(args.out).write_text(text[:start] + "".join(pieces) + text[end:])
    print(f"{CHECK}: {args.out}: {args.pin} clock tree paths moved by {args.ps:+g} ps")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    judge = commands.add_parser("compare", help="compare the two sides' figures and write the table")
    judge.add_argument("--netlist", required=True)
    judge.add_argument("--view", required=True)
    judge.add_argument("--lib", action="append", default=[], help="view whose every arc must parse")
    judge.add_argument("--cell", required=True)
    judge.add_argument("--label", required=True)
    judge.add_argument("--table", required=True)
    judge.add_argument("--verdict", required=True)
    judge.add_argument("--tolerance-ps", type=float, required=True)
    judge.add_argument("--tolerance-share", type=float, required=True)
    move = commands.add_parser("shift-tree", help="write a view whose clock tree paths at one pin are moved")
    move.add_argument("lib")
    move.add_argument("out")
    move.add_argument("--pin", required=True)
    move.add_argument("--ps", type=float, required=True)
    args = parser.parse_args()
    return compare(args) if args.command == "compare" else shift_tree(args)


if __name__ == "__main__":
    sys.exit(main())
