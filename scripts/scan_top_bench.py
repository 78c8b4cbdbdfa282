#!/usr/bin/env python3
"""Scan shift bench tables for the assembled top."""

import argparse
import collections
import pathlib
import re
import sys

from scan_bench import DECLARATION, port_binding, read_chains, top_module

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*)\)\s*$", re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\{[^}]*\}|[^()]*?)\s*\)", re.S)
MODULE = re.compile(r"^\s*module\s+(\w+)(.*?)^\s*endmodule", re.S | re.M)
DIRECTION = re.compile(r"^\s*(input|output|inout)\b\s*(?:logic|wire|reg)?\s*(?:\[[^\]]*\]\s*)?([^;]*)", re.M)
TILE_NAME = re.compile(r"u_tile_x(\d)_y(\d)")
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "endmodule"}
OWN_CHAINS = 8


def fail(message):
    print(f"scan_top_bench: {message}", file=sys.stderr)
    sys.exit(1)


def read_outputs(paths):
    """Output pin names of every module in the given sources."""
    outputs = {}
    for path in paths:
        try:
            text = pathlib.Path(path).read_text()
        except OSError as error:
            fail(f"cannot read {path}: {error}")
        for name, body in MODULE.findall(text):
            pins = set()
            for direction, names in DIRECTION.findall(body):
                if direction == "output":
                    pins.update(part.strip() for part in names.split(",") if part.strip())
            outputs[name] = pins
    return outputs


def read_instances(module):
    """Instances of the top as {name: (master, {pin: [net, ...]})}, bus bits most significant first."""
    instances = {}
    for statement in module.split(";"):
        match = INSTANCE.match(statement)
        if not match or match.group(1) in KEYWORDS:
            continue
        pins = {}
        for pin, expression in CONNECTION.findall(match.group(3)):
            if expression.startswith("{"):
                pins[pin] = [net.strip() for net in expression[1:-1].split(",")]
            else:
                pins[pin] = [expression]
        # The report writes a name as the layout database escapes it, so both drop the escapes
        instances[match.group(2).replace("\\", "")] = (match.group(1), pins)
    return instances


class Netlist:
    def __init__(self, instances, outputs):
        self.instances = instances
        self.driver = {}
        for name, (master, pins) in instances.items():
            if master not in outputs:
                fail(f"no model gives the pins of {master} ({name})")
            for pin, nets in pins.items():
                if pin not in outputs[master]:
                    continue
                for bit, net in enumerate(reversed(nets)):
                    if net in self.driver:
                        fail(f"net {net} has two drivers")
                    self.driver[net] = (name, pin, bit)

    def trace_back(self, net, stop_at_flops):
        """Follow a net back through buffers, inverters and, unless stopped there, flops.

        Returns the port net or instance pin reached, the inversions and the flops passed."""
        inverters = 0
        stages = 0
        visited = set()
        while net in self.driver:
            if net in visited:
                fail(f"net {net} lies on a loop")
            visited.add(net)
            name, pin, bit = self.driver[net]
            master, pins = self.instances[name]
            if re.match(r"(BUF|HB)", master):
                net = pins["A"][0]
            elif re.match(r"(INV|CKINV)", master):
                inverters += 1
                net = pins["A"][0]
            elif re.match(r"(SDF|DFF[HL]QN)", master):
                if stop_at_flops:
                    return (name, pin, bit), inverters, stages
                stages += 1
                inverters += pin == "QN"
                net = pins["SI" if master.startswith("SDF") else "D"][0]
            else:
                return (name, pin, bit), inverters, stages
        return net, inverters, stages


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", help="top netlist")
    parser.add_argument("tile_chains", help="tile chain report")
    parser.add_argument("top_chains", help="top chain report")
    parser.add_argument("--models", nargs="+", required=True,
                        help="cell models, the tile netlist and the PHY model, for pin directions")
    parser.add_argument("--top", default="noc_top")
    parser.add_argument("--out", required=True, help="folder for scan_chains.svh and scan_dut.svh")
    parser.add_argument("--wrong-phase", type=int, choices=range(4),
                        help="clock port shift_clkG from the next phase, to show the check failing")
    args = parser.parse_args()

    tile_table = read_chains(args.tile_chains)
    own_table = read_chains(args.top_chains)
    if len(own_table) != OWN_CHAINS:
        fail(f"{args.top_chains}: {len(own_table)} chains, expected {OWN_CHAINS}")
    print(f"scan_top_bench: {len(tile_table)} chains a tile from {args.tile_chains}, "
          f"{len(own_table)} of the top's own from {args.top_chains}")

    try:
        text = pathlib.Path(args.netlist).read_text()
    except OSError as error:
        fail(f"cannot read {args.netlist}: {error}")
    module = top_module(text, args.top)
    netlist = Netlist(read_instances(module), read_outputs(args.models))

    # Read the ports
    ports = []
    for direction, _, high, low, name in DECLARATION.findall(module):
        ports.append((direction, name, int(high) if high else None, int(low) if low else None))
    widths = {name: (high - low + 1 if high is not None else 1) for _, name, high, low in ports}
    for needed in ("scan_in", "scan_out", "scan_en", "test_mode", "shift_clk0", "shift_clk3"):
        if needed not in widths:
            fail(f"module {args.top} has no port {needed}")
    chain_count = widths["scan_out"]

    # Number the tiles 4Y + X
    tiles = {}
    for name, (master, _) in netlist.instances.items():
        if master == "noc_tile":
            match = TILE_NAME.fullmatch(name)
            if not match:
                fail(f"tile instance {name} is not named u_tile_xX_yY")
            tiles[4 * int(match.group(2)) + int(match.group(1))] = name
    if sorted(tiles) != list(range(8)):
        fail(f"tiles {sorted(tiles)} found, expected 0 to 7")
    if chain_count != 8 * len(tile_table) + OWN_CHAINS or widths["scan_in"] != chain_count:
        fail(f"scan ports of {chain_count} bits for 8 x {len(tile_table)} + {OWN_CHAINS} chains")

    lengths, groups, inverted, names = [], [], [], []
    leg_inverters = 0
    leg_stages = 0

    # Trace each tile chain from its top port through the tile and back out
    # Inside the tile every stage has only QN, so the tile's chain inverts once a flop.
    for chain in range(8 * len(tile_table)):
        tile, bit = divmod(chain, len(tile_table))
        instance = tiles[tile]
        pins = netlist.instances[instance][1]
        for pin in ("scan_in", "scan_out"):
            if len(pins.get(pin, [])) != len(tile_table):
                fail(f"{instance}.{pin} connects {len(pins.get(pin, []))} bits, expected {len(tile_table)}")
        source, in_inverters, in_stages = netlist.trace_back(pins["scan_in"][-1 - bit], False)
        if source != f"scan_in[{chain}]":
            fail(f"{instance}.scan_in[{bit}] is driven from {source}, not scan_in[{chain}]")
        source, out_inverters, out_stages = netlist.trace_back(f"scan_out[{chain}]", False)
        if source != (instance, "scan_out", bit):
            fail(f"scan_out[{chain}] is driven from {source}, not {instance}.scan_out[{bit}]")
        length, group, domain, _ = tile_table[bit]
        stages = in_stages + out_stages
        lengths.append(length + stages)
        groups.append(group)
        inverted.append((length + in_inverters + out_inverters) % 2)
        names.append(f"{instance} chain {bit} ({domain})")
        leg_inverters += in_inverters + out_inverters
        leg_stages += stages

    # Trace the top's own chains hop by hop along the report
    for own, (length, group, domain, flops) in enumerate(own_table):
        chain = 8 * len(tile_table) + own
        inverters = 0
        for position, flop in enumerate(flops):
            flop = flop.replace("\\", "")
            if flop not in netlist.instances:
                fail(f"{args.top_chains}: flop {flop} of chain {own} is not in the netlist")
            master, pins = netlist.instances[flop]
            if not master.startswith("SDF"):
                fail(f"{flop} of chain {own} is a {master}, not a scan flop")
            source, hop_inverters, _ = netlist.trace_back(pins["SI"][0], True)
            if position == 0 and source != f"scan_in[{chain}]":
                fail(f"first flop of chain {own} is fed from {source}, not scan_in[{chain}]")
            inverters += hop_inverters + 1
        source, out_inverters, _ = netlist.trace_back(f"scan_out[{chain}]", True)
        if not isinstance(source, tuple) or not netlist.instances[source[0]][0].startswith("SDF"):
            fail(f"scan_out[{chain}] is driven from {source}, not a scan flop")
        lengths.append(length)
        groups.append(group)
        inverted.append((inverters + out_inverters) % 2)
        names.append(f"top chain {own} ({domain})")
        leg_inverters += out_inverters

    out = pathlib.Path(args.out)
    out.mkdir(parents=True, exist_ok=True)

    # Write the chain table
    def array(values):
        return ", ".join(str(value) for value in values)
    quoted = ", ".join(f"\"{name}\"" for name in names)
    (out / "scan_chains.svh").write_text(
        f"localparam string DESIGN = \"{args.top}\";\n"
        f"localparam int CHAIN_COUNT = {chain_count};\n"
        f"localparam int CHAIN_LENGTH[CHAIN_COUNT] = '{{{array(lengths)}}};\n"
        f"localparam int CHAIN_GROUP[CHAIN_COUNT] = '{{{array(groups)}}};\n"
        f"localparam bit CHAIN_INVERTED[CHAIN_COUNT] = '{{{array(inverted)}}};\n"
        f"localparam string CHAIN_NAME[CHAIN_COUNT] = '{{{quoted}}};\n")

    # Write the instance, shift mode held, resets inactive, functional clocks and inputs low
    # A wrong phase takes the next phase onto one shift clock port while the bench still expects
    # that group on its own.
    bindings = []
    for direction, name, _, _ in ports:
        if name == "scan_out":
            continue
        binding = port_binding(name, direction)
        match = re.fullmatch(r"shift_clk(\d)", name)
        if match and args.wrong_phase == int(match.group(1)):
            binding = f"shift_clk[{(args.wrong_phase + 1) % 4}]"
            print(f"scan_top_bench: {name} driven from phase {(args.wrong_phase + 1) % 4}")
        bindings.append(f"    .{name}({binding})")
    bindings.append("    .scan_out(scan_out)")
    (out / "scan_dut.svh").write_text(f"  {args.top} u_dut (\n" + ",\n".join(bindings) + "\n  );\n")

    per_group = collections.Counter()
    chains_per_group = collections.Counter()
    for length, group in zip(lengths, groups):
        per_group[group] += length
        chains_per_group[group] += 1
    summary = ", ".join(f"group {group} {chains_per_group[group]} chains {per_group[group]} flops"
                        for group in sorted(per_group))
    print(f"scan_top_bench: {args.top}, {chain_count} chains, {sum(lengths)} flops ({summary}), "
          f"longest {max(lengths)}")
    print(f"scan_top_bench: {leg_inverters} inverters and {leg_stages} flops between the ports "
          f"and the chains, {sum(inverted)} chains inverted")


if __name__ == "__main__":
    main()
