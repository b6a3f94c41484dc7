#!/usr/bin/env python3
"""Sign-off's per-instance power of one level, summed by class (mW).

Reads instances.tsv of a sign-off run's power check. Classes: SRAM macros (by master), clock tree
buffers and clock gates (instances named clkbuf* or clkload*, and ICG cells), hold buffers
(instances named holdN), partitions (whose own run gives their power), and the level's other
cells."""
import argparse
import csv
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("instances", help="e.g. build/signoff/wgacc_lp_ram256/power/instances.tsv")
    parser.add_argument("--sram", action="append", default=[], help="SRAM master")
    parser.add_argument("--partition", default="wgacc_part", help="partition master")
    args = parser.parse_args()

    try:
        rows = list(csv.DictReader(open(args.instances), delimiter="\t"))
    except OSError as error:
        sys.exit(f"power_classes: {error}")
    if not rows or "total_w" not in rows[0]:
        sys.exit(f"power_classes: {args.instances} has no instance rows")
    sums = {"SRAM macros": 0.0, "clock tree buffers and clock gates": 0.0, "hold buffers": 0.0,
            "the level's other cells": 0.0}
    srams = 0
    for row in rows:
        name, cell, power = row["instance"], row["cell"], float(row["total_w"]) * 1e3
        if cell == args.partition:
            continue
        if cell in args.sram:
            sums["SRAM macros"] += power
            srams += 1
        elif re.match(r"clk(buf|load)", name) or cell.startswith("ICG"):
            sums["clock tree buffers and clock gates"] += power
        elif re.fullmatch(r"hold\d+", name):
            sums["hold buffers"] += power
        else:
            sums["the level's other cells"] += power
    if args.sram and not srams:
        sys.exit(f"power_classes: no instance of {', '.join(args.sram)} in {args.instances}")
    print(f"{args.instances}: {len(rows)} instances, {srams} SRAM macros")
    for name, value in sums.items():
        print(f"  {name:40s} {value:7.2f}")
    print(f"  {'total of the level':40s} {sum(sums.values()):7.2f}")


if __name__ == "__main__":
    main()
