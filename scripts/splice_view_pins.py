#!/usr/bin/env python3
"""Bounded pins of a timing view"""

import argparse
import re
import sys
from pathlib import Path


def group_end(text, start):
    """Return the index just past the brace group that opens at or after start."""
    depth = 0
    index = text.index("{", start)
    while index < len(text):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return index + 1
        index += 1
    raise ValueError(f"unclosed group at {start}")


def pin_groups(text):
    """Map each pin name to the span of its pin group."""
    groups = {}
    for match in re.finditer(r'^\s*pin\("([^"]+)"\)\s*\{', text, re.M):
        groups[match.group(1)] = (match.start(), group_end(text, match.start()))
    return groups


def templates(text):
    """Map each table template name to its group's text."""
    found = {}
    for match in re.finditer(r"^\s*lu_table_template\((\w+)\)\s*\{", text, re.M):
        found[match.group(1)] = text[match.start():group_end(text, match.start())]
    return found


def main():
    parser = argparse.ArgumentParser(description="Take the named pins' groups of a timing view from a second view")
    parser.add_argument("view", type=Path, help="view written with propagated clocks")
    parser.add_argument("ideal", type=Path, help="the same view written with ideal clocks")
    parser.add_argument("out", type=Path)
    parser.add_argument("--pins", required=True, help="regular expression of the pins to take from the ideal view")
    parser.add_argument("--prefix", default="bounded_", help="prefix of the taken templates' names")
    args = parser.parse_args()

    view = args.view.read_text()
    ideal = args.ideal.read_text()
    wanted = re.compile(args.pins)
    view_pins = pin_groups(view)
    ideal_pins = pin_groups(ideal)
    names = sorted(name for name in view_pins if wanted.fullmatch(name))
    if not names:
        sys.exit(f"splice_view_pins: no pin of {args.view} matches {args.pins}")
    missing = [name for name in names if name not in ideal_pins]
    if missing:
        sys.exit(f"splice_view_pins: {args.ideal} lacks pins {', '.join(missing)}")

    # Take each pin's group, with its templates under names of their own
    ideal_templates = templates(ideal)
    taken = {}
    replaced = {}
    for name in names:
        start, end = ideal_pins[name]
        block = ideal[start:end]
        for template in set(re.findall(r"\((template_\d+)\)", block)):
            if template not in ideal_templates:
                sys.exit(f"splice_view_pins: {args.ideal} lacks template {template}")
            taken[template] = ideal_templates[template].replace(f"({template})", f"({args.prefix}{template})", 1)
            block = re.sub(rf"\({template}\)", f"({args.prefix}{template})", block)
        replaced[name] = block

    # Write the view with the groups replaced, last first so that the spans hold
    out = view
    for name in sorted(names, key=lambda pin: view_pins[pin][0], reverse=True):
        start, end = view_pins[name]
        out = out[:start] + replaced[name] + out[end:]
    cell = re.search(r"^\s*cell\s*\(", out, re.M)
    if not cell:
        sys.exit(f"splice_view_pins: no cell group in {args.view}")
    out = out[:cell.start()] + "".join(f"{taken[name]}\n" for name in sorted(taken)) + out[cell.start():]
    args.out.write_text(out)
    print(f"splice_view_pins: {len(names)} pins taken from {args.ideal.name}, {len(taken)} templates, wrote {args.out}")


if __name__ == "__main__":
    main()
