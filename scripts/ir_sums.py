#!/usr/bin/env python3
"""Static drop of each rail from the top's pads to a partition's cells: the drop that the top's
sign-off found at its partitions' pins, plus the drop inside the partition from its own
sign-off, against the 3% that the specification gives a rail."""
import argparse
import json
import re
import sys
from pathlib import Path


def drops(path):
    if not Path(path).is_file():
        sys.exit(f"{path}: no such file")
    report = json.loads(Path(path).read_text())
    check = report.get("checks", {}).get("ir")
    if not check or check.get("status") != "pass":
        sys.exit(f"{path}: no passing ir check")
    found = {}
    for item in check.get("items", []):
        match = re.fullmatch(r"drop/(\w+)", item.get("name", ""))
        value = re.match(r"([\d.]+) %", item.get("text", ""))
        if match and value:
            found[match.group(1)] = float(value.group(1))
    if not found:
        sys.exit(f"{path}: no drop/NET items in the ir check")
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--partition", required=True, help="the partition's sign-off report.json")
    parser.add_argument("--top", required=True, help="the top's sign-off report.json")
    parser.add_argument("--limit", type=float, default=3.0, help="percent of the supply a rail")
    args = parser.parse_args()

    partition, top = drops(args.partition), drops(args.top)
    if set(partition) != set(top):
        sys.exit(f"rails differ: {sorted(partition)} in the partition, {sorted(top)} at the top")
    over = []
    for net in sorted(top):
        total = partition[net] + top[net]
        print(f"{net}: {top[net]:.2f}% at the top + {partition[net]:.2f}% in the partition = {total:.2f}% "
              f"(at most {args.limit:g}%)")
        if total > args.limit:
            over.append(net)
    if over:
        print("IR SUMS FAIL: " + ", ".join(over))
        sys.exit(1)
    print("IR SUMS PASS")


if __name__ == "__main__":
    main()
