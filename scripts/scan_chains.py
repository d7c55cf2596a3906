#!/usr/bin/env python3
# ============================================================================
# scan_chains.py  Scan chain trace and shift testbench
# ============================================================================
"""usage: scan_chains.py --top LEVEL --out DIR [--set PORT=VALUE ...] NETLIST...

Traces every chain of LEVEL from scan_in to scan_out through scan flops,
lockup latches, repeaters and blocks, prints the chains, and writes the level's part of the shift testbench
(scan_level.svh) with a copy of the netlists on the kit's RVT models."""

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist  # noqa: E402

SCAN_FLOP = re.compile(r"^SDF[HL]x")
LATCH = re.compile(r"^D[HL]Lx")
BUFFER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^INV")


class ChainError(Exception):
    pass


class Tracer:
    def __init__(self, modules):
        self.modules = modules
        self.tables = {}
        self.chains = {}

    def resolve(self, module, net):
        seen = set()
        while net in module.aliases and net not in seen:
            seen.add(net)
            net = module.aliases[net]
        return net

    def index(self, module):
        """Loads of every net, built once a module."""
        if module.name not in self.tables:
            table = {}
            for master, name, pins in module.instances:
                for pin, net in pins.items():
                    table.setdefault(self.resolve(module, net), []).append((master, name, pin, pins))
            outputs = {}
            for direction, port, width in module.ports:
                if direction != "output":
                    continue
                for bit in range(width):
                    bit_name = port if width == 1 else f"{port}[{bit}]"
                    outputs[self.resolve(module, bit_name)] = bit_name
            self.tables[module.name] = (table, outputs)
        return self.tables[module.name]

    def next_element(self, module, net):
        """The one chain element that net feeds, through repeaters."""
        table, outputs = self.index(module)
        hits = []
        pending = [(net, 0)]
        visited = set()
        while pending:
            net, inversions = pending.pop()
            if net in visited:
                continue
            visited.add(net)
            if net in outputs and outputs[net].split("[")[0] == "scan_out":
                hits.append(("port", outputs[net], None, inversions))
            for master, name, pin, pins in table.get(net, []):
                if SCAN_FLOP.match(master) and pin == "SI":
                    hits.append(("flop", name, pins.get("QN"), inversions))
                elif LATCH.match(master) and pin == "D":
                    hits.append(("latch", name, pins.get("Q"), inversions))
                elif master in self.modules and pin == "scan_in":
                    hits.append((master, name, pins.get("scan_out"), inversions))
                elif (BUFFER.match(master) or INVERTER.match(master)) and pin == "A" and "Y" in pins:
                    step = 1 if INVERTER.match(master) else 0
                    pending.append((self.resolve(module, pins["Y"]), inversions + step))
        if len(hits) != 1:
            raise ChainError(f"{module.name}: net {net} feeds {len(hits)} chain elements")
        return hits[0]

    def trace(self, module, start):
        """Flops, inversions, latches and end port of the chain from start."""
        flops = inversions = latches = 0
        net = self.resolve(module, start)
        seen = set()
        while True:
            kind, name, output, parity = self.next_element(module, net)
            inversions += parity
            if kind == "port":
                return flops, inversions, latches, name
            if name in seen:
                raise ChainError(f"{module.name}: the chain loops at {name}")
            seen.add(name)
            if output is None:
                raise ChainError(f"{module.name}: {name} has no chain output")
            if kind == "flop":
                flops += 1
                inversions += 1
            elif kind == "latch":
                latches += 1
            else:
                inner = self.chain_of(kind)
                flops += inner[0]
                inversions += inner[1]
                latches += inner[2]
            net = self.resolve(module, output)

    def chain_of(self, name):
        """Flops, inversions and latches of a block's own chain."""
        if name not in self.chains:
            self.chains[name] = self.trace(self.modules[name], "scan_in")[:3]
        return self.chains[name]

    def scan_flops(self, name):
        total = 0
        for master, _, _ in self.modules[name].instances:
            if SCAN_FLOP.match(master):
                total += 1
            elif master in self.modules:
                total += self.scan_flops(master)
        return total


def write_level(path, top, ports, chains, settings):
    """Declarations, level instance and chain table for the testbench."""
    width = {name: size for _, name, size in ports}
    if width.get("scan_in") != len(chains):
        raise ChainError(f"scan_in has {width.get('scan_in')} bits and {len(chains)} chains were traced")
    lengths = ", ".join(str(chain[1]) for chain in chains)
    parities = ", ".join(str(chain[2] % 2) for chain in chains)
    lines = [
        f"localparam int CHAINS = {len(chains)};",
        f"localparam int LENGTH [CHAINS] = '{{{lengths}}};",
        f"localparam bit INVERTED [CHAINS] = '{{{parities}}};",
        f"localparam int LONGEST = {max(chain[1] for chain in chains)};",
    ]
    for direction, name, size in ports:
        bus = f"[{size - 1}:0] " if size > 1 or name in ("scan_in", "scan_out") else ""
        if direction != "input":
            lines.append(f"wire {bus}{name};")
        elif name in ("scan_in", "scan_clk"):
            lines.append(f"logic {bus}{name};")
        else:
            lines.append(f"logic {bus}{name} = {size}'({settings.get(name, '0')});")
    connections = ",\n".join(f"    .{name}({name})" for _, name, _ in ports)
    lines += [f"{top} dut (", connections, ");"]
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--set", action="append", default=[])
    parser.add_argument("netlists", nargs="+")
    arguments = parser.parse_args()
    for path in arguments.netlists:
        if not os.path.isfile(path):
            sys.exit(f"scan chains: FAIL, no netlist {path}")

    modules = netlist.read(arguments.netlists)
    if arguments.top not in modules:
        sys.exit(f"scan chains: FAIL, no module {arguments.top}")
    top = modules[arguments.top]
    tracer = Tracer(modules)

    starts = []
    for direction, name, width in top.ports:
        if direction == "input" and name == "scan_in":
            starts = [name] if width == 1 else [f"{name}[{bit}]" for bit in range(width)]
    if not starts:
        sys.exit("scan chains: FAIL, no scan_in port")

    chains = []
    failed = False
    print(f"{'chain':<14}{'end':<14}{'flops':>8}{'inversions':>12}{'latches':>9}")
    for start in starts:
        try:
            flops, inversions, latches, end = tracer.trace(top, start)
        except ChainError as error:
            print(f"{start:<14}FAIL  {error}")
            failed = True
            continue
        print(f"{start:<14}{end:<14}{flops:>8}{inversions:>12}{latches:>9}")
        chains.append((start, flops, inversions))

    total = tracer.scan_flops(arguments.top)
    on_chains = sum(chain[1] for chain in chains)
    print(f"scan flops: {on_chains} on chains of {total} in {arguments.top}")
    if not failed and on_chains != total:
        print(f"scan chains: {total - on_chains} scan flops are on no chain")
        failed = True
    if failed or not chains:
        sys.exit("scan chains: FAIL")

    os.makedirs(arguments.out, exist_ok=True)
    settings = dict(item.split("=", 1) for item in arguments.set)
    write_level(os.path.join(arguments.out, "scan_level.svh"), arguments.top, top.ports, chains, settings)
    with open(os.path.join(arguments.out, "netlists.f"), "w") as listing:
        for index, path in enumerate(arguments.netlists):
            copy = os.path.join(arguments.out, f"netlist_{index}.v")
            netlist.rvt_copy(path, copy)
            listing.write(os.path.abspath(copy) + "\n")
    print("scan chains: PASS")


if __name__ == "__main__":
    main()
