#!/usr/bin/env python3
"""Holds a placed DEF and the flow settings of a level to the floorplan and scan targets."""
import argparse
import fnmatch
import re
import subprocess
import sys
from collections import defaultdict

# pin sides and the partner that shares each east pin's height, by level
RULES = {
    "wgacc_part": {
        "top_layer": 6,
        "sides": [
            (r"bus_in_.*|drain_out_.*|scan_in\[\d+\]", "W"),
            (r"bus_out_.*|drain_in_.*|scan_out\[\d+\]", "E"),
            (r"clk|scan_en", "S"),
        ],
        "partners": [("bus_out_", "bus_in_"), ("drain_in_", "drain_out_"), ("scan_out", "scan_in")],
        "macro_edges": {"fakeregfile_128x64": "W"},
        "band": r"bus_in_.*",
        "balanced_chains": 8,
        "partitions": [],
        "utilization_ceiling_only": False,
    },
    "wgacc": {
        "top_layer": 7,
        "sides": [
            (r"ingress_.*|egress_.*|clk|rst_n", "W"),
            (r"ahb_.*|hclk|hresetn", "N"),
            (r"scan_.*|test_mode", "S"),
        ],
        "partners": [],
        "macro_edges": {"fakeram_256x128": "E"},
        "band": None,
        "balanced_chains": 8,
        "partitions": ["u_part0", "u_part1", "u_part2", "u_part3"],
        "utilization_ceiling_only": True,
        "channels": (8.0, 10.0),
        "corridor": 6.0,
        "m7_share": 1 / 3,
    },
    "wgacc_2x2": {
        "top_layer": 7,
        "sides": [
            (r"ingress_.*|egress_.*|clk|rst_n", "W"),
            (r"ahb_.*|hclk|hresetn", "N"),
            (r"scan_.*|test_mode", "S"),
        ],
        "west_quarter": r"ahb_.*|hclk|hresetn|scan_.*|test_mode",
        "partners": [],
        "macro_edges": {"fakeram_256x128": "E"},
        "band": None,
        "balanced_chains": 8,
        "partitions": ["u_part0", "u_part1", "u_part2", "u_part3"],
        "utilization_ceiling_only": True,
        "channels": (8.0, 10.0),
        "corridor": 6.0,
        "m7_share": 1 / 3,
        "partition_rows": True,
        "orientations": {"u_part0": "N", "u_part1": "N", "u_part2": "FN", "u_part3": "FN"},
        "pin_tracks": {"M4": "Y", "M5": "X", "M6": "Y"},
    },
}
# The low-power revision keeps the released footprints.
RULES["wgacc_part_lp"] = RULES["wgacc_part"]
RULES["wgacc_lp"] = RULES["wgacc"]
# The 256x256 derivative keeps them too. Its store macros, named in its settings, stand at the
# north-west corner of the core, turned MY (FN in DEF) so that the pin edge faces east across a
# cell-free strip.
RULES["wgacc_lp_ram256"] = dict(RULES["wgacc"], macro_edges={},
                                store={"edge": "E", "orientation": "FN"})
SETTINGS = ["utilization", "macro_halo", "signal_layers", "supply_pin_layer", "supply_pin_layers", "scan_chains",
            "reset_flops", "fabric_reset_flops", "sync_first_stages",
            "macro_channel_least", "store_master", "store_macros", "pin_edge_strip"]
LEAST_CHANNEL = 5.0


def read_settings(path):
    script = f"source {path}\n" + "".join(
        f'if {{[info exists {name}]}} {{ puts "{name}=[join [set {name}]]" }}\n' for name in SETTINGS)
    text = subprocess.run(["tclsh"], input=script, capture_output=True, text=True, check=True).stdout
    return dict(line.split("=", 1) for line in text.splitlines() if "=" in line)


def read_lef_sizes(paths):
    """Size of each macro and cell, and for macros the edge that holds the signal pins."""
    sizes, edges = {}, {}
    for path in paths:
        macro = pin = None
        pin_xs = []
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro, pin, pin_xs = words[1], None, []
            elif macro is None:
                continue
            elif words[0] == "SIZE":
                sizes[macro] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = words[1]
            elif words[0] == "USE" and pin and words[1] in ("POWER", "GROUND"):
                pin = None
            elif words[0] == "RECT" and pin:
                pin_xs += [float(words[1]), float(words[3])]
            elif words[0] == "END" and pin and words[1:2] == [pin]:
                pin = None
            elif words[0] == "END" and words[1:2] == [macro]:
                if pin_xs:
                    edges[macro] = "W" if max(pin_xs) < sizes[macro][0] / 2 else "E"
                macro = None
    return sizes, edges


def read_lef_pins(paths, macro):
    """Signal pin shapes of one macro as (pin, layer, x0, y0, x1, y1) in um."""
    shapes = []
    for path in paths:
        inside = False
        pin = layer = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                inside = words[1] == macro
            elif not inside:
                continue
            elif words[0] == "PIN":
                pin, layer = words[1], None
            elif words[0] == "USE" and pin and words[1] in ("POWER", "GROUND"):
                pin = None
            elif words[0] == "LAYER" and pin:
                layer = words[1]
            elif words[0] == "RECT" and pin:
                shapes.append((pin, layer, *(float(value) for value in words[1:5])))
            elif words[0] == "END" and pin and words[1:2] == [pin]:
                pin = None
            elif words[0] == "OBS":
                pin = None
            elif words[0] == "END" and words[1:2] == [macro]:
                inside = False
    return shapes


def read_tracks(text):
    """Tracks by axis and layer: lists of (start, count, step) in database units."""
    tracks = defaultdict(list)
    for axis, start, count, step, layers in re.findall(
            r"^TRACKS ([XY]) (-?\d+) DO (\d+) STEP (\d+) LAYER ([^;]+);", text, re.M):
        for layer in layers.split():
            tracks[(axis, layer)].append((int(start), int(count), int(step)))
    return tracks


def on_track(doubled, tracks):
    """Whether a coordinate, given twice over so that a centre stays whole, lies on one of the tracks."""
    for start, count, step in tracks:
        offset = doubled - 2 * start
        if offset % (2 * step) == 0 and 0 <= offset // (2 * step) < count:
            return True
    return False


def read_def(path):
    design = {"components": {}, "pins": {}, "nets": {}, "blockages": []}
    section = None
    text = open(path).read()
    design["units"] = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()
    design["die"] = [int(v) for v in die]
    statement = ""
    for line in text.splitlines():
        words = line.split()
        if not words:
            continue
        if not statement and words[0] in ("COMPONENTS", "PINS", "NETS", "BLOCKAGES", "SPECIALNETS", "VIAS"):
            section = words[0]
            continue
        if not statement and words[0] == "END":
            section = None
            continue
        statement += " " + line
        if not line.rstrip().endswith(";"):
            continue
        words, text_of, statement = statement.split(), statement, ""
        if section == "COMPONENTS" and words[0] == "-":
            match = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", text_of)
            design["components"][words[1]] = (words[2], match.groups() if match else None)
        elif section == "PINS" and words[0] == "-":
            layer = re.search(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text_of)
            place = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", text_of)
            design["pins"][words[1]] = (layer.group(1) if layer else None,
                                        (int(place.group(2)), int(place.group(3))) if place else None,
                                        "SPECIAL" in words)
        elif section == "NETS" and words[0] == "-":
            design["nets"][words[1]] = re.findall(r"\( (\S+) (\S+) \)", text_of)
        elif section == "BLOCKAGES" and words[0] == "-":
            design["blockages"].append(text_of)
    return design


def cell_box(design, sizes, place):
    """Box of a placed component in um, turned as its orientation says."""
    unit = design["units"]
    master_width, master_height = sizes
    if place[3] in ("E", "W", "FE", "FW"):
        master_width, master_height = master_height, master_width
    x, y = int(place[1]) / unit, int(place[2]) / unit
    return (x, y, x + master_width, y + master_height)


def store_placement(design, rules, settings, sizes, core, legalized, faults, notes):
    """The level's own store macros: their count, corner and orientation, and the cell-free strip along
    their pin edge."""
    master = settings.get("store_master")
    if not master or "store_macros" not in settings:
        faults.append("the settings name no store_master and store_macros")
        return
    wanted = int(settings["store_macros"])
    stores = sorted((name, place) for name, (component, place) in design["components"].items() if component == master)
    notes.append(f"{len(stores)} store macros of {master}")
    if len(stores) != wanted:
        faults.append(f"{len(stores)} store macros of {master}, the design has {wanted}")
    if master not in sizes:
        faults.append(f"no LEF size for the store master {master}")
        return
    unit = design["units"]
    rule = rules["store"]
    strip = float(settings.get("pin_edge_strip", 0))
    blockages = [tuple(int(value) / unit for value in re.search(
        r"RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups())
        for text in design["blockages"] if "PLACEMENT" in text]
    for name, place in stores:
        if place is None:
            continue
        box = cell_box(design, sizes[master], place)
        if place[3] != rule["orientation"]:
            faults.append(f"store macro {name} in {place[3]}, not {rule['orientation']}")
        if core is None:
            continue
        west = abs(box[0] - core[0]) < 1e-3
        north = -1e-3 < core[3] - box[3] < core[4]
        if not (west and north):
            faults.append(f"store macro {name} at ({box[0]:.3f}, {box[1]:.3f}) to ({box[2]:.3f}, {box[3]:.3f}) um, "
                          f"not in the north-west corner of the core ({core[0]:.3f}, {core[3]:.3f})")
        if not strip:
            continue

        # The strip is snapped to the site grid, so it may be up to a site wider than the setting.
        edge = box[2] if rule["edge"] == "E" else box[0]
        found = [block for block in blockages
                 if (abs(block[0] - edge) < 1e-3 if rule["edge"] == "E" else abs(block[2] - edge) < 1e-3)
                 and strip - 1e-3 <= block[2] - block[0] <= strip + core[5] + 1e-3
                 and block[1] <= box[1] + 1e-3 and block[3] >= box[3] - 1e-3]
        if not found:
            faults.append(f"no placement blockage of {strip} um along the pin edge of {name} at x {edge:.3f} um")
            continue
        block = found[0]
        notes.append(f"pin edge strip of {name}: x {block[0]:.3f} to {block[2]:.3f} um, "
                     f"y {block[1]:.3f} to {block[3]:.3f} um")
        inside = []
        for other, (component, other_place) in design["components"].items():
            if other_place is None or component not in sizes or other in rules["partitions"] or component == master:
                continue
            other_box = cell_box(design, sizes[component], other_place)
            if other_box[0] < block[2] - 1e-6 and block[0] < other_box[2] - 1e-6 and \
               other_box[1] < block[3] - 1e-6 and block[1] < other_box[3] - 1e-6:
                inside.append(other)
        # Global placement leaves cells across blockages, which the detailed placement moves out.
        if inside and legalized:
            faults.append(f"{len(inside)} cells in the pin edge strip of {name}, such as {sorted(inside)[0]}")
        elif inside:
            notes.append(f"{len(inside)} cells in the pin edge strip of {name} before legalization, not checked")


def layer_number(name):
    match = re.match(r"M(\d+)$", name or "")
    return int(match.group(1)) if match else 0


def partition_channels(design, rules, sizes, faults, notes, core_y0):
    """Channels to the nearest partition east and north of each, where their edges face each other."""
    unit = design["units"]
    low, high = rules["channels"]
    boxes = {}
    for name in rules["partitions"]:
        master, place = design["components"].get(name, (None, None))
        if place is None or master not in sizes:
            faults.append(f"partition {name} is not placed or has no LEF size")
            continue
        x, y = int(place[1]) / unit, int(place[2]) / unit
        boxes[name] = (x, y, x + sizes[master][0], y + sizes[master][1])
    channels = 0
    for name, box in boxes.items():
        for direction, along, across in (("east", 0, 1), ("north", 1, 0)):
            facing = [(other[along] - box[along + 2], other_name) for other_name, other in boxes.items()
                      if other_name != name and other[along] > box[along]
                      and other[across] < box[across + 2] and box[across] < other[across + 2]]
            if not facing:
                continue
            gap, other_name = min(facing)
            channels += 1
            if not low - 1e-6 <= gap <= high + 1e-6:
                faults.append(f"channel of {gap:.2f} um between {name} and {other_name} ({direction}), "
                              f"not {low} to {high}")
    notes.append(f"{channels} partition channels")
    if boxes and core_y0 is not None:
        bottom = min(box[1] for box in boxes.values())
        if bottom - core_y0 < rules["corridor"] - 1e-6:
            faults.append(f"corridor of {bottom - core_y0:.2f} um under the partitions")


def partition_pin_tracks(args, design, rules, sizes, faults, notes):
    """Every partition pin's centre on a track of its layer at the top, in the partition's orientation."""
    unit = design["units"]
    tracks = read_tracks(open(args.def_file).read())
    checked = 0
    for name in rules["partitions"]:
        master, place = design["components"].get(name, (None, None))
        if place is None or master not in sizes:
            faults.append(f"partition {name} is not placed or has no LEF size")
            continue
        shapes = read_lef_pins(args.lef, master)
        if not shapes:
            faults.append(f"no pin shapes of {master} in the LEF files")
            continue
        x, y, orient = int(place[1]), int(place[2]), place[3]
        if orient not in ("N", "FN", "S", "FS"):
            faults.append(f"partition {name} in {orient}, whose pins this check can't place")
            continue
        width, height = (round(value * unit) for value in sizes[master])
        off = defaultdict(list)
        for pin, layer, *rect in shapes:
            axis = rules["pin_tracks"].get(layer)
            if axis is None:
                faults.append(f"pin {pin} of {master} on {layer}, which has no track rule")
                continue
            if not tracks.get((axis, layer)):
                faults.append(f"no {axis} tracks of {layer} in the DEF")
                return
            low_x, low_y, high_x, high_y = (round(value * unit) for value in rect)
            if axis == "X":
                centre = low_x + high_x
                doubled = 2 * x + (2 * width - centre if orient in ("FN", "S") else centre)
            else:
                centre = low_y + high_y
                doubled = 2 * y + (2 * height - centre if orient in ("FS", "S") else centre)
            checked += 1
            if not on_track(doubled, tracks[(axis, layer)]):
                off[layer].append((pin, doubled / 2 / unit))
        for layer, pins in sorted(off.items()):
            pin, position = pins[0]
            faults.append(f"{len(pins)} {layer} pins of {name} ({orient}) off the top's {layer} tracks, such as "
                          f"{pin} at {'x' if rules['pin_tracks'][layer] == 'X' else 'y'} {position:.4f}")
    notes.append(f"{checked} partition pin shapes against the top's tracks")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True, choices=sorted(RULES))
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--lef", action="append", default=[], help="LEF of the macros and cells")
    parser.add_argument("--chains", action="store_true", help="also trace the stitched scan chains")
    parser.add_argument("--utilization-slack", type=float, default=0.06)
    parser.add_argument("--before-legalization", action="store_true",
                        help="the DEF is from global placement, so cells in the pin edge strip are only noted")
    args = parser.parse_args()

    rules = RULES[args.level]
    settings = read_settings(args.settings)
    if rules.get("store") and settings.get("store_master"):
        rules = dict(rules, macro_edges={settings["store_master"]: rules["store"]["edge"]})
    sizes, edges = read_lef_sizes(args.lef)
    design = read_def(args.def_file)
    unit = design["units"]
    x0, y0, x1, y1 = [v / unit for v in design["die"]]
    faults = []
    notes = []

    # routing layers
    top = rules["top_layer"]
    signal_top = layer_number(settings.get("signal_layers", "-M0").split("-")[1])
    if signal_top > top:
        faults.append(f"signal layers {settings['signal_layers']} go above M{top}")
    for name, (layer, _, special) in design["pins"].items():
        if not special and layer_number(layer) > top:
            faults.append(f"pin {name} on {layer}, above M{top}")
    supply_layers = settings.get("supply_pin_layers", settings.get("supply_pin_layer", "")).split()
    for name, (layer, _, special) in design["pins"].items():
        if special and supply_layers and layer not in supply_layers:
            faults.append(f"supply pin {name} on {layer}, not {' or '.join(supply_layers)}")

    # macros: inside the die, apart, pin edge facing the side the rules give, with a channel
    macros = []
    for name, (master, place) in design["components"].items():
        if master in sizes and master in rules["macro_edges"]:
            if place is None:
                faults.append(f"macro {name} is not placed")
                continue
            status, x, y, orient = place
            width, height = sizes[master]
            if orient in ("E", "W", "FE", "FW"):
                width, height = height, width
            box = (int(x) / unit, int(y) / unit, int(x) / unit + width, int(y) / unit + height)
            edge = edges.get(master, "W")
            if orient in ("FN", "S"):
                edge = {"W": "E", "E": "W"}[edge]
            macros.append((name, master, status, orient, box, edge))
    for name, master, status, orient, box, edge in macros:
        if status != "FIXED":
            faults.append(f"macro {name} is {status}, not FIXED")
        if box[0] < x0 or box[1] < y0 or box[2] > x1 or box[3] > y1:
            faults.append(f"macro {name} lies outside the die")
        if edge != rules["macro_edges"][master]:
            faults.append(f"macro {name} ({orient}) has its pin edge {edge}, not {rules['macro_edges'][master]}")
        front = (box[0] - LEAST_CHANNEL, box[1], box[0], box[3]) if edge == "W" else \
                (box[2], box[1], box[2] + LEAST_CHANNEL, box[3])
        if front[0] < x0 - 1e-6 or front[2] > x1 + 1e-6:
            faults.append(f"macro {name}: less than {LEAST_CHANNEL} um between its pin edge and the die edge")
        for other in macros:
            other_box = other[4]
            if other[0] == name:
                continue
            if box[0] < other_box[2] and other_box[0] < box[2] and box[1] < other_box[3] and other_box[1] < box[3]:
                faults.append(f"macro {name} overlaps {other[0]}")
            if front[0] < other_box[2] - 1e-6 and other_box[0] < front[2] - 1e-6 and \
               front[1] < other_box[3] - 1e-6 and other_box[1] < front[3] - 1e-6:
                faults.append(f"macro {name}: pin edge has under {LEAST_CHANNEL} um to {other[0]}")
    notes.append(f"{len(macros)} macros")

    # pin sides and partners
    pins = {name: value for name, value in design["pins"].items() if not value[2]}
    def side(point):
        x, y = point[0] / unit, point[1] / unit
        distances = {"W": x - x0, "E": x1 - x, "S": y - y0, "N": y1 - y}
        return min(distances, key=distances.get)
    for name, (layer, point, _) in pins.items():
        if point is None:
            faults.append(f"pin {name} is not placed")
            continue
        for pattern, wanted in rules["sides"]:
            if re.fullmatch(pattern, name) and side(point) != wanted:
                faults.append(f"pin {name} on the {side(point)} edge, not {wanted}")
        quarter = x0 + (x1 - x0) / 4
        if rules.get("west_quarter") and re.fullmatch(rules["west_quarter"], name) and point[0] / unit > quarter:
            faults.append(f"pin {name} at x {point[0] / unit:.3f}, east of the west quarter ({quarter:.3f} um)")
    for east, west in rules["partners"]:
        for name, (layer, point, _) in pins.items():
            if name.startswith(east) and point:
                partner = west + name[len(east):]
                if partner not in pins or pins[partner][1] is None:
                    faults.append(f"pin {name} has no partner {partner}")
                elif pins[partner][1][1] != point[1]:
                    faults.append(f"pin {name} at y {point[1] / unit:.3f}, its partner {partner} at "
                                  f"{pins[partner][1][1] / unit:.3f}")

    # band of the bus, free of macros
    if rules["band"]:
        heights = [p[1][1] / unit for n, p in pins.items() if re.fullmatch(rules["band"], n) and p[1]]
        if heights:
            low, high = min(heights), max(heights)
            for name, master, status, orient, box, edge in macros:
                if box[1] < high and low < box[3]:
                    faults.append(f"macro {name} lies in the bus band {low:.2f} to {high:.2f} um")
            notes.append(f"bus band {low:.2f} to {high:.2f} um")

    # utilization: cells, taps and macros over the core
    rows = re.findall(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)",
                      open(args.def_file).read(), re.M)
    if rows:
        core_x0 = min(int(r[0]) for r in rows) / unit
        core_y0 = min(int(r[1]) for r in rows) / unit
        core_x1 = max(int(r[0]) + int(r[2]) * int(r[4]) for r in rows) / unit
        row_height = min(int(b[1]) - int(a[1]) for a, b in zip(sorted(rows, key=lambda r: int(r[1])),
                                                              sorted(rows, key=lambda r: int(r[1]))[1:])
                         if int(b[1]) > int(a[1])) / unit
        core_y1 = max(int(r[1]) for r in rows) / unit + row_height
        # At the top the target holds for the west end, up to the first partition.
        region = (core_x0, core_y0, core_x1, core_y1)
        firsts = [int(place[1]) / unit for name, (master, place) in design["components"].items()
                  if name in rules["partitions"] and place]
        if firsts:
            region = (core_x0, core_y0, min(firsts), core_y1)
        core_area = (region[2] - region[0]) * (region[3] - region[1])
        used = 0.0
        missing = set()
        for name, (master, place) in design["components"].items():
            if name in rules["partitions"] or place is None:
                continue
            if master not in sizes:
                missing.add(master)
                continue
            x, y = int(place[1]) / unit, int(place[2]) / unit
            if region[0] <= x < region[2] and region[1] <= y < region[3]:
                # At the top the macros leave the area; the target is that of the top's own cells.
                if firsts and master in rules["macro_edges"]:
                    core_area -= sizes[master][0] * sizes[master][1]
                else:
                    used += sizes[master][0] * sizes[master][1]
        if missing:
            faults.append(f"no LEF size for {len(missing)} masters, such as {sorted(missing)[0]}")
        else:
            utilization = used / core_area
            target = float(settings.get("utilization", 0))
            notes.append(f"utilization {100 * utilization:.1f}% of {region[2] - region[0]:.2f} x "
                         f"{region[3] - region[1]:.2f} um (target {100 * target:.0f}%)")
            floor = 0 if rules["utilization_ceiling_only"] else target - args.utilization_slack
            if target and not (floor <= utilization <= target + args.utilization_slack):
                faults.append(f"utilization {100 * utilization:.1f}% is off the target {100 * target:.0f}%")

    # store macros of the level's settings, and the strip along their pin edge
    if rules.get("store"):
        core = None
        if rows:
            core = (core_x0, core_y0, core_x1, core_y1, row_height, min(int(r[4]) for r in rows) / unit)
        else:
            faults.append("no rows in the DEF, so the store's corner is unknown")
        store_placement(design, rules, settings, sizes, core, not args.before_legalization, faults, notes)

    # partition channels, the corridor and the reserved M7 bands at the top
    if rules["partitions"]:
        places = sorted((int(place[1]) / unit, int(place[2]) / unit, sizes.get(master, (0, 0)))
                        for name, (master, place) in design["components"].items()
                        if name in rules["partitions"] and place)
        low, high = rules["channels"]
        if rules.get("partition_rows"):
            partition_channels(design, rules, sizes, faults, notes, core_y0 if rows else None)
        else:
            for (x, y, size), (next_x, _, _) in zip(places, places[1:]):
                gap = next_x - (x + size[0])
                if not low - 1e-6 <= gap <= high + 1e-6:
                    faults.append(f"channel of {gap:.2f} um between partitions at x {next_x:.2f}, not {low} to {high}")
            if places and rows and places[0][1] - core_y0 < rules["corridor"] - 1e-6:
                faults.append(f"corridor of {places[0][1] - core_y0:.2f} um under the partitions")
        bands = [tuple(int(v) / unit for v in re.search(r"RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)",
                                                         text).groups())
                 for text in design["blockages"] if "LAYER M7" in text]
        share = sum(b[2] - b[0] for b in bands if b[3] - b[1] >= (y1 - y0) - 1e-6) / (x1 - x0)
        notes.append(f"{len(bands)} M7 bands over {100 * share:.0f}% of the width")
        if abs(share - rules["m7_share"]) > 0.05:
            faults.append(f"M7 bands cover {100 * share:.0f}% of the width, not {100 * rules['m7_share']:.0f}%")

    # partition orientations, and the partitions' pins on the top's tracks
    for name, wanted in rules.get("orientations", {}).items():
        master, place = design["components"].get(name, (None, None))
        if place is None:
            faults.append(f"partition {name} is missing or not placed")
        elif place[3] != wanted:
            faults.append(f"partition {name} in {place[3]}, not {wanted}")
    if rules.get("pin_tracks"):
        partition_pin_tracks(args, design, rules, sizes, faults, notes)

    # keep-outs in front of the pin edges
    if RULES[args.level] is RULES["wgacc_part"] and len(design["blockages"]) < 2:
        faults.append(f"{len(design['blockages'])} partial blockages in the macro channels, 2 expected")

    # scan chains, traced from scan_in[i] over SI and QN to scan_out[i]
    if args.chains:
        wanted = int(settings.get("scan_chains", 0))
        by_pin = {}
        for net, connections in design["nets"].items():
            for instance, pin in connections:
                by_pin[(instance, pin)] = net
        masters = {name: master for name, (master, _) in design["components"].items()}

        def reach(net, chain):
            """The next SI pin or the chain's scan_out port behind a net, through buffers and inverters."""
            queue, seen = [net], set()
            while queue:
                current = queue.pop(0)
                if current in seen or current is None:
                    continue
                seen.add(current)
                for instance, pin in design["nets"].get(current, []):
                    if instance == "PIN" and pin == f"scan_out[{chain}]":
                        return ("PIN", pin)
                    if pin == "SI" or (instance in rules["partitions"] and pin == f"scan_in[{chain}]"):
                        return (instance, pin)
                    if pin == "A" and re.match(r"(BUF|INV|HB)", masters.get(instance, "")):
                        queue.append(by_pin.get((instance, "Y")))
            return None

        lengths = []
        for chain in range(wanted):
            step = reach(by_pin.get(("PIN", f"scan_in[{chain}]")), chain)
            count = 0
            crossed = []
            last = None
            while step and step[0] != "PIN" and count <= len(masters):
                last = step[0]
                if step[0] in rules["partitions"]:
                    crossed.append(step[0])
                    step = reach(by_pin.get((step[0], f"scan_out[{chain}]")), chain)
                    continue
                count += 1
                step = reach(by_pin.get((step[0], "QN")), chain)
            if not step:
                faults.append(f"chain {chain} does not reach scan_out[{chain}]")
            else:
                notes.append(f"chain {chain} ends on {last}")
                # the tail must hold a reset value, so that scan_out is known after a functional reset
                tail = (last or "").replace("\\", "")
                # the chains past the balanced ones hold the hclk flops, which have their own tails
                patterns = settings.get("reset_flops", "")
                if chain >= rules["balanced_chains"] and settings.get("fabric_reset_flops"):
                    patterns = settings["fabric_reset_flops"]
                if not any(fnmatch.fnmatchcase(tail, pattern) for pattern in patterns.split()):
                    faults.append(f"chain {chain} ends on {last}, which has no reset")
                elif any(fnmatch.fnmatchcase(tail, pattern) for pattern in settings.get("sync_first_stages", "").split()):
                    faults.append(f"chain {chain} ends on the synchronizer stage {last}")
            if chain < rules["balanced_chains"] and crossed != rules["partitions"]:
                faults.append(f"chain {chain} crosses {crossed or 'no partition'}, not {rules['partitions']}")
            lengths.append(count)
        chained = sum(lengths)
        # a spare flop is off the chains while its scan enable is on a tie
        drivers = {net: instance for net, connections in design["nets"].items()
                   for instance, pin in connections if pin in ("L", "H") and masters.get(instance, "").startswith("TIE")}
        idle = {name for name, (master, _) in design["components"].items() if master.startswith("SDF")
                and name.startswith("spare_") and by_pin.get((name, "SE")) in drivers}
        flops = sum(1 for name, (master, _) in design["components"].items() if master.startswith("SDF")
                    and name not in idle)
        if idle:
            notes.append(f"{len(idle)} spare scan flops off the chains, their scan enable on a tie")
        if flops != chained:
            faults.append(f"{chained} of {flops} scan flops are on the chains")
        balanced = lengths[:rules["balanced_chains"]]
        if balanced and max(balanced) - min(balanced) > 1:
            faults.append(f"chains are not balanced: {lengths}")
        notes.append(f"{len(lengths)} chains of {min(lengths, default=0)} to {max(lengths, default=0)} flops")

    for note in notes:
        print(f"check_floorplan: {note}")
    for fault in faults:
        print(f"check_floorplan: FAULT {fault}")
    print(f"check_floorplan: {args.level} {'FAILED' if faults else 'passed'} ({len(faults)} faults)")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
