#!/usr/bin/env python3
"""Writes the manifest of the hand-off views: one row a file, with its level, view, corner or
mode, the routed database it comes from and the commit."""
import argparse
import csv
import hashlib
import pathlib
import re
import sys

# view kind and corner or mode of a file name, after the level's name
KINDS = [
    (r"\.gds$", "GDS, merged final layout", "all"),
    (r"\.lef$", "LEF abstract", "all"),
    (r"_(slow|typical|fast)\.lib$", "Liberty timing model", None),
    (r"_physical\.v$", "netlist with physical-only cells and supply pins", "all"),
    (r"\.v$", "netlist", "all"),
    (r"\.spef$", "SPEF, extracted", "SS, TT and FF (the kit's one RC corner)"),
    (r"_(func|shift)\.sdc$", "SDC, self-contained", None),
]


def digest(path):
    sha = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            sha.update(block)
    return sha.hexdigest()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--views", required=True)
    parser.add_argument("--commit", required=True)
    parser.add_argument("--source", action="append", default=[], help="LEVEL=routed database")
    parser.add_argument("--name", action="append", default=[],
                        help="LEVEL=NAME where a level's files carry another name, such as the module's")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    names = dict(entry.split("=", 1) for entry in args.name)
    rows = []
    faults = []
    for entry in args.source:
        level, database = entry.split("=", 1)
        folder = pathlib.Path(args.views) / level
        listed = (folder / "files.txt").read_text().split()
        if not listed:
            faults.append(f"{level}: no views")
        source = f"{database} (sha256 {digest(database)[:16]})"
        for name in listed:
            rest = name[len(names.get(level, level)):]
            for pattern, kind, corner in KINDS:
                match = re.search(pattern, rest)
                if match:
                    rows.append([f"{level}/{name}", level, kind, corner or match.group(1), source, args.commit,
                                 (folder / name).stat().st_size, digest(folder / name)])
                    break
            else:
                faults.append(f"{level}: {name} is no known view")
    if faults:
        sys.exit("\n".join(faults))

    with open(args.output, "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["file", "level", "view", "corner or mode", "source database", "commit", "bytes", "sha256"])
        writer.writerows(rows)
    print(f"manifest: {len(rows)} views of {len(args.source)} levels, commit {args.commit}")


if __name__ == "__main__":
    main()
