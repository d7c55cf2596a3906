#!/usr/bin/env python3
# ============================================================================
# reset_bench.py  Four-state reset testbench for a level
# ============================================================================
"""usage: reset_bench.py --top LEVEL --out DIR --clock PORT=HALF_PS ...
       --reset PORT ... --check PORT ... [--set PORT=VALUE ...] SOURCE...

Writes a testbench that starts LEVEL from X, holds its resets low, releases
them, and reports every checked output that is still unknown in the last
part of the run. SOURCE lists RTL files or netlists; the level's ports are
read from the file that declares it, and netlists are copied onto the kit's
RVT models."""

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist  # noqa: E402

RESET_PS = 30000
CHECK_FROM_PS = 200000
END_PS = 400000
SAMPLE_PS = 250


def level_ports(sources, top):
    for path in sources:
        text = netlist.strip_comments(open(path).read())
        if not re.search(r"\bmodule\s+" + top + r"\b", text):
            continue
        modules = netlist.read([path])
        if modules[top].ports:
            return modules[top].ports, True
        return netlist.rtl_ports(path, top), False
    sys.exit(f"reset bench: FAIL, no module {top} in the sources")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--clock", action="append", default=[])
    parser.add_argument("--reset", action="append", default=[])
    parser.add_argument("--check", action="append", default=[])
    parser.add_argument("--set", action="append", default=[])
    parser.add_argument("sources", nargs="+")
    arguments = parser.parse_args()
    for path in arguments.sources:
        if not os.path.isfile(path):
            sys.exit(f"reset bench: FAIL, no source {path}")

    ports, is_netlist = level_ports(arguments.sources, arguments.top)
    names = {name for _, name, _ in ports}
    clocks = dict(item.split("=", 1) for item in arguments.clock)
    settings = dict(item.split("=", 1) for item in arguments.set)
    for name in list(clocks) + arguments.reset + arguments.check + list(settings):
        if name not in names:
            sys.exit(f"reset bench: FAIL, {arguments.top} has no port {name}")

    lines = ["`timescale 1ps/1ps", "module reset_tb;", ""]
    connections = []
    for direction, name, width in ports:
        bus = f"[{width - 1}:0] " if width > 1 else ""
        if direction != "input":
            lines.append(f"    wire {bus}{name};")
        elif name in clocks:
            lines.append(f"    logic {name} = 0;")
            lines.append(f"    always #{clocks[name]} {name} = ~{name};")
        elif name in arguments.reset:
            lines.append(f"    logic {name};")
        else:
            lines.append(f"    logic {bus}{name} = {width}'({settings.get(name, '0')});")
        connections.append(f"        .{name}({name})")
    lines += ["", f"    {arguments.top} dut (", ",\n".join(connections), "    );", ""]

    # Resets go from X to 0, so that the asynchronous clears see an edge
    # even where the reset stops their clock.
    lines += ["    initial begin", "        #1000;"]
    lines += [f"        {name} = 0;" for name in arguments.reset]
    lines += [f"        #{RESET_PS - 1000};"]
    lines += [f"        {name} = 1;" for name in arguments.reset]
    lines += [f"        #{CHECK_FROM_PS - RESET_PS};"]
    for name in arguments.check:
        lines.append(f"        unknown_{name} = 0;")
    lines += [f"        repeat ({(END_PS - CHECK_FROM_PS) // SAMPLE_PS}) begin", f"            #{SAMPLE_PS};"]
    for name in arguments.check:
        lines.append(f"            if ($isunknown({name})) unknown_{name}++;")
    lines += ["        end"]
    samples = (END_PS - CHECK_FROM_PS) // SAMPLE_PS
    lines.append(f"        $display(\"{'output':<16}unknown in {samples} samples\");")
    for name in arguments.check:
        lines.append(f"        $display(\"{name:<16}%0d\", unknown_{name});")
    lines.append("        failed = 0;")
    for name in arguments.check:
        lines.append(f"        if (unknown_{name}) failed++;")
    lines += [
        "        if (failed || !checked)",
        "            $error(\"reset check: FAIL, %0d outputs unknown after reset\", failed);",
        "        else",
        f"            $display(\"reset check: PASS, {len(arguments.check)} outputs known after reset\");",
        "        $finish;",
        "    end",
        "",
    ]
    declarations = [f"    int unknown_{name};" for name in arguments.check]
    declarations += ["    int failed;", f"    bit checked = {int(bool(arguments.check))};"]
    lines[3:3] = declarations + [""]
    lines.append("endmodule")

    os.makedirs(arguments.out, exist_ok=True)
    with open(os.path.join(arguments.out, "reset_tb.sv"), "w") as handle:
        handle.write("\n".join(lines) + "\n")
    with open(os.path.join(arguments.out, "sources.f"), "w") as listing:
        for index, path in enumerate(arguments.sources):
            if is_netlist:
                copy = os.path.join(arguments.out, f"netlist_{index}.v")
                netlist.rvt_copy(path, copy)
                path = copy
            listing.write(os.path.abspath(path) + "\n")
        listing.write(os.path.abspath(os.path.join(arguments.out, "reset_tb.sv")) + "\n")
    print(f"reset bench: {len(arguments.check)} outputs, {len(arguments.reset)} resets, {len(clocks)} clocks")


if __name__ == "__main__":
    main()
