#!/usr/bin/env python3
"""Writes the sign-off's IR source points of the top from its bump map and the M9 straps of a DEF.

With --check TOML it compares them with the sources of a sign-off configuration instead. Either
way it fails where a pad that lies wholly over the straps does not cover exactly two straps of
its own net, so that a grid that misses the bumps can't pass with points that follow the grid."""
import argparse
import re
import sys

# The core's bumps: one of each net in every 40 um square, VDD and VSS 20 um apart in x, rows from
# 8 um up while the pad fits in the die (8, 48 and 88 um in a die 96.12 um high). A bump is a 16 um
# pad that touches every M9 strap of its net under it, so it feeds each such strap at points 4 um
# apart along the pad.
PITCH = 40.0
FIRST_X = {"VDD": 12.0, "VSS": 32.0}
FIRST_ROW = 8.0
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


def bump_rows(text):
    """Bump row heights over the die, in um."""
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    bottom, top = int(die.group(2)) / units, int(die.group(4)) / units
    rows = []
    row = FIRST_ROW
    while row + PAD / 2 <= top + 1e-9:
        if row - PAD / 2 >= bottom - 1e-9:
            rows.append(row)
        row += PITCH
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--layer", default="M9")
    parser.add_argument("--check", metavar="TOML", help="compare with the sources of this configuration")
    args = parser.parse_args()
    text = open(args.def_file).read()

    faults = []
    rows = bump_rows(text)
    if not rows:
        faults.append("no bump row fits in the die")
    output = ["# written by scripts/bump_sources.py from the M9 straps of the layout"]
    everything = straps(text, "VDD", args.layer) + straps(text, "VSS", args.layer)
    left = min((line[0] for line in everything), default=0.0)
    right = max((line[0] for line in everything), default=0.0)
    for net in ("VDD", "VSS"):
        lines = straps(text, net, args.layer)
        if not lines:
            faults.append(f"no {args.layer} straps of {net}")
            continue
        points = []
        x = FIRST_X[net]
        while x - PAD / 2 < right:
            for row in rows:
                covered = [line for line in lines if abs(line[0] - x) <= (PAD - line[3]) / 2]
                if x - PAD / 2 >= left and x + PAD / 2 <= right and len(covered) != 2:
                    faults.append(f"the {net} pad at ({x:.1f}, {row:.1f}) covers {len(covered)} {net} straps, not 2")
                for strap_x, low, high, width in covered:
                    for step in ALONG:
                        y = row + step
                        if low <= y <= high:
                            points.append((strap_x, y))
            x += PITCH
        output.append(f"sources.{net} = [")
        for index in range(0, len(points), 4):
            output.append("  " + " ".join(f'["{args.layer}", {px:.3f}, {py:.1f}],' for px, py in points[index:index + 4]))
        output.append("]")

    if args.check:
        config = open(args.check).read()
        start = config.find(output[0])
        end = config.find("\n]\n", config.find("sources.VSS", start)) + 2 if start >= 0 else -1
        if start < 0 or config[start:end] != "\n".join(output):
            faults.append(f"the sources of {args.check} are not those of the bump map over this layout")
    else:
        print("\n".join(output))
    for fault in faults:
        print(f"bump_sources: {fault}", file=sys.stderr)
    if args.check:
        print(f"bump_sources: {'FAILED' if faults else 'passed'} ({len(faults)} faults)")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
