#!/usr/bin/env python3
# ============================================================================
# design_files.py  Source files of a level from its design file
# ============================================================================
"""Prints the RTL files of designs/LEVEL.json one a line: the sources, or
with --inc the include folders, or with --all the sources and every file in
the include folders, for make to hash."""

import json
import os
import sys


def main():
    words = sys.argv[1:]
    kind = "sources"
    if words and words[0] in ("--inc", "--all"):
        kind = words.pop(0)[2:]
    if len(words) != 1:
        sys.exit("usage: design_files.py [--inc | --all] LEVEL")
    path = os.path.join("designs", words[0] + ".json")
    if not os.path.exists(path):
        return 0
    with open(path) as handle:
        design = json.load(handle)
    sources = list(design.get("files") or [])
    folders = list(design.get("inc") or [])
    if kind == "sources":
        names = sources
    elif kind == "inc":
        names = folders
    else:
        names = sources
        for folder in folders:
            for root, _, files in os.walk(folder):
                names += [os.path.join(root, name) for name in sorted(files)]
    print("\n".join(names))
    return 0


if __name__ == "__main__":
    sys.exit(main())
