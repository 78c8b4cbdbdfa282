#!/usr/bin/env python3
"""Spare cell check of a finished layout"""

import argparse
import csv
import re
import sys
from collections import Counter

OUTPUT_PINS = {"Y", "L", "H", "QN"}


def read_def(path):
    """Read the spare cells and every net's pins from a DEF"""
    components = {}
    nets = {}
    pin_net = {}
    section = None
    statement = []
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] in ("COMPONENTS", "NETS") and section is None:
                section = words[0]
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
                continue
            if section is None:
                continue
            statement.extend(words)
            if not statement or statement[-1] != ";" and ";" not in words:
                continue
            text = " ".join(statement)
            statement = []
            if section == "COMPONENTS":
                match = re.match(r"- (\S+) (\S+) \+ (\w+) \( (-?\d+) (-?\d+) \) (\S+)", text)
                if match and match.group(1).startswith("spare_"):
                    name, master, status, x, y, orient = match.groups()
                    components[name] = (master, status, int(x), int(y), orient)
            else:
                match = re.match(r"- (\S+)", text)
                if not match:
                    raise SystemExit(f"check-spares: unparsed net statement in {path}: {text[:80]}")
                net = match.group(1)
                head = text.split(" + ")[0]
                pins = re.findall(r"\( (\S+) (\S+) \)", head)
                nets[net] = pins
                for inst, pin in pins:
                    if inst.startswith("spare_"):
                        pin_net[(inst, pin)] = net
    return components, nets, pin_net


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("stage_tsv", help="spare cells as the spare stage placed them")
    parser.add_argument("finished_def", help="finished layout")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    with open(args.stage_tsv) as handle:
        planned = list(csv.DictReader(handle, delimiter="\t"))
    if not planned:
        raise SystemExit(f"check-spares: no spare cell in {args.stage_tsv}")
    print(f"check-spares: {len(planned)} spare cells planned, reading {args.finished_def}")
    components, nets, pin_net = read_def(args.finished_def)
    faults = []
    counts = Counter()

    # Compare master and place with the spare stage
    for row in planned:
        name = row["cell"]
        if name not in components:
            faults.append(f"{name}: missing from the finished layout")
            continue
        master, status, x, y, _ = components[name]
        counts[re.sub(r"_ASAP7_75t_.*$", "", master)] += 1
        if master != row["master"]:
            faults.append(f"{name}: master {master}, placed as {row['master']}")
        if abs(x / 1000.0 - float(row["x"])) > 0.0005 or abs(y / 1000.0 - float(row["y"])) > 0.0005:
            faults.append(f"{name}: at {x / 1000.0:.3f} {y / 1000.0:.3f}, placed at {row['x']} {row['y']}")
        if status != "FIXED":
            faults.append(f"{name}: status {status}, not fixed")
    extra = sorted(set(components) - {row["cell"] for row in planned})
    for name in extra:
        faults.append(f"{name}: not placed by the spare stage")

    # Check the connections of each kind
    tie_nets = {net for net, pins in nets.items() if any(inst.startswith("spare_") and pin == "L" for inst, pin in pins)}
    for row in planned:
        name = row["cell"]
        if name not in components:
            continue
        master = components[name][0]
        pins = {pin: net for (inst, pin), net in pin_net.items() if inst == name}
        if master.startswith("TIELO"):
            if "L" not in pins:
                faults.append(f"{name}: tie output not connected")
        elif master.startswith("TIEHI"):
            if "H" in pins and len(nets[pins["H"]]) > 1:
                faults.append(f"{name}: tie-high output has loads")
        elif master.startswith("SDF"):
            if pins.get("D") not in tie_nets:
                faults.append(f"{name}: D not tied low")
            clock = pins.get("CLK", "")
            if not clock.startswith("clknet"):
                faults.append(f"{name}: clock pin on {clock or 'no net'}, not on a tree leaf")
            if "SI" not in pins or len(nets[pins["SI"]]) < 2:
                faults.append(f"{name}: scan input not in a chain")
            if "QN" not in pins or len(nets[pins["QN"]]) < 2:
                faults.append(f"{name}: output drives no chain")
            if "SE" not in pins:
                faults.append(f"{name}: scan enable open")
        else:
            inputs = {pin: net for pin, net in pins.items() if pin not in OUTPUT_PINS}
            if not inputs or any(net not in tie_nets for net in inputs.values()):
                faults.append(f"{name}: an input is not tied low")
            if "Y" in pins:
                faults.append(f"{name}: output connected to {pins['Y']}")

    with open(args.report, "w") as out:
        out.write("kind\tcount\n")
        for kind, count in sorted(counts.items()):
            out.write(f"{kind}\t{count}\n")
        out.write(f"all\t{sum(counts.values())}\n")
        for fault in faults:
            out.write(f"FAULT\t{fault}\n")
        out.write(("SPARES PASS" if not faults else f"SPARES FAIL {len(faults)} faults") + "\n")
    for kind, count in sorted(counts.items()):
        print(f"check-spares: {count:4d} {kind}")
    for fault in faults[:20]:
        print(f"check-spares: {fault}")
    if faults:
        print(f"check-spares: FAIL, {len(faults)} faults")
        return 1
    print(f"check-spares: PASS, {sum(counts.values())} spare cells as placed, tied and open")
    return 0


if __name__ == "__main__":
    sys.exit(main())
