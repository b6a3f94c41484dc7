#!/usr/bin/env python3
"""Writes the sign-off's IR source points of the top from its bump map and the M9 straps of a DEF."""
import argparse
import re
import sys

# The core's bumps: one of each net in every 40 um square, VDD and VSS 20 um apart in x, rows at
# 8, 48 and 88 um. A bump is a 16 um pad that touches every M9 strap of its net under it, so it
# feeds each such strap at points 4 um apart along the pad.
PITCH = 40.0
FIRST_X = {"VDD": 12.0, "VSS": 32.0}
ROWS = [8.0, 48.0, 88.0]
PAD = 16.0
ALONG = [-6.0, -2.0, 2.0, 6.0]


def straps(text, net, layer):
    """Centre x and y range of each vertical strap of a net on a layer, in um."""
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    section = text[text.index("SPECIALNETS"):text.index("END SPECIALNETS")]
    start = section.index(f"- {net} ")
    body = section[start:section.index(";", start)]
    found = set()
    for match in re.finditer(rf"(?:ROUTED|NEW) {layer} (\d+) \+ SHAPE STRIPE \( (\d+) (\d+) \) \( (\S+) (\S+) \)", body):
        width, x0, y0, x1, y1 = match.groups()
        if x1 not in ("*", x0):
            continue
        found.add((int(x0) / units, int(y0) / units, int(y1) / units, int(width) / units))
    return sorted(found)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--layer", default="M9")
    args = parser.parse_args()
    text = open(args.def_file).read()

    print("# written by scripts/bump_sources.py from the M9 straps of the layout")
    for net in ("VDD", "VSS"):
        lines = straps(text, net, args.layer)
        if not lines:
            print(f"no {args.layer} straps of {net}", file=sys.stderr)
            return 1
        right = max(line[0] for line in lines)
        points = []
        x = FIRST_X[net]
        while x - PAD / 2 < right:
            for row in ROWS:
                for strap_x, low, high, width in lines:
                    if abs(strap_x - x) > (PAD - width) / 2:
                        continue
                    for step in ALONG:
                        y = row + step
                        if low <= y <= high:
                            points.append((strap_x, y))
            x += PAD + (PITCH - PAD)
        print(f"sources.{net} = [")
        for index in range(0, len(points), 4):
            print("  " + " ".join(f'["{args.layer}", {px:.3f}, {py:.1f}],' for px, py in points[index:index + 4]))
        print("]")
    return 0


if __name__ == "__main__":
    sys.exit(main())
