#!/usr/bin/env python3
"""Copy of a DEF without the components of some masters and their pins in the nets.

A level that keeps another's ports, pins, outline and upper grid, but not its macros, is compared
with a copy of the other's DEF from which those macros are left out, since the level's own
libraries can't read them."""
import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", help="DEF of the level whose layout is kept, e.g. build/wgacc/final.def")
    parser.add_argument("--drop-master", action="append", required=True, help="master of the components to leave out")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    text = open(args.def_file).read()
    section = re.search(r"^COMPONENTS (\d+) ;\n(.*?)^END COMPONENTS$", text, re.S | re.M)
    if not section:
        sys.exit(f"error: {args.def_file} has no COMPONENTS section")
    entries = re.split(r"(?m)^(?=    - )", section.group(2))
    dropped = []
    kept = []
    for entry in entries:
        fields = entry.split()
        if len(fields) >= 3 and fields[0] == "-" and fields[2] in args.drop_master:
            dropped.append(fields[1])
        elif entry:
            kept.append(entry)
    if not dropped:
        sys.exit(f"error: no component of {', '.join(args.drop_master)} in {args.def_file}")
    count = int(section.group(1))
    if count != len(kept) + len(dropped):
        sys.exit(f"error: COMPONENTS says {count}, the section has {len(kept) + len(dropped)}")
    components = f"COMPONENTS {len(kept)} ;\n{''.join(kept)}END COMPONENTS"
    text = text[:section.start()] + components + text[section.end():]

    # the dropped components' pins in the nets
    names = "|".join(re.escape(name) for name in dropped)
    text, pins = re.subn(rf" \( (?:{names}) \S+ \)", "", text)
    print(f"left out {len(dropped)} components ({', '.join(sorted(dropped))}) and {pins} of their pins in nets")
    with open(args.output, "w") as output:
        output.write(text)


if __name__ == "__main__":
    main()
