#!/usr/bin/env python3
"""Run-time copy of a kit Liberty file whose clock gates pass the clock
unconditionally.

The kit's integrated clock gates (ICG*) give each clock-to-output arc of
GCLK a 'when' condition: one arc for the open gate (ENA or SE high) and one
for the closed gate. OpenSTA times a conditional arc only where its
condition can hold, and the open gate's arc is then lost on the gates whose
enable it cannot settle, which moves the clock arrivals that a shift-mode
reference pin is chosen from. This script writes a copy in which the open
gate's arcs have no condition, the arcs that hold with ENA high and SE low;
the closed gate's arcs keep theirs, and nothing else changes. The copy is
for the shift-hold check of the routed top; it goes to the build folder and
is never committed.

Usage: clock_gate_views.py KIT.lib OUT.lib
"""
import re
import sys


def holds_open(condition):
    """Whether a Liberty 'when' expression holds with ENA high and SE low."""
    expression = condition.replace('!', ' not ').replace('*', ' and ').replace('+', ' or ')
    expression = re.sub(r'\bENA\b', 'True', expression)
    expression = re.sub(r'\bSE\b', 'False', expression)
    if re.search(r'[A-Za-z_]\w*', re.sub(r'\b(not|and|or|True|False)\b', '', expression)):
        sys.exit('clock_gate_views: unread condition "%s"' % condition)
    return eval(expression)


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    source, target = sys.argv[1], sys.argv[2]
    lines = open(source).read().split('\n')
    cell = pin = None
    depth = 0
    group_depth = {}
    in_timing = None
    removed = 0
    kept = []
    for line in lines:
        match = re.match(r'\s*cell\s*\(\s*"?([^)"\s]+)"?\s*\)', line)
        if match:
            cell = match.group(1)
        match = re.match(r'\s*pin\s*\(\s*"?([^)"\s]+)"?\s*\)', line)
        if match:
            pin = match.group(1)
        if re.match(r'\s*timing\s*\(\s*\)', line):
            in_timing = depth
        match = re.match(r'\s*when\s*:\s*"([^"]*)"', line)
        if (in_timing is not None and cell and cell.startswith('ICG') and pin == 'GCLK'
                and match and holds_open(match.group(1))):
            removed += 1
            continue
        depth += line.count('{') - line.count('}')
        if in_timing is not None and depth <= in_timing:
            in_timing = None
        kept.append(line)
    if not removed:
        sys.exit('clock_gate_views: no clock gate arc with a condition in %s' % source)
    with open(target, 'w') as out:
        out.write('\n'.join(kept))
    print('clock_gate_views: %d conditions taken off in %s' % (removed, target))


if __name__ == '__main__':
    main()
