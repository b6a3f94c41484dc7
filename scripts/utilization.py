#!/usr/bin/env python3
"""Utilization by floorplan region and the SLVT share of each level, from placed and routed DEFs."""
import argparse
import re
import subprocess
import sys
from pathlib import Path

from units import UNITS, trace_units

SLVT_LIMIT = 0.35
PHYSICAL = re.compile(r"^(FILLER|DECAP|TAPCELL)")
NOT_COUNTED = re.compile(r"^(FILLER|DECAP)")
FLAVORS = {"SL": "SLVT", "L": "LVT", "R": "RVT"}
SETTINGS = ["partition_channel", "bus_band", "macro_halo", "lane_channel", "partition_master"]


def read_settings(path):
    script = f"source {path}\n" + "".join(
        f'if {{[info exists {name}]}} {{ puts "{name}=[set {name}]" }}\n' for name in SETTINGS)
    text = subprocess.run(["tclsh"], input=script, capture_output=True, text=True, check=True).stdout
    return dict(line.split("=", 1) for line in text.splitlines() if "=" in line)


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
            elif words[0] == "SIZE" and macro:
                sizes[macro] = (float(words[1]), float(words[3]))
            elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                macro = None
    return sizes


def read_def(path, sizes):
    text = Path(path).read_text()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    rows = [tuple(map(int, match)) for match in
            re.findall(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M)]
    if not rows:
        raise SystemExit(f"{path}: no rows")
    heights = sorted({y for _, y, *_ in rows})
    row_height = (heights[1] - heights[0]) / units if len(heights) > 1 else 0.27
    left = min(x for x, y, *_ in rows) / units
    bottom = heights[0] / units
    right = max(x + count * step for x, y, count, _, step, _ in rows) / units
    top = heights[-1] / units + row_height
    body = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    components = []
    missing = set()
    for name, master, x, y, orient in re.findall(
            r"^\s*-\s+(\S+)\s+(\S+)[^;]*?\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)",
            body, re.M):
        if master not in sizes:
            missing.add(master)
            continue
        width, height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        x0, y0 = int(x) / units, int(y) / units
        components.append((name.replace("\\", ""), master, (x0, y0, x0 + width, y0 + height)))
    if missing:
        raise SystemExit(f"{path}: no LEF size for {', '.join(sorted(missing))}")
    return (left, bottom, right, top), components


def overlap(box, other):
    width = min(box[2], other[2]) - max(box[0], other[0])
    height = min(box[3], other[3]) - max(box[1], other[1])
    return max(width, 0.0) * max(height, 0.0)


def area(box):
    return (box[2] - box[0]) * (box[3] - box[1])


def top_regions(core, components, settings):
    master = settings.get("partition_master", "wgacc_part")
    channel = float(settings["partition_channel"])
    slots = sorted((box for _, cell, box in components if cell == master), key=lambda box: box[0])
    if not slots:
        raise SystemExit("no partition instance in the top's DEF")
    left, bottom, right, top = core
    partition_bottom = min(box[1] for box in slots)
    partition_top = max(box[3] for box in slots)
    west = slots[0][0] - channel
    regions = [("west end", (left, bottom, west, top))]
    rows = sorted({round(box[1], 3) for box in slots})
    if len(rows) > 1:
        return regions + row_regions(slots, rows, west, core)
    for index, slot in enumerate(slots):
        regions.append((f"channel {index}", (west, partition_bottom, slot[0], partition_top)))
        regions.append((f"slot {index}", slot))
        west = slot[2]
    regions.append(("east margin", (west, partition_bottom, right, partition_top)))
    regions.append(("north strip", (slots[0][0] - channel, partition_top, right, top)))
    regions.append(("corridor", (slots[0][0] - channel, bottom, right, partition_bottom)))
    return regions


def row_regions(slots, rows, west, core):
    """Channels and slots of partitions in several rows, the channels between the rows, the east
    margin beside every row, the strip above the last row and the corridor below the first."""
    left, bottom, right, top = core
    regions = []
    names = ["south", "north"] if len(rows) == 2 else [f"row {index}" for index in range(len(rows))]
    for name, row in zip(names, rows):
        members = sorted((box for box in slots if round(box[1], 3) == row), key=lambda box: box[0])
        east = west
        for index, slot in enumerate(members):
            regions.append((f"{name} channel {index}", (east, slot[1], slot[0], slot[3])))
            regions.append((f"{name} slot {index}", slot))
            east = slot[2]
    tops = {row: max(box[3] for box in slots if round(box[1], 3) == row) for row in rows}
    for lower, upper in zip(rows, rows[1:]):
        regions.append(("middle channel", (west, tops[lower], right, upper)))
    last = max(box[2] for box in slots)
    regions.append(("east margin", (last, min(rows), right, max(tops.values()))))
    regions.append(("north strip", (west, max(tops.values()), right, top)))
    regions.append(("corridor", (west, bottom, right, min(rows))))
    return regions


def partition_regions(core, components, settings):
    macros = [box for _, cell, box in components if cell.startswith("fake")]
    if not macros:
        raise SystemExit("no bank macro in the partition's DEF")
    left, bottom, right, top = core
    band_bottom = max(box[3] for box in macros) + float(settings["macro_halo"])
    columns_west = min(box[0] for box in macros) - float(settings["lane_channel"])
    return [
        ("station band", (left, band_bottom, right, top)),
        ("lanes", (left, bottom, columns_west, band_bottom)),
        ("macro columns", (columns_west, bottom, right, band_bottom)),
    ]


def measure(level, path, sizes, settings):
    core, components = read_def(path, sizes)
    regions = (top_regions if "partition_master" in settings else partition_regions)(core, components, settings)
    rows = []
    for name, box in [("core", core)] + regions:
        cells = 0.0
        macros = 0.0
        count = 0
        for _, master, shape in components:
            if NOT_COUNTED.match(master):
                continue
            if master.startswith("fake") or master == settings.get("partition_master", "wgacc_part"):
                macros += overlap(box, shape)
                continue
            center = ((shape[0] + shape[2]) / 2, (shape[1] + shape[3]) / 2)
            inside = box[0] <= center[0] < box[2] and box[1] <= center[1] < box[3]
            if name == "core" or inside:
                cells += area(shape)
                count += 1
        rows.append((name, box, area(box), count, cells, macros))

    # threshold voltages of the level and of each unit, with unnamed gates traced as in the pictures
    flavors = {"SLVT": 0, "LVT": 0, "RVT": 0}
    cells = [(name, FLAVORS[match.group(1)]) for name, master, _ in components
             if not PHYSICAL.match(master) and (match := re.search(r"_ASAP7_75t_(SL|L|R)$", master))]
    design, nets = read_nets(path)
    unit_of = trace_units(design, [name for name, _ in cells], nets)[0] if design in UNITS else {}
    units = {}
    for name, flavor in cells:
        flavors[flavor] += 1
        unit = unit_of.get(name, "all cells")
        units.setdefault(unit, {"SLVT": 0, "LVT": 0, "RVT": 0})[flavor] += 1
    return rows, flavors, units


def read_nets(path):
    """Design name and the nets of a DEF, each as (name, instances)."""
    text = Path(path).read_text().replace("\\", "")
    design = re.search(r"^DESIGN (\S+) ;", text, re.M).group(1)
    found = re.search(r"^NETS \d+ ;(.*?)^END NETS$", text, re.S | re.M)
    if not found:
        raise SystemExit(f"{path}: no NETS section")
    nets = [(statement.split()[1], re.findall(r"\(\s*(\S+)\s+\S+\s*\)", statement))
            for statement in (part.split("+")[0] for part in found.group(1).split(";")) if statement.strip()]
    return design, nets


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="defs", action="append", default=[], metavar="LEVEL=DEF")
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--settings", action="append", default=[], metavar="LEVEL=TCL")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    missing = [path for path in args.lef + [item.split("=", 1)[1] for item in args.defs + args.settings]
               if not Path(path).is_file()]
    if missing:
        raise SystemExit("missing input: " + ", ".join(missing))
    sizes = read_lef_sizes(args.lef)
    settings = {level: read_settings(path) for level, path in (item.split("=", 1) for item in args.settings)}

    lines = ["wgacc utilization by region: cells and taps (fillers and decaps left out) and macros over the area (um2)"]
    over = []
    for item in args.defs:
        level, path = item.split("=", 1)
        rows, flavors, units = measure(level, path, sizes, settings.get(level, {}))
        lines += ["", f"{level}, {path}"]
        lines.append(f"  {'region':<15} {'x0':>7} {'y0':>7} {'x1':>7} {'y1':>7} {'area':>9} {'cells':>7} "
                     f"{'cell um2':>9} {'macro um2':>9} {'util':>6}")
        for name, box, size, count, cells, macros in rows:
            utilization = (cells + macros) / size if size > 0 else 0.0
            lines.append(f"  {name:<15} {box[0]:7.2f} {box[1]:7.2f} {box[2]:7.2f} {box[3]:7.2f} {size:9.1f} "
                         f"{count:7d} {cells:9.1f} {macros:9.1f} {100 * utilization:5.1f}%")
        counted = sum(flavors.values())
        share = flavors["SLVT"] / counted if counted else 0.0
        lines.append("  threshold voltage of the standard cells (taps and fillers left out): " + ", ".join(
            f"{name} {flavors[name]} ({100 * flavors[name] / max(counted, 1):.1f}%)" for name in flavors))
        lines.append(f"  {'unit':<32} {'cells':>7} {'SLVT':>6} {'LVT':>6} {'RVT':>6}")
        for unit, counts in sorted(units.items(), key=lambda item: -sum(item[1].values())):
            total = sum(counts.values())
            lines.append(f"  {unit:<32} {total:7d} " + " ".join(
                f"{100 * counts[name] / total:5.1f}%" for name in ("SLVT", "LVT", "RVT")))
        verdict = "over the limit" if share > SLVT_LIMIT else "within the limit"
        lines.append(f"  SLVT share {100 * share:.1f}% of {counted} cells, {verdict} of {100 * SLVT_LIMIT:.0f}%")
        if share > SLVT_LIMIT:
            over.append(f"{level} ({path}): SLVT {100 * share:.1f}%")

    report = "\n".join(lines) + "\n"
    Path(args.output).parent.mkdir(parents=True, exist_ok=True)
    Path(args.output).write_text(report)
    print(report, end="")
    if over:
        print("SLVT share over the limit: " + "; ".join(over), file=sys.stderr)
        sys.exit(1)


if __name__ == "__main__":
    main()
