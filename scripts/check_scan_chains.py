#!/usr/bin/env python3
"""Scan chains of a stitched layout against the chain report."""

import argparse
import re
import sys
from pathlib import Path

CHECK = "scan_chains"
SCAN_MASTER = re.compile(r"^SDF[HL]x\d_ASAP7_75t_\w+$")
STAGE_MASTER = re.compile(r"^DFF[HL]QNx\d_ASAP7_75t_\w+$")
PASS_THROUGH = re.compile(r"^(BUF|HB)\w*_ASAP7_75t_\w+$")


class ChainError(Exception):
    pass


def unescape(name):
    return name.replace("\\", "")


def read_chain_order(path):
    """Chains as {index: {"group", "domain", "flops"}} from the order file."""
    chains = {}
    try:
        lines = Path(path).read_text().splitlines()
    except OSError as error:
        raise ChainError(f"cannot read {path}: {error}")
    if not lines or lines[0].split("\t")[:5] != ["chain", "position", "group", "domain", "flop"]:
        raise ChainError(f"{path} has no header line")
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        if len(fields) != 7:
            raise ChainError(f"{path}:{number}: expected 7 fields, found {len(fields)}")
        chain, position, group = int(fields[0]), int(fields[1]), int(fields[2])
        entry = chains.setdefault(chain, {"group": group, "domain": fields[3], "flops": []})
        if entry["group"] != group or entry["domain"] != fields[3]:
            raise ChainError(f"{path}:{number}: chain {chain} changes group or domain")
        if position != len(entry["flops"]):
            raise ChainError(f"{path}:{number}: chain {chain} skips to position {position}")
        entry["flops"].append(unescape(fields[4]))
    return chains


def read_chain_summary(path):
    """Summary lines as {index: (group, domain, length, first, last)}."""
    summary = {}
    try:
        lines = Path(path).read_text().splitlines()
    except OSError as error:
        raise ChainError(f"cannot read {path}: {error}")
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split()
        if len(fields) != 6:
            raise ChainError(f"{path}:{number}: expected 6 fields, found {len(fields)}")
        summary[int(fields[0])] = (int(fields[1]), fields[2], int(fields[3]),
                                   unescape(fields[4]), unescape(fields[5]))
    return summary


def read_def_connections(path):
    """Masters of components and, for each net, its (component, pin) ends, from a DEF."""
    try:
        text = Path(path).read_text()
    except OSError as error:
        raise ChainError(f"cannot read {path}: {error}")
    masters = {}
    components = re.search(r"^COMPONENTS\s+\d+\s*;(.*?)^END COMPONENTS", text, re.S | re.M)
    nets = re.search(r"^NETS\s+\d+\s*;(.*?)^END NETS", text, re.S | re.M)
    if not components or not nets:
        raise ChainError(f"{path} lacks COMPONENTS or NETS")
    for match in re.finditer(r"^\s*-\s+(\S+)\s+(\S+)", components.group(1), re.M):
        masters[unescape(match.group(1))] = match.group(2)
    net_ends = {}
    pin_net = {}
    for entry in nets.group(1).split(";"):
        head = re.match(r"\s*-\s+(\S+)(.*)", entry, re.S)
        if not head:
            continue
        name = unescape(head.group(1))
        body = head.group(2).split("+")[0]
        ends = [(unescape(component), pin) for component, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", body)]
        net_ends[name] = ends
        for end in ends:
            pin_net[end] = name
    return masters, net_ends, pin_net


def follow(net, net_ends, pin_net, masters):
    """Ends that a net reaches through buffers that repair may have put in it."""
    reached = []
    pending = [net]
    seen = set()
    while pending:
        current = pending.pop()
        if current in seen:
            continue
        seen.add(current)
        for component, pin in net_ends.get(current, []):
            master = masters.get(component, "")
            if PASS_THROUGH.match(master) and pin == "A":
                output = pin_net.get((component, "Y"))
                if output:
                    pending.append(output)
            else:
                reached.append((component, pin))
    return reached


def check_chains(order_path, summary_path, def_path, chains_per_group=6, groups=4, limit=600,
                 chiplet_chains=(22, 23), balance=0.02, first_stage=r"/first_stage", first_port=0):
    """Every rule that the chains must keep; returns a list of faults and prints progress."""
    faults = []
    chains = read_chain_order(order_path)
    summary = read_chain_summary(summary_path)
    masters, net_ends, pin_net = read_def_connections(def_path)
    print(f"{CHECK}: {len(chains)} chains in {order_path}, {len(masters)} components in {def_path}")

    # Count and shape of the chains
    expected = chains_per_group * groups
    if sorted(chains) != list(range(expected)):
        faults.append(f"chains {sorted(chains)} are not 0 to {expected - 1}")
    group_sizes = [0] * groups
    for index, chain in sorted(chains.items()):
        flops = chain["flops"]
        if chain["group"] != index // chains_per_group:
            faults.append(f"chain {index} is in group {chain['group']}, not {index // chains_per_group}")
        if not 0 < len(flops) <= limit:
            faults.append(f"chain {index} holds {len(flops)} flops, outside 1 to {limit}")
        is_chiplet = chain["domain"] == "chiplet"
        if is_chiplet != (index in chiplet_chains):
            faults.append(f"chain {index} is a {chain['domain']} chain")
        if flops and re.search(first_stage, flops[-1]):
            faults.append(f"chain {index} ends on the synchronizer first stage {flops[-1]}")
        if 0 <= chain["group"] < groups:
            group_sizes[chain["group"]] += len(flops)
        if index not in summary:
            faults.append(f"chain {index} is missing from {summary_path}")
        elif flops and summary[index] != (chain["group"], chain["domain"], len(flops), flops[0], flops[-1]):
            faults.append(f"chain {index}: the summary line disagrees with the order file")
    print(f"{CHECK}: group sizes {group_sizes}")
    mean = sum(group_sizes) / groups
    if mean and (max(group_sizes) - min(group_sizes)) > balance * mean:
        faults.append(f"group sizes {group_sizes} differ by more than {balance:.0%} of their mean")

    # Every scan flop on exactly one chain
    on_chains = {}
    for index, chain in chains.items():
        for flop in chain["flops"]:
            if flop in on_chains:
                faults.append(f"{flop} is on chains {on_chains[flop]} and {index}")
            on_chains[flop] = index
    scan_flops = {name for name, master in masters.items() if SCAN_MASTER.match(master)}
    stages = {chain["flops"][-1] for chain in chains.values()
              if chain["flops"] and STAGE_MASTER.match(masters.get(chain["flops"][-1], ""))}
    for flop in sorted(scan_flops - set(on_chains))[:20]:
        faults.append(f"scan flop {flop} is on no chain")
    for flop in sorted(set(on_chains) - scan_flops - stages)[:20]:
        faults.append(f"{flop} is on chain {on_chains[flop]} but is no scan flop in the layout")
    print(f"{CHECK}: {len(scan_flops)} scan flops in the layout, {len(on_chains)} on chains, "
          f"{len(stages)} of them output stages")

    # Wiring from each scan input through the chain to its scan output
    for index, chain in sorted(chains.items()):
        port = first_port + index
        source = pin_net.get(("PIN", f"scan_in[{port}]"))
        for flop in chain["flops"]:
            data_pin = "D" if flop in stages else "SI"
            if source is None or (flop, data_pin) not in follow(source, net_ends, pin_net, masters):
                faults.append(f"chain {index}: {flop}/{data_pin} is not wired to the stage before it")
                break
            source = pin_net.get((flop, "QN"))
        else:
            if source is None or ("PIN", f"scan_out[{port}]") not in follow(source, net_ends, pin_net, masters):
                faults.append(f"chain {index}: scan_out[{port}] is not wired to its last flop")
    print(f"{CHECK}: wiring of {len(chains)} chains traced")
    return faults


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("order", help="scan_chains.tsv of the stitch stage")
    parser.add_argument("summary", help="scan_chains.rpt of the stitch stage")
    parser.add_argument("def_file", help="DEF of the stitched or a later layout")
    parser.add_argument("--balance", type=float, default=0.02,
                        help="largest spread of group sizes, as a share of their mean")
    parser.add_argument("--chains-per-group", type=int, default=6, help="chains in each of the four groups")
    parser.add_argument("--chiplet-chains", type=int, nargs="*", default=[22, 23],
                        help="chains that hold the chiplet domain")
    parser.add_argument("--first-port", type=int, default=0, help="scan port bit of chain 0")
    args = parser.parse_args()
    try:
        faults = check_chains(args.order, args.summary, args.def_file, chains_per_group=args.chains_per_group,
                              chiplet_chains=tuple(args.chiplet_chains), balance=args.balance,
                              first_port=args.first_port)
    except ChainError as error:
        print(f"{CHECK}: FAIL: {error}")
        sys.exit(1)
    for fault in faults[:50]:
        print(f"{CHECK}: {fault}")
    print(f"{CHECK}: {'FAIL' if faults else 'PASS'}: {len(faults)} faults")
    sys.exit(1 if faults else 0)


if __name__ == "__main__":
    main()
