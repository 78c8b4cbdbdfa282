#!/usr/bin/env python3
"""Top hold cells by the pins they pad"""

import argparse
import re
from collections import Counter, defaultdict
from pathlib import Path

from layout_files import ReadError, fail, read_text

SCRIPT = "hold_cells"
HOLD_NAME = re.compile(r"^(.*/)?hold\d+$")
MACROS = ("noc_tile", "d2d_phy")
SEQUENTIAL = re.compile(r"^(DFF|SDF|ASYNC|DHL|DLL|ICG)")
TILE_GROUPS = (
    (r"mesh_", "tile mesh links"),
    (r"lcl_", "tile local port"),
    (r"cfg_tile_id", "tile cfg_tile_id"),
    (r"(fab|cpl)_rst_n", "tile reset pins"),
    (r"cfg_", "tile cfg"),
    (r"scan_|test_mode", "tile scan"),
)
CLASSES = [group for _, group in TILE_GROUPS] + [
    "tile other", "PHY bump pins", "PHY local side", "link registers", "link registers, SI",
    "configuration relays", "configuration relays, SI", "control strip", "control strip, SI",
    "bump ports", "AHB ports", "scan ports", "other ports", "other"]


def read_macros(lef_paths):
    """Map each LEF macro to the names of its output pins, and to its area in um2."""
    outputs = defaultdict(set)
    areas = {}
    for path in lef_paths:
        text = read_text(path)
        for macro, body in re.findall(r"^\s*MACRO\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", text, re.S | re.M):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            if size:
                areas[macro] = float(size.group(1)) * float(size.group(2))
            for pin, pin_body in re.findall(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", body, re.S | re.M):
                if re.search(r"DIRECTION\s+OUTPUT", pin_body):
                    outputs[macro].add(pin)
    return outputs, areas


def read_connections(path):
    """Masters of the components, and the pins of each net, from a DEF."""
    text = read_text(path)
    components = re.search(r"^COMPONENTS\s+\d+\s*;(.*?)^END COMPONENTS", text, re.S | re.M)
    nets = re.search(r"^NETS\s+\d+\s*;(.*?)^END NETS", text, re.S | re.M)
    if not components or not nets:
        raise ReadError(f"{path} has no COMPONENTS or NETS section")
    masters = {name.replace("\\", ""): master
               for name, master in re.findall(r"^\s*-\s+(\S+)\s+(\S+)", components.group(1), re.M)}
    pins = {}
    for entry in re.split(r";\s*$", nets.group(1), flags=re.M):
        match = re.match(r"\s*-\s+(\S+)(.*?)(?:\+|$)", entry, re.S)
        if match:
            pins[match.group(1).replace("\\", "")] = [
                (inst.replace("\\", ""), pin.replace("\\", ""))
                for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", match.group(2))]
    return masters, pins


def endpoint_class(inst, pin, master):
    """Name the class of a timing endpoint."""
    if inst == "PIN":
        if pin.startswith("scan_out"):
            return "scan ports"
        if pin.startswith(("ahb_", "irq_")):
            return "AHB ports"
        if pin.startswith("cpl"):
            return "bump ports"
        return "other ports"
    if master == "noc_tile":
        for pattern, group in TILE_GROUPS:
            if re.match(pattern, pin):
                return group
        return "tile other"
    if master == "d2d_phy":
        return "PHY bump pins" if pin.startswith("bump_") else "PHY local side"
    shift = ", SI" if pin == "SI" else ""
    if inst.startswith("u_link_"):
        return "link registers" + shift
    if inst.startswith("u_relay_"):
        return "configuration relays" + shift
    if inst.startswith(("u_control/", "u_test_control/")):
        return "control strip" + shift
    return "other"


def name_class(name):
    """Name the class of an endpoint given by its full name alone."""
    inst, _, pin = name.rpartition("/")
    if not inst:
        return endpoint_class("PIN", name, "")
    master = "noc_tile" if inst.startswith("u_tile_") else "d2d_phy" if inst.startswith("u_phy_") else ""
    return endpoint_class(inst, pin, master)


def read_need(path, margin):
    """Sum the shortfall under the margin by class, from a table of hold slack by scene and endpoint."""
    worst = {}
    for line in read_text(path).splitlines():
        _, endpoint, _, slack = line.split("\t")
        worst[endpoint] = min(float(slack), worst.get(endpoint, float("inf")))
    need = defaultdict(lambda: [0, 0.0, float("inf")])
    for endpoint, slack in worst.items():
        if slack < margin:
            entry = need[name_class(endpoint)]
            entry[0] += 1
            entry[1] += margin - slack
            entry[2] = min(entry[2], slack)
    return need


def hold_endpoints(path, outputs):
    """Map each hold cell of a DEF to its master and the endpoints that its output reaches."""
    masters, nets = read_connections(path)
    driven = {}
    loads = {}
    for net, pins in nets.items():
        for inst, pin in pins:
            if inst != "PIN" and pin in outputs.get(masters.get(inst, ""), ()):
                driven[inst] = net
        loads[net] = [(inst, pin) for inst, pin in pins
                      if inst == "PIN" or pin not in outputs.get(masters.get(inst, ""), ())]

    # Walk forward through combinational cells to registers, macros and ports
    reached = {}
    for cell in (name for name in masters if HOLD_NAME.match(name)):
        found = set()
        queue = [driven.get(cell)]
        seen = set()
        while queue:
            net = queue.pop()
            if net is None or net in seen:
                continue
            seen.add(net)
            for inst, pin in loads.get(net, []):
                master = masters.get(inst, "")
                if inst == "PIN" or master in MACROS or SEQUENTIAL.match(master):
                    found.add((inst, pin, master))
                else:
                    queue.append(driven.get(inst))
        reached[cell] = (masters[cell], found)
    return reached


def main():
    parser = argparse.ArgumentParser(description="Count a top's hold cells by the class of the endpoints they pad")
    parser.add_argument("layouts", nargs="+", help="LABEL=DEF of each layout to count")
    parser.add_argument("--lef", action="append", required=True, help="technology, cell and macro LEFs")
    parser.add_argument("--stage", action="append", default=[],
                        help="LABEL=STAGE=DEF of an earlier stage, in flow order, to tell where each cell came in")
    parser.add_argument("--endpoints", type=Path, help="TSV of the hold cells that reach each endpoint, by layout")
    parser.add_argument("--need", action="append", default=[],
                        help="LABEL=TSV of hold slack by scene and endpoint, to sum the shortfall by class")
    parser.add_argument("--margin", type=float, default=2.0, help="hold margin of the repair, in ps")
    args = parser.parse_args()

    # Read the cells and the stages of each layout
    outputs, areas = read_macros(args.lef)
    print(f"{SCRIPT}: {len(areas)} LEF macros")
    stages = defaultdict(list)
    for entry in args.stage:
        label, stage, path = entry.split("=", 2)
        stages[label].append((stage, path))
    labels = []
    counts = {}
    cell_area = {}
    per_endpoint = defaultdict(Counter)
    for entry in args.layouts:
        label, path = entry.split("=", 1)
        labels.append(label)
        print(f"{SCRIPT}: reading {label} from {path}")
        try:
            reached = hold_endpoints(path, outputs)
            earlier = []
            for stage, stage_path in stages[label]:
                print(f"{SCRIPT}: reading {label} stage {stage} from {stage_path}")
                earlier.append((stage, set(read_connections(stage_path)[0])))
        except ReadError as error:
            fail(SCRIPT, error)

        # Class each cell by its endpoints, mixed ones by the first in class order
        counts[label] = Counter()
        cell_area[label] = Counter()
        for cell, (master, found) in reached.items():
            classes = sorted({endpoint_class(*endpoint) for endpoint in found}, key=CLASSES.index) or ["other"]
            stage = next((name for name, cells in earlier if cell in cells), "final")
            counts[label][(classes[0], stage)] += 1
            cell_area[label][classes[0]] += areas.get(master, 0.0)
            for inst, pin, inst_master in found:
                name = pin if inst == "PIN" else f"{inst}/{pin}"
                per_endpoint[(name, endpoint_class(inst, pin, inst_master))][label] += 1
        print(f"{SCRIPT}: {label}: {len(reached)} hold cells, {sum(cell_area[label].values()):.1f} um2")

    # Print cells and area by class
    used = [name for name in CLASSES if any(counts[label][(name, stage)] for label in labels
                                            for stage in [stage for stage, _ in stages[label]] + ["final"])]
    print()
    print(f"{'class':26}" + "".join(f"{label:>12}{'um2':>8}" for label in labels))
    for name in used:
        print(f"{name:26}" + "".join(
            f"{sum(value for (group, _), value in counts[label].items() if group == name):>12}"
            f"{cell_area[label][name]:>8.1f}" for label in labels))
    print(f"{'total':26}" + "".join(
        f"{sum(counts[label].values()):>12}{sum(cell_area[label].values()):>8.1f}" for label in labels))

    # Print cells by class and stage
    for label in labels:
        names = [stage for stage, _ in stages[label]] + ["final"]
        names = [stage for stage in names if any(counts[label][(group, stage)] for group in CLASSES)]
        if len(names) < 2:
            continue
        print()
        print(f"{label + ' by stage':26}" + "".join(f"{stage:>8}" for stage in names))
        for name in used:
            print(f"{name:26}" + "".join(f"{counts[label][(name, stage)]:>8}" for stage in names))
        print(f"{'total':26}" + "".join(
            f"{sum(counts[label][(group, stage)] for group in CLASSES):>8}" for stage in names))

    # Write the endpoints
    if args.endpoints:
        with args.endpoints.open("w") as table:
            table.write("endpoint\tclass\t" + "\t".join(labels) + "\n")
            for name, group in sorted(per_endpoint):
                values = "\t".join(str(per_endpoint[(name, group)][label]) for label in labels)
                table.write(f"{name}\t{group}\t{values}\n")
        print(f"{SCRIPT}: wrote {args.endpoints}, {len(per_endpoint)} endpoints")

    # Print the shortfall under the margin by class
    if not args.need:
        return
    needs = []
    for entry in args.need:
        label, path = entry.split("=", 1)
        print(f"{SCRIPT}: reading hold slack of {label} from {path}")
        try:
            needs.append((label, read_need(path, args.margin)))
        except (ReadError, ValueError) as error:
            fail(SCRIPT, f"{path}: {error}")
    print()
    print(f"endpoints under {args.margin:g} ps in any scene, their shortfall (ps) and the worst slack (ps)")
    print(f"{'class':26}" + "".join(f"{label:>12}{'short':>8}{'worst':>8}" for label, _ in needs))
    for name in CLASSES:
        if any(name in need for _, need in needs):
            print(f"{name:26}" + "".join(
                f"{need[name][0]:>12}{need[name][1]:>8.0f}{need[name][2]:>8.1f}" if name in need else f"{0:>12}{0:>8}{'':>8}"
                for _, need in needs))
    print(f"{'total':26}" + "".join(
        f"{sum(value[0] for value in need.values()):>12}{sum(value[1] for value in need.values()):>8.0f}{'':>8}"
        for _, need in needs))


if __name__ == "__main__":
    main()
