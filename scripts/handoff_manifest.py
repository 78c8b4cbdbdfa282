#!/usr/bin/env python3
"""Hand-off folder with its manifest and sums."""

import argparse
import hashlib
import re
import shutil
import sys
from pathlib import Path

CHECK = "handoff_manifest"

# Operating points of the Liberty corners: (voltage, temperature) to corner
OPERATING_POINTS = {(0.63, 100.0): "SS", (0.70, 25.0): "TT", (0.77, 0.0): "FF"}
CORNER_WORDS = {"slow": "SS", "ss": "SS", "typical": "TT", "tt": "TT", "fast": "FF", "ff": "FF"}

VIEWS = {".gds": "GDS", ".lef": "LEF", ".lib": "Liberty", ".v": "netlist", ".spef": "SPEF", ".sdc": "SDC",
         ".tsv": "scan chains"}
CHAIN_COLUMNS = {"chain", "position", "group", "domain", "flop"}

# Folders of a revision's files, and the cell that they hold
REVISION_CELLS = {"noc_top_eco": "noc_top"}


def fail(message):
    print(f"{CHECK}: FAIL: {message}")
    sys.exit(1)


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def head(path, size=1 << 16):
    with open(path, "rb") as handle:
        return handle.read(size).decode("latin-1")


def extraction_models(rules):
    """Number of models that the extraction rules hold."""
    try:
        text = Path(rules).read_text(errors="replace")
    except OSError as error:
        fail(f"cannot read {rules}: {error}")
    rate = re.search(r"^\s*DensityRate\s+(\d+)", text, re.M)
    if not rate:
        fail(f"{rules} has no DensityRate line")
    declared = int(rate.group(1))
    found = len(re.findall(r"^\s*DensityModel\s+\d+", text, re.M))
    if declared != found:
        fail(f"{rules} declares {declared} models and holds {found}")
    return declared


def name_words(path):
    return re.split(r"[_.]", Path(path).name.lower())


def mode_of(design, path, view):
    words = name_words(path)
    for mode in ("func", "shift"):
        if mode in words:
            return mode
    if view in ("Liberty", "SDC") and design == "noc_tile":
        return "merged"
    return "-"


def check_liberty(design, path, name):
    """Corner of a Liberty view from its operating point, held to the corner in its hand-off name."""
    text = head(path)
    library = re.search(r"^\s*library\s*\(\s*(\S+?)\s*\)", text, re.M)
    voltage = re.search(r"^\s*nom_voltage\s*:\s*([\d.]+)", text, re.M)
    temperature = re.search(r"^\s*nom_temperature\s*:\s*(-?[\d.]+)", text, re.M)
    if not (library and voltage and temperature):
        fail(f"{path}: no library name, nom_voltage or nom_temperature")
    point = (round(float(voltage.group(1)), 2), round(float(temperature.group(1)), 1))
    corner = OPERATING_POINTS.get(point)
    if corner is None:
        fail(f"{path}: {point[0]} V and {point[1]} C match no corner")
    named = [CORNER_WORDS[word] for word in name_words(name) if word in CORNER_WORDS]
    if named != [corner]:
        fail(f"{path}: handed off as {name} for corner {'/'.join(named) or 'none'} but written at {corner} "
             f"({point[0]} V, {point[1]} C)")
    if not re.search(rf"\bcell\s*\(\s*\"?{re.escape(design)}\"?\s*\)", Path(path).read_text(errors="replace")):
        fail(f"{path}: no cell {design}")
    return corner


def check_file(design, path, name, view):
    """Hold a file to its view's form and return its corner and block size."""
    corner, size = "-", None
    if view == "GDS":
        with open(path, "rb") as handle:
            if handle.read(4) != b"\x00\x06\x00\x02":
                fail(f"{path}: does not start with a GDS header record")
    elif view == "LEF":
        text = Path(path).read_text(errors="replace")
        macro = re.search(rf"^\s*MACRO\s+{re.escape(design)}\s*$(.*?)^\s*END\s+{re.escape(design)}\s*$",
                          text, re.M | re.S)
        if not macro:
            fail(f"{path}: no MACRO {design}")
        found = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", macro.group(1), re.M)
        if not found:
            fail(f"{path}: MACRO {design} has no SIZE")
        size = (found.group(1), found.group(2))
    elif view == "Liberty":
        corner = check_liberty(design, path, name)
    elif view == "netlist":
        if not re.search(rf"^\s*module\s+{re.escape(design)}\b", Path(path).read_text(errors="replace"), re.M):
            fail(f"{path}: no module {design}")
    elif view == "SPEF":
        if not re.search(rf"^\*DESIGN\s+\"?{re.escape(design)}\"?\s*$", head(path), re.M):
            fail(f"{path}: *DESIGN is not {design}")
        corner = "SS, TT, FF"
    elif view == "scan chains":
        columns = set(head(path, 4096).splitlines()[0].split("\t"))
        if not CHAIN_COLUMNS <= columns:
            fail(f"{path}: header lacks {', '.join(sorted(CHAIN_COLUMNS - columns))}")
    elif view == "SDC":
        text = Path(path).read_text(errors="replace")
        if "create_clock" not in text:
            fail(f"{path}: creates no clock")
        if "FAB_PERIOD_PS" not in text:
            fail(f"{path}: takes no fabric period from FAB_PERIOD_PS")
    return corner, size


def views_check(path):
    """Verdict lines of the views' read-back, each with its table and the table's sum."""
    try:
        lines = Path(path).read_text().splitlines()
    except OSError as error:
        fail(f"cannot read the views' read-back {path}: {error.strerror}")
    results = []
    for line in lines:
        verdict, _, table = line.partition("\t")
        if not re.match(r"VIEWS (PASS|FAIL) ", verdict) or not Path(table).is_file():
            fail(f"{path}: line not understood or table missing: {line}")
        results.append((verdict, table, sha256(table)))
    if not results:
        fail(f"{path} holds no verdict")
    return results


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", required=True, help="folder to write")
    parser.add_argument("--rc-rules", required=True, help="extraction rules that made the SPEF")
    parser.add_argument("--layout", action="append", default=[], metavar="DESIGN=ODB",
                        help="database that a design's views come from")
    parser.add_argument("--file", action="append", default=[], metavar="DESIGN/NAME=SOURCE",
                        help="file to hand off, under the design's folder")
    parser.add_argument("--views-check", metavar="VERDICTS",
                        help="verdicts and tables of the top views' read-back, one tab-separated pair a line")
    args = parser.parse_args()

    # Parasitics serve every corner only while the rules hold one model
    models = extraction_models(args.rc_rules)
    if models != 1:
        fail(f"{args.rc_rules} holds {models} models: write one SPEF for each corner")
    print(f"{CHECK}: {args.rc_rules} holds one extraction model")

    read_back = views_check(args.views_check) if args.views_check else []

    out = Path(args.out)
    if out.exists():
        fail(f"{out} exists")
    out.mkdir(parents=True)

    # Sum the source databases
    layouts = []
    for entry in args.layout:
        design, _, source = entry.partition("=")
        if not Path(source).is_file():
            fail(f"missing layout {source}")
        layouts.append((design, source, sha256(source)))

    # Copy and check each file
    rows = []
    sizes = {}
    for entry in args.file:
        destination, _, source = entry.partition("=")
        design = destination.split("/")[0]
        cell = REVISION_CELLS.get(design, design)
        source_path = Path(source)
        view = VIEWS.get(source_path.suffix)
        if view is None:
            fail(f"{source}: no view has the suffix {source_path.suffix}")
        if not source_path.is_file() or source_path.stat().st_size == 0:
            fail(f"missing or empty input {source}")
        target = out / destination
        if target.exists():
            fail(f"{destination} is given twice")
        corner, size = check_file(cell, source_path, destination, view)
        if size:
            sizes[design] = size
        target.parent.mkdir(parents=True, exist_ok=True)
        shutil.copyfile(source_path, target)
        digest = sha256(target)
        rows.append((destination, view, corner, mode_of(design, destination, view), target.stat().st_size,
                     digest, source))
        print(f"{CHECK}: {destination:34s} {view:11s} {corner:10s} from {source}")

    # Write the sums and the manifest
    with open(out / "SHA256SUMS", "w") as handle:
        for row in rows:
            handle.write(f"{row[5]}  {row[0]}\n")

    lines = ["Porthcawl-NOC hand-off", "", "Layouts"]
    lines += [f"  {design:9s} {source}  sha256 {digest}" for design, source, digest in layouts]
    lines += ["", "Block sizes (LEF), um"]
    lines += [f"  {design:9s} {width} x {height}" for design, (width, height) in sorted(sizes.items())]
    header = ("file", "view", "corner", "mode", "bytes", "sha256", "source")
    table = [header] + [tuple(str(value) for value in row) for row in rows]
    widths = [max(len(row[column]) for row in table) for column in range(len(header))]
    lines += ["", "Files"]
    lines += ["  " + "  ".join(value.ljust(width) for value, width in zip(row, widths)).rstrip()
              for row in table]
    if read_back:
        lines += ["", "Timing views read back against the routed netlist (make check-handoff-views)"]
        for verdict, table, digest in read_back:
            lines += [f"  {verdict}", f"    table {table}  sha256 {digest}"]
    lines += [
        "",
        "Notes",
        f"  One SPEF for each level serves SS, TT and FF. The extraction rules ({args.rc_rules})",
        "  hold one model (DensityRate 1), so an extraction at any other corner gives the same file.",
        "  Each Liberty view of noc_tile and noc_top was written in a session with its own corner alone",
        "  loaded, from an SDC without set_driving_cell: the tile's merged views SDC, and the top's mode",
        "  SDCs with that line dropped. The PHY has no layout and stays a black box in noc_top.gds.",
        "  The SDC files source the sign-off helper /opt/signoff/sdc.tcl for at_mean_arrival.",
        "  Each SDC takes the fabric period from FAB_PERIOD_PS in the environment: unset, 833 ps for the",
        "  1.2 GHz part; 750 for the 1,333 MHz grade. Every fab_clk budget and bound follows it. The",
        "  Liberty views hold no period, and serve both parts.",
        "  noc_top_eco holds the ECO revision of noc_top (the policy lock), a metal-only change of the",
        "  base noc_top: its GDS differs from noc_top.gds on metal and via layers alone, and it takes",
        "  the base's constraints, chains and views but for the lock's register.",
    ]
    (out / "manifest.txt").write_text("\n".join(lines) + "\n")
    print(f"{CHECK}: {len(rows)} files in {out}, manifest.txt and SHA256SUMS written")


if __name__ == "__main__":
    main()
