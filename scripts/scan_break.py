#!/usr/bin/env python3
# ============================================================================
# scan_break.py  Broken copies of a netlist's scan chain
# ============================================================================
"""usage: scan_break.py swap|enable NETLIST COPY

swap exchanges the scan inputs of two scan flops, which cuts the chain and
closes a loop. enable ties one scan flop's scan enable low, so that it
captures its functional input in shift."""

import re
import sys

SCAN_FLOP = re.compile(r"(SDF[HL]x\d+_ASAP7_75t_\w+\s+(?:\\\S+|\S+)\s*\()(.*?)\);", re.S)


def main():
    if len(sys.argv) != 4 or sys.argv[1] not in ("swap", "enable"):
        sys.exit(__doc__)
    mode, source, target = sys.argv[1:]
    text = open(source).read()
    flops = list(SCAN_FLOP.finditer(text))
    if len(flops) < 3:
        sys.exit(f"scan break: {source} has {len(flops)} scan flops")

    if mode == "swap":
        first, second = flops[len(flops) // 3], flops[2 * len(flops) // 3]
        inputs = [re.search(r"\.SI\(([^()]*)\)", flop.group(2)).group(1) for flop in (first, second)]
        edits = [(first, inputs[1]), (second, inputs[0])]
        edits = [(flop, re.sub(r"\.SI\([^()]*\)", f".SI({net})", flop.group(2))) for flop, net in edits]
    else:
        flop = flops[len(flops) // 2]
        edits = [(flop, re.sub(r"\.SE\([^()]*\)", ".SE(1'b0)", flop.group(2)))]

    for flop, pins in sorted(edits, key=lambda edit: -edit[0].start()):
        text = text[:flop.start(2)] + pins + text[flop.end(2):]
        print(f"scan break: {mode} at {flop.group(1).split()[1]}")
    with open(target, "w") as handle:
        handle.write(text)


if __name__ == "__main__":
    main()
