#!/usr/bin/env python3
"""Draws the placement of a level from a DEF: cells coloured by unit, macros, partitions, bus band."""
import argparse
import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

from units import HOLD, OTHER, UNITS, trace_units

PHYSICAL = re.compile(r"FILLER|TAPCELL|DECAP")
ORIENTATIONS = {"N": db.DTrans.R0, "W": db.DTrans.R90, "S": db.DTrans.R180, "E": db.DTrans.R270,
                "FN": db.DTrans.M90, "FS": db.DTrans.M0, "FW": db.DTrans.M135, "FE": db.DTrans.M45}
ORIENTATION_NAMES = {"N": "R0", "W": "R90", "S": "R180", "E": "R270",
                     "FN": "MY", "FS": "MX", "FW": "MXR90", "FE": "MYR90"}
# KLayout's sans serif font, about 0.85 of its height a character
FONT, CHARACTER = 2, 0.85


def read_lef(path, masters):
    macro = pin = None
    for line in open(path):
        words = line.replace(";", " ").split() or [""]
        if words[0] == "MACRO":
            macro = masters.setdefault(words[1], {"size": None, "block": False, "bus": [], "drain": [],
                                                  "bus_in": db.DBox(), "bus_out": db.DBox()})
        elif macro and words[0] == "SIZE":
            macro["size"] = (float(words[1]), float(words[3]))
        elif macro and words[:2] == ["CLASS", "BLOCK"]:
            macro["block"] = True
        elif macro and words[0] == "PIN":
            pin = words[1]
        elif macro and words[0] == "RECT" and re.match(r"bus_(in|out)_", pin or ""):
            box = db.DBox(*map(float, words[1:5]))
            macro["bus"].append(box)
            macro["bus_in" if pin.startswith("bus_in_") else "bus_out"] += box
        elif macro and words[0] == "RECT" and re.match(r"drain_(in|out)_", pin or ""):
            macro["drain"].append(db.DBox(*map(float, words[1:5])))


def read_def(path):
    text = open(path).read().replace("\\", "")
    header = re.search(r"^DESIGN (\S+) ;.*?^UNITS DISTANCE MICRONS (\d+) ;.*?"
                       r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text, re.S | re.M)
    if not header:
        sys.exit(f"error: {path} has no DESIGN, UNITS or DIEAREA")
    scale = float(header.group(2))

    def section(name):
        found = re.search(rf"^{name} \d+ ;(.*?)^END {name}$", text, re.S | re.M)
        return found.group(1) if found else ""

    components = [(instance, master, db.DVector(float(x) / scale, float(y) / scale), orientation)
                  for instance, master, x, y, orientation in re.findall(
                      r"- (\S+) (\S+) .*?\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", section("COMPONENTS"))]
    blockages = [(layer or ("placement" if partial else "cell-free"), db.DBox(*(float(corner) / scale for corner in corners)))
                 for layer, partial, *corners in re.findall(r"- (?:LAYER (\S+)|PLACEMENT( \+ PARTIAL)?).*?RECT "
                                                            r"\( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)",
                                                            section("BLOCKAGES"))]
    nets = [(statement.split()[1], re.findall(r"\(\s*(\S+)\s+\S+\s*\)", statement))
            for statement in (part.split("+")[0] for part in section("NETS").split(";")) if statement.strip()]
    die = db.DBox(*(float(value) / scale for value in header.groups()[2:]))
    return header.group(1), die, components, blockages, nets


def natural(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


def bus_route(partitions, die, stub):
    """Points of the bus through the partitions in order of instance name, from the middle of their
    bus and drain pins; between rows it turns in the margin beyond the partitions' outer edges."""
    points = []
    outer = db.DBox()
    for _, master, placed in partitions:
        outer += placed * db.DBox(0, 0, *master["size"])
    for number, (_, master, placed) in enumerate(sorted(partitions, key=lambda item: natural(item[0]))):
        middle = placed * db.DBox(0, 0, *master["size"])
        height = sum(master["bus"] + master["drain"], db.DBox()).center().y
        inlet = placed * db.DPoint(master["bus_in"].center().x, height)
        outlet = placed * db.DPoint(master["bus_out"].center().x, height)
        if not number:
            points += [inlet + db.DVector(stub if inlet.x > middle.center().x else -stub, 0)]
        elif abs(points[-1].y - inlet.y) > 1e-3:
            east = points[-1].x > previous.center().x
            turn = (outer.right + die.right) / 2 if east else (outer.left + die.left) / 2
            points += [db.DPoint(turn, points[-1].y), db.DPoint(turn, inlet.y)]
        points += [inlet, outlet]
        previous = middle
    points += [points[-1] + db.DVector(stub if points[-1].x > previous.center().x else -stub, 0)]
    return points


def arrow_head(tip, direction, length):
    unit = direction * (1 / direction.length())
    side = db.DVector(-unit.y, unit.x) * (length / 2)
    base = tip - unit * length
    return db.DPolygon([tip, base + side, base - side])


HIGHLIGHT_COLOURS = [0xffc000, 0x000000, 0x00c0ff]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", default=[], help="tech, cell, macro and partition LEFs")
    parser.add_argument("--width", type=int, default=1400, help="image width in pixels")
    parser.add_argument("--highlight", metavar="LABEL=PATTERN", action="append", default=[],
                        help="cells drawn apart, ahead of the units; a later one wins")
    parser.add_argument("--window", metavar="X0,Y0,X1,Y1", help="part of the die to draw, in um")
    parser.add_argument("--orientations", action="store_true", help="partition names with their orientation")
    parser.add_argument("--bands-on-top", action="store_true", help="routing blockages drawn lightly over the cells")
    parser.add_argument("--bus-route", action="store_true",
                        help="bus and drain band of each partition, and the bus's path through them")
    parser.add_argument("--skip-empty-groups", action="store_true",
                        help="leave out a group that matches no instance, as in a DEF before hold repair")
    parser.add_argument("--ring-highlights", action="store_true",
                        help="a ring round each highlighted cell, for cells too small to see")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()
    for path in [args.def_file] + args.lef:
        if not os.path.isfile(path):
            sys.exit(f"error: no file {path}")
    masters = {}
    for path in args.lef:
        read_lef(path, masters)
    name, die, components, blockages, nets = read_def(args.def_file)
    if name not in UNITS:
        sys.exit(f"error: no units for design {name}")
    units = [(label, colour, re.compile(pattern)) for label, colour, pattern in UNITS[name]]
    groups = units + [(HOLD[0], HOLD[1], re.compile(HOLD[2])), (*OTHER, re.compile(""))]
    highlights = []
    for item, colour in zip(args.highlight, HIGHLIGHT_COLOURS):
        label, pattern = item.split("=", 1)
        highlights.append((label, colour, re.compile(pattern)))
    groups = highlights + groups
    shown = die if not args.window else db.DBox(*map(float, args.window.split(",")))

    # cells by name, blocks apart
    boxes, blocks = {}, []
    for instance, master, origin, orientation in components:
        if masters.get(master, {}).get("size") is None:
            sys.exit(f"error: no LEF size for {master} ({instance})")
        turn = db.DTrans(ORIENTATIONS[orientation])
        outline = turn * db.DBox(0, 0, *masters[master]["size"])
        placed = db.DTrans(origin - outline.p1) * turn
        if masters[master]["block"]:
            blocks.append((instance, masters[master], placed, orientation))
        elif not PHYSICAL.search(master):
            boxes[instance] = outline.moved(origin - outline.p1)
    group_of, unnamed, traced = trace_units(name, list(boxes), nets)
    for label, _, pattern in highlights:
        for instance in boxes:
            if pattern.match(instance):
                group_of[instance] = label
    print(f"{name}: {len(boxes)} cells, {unnamed} without a unit name, {traced} of them traced to a unit")

    # picture layout, one layer a style, drawn in order
    layout = db.Layout()
    top = layout.create_cell(name)
    styles = []

    def layer(colour, dither=0, frame=None, width=1):
        styles.append((colour, dither, colour if frame is None else frame, width))
        return top.shapes(layout.layer(len(styles), 0))

    def text(words, at, size, rotate=False, centre=True):
        label = db.DText(words, db.DTrans(db.DTrans.R90 if rotate else db.DTrans.R0, at.to_v()))
        label.size, label.font, label.valign = size, FONT, db.VAlign.VAlignCenter
        label.halign = db.HAlign.HAlignCenter if centre else db.HAlign.HAlignLeft
        texts.insert(label)

    def blockage_layers(colour, frame):
        kinds = {kind: layer(0xff4040, 0, 0xc00000, 2) if kind == "cell-free" else layer(colour, 9, frame)
                 for kind in sorted({kind for kind, _ in blockages})}
        for kind, box in blockages:
            kinds[kind].insert(box)
        return kinds

    partitions = layer(0xf4f4f4, 0, 0x000000, 2)
    if not args.bands_on_top:
        kinds = blockage_layers(0x808080, None)
    band = layer(0x0050ff, 3, 0x0050ff, 2)
    legend = []
    for label, colour, _ in groups:
        members = [box for instance, box in boxes.items() if group_of[instance] == label]
        if not members and args.skip_empty_groups:
            print(f"note: group '{label}' matches no instance, left out")
            continue
        if not members:
            sys.exit(f"error: group '{label}' matches no instance in {args.def_file}")
        legend.append((layer(colour), f"{label} ({len(members)})"))
        for box in members:
            legend[-1][0].insert(box)
    macros = layer(0xd0d0d0, 0, 0x303030, 2)
    rings = [(label, layer(colour, 1, colour, 3)) for label, colour, _ in highlights] if args.ring_highlights else []
    if args.bands_on_top:
        kinds = blockage_layers(0xb0b0b0, 0x909090)
    if args.bus_route:
        route = layer(0xffd700, 0, 0x000000, 1)
    layer(0x000000, 1, 0x000000, 2).insert(die)
    texts = layer(0x000000)
    legend += [(macros, "macro"), (partitions, "partition")]
    if args.bus_route:
        legend += [(band, "bus band (bus and drain pin heights)"), (route, "bus path (drain chain reversed)")]
    else:
        legend += [(band, "bus band (bus pin heights)")]
    names = {"placement": "partial placement blockage", "cell-free": "placement blockage (no cells)"}
    legend += [(shapes, names.get(kind, f"{kind} band kept free for the core")) for kind, shapes in kinds.items()]

    # macros and partitions with their names, the band over the bus pins
    pixel = shown.width() * 1.04 / args.width
    for label, shapes in rings:
        for instance, box in boxes.items():
            if group_of[instance] == label:
                shapes.insert(db.DBox(box.center(), box.center()).enlarged(7 * pixel, 7 * pixel))
    bus = db.DBox()
    for pin in masters.get(name, {"bus": []})["bus"]:
        bus += pin
    for instance, master, placed, orientation in blocks:
        box = placed * db.DBox(0, 0, *master["size"])
        (partitions if master["bus"] else macros).insert(box)
        for pin in master["bus"]:
            bus += placed * pin
        if master["bus"] and args.bus_route:
            band.insert(placed * sum(master["bus"] + master["drain"], db.DBox()))
        if master["bus"] and args.orientations:
            instance += f" {ORIENTATION_NAMES[orientation]}"
        size = min(0.9 * max(box.width(), box.height()) / (CHARACTER * len(instance)), 16 * pixel)
        text(instance, box.center(), size, box.height() > box.width())
    if bus.empty():
        sys.exit(f"error: no bus_in_ or bus_out_ pins for {name} in the LEFs")
    if not args.bus_route:
        band.insert(bus)

    # path of the bus, with heads at its end and along its longer legs
    if args.bus_route:
        partition_blocks = [(instance, master, placed) for instance, master, placed, _ in blocks if master["bus"]]
        points = bus_route(partition_blocks, die, 24 * pixel)
        route.insert(db.DPath(points, 5 * pixel).polygon())
        route.insert(arrow_head(points[-1], points[-1] - points[-2], 20 * pixel))
        for start, end in zip(points, points[1:]):
            leg = end - start
            if leg.length() > 40 * pixel:
                route.insert(arrow_head(start + leg * 0.5 + leg * (10 * pixel / leg.length()), leg, 20 * pixel))

    # legend below the die
    size = 11 * pixel
    legend = [(shapes, label) for shapes, label in legend if not shapes.is_empty()]
    column = max(CHARACTER * size * len(label) for _, label in legend) + 3 * size
    columns = max(1, int(shown.width() // column))
    for number, (shapes, label) in enumerate(legend):
        x = shown.left + (number % columns) * column
        y = shown.bottom - 1.5 * size - (number // columns + 1) * 1.8 * size
        shapes.insert(db.DBox(x, y, x + 1.2 * size, y + 1.2 * size))
        text(label, db.DPoint(x + 1.7 * size, y + 0.6 * size), size, centre=False)

    # offscreen rendering, twice oversampled
    view = lay.LayoutView()
    for key, value in (("background-color", "#ffffff"), ("grid-visible", "false"), ("grid-show-ruler", "false"),
                       ("text-color", "#000000"), ("text-lazy-rendering", "false")):
        view.set_config(key, value)
    frame = top.dbbox().enlarged(16 * pixel, 16 * pixel)
    if args.window:
        rows = (len(legend) + columns - 1) // columns
        frame = db.DBox(shown.left, shown.bottom - 1.5 * size - (rows + 1) * 1.8 * size, shown.right,
                        shown.top).enlarged(16 * pixel, 16 * pixel)
    view.show_layout(layout, False)
    view.clear_layers()
    for index, (colour, dither, frame_colour, width) in enumerate(styles):
        props = lay.LayerProperties()
        props.source = f"{index + 1}/0@1"
        props.fill_color, props.frame_color, props.dither_pattern, props.width = colour, frame_colour, dither, width
        view.insert_layer(view.end_layers(), props)
    view.max_hier()
    height = int(args.width * frame.height() / frame.width())
    view.save_image_with_options(args.output, args.width, height, 0, 2, 0, frame, False)
    print(f"wrote {args.output}: {args.width} x {height} px")


if __name__ == "__main__":
    main()
