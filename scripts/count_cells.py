#!/usr/bin/env python3
"""Count the cells of a flat netlist by kind and threshold voltage."""
import re
import sys
from collections import Counter

netlist, report = sys.argv[1], sys.argv[2]
text = open(netlist).read()
cells = re.findall(r"^\s*([A-Za-z_][\w$]*)\s+(?:#\(.*?\)\s*)?\\?[^\s(]+\s*\(", text, re.M)
cells = [c for c in cells if c not in ("module", "input", "output", "wire", "assign", "endmodule", "inout", "reg")]
kinds = Counter()
flavors = Counter()
for cell in cells:
    match = re.match(r"(.+?)_ASAP7_75t_(SL|L|R)$", cell)
    if match:
        base, flavor = match.groups()
        flavors[{"SL": "SLVT", "L": "LVT", "R": "RVT"}[flavor]] += 1
        if re.match(r"(S?DF|ASYNC_DF)", base):
            kinds["flops"] += 1
        elif base.startswith("ICG"):
            kinds["clock gates"] += 1
        elif base.startswith("TAPCELL") or base.startswith("FILL") or base.startswith("DECAP"):
            kinds["physical"] += 1
        else:
            kinds["logic"] += 1
    else:
        kinds[cell] += 1

standard = sum(flavors.values())
with open(report, "w") as out:
    out.write(f"cells {standard}\n")
    for kind, count in sorted(kinds.items()):
        out.write(f"  {kind} {count}\n")
    for flavor, count in sorted(flavors.items()):
        out.write(f"  {flavor} {count} ({100.0 * count / max(standard, 1):.1f}%)\n")
print(open(report).read(), end="")
