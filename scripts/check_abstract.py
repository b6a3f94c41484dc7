#!/usr/bin/env python3
"""Checks that a level's LEF abstract matches its final GDS in outline and pins."""
import argparse
import re
import sys

import klayout.db as db

SUPPLIES = {"VDD": "POWER", "VSS": "GROUND"}


def read_lef(path):
    tokens = re.sub(r"#.*", "", open(path).read()).replace(";", " ; ").split()
    macro = {"names": [], "size": ("0", "0"), "origin": ("0", "0"), "foreign": None, "pins": {}, "errors": []}
    pin = layer = None
    in_port = in_obs = False
    index = 0
    while index < len(tokens):
        word, following = tokens[index], tokens[index + 1:index + 6]
        if word == "MACRO":
            macro["names"].append(following[0])
        elif word in ("SIZE", "ORIGIN") and not pin:
            macro[word.lower()] = (following[0], following[2 if word == "SIZE" else 1])
        elif word == "FOREIGN":
            macro["foreign"] = following[:3] if following[1] != ";" else [following[0], "0", "0"]
        elif word == "PIN":
            pin = following[0]
            if pin in macro["pins"]:
                macro["errors"].append(f"{pin}: LEF pin given twice")
            macro["pins"][pin] = {"use": "SIGNAL", "rects": []}
            index += 1
        elif word == "USE" and pin:
            macro["pins"][pin]["use"] = following[0]
        elif word in ("OBS", "PORT"):
            in_obs, in_port = word == "OBS", word == "PORT"
        elif word == "LAYER" and in_port:
            layer = following[0]
        elif word == "RECT" and in_port:
            values = following[2:] if following[0] == "MASK" else following
            macro["pins"][pin]["rects"].append((layer, values[:4]))
        elif word in ("POLYGON", "VIA") and in_port:
            macro["errors"].append(f"{pin}: LEF {word} in a port, which this check does not read")
        elif word == "END":
            if in_port or in_obs:
                in_port = in_obs = False
            elif pin:
                pin = None
                index += 1
        index += 1
    return macro


def layer_map(path):
    # Pin shapes, labels and net names are looked up as the DEF reader writes them with the
    # kit's technology file, on the NAME.PIN and NAME.LABEL layers of its map. The options object
    # must stay referenced while its LEF/DEF configuration is read, or KLayout frees it.
    technology = db.Technology()
    technology.load(path)
    options = technology.load_layout_options
    config = options.lefdef_config
    mapping = config.layer_map

    def lookup(name):
        if not mapping.is_mapped(db.LayerInfo(name)):
            return None
        info = mapping.mapping(mapping.logical(db.LayerInfo(name)))
        return info.layer, info.datatype

    metals = {}
    for line in mapping.to_string().splitlines():
        name = line.split(":")[0].strip()
        if name.endswith(config.pins_suffix):
            metal = name[:-len(config.pins_suffix)]
            metals[metal] = (lookup(name), lookup(metal + config.labels_suffix))
    return metals, lookup(config.cell_outline_layer), config.net_property_name


def def_die(path, dbu):
    for line in open(path):
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = int(line.split()[3])
        elif line.startswith("DIEAREA"):
            values = [round(int(value) / units / dbu) for value in re.findall(r"-?\d+", line)]
            return db.Box(*values) if len(values) == 4 else None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--layer-map", required=True, help="KLayout technology file of the kit")
    parser.add_argument("--def", dest="def_file", help="routed DEF, to hold the GDS outline to its DIEAREA")
    args = parser.parse_args()

    macro = read_lef(args.lef)
    mismatches = macro["errors"]
    fail = mismatches.append
    metals, outline_layer, net_property = layer_map(args.layer_map)
    layout = db.Layout()
    layout.read(args.gds)
    dbu = layout.dbu
    tops = layout.top_cells()
    top = tops[0]

    def to_dbu(value):
        scaled = float(value) / dbu
        if abs(scaled - round(scaled)) > 1e-6:
            fail(f"LEF value {value} is off the GDS grid of {dbu} um")
        return round(scaled)

    def um(box):
        return f"({box.left * dbu:g} {box.bottom * dbu:g} {box.right * dbu:g} {box.top * dbu:g})"

    def shapes_on(layer, kind=db.Shapes.SAll):
        index = layout.find_layer(*layer) if layer else None
        return list(top.shapes(index).each(kind)) if index is not None else []

    # cell and outline
    if len(tops) != 1 or macro["names"] != [top.name]:
        names = " ".join(cell.name for cell in tops)
        fail(f"LEF macros {' '.join(macro['names'])} but GDS top cells {names}")
    if macro["foreign"] != [top.name, "0", "0"]:
        fail(f"LEF FOREIGN is {macro['foreign']}, not the GDS top cell {top.name} at 0 0")
    # The macro's lower-left corner lies at -ORIGIN in LEF coordinates.
    origin = [to_dbu(value) for value in macro["origin"]]
    size = [to_dbu(value) for value in macro["size"]]
    lef_box = db.Box(-origin[0], -origin[1], size[0] - origin[0], size[1] - origin[1])
    # The outline is the box that the DEF reader writes from DIEAREA to the technology file's
    # cell outline layer (DIEAREA, 235/0). The cell's bbox equals it only while no shape lies
    # outside the die.
    outlines = shapes_on(outline_layer)
    if len(outlines) != 1 or not outlines[0].is_box():
        fail(f"GDS top cell has {len(outlines)} shapes on the outline layer {outline_layer}, not one box")
    elif outlines[0].box != lef_box:
        fail(f"LEF SIZE and ORIGIN give {um(lef_box)}, but the GDS outline is {um(outlines[0].box)}")
    if args.def_file and outlines and def_die(args.def_file, dbu) != outlines[0].bbox():
        fail(f"GDS outline {um(outlines[0].bbox())} is not the DIEAREA of {args.def_file}")

    # supplies
    for name, use in SUPPLIES.items():
        found = macro["pins"].get(name, {}).get("use", "missing")
        if found != use:
            fail(f"{name}: LEF USE {found}, not {use}")

    # LEF rectangles by layer
    lef_rects = {}
    for name, pin in macro["pins"].items():
        if not pin["rects"]:
            fail(f"{name}: LEF pin has no port rectangles")
        for layer, values in pin["rects"]:
            if layer in metals:
                lef_rects.setdefault(layer, []).append((name, db.Box(*[to_dbu(value) for value in values])))
            else:
                fail(f"{name}: LEF port on {layer}, which has no pin layer in the technology file")

    # Only the top cell's own shapes count. A block pasted into the top keeps its pin shapes in
    # its own cell, and their drawn copies are metal, not pins of the top.
    owned = {name: [] for name in macro["pins"]}
    labelled = set()
    label_count = 0
    for metal, (pin_layer, label_layer) in metals.items():
        rects = lef_rects.get(metal, [])
        shapes = shapes_on(pin_layer)
        pins_region = db.Region([shape.polygon for shape in shapes])

        for name, box in rects:
            if not (db.Region(box) - pins_region).is_empty():
                fail(f"{name}: LEF {metal} {um(box)} is not covered by GDS pin shapes")

        for shape in shapes:
            box, net = shape.bbox(), shape.property(net_property)
            owners = sorted({name for name, rect in rects if rect.overlaps(box)})
            where = f"{net or ''} {metal} {um(box)}"
            if not owners:
                fail(f"GDS pin shape {where} matches no LEF pin")
                continue
            port = db.Region([rect for name, rect in rects if name in owners])
            if len(owners) > 1:
                fail(f"GDS pin shape {where} overlaps LEF pins {' '.join(owners)}")
            elif not (db.Region(box) - port).is_empty():
                fail(f"GDS pin shape {where} extends past the ports of LEF pin {owners[0]}")
            elif net is not None and net != owners[0]:
                fail(f"GDS pin shape {where} lies on LEF pin {owners[0]}")
            owned[owners[0]].append((metal, box))

        for shape in shapes_on(label_layer, db.Shapes.STexts):
            label_count += 1
            text, point = shape.text_string, db.Point(shape.text.x, shape.text.y)
            where = f"GDS label {text} at ({point.x * dbu:g} {point.y * dbu:g}) on {metal}"
            if text not in owned:
                fail(f"{where} names no LEF pin")
            elif not any(layer == metal and box.contains(point) for layer, box in owned[text]):
                fail(f"{where} is not on a pin shape of {text}")
            else:
                labelled.add(text)

    # labels
    if label_count:
        for name in sorted(set(macro["pins"]) - labelled):
            fail(f"{name}: no GDS label with the pin's name on its pin shapes")
    else:
        print("note: the GDS has no pin labels, so pins were matched by shape alone")

    rect_count = sum(len(rects) for rects in lef_rects.values())
    print(f"{top.name}: size {size[0] * dbu:g} x {size[1] * dbu:g} um, {len(macro['pins'])} pins, "
          f"{rect_count} rectangles, {label_count} labels, {len(mismatches)} mismatches")
    for line in mismatches:
        print(f"  mismatch: {line}")
    return 1 if mismatches else 0


if __name__ == "__main__":
    sys.exit(main())
