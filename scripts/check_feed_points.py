#!/usr/bin/env python3
# ============================================================================
# check_feed_points.py  Feed points of the grid against sign-off's
# ============================================================================
"""Compare the feed points that the grid stage wrote with those in the
sign-off configuration. Usage: check_feed_points.py GENERATED CONFIG"""

import sys
import tomllib


def sources(path):
    with open(path, "rb") as handle:
        data = tomllib.load(handle)
    table = data.get("power", data).get("sources", data.get("sources"))
    if not table:
        raise SystemExit(f"feed points: no sources in {path}")
    return {net: sorted(tuple(point) for point in points) for net, points in table.items()}


def main():
    if len(sys.argv) != 3:
        raise SystemExit(__doc__)
    generated = sources(sys.argv[1])
    configured = sources(sys.argv[2])
    failed = False
    for net in sorted(set(generated) | set(configured)):
        written = generated.get(net, [])
        listed = configured.get(net, [])
        if written == listed:
            print(f"ok    {net}: {len(written)} points")
            continue
        failed = True
        missing = sorted(set(written) - set(listed))
        extra = sorted(set(listed) - set(written))
        print(f"MISS  {net}: {len(written)} written, {len(listed)} listed, "
              f"{len(missing)} not listed, {len(extra)} not written")
        for point in (missing + extra)[:5]:
            print(f"      {point}")
    print(f"feed points: {'FAIL' if failed else 'PASS'}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
