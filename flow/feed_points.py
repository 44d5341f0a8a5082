#!/usr/bin/env python3
"""Supply feed points of the top on its M7 straps, as sign-off [power] sources."""

import argparse
import os
import re
import sys

# The chip grid's M8 straps of each net cross the block every PITCH um, and a
# via stack joins them to every M7 strap of the same net at the crossing.
PITCH = 34.56
LAYER = "M7"


def read_straps(path):
    """Return {net: [(x, y_low, y_high)]} of the M7 stripes in a DEF, in um."""
    units = 1000.0
    straps = {}
    net = None
    in_special = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("SPECIALNETS"):
                in_special = True
            elif line.startswith("END SPECIALNETS"):
                break
            elif in_special:
                name = re.match(r"\s*-\s+(\S+)", line)
                if name:
                    net = name.group(1)
                wire = re.search(r"(?:ROUTED|NEW) %s (\d+) \+ SHAPE STRIPE \( (\d+) (\d+) \) \( (\d+|\*) (\d+|\*) \)"
                                 % LAYER, line)
                if wire and net:
                    x = int(wire.group(2))
                    y_low = int(wire.group(3))
                    y_high = int(wire.group(5)) if wire.group(5) != "*" else y_low
                    if wire.group(4) not in ("*", wire.group(2)):
                        continue
                    straps.setdefault(net, []).append((x / units, min(y_low, y_high) / units,
                                                       max(y_low, y_high) / units))
    return straps


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", help="the top's final DEF")
    parser.add_argument("--nets", nargs="+", default=["VDD", "VSS"])
    args = parser.parse_args()

    straps = read_straps(args.def_file)
    print("# Written by flow/feed_points.py (make pnr-feed-points) from %s:" % os.path.relpath(args.def_file))
    print("# one point on every %s strap of each net every %.2f um, where the chip" % (LAYER, PITCH))
    print("# grid's vias land.")
    for net in args.nets:
        if net not in straps:
            sys.exit("feed_points: no %s stripes of %s in %s" % (LAYER, net, args.def_file))
        points = []
        for x, y_low, y_high in sorted(straps[net]):
            y = PITCH / 2
            while y < y_high:
                if y > y_low:
                    points.append('["%s", %.3f, %.2f]' % (LAYER, x, y))
                y += PITCH
        print("sources.%s = [" % net)
        for start in range(0, len(points), 4):
            print("  " + ", ".join(points[start:start + 4]) + ",")
        print("]")
        print("feed_points: %s has %d points on %d straps" % (net, len(points), len(straps[net])), file=sys.stderr)


if __name__ == "__main__":
    main()
