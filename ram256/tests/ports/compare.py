#!/usr/bin/env python3
"""Compare two port logs event by event and stop at the first difference."""
import argparse
import sys


def read_events(path):
    try:
        with open(path) as log:
            return [line.rstrip("\n") for line in log if line.strip()]
    except OSError as error:
        sys.exit(f"cannot read {path}: {error.strerror}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("reference", help="port log of the reference design")
    parser.add_argument("design", help="port log of the design under test")
    args = parser.parse_args()

    reference = read_events(args.reference)
    design = read_events(args.design)

    # A log with no egress word or no AHB read shows a run that did not get far.
    for path, events in ((args.reference, reference), (args.design, design)):
        if not any(" egress " in event for event in events) or not any(" read " in event for event in events):
            print(f"{path}: {len(events)} events, with no egress word or no AHB read")
            return 1

    for number, (expected, seen) in enumerate(zip(reference, design), start=1):
        if expected != seen:
            print(f"first difference at event {number}:")
            print(f"  {args.reference}: {expected}")
            print(f"  {args.design}: {seen}")
            return 1
    if len(reference) != len(design):
        longer, path = (reference, args.reference) if len(reference) > len(design) else (design, args.design)
        number = min(len(reference), len(design)) + 1
        print(f"first difference at event {number}: only {path} has it")
        print(f"  {longer[number - 1]}")
        return 1

    words = sum(" egress " in event for event in reference)
    print(f"{len(reference)} events equal: {words} egress words, {len(reference) - words} AHB reads")
    return 0


if __name__ == "__main__":
    sys.exit(main())
