#!/usr/bin/env python3
"""Spare-cell groups of a level from its DEF: ties, flop clocks, reach and, after an ECO, the spares in use."""
import argparse
import math
import re
import sys
from collections import Counter, defaultdict
from dataclasses import dataclass, field
from pathlib import Path

from units import UNITS, trace_units

SPARE = re.compile(r"(spare_g\d+)_([a-z]+\d*)$")
PHYSICAL = ("CORE SPACER", "CORE WELLTAP", "CORE ANTENNACELL", "ENDCAP")
FLAVOR = re.compile(r"_ASAP7_75t_(SL|L|R)$")
CLOCK_ROOTS = ("clk", "hclk")
UNIT_RADIUS = 10.0
LOAD_LIST = 8

# the cells of every group, by name suffix
CONTENT = {
    "inv0": "INVx2", "inv1": "INVx2", "buf0": "BUFx4", "nand0": "NAND2x1", "nand1": "NAND2x1",
    "nor0": "NOR2x1", "nor1": "NOR2x1", "aoi0": "AOI22x1", "oai0": "OAI22x1", "ao0": "AO22x1",
    "xor0": "XOR2x1", "sdf0": "SDFHx1", "sdf1": "SDFHx1", "tielo": "TIELOx1", "tiehi": "TIEHIx1",
}
OPTIONAL = {"dffasr0": "DFFASRHQNx1"}
HIGH_PINS = ("SETN", "RESETN")

FUNCTIONS = {
    "INVx2": "Y = !A",
    "BUFx4": "Y = A",
    "NAND2x1": "Y = !(A & B)",
    "NOR2x1": "Y = !(A | B)",
    "AOI22x1": "Y = !(A1 & A2 | B1 & B2)",
    "OAI22x1": "Y = !((A1 | A2) & (B1 | B2))",
    "AO22x1": "Y = A1 & A2 | B1 & B2",
    "XOR2x1": "Y = A ^ B",
    "SDFHx1": "QN = !(SE ? SI : D) at CLK rise",
    "DFFASRHQNx1": "QN = !D at CLK rise, QN = 1 while RESETN low, QN = 0 while SETN low",
    "TIELOx1": "L = 0",
    "TIEHIx1": "H = 1",
}

# DEF sections read statement by statement, and those passed over whole
READ_SECTIONS = ("COMPONENTS", "PINS", "NETS")
PASSED_SECTIONS = ("VIAS", "NONDEFAULTRULES", "BLOCKAGES", "SPECIALNETS", "REGIONS", "GROUPS", "FILLS",
                   "PROPERTYDEFINITIONS", "STYLES", "SCANCHAINS", "PINPROPERTIES", "SLOTS")
HEADER = ("VERSION", "DIVIDERCHAR", "BUSBITCHARS", "DESIGN", "UNITS", "DIEAREA", "ROW", "TRACKS", "GCELLGRID",
          "TECHNOLOGY", "HISTORY", "NAMESCASESENSITIVE")
COMPONENT_KEYS = {"SOURCE", "PLACED", "FIXED", "COVER", "UNPLACED", "WEIGHT", "REGION", "EEQMASTER", "HALO",
                  "ROUTEHALO", "PROPERTY", "MASKSHIFT", "GENERATE"}
PIN_KEYS = {"NET", "SPECIAL", "DIRECTION", "NETEXPR", "SUPPLYSENSITIVITY", "GROUNDSENSITIVITY", "USE", "PORT",
            "LAYER", "POLYGON", "VIA", "PLACED", "FIXED", "COVER", "ANTENNAPINPARTIALMETALAREA",
            "ANTENNAPINPARTIALMETALSIDEAREA", "ANTENNAPINPARTIALCUTAREA", "ANTENNAPINDIFFAREA",
            "ANTENNAMODEL", "ANTENNAPINGATEAREA", "ANTENNAPINMAXAREACAR", "ANTENNAPINMAXSIDEAREACAR",
            "ANTENNAPINMAXCUTCAR"}
NET_KEYS = {"USE", "SOURCE", "WEIGHT", "NONDEFAULTRULE", "ROUTED", "FIXED", "COVER", "NOSHIELD", "SHIELDNET",
            "VPIN", "SUBNET", "XTALK", "ORIGINAL", "PATTERN", "ESTCAP", "FREQUENCY", "PROPERTY", "FIXEDBUMP",
            "SHAPE", "MASK"}


class ReadError(Exception):
    pass


@dataclass
class Pin:
    direction: str = ""
    use: str = "SIGNAL"


@dataclass
class Macro:
    name: str
    kind: str = ""
    width: float = 0.0
    height: float = 0.0
    pins: dict = field(default_factory=dict)


@dataclass
class Component:
    master: str
    status: str = "UNPLACED"
    x: int = 0
    y: int = 0
    orient: str = "N"
    box: tuple = ()


@dataclass
class Layout:
    path: str
    design: str = ""
    dbu: int = 0
    rows: list = field(default_factory=list)
    components: dict = field(default_factory=dict)
    ports: dict = field(default_factory=dict)
    nets: dict = field(default_factory=dict)
    connections: dict = field(default_factory=lambda: defaultdict(dict))


def read_lefs(paths):
    macros = {}
    for path in paths:
        macro = None
        pin = None
        properties = False
        for number, line in enumerate(open(path), 1):
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            key = words[0]
            if key == "PROPERTYDEFINITIONS" or properties:
                properties = words != ["END", "PROPERTYDEFINITIONS"]
            elif key == "MACRO":
                macro = macros[words[1]] = Macro(words[1])
                pin = None
            elif macro is None:
                continue
            elif key == "END" and len(words) > 1:
                if pin is not None and words[1] == pin:
                    pin = None
                elif words[1] == macro.name:
                    macro = None
            elif key == "PIN":
                pin = words[1]
                macro.pins[pin] = Pin()
            elif pin is None and key == "CLASS":
                macro.kind = " ".join(word for word in words[1:] if word != ";")
            elif pin is None and key == "SIZE":
                if len(words) < 4 or words[2] != "BY":
                    raise ReadError(f"{path}:{number}: cannot read SIZE of {macro.name}")
                macro.width, macro.height = float(words[1]), float(words[3])
            elif pin is not None and key == "DIRECTION":
                macro.pins[pin].direction = words[1]
            elif pin is not None and key == "USE":
                macro.pins[pin].use = words[1]
    return macros


def statements(path):
    """DEF statements as (first line, words), with the section END lines, which carry no semicolon."""
    pending = []
    start = 0
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if not pending and words[0] == "END":
                yield number, words
                continue
            if not pending:
                start = number
            if ";" not in words:
                pending.extend(words)
                continue
            for word in words:
                if word == ";":
                    yield start, pending
                    pending = []
                    start = number
                else:
                    pending.append(word)
    if pending:
        raise ReadError(f"{path}:{start}: statement without its closing semicolon")


def split_attributes(words, first):
    """The '+ KEY args' groups of a statement from word index first on."""
    groups = []
    for word in words[first:]:
        if word == "+":
            groups.append([])
        elif groups:
            groups[-1].append(word)
        else:
            return None
    return groups


def placement(args):
    if len(args) != 4 or args[0] != "(" or args[3] != ")":
        return None
    try:
        return int(args[1]), int(args[2])
    except ValueError:
        return None


def read_component(words, layout):
    groups = split_attributes(words, 3) if len(words) >= 3 and words[0] == "-" else None
    if groups is None:
        return False
    component = Component(words[2])
    for key, *args in (group or [""] for group in groups):
        if key not in COMPONENT_KEYS:
            return False
        if key in ("PLACED", "FIXED", "COVER"):
            point = placement(args[:4])
            if point is None or len(args) != 5:
                return False
            component.status = key
            component.x, component.y = point
            component.orient = args[4]
        elif key in ("SOURCE", "WEIGHT", "REGION", "EEQMASTER", "MASKSHIFT") and len(args) != 1:
            return False
    layout.components[words[1].replace("\\", "")] = component
    return True


def read_port(words, layout):
    groups = split_attributes(words, 2) if len(words) >= 2 and words[0] == "-" else None
    if groups is None:
        return False
    net = words[1]
    pin = Pin()
    for key, *args in (group or [""] for group in groups):
        if key not in PIN_KEYS:
            return False
        if key in ("NET", "DIRECTION", "USE") and len(args) != 1:
            return False
        if key == "NET":
            net = args[0]
        elif key == "DIRECTION":
            pin.direction = args[0]
        elif key == "USE":
            pin.use = args[0]
    layout.ports[words[1].replace("\\", "")] = (net.replace("\\", ""), pin)
    return True


def read_net(words, layout):
    if len(words) < 2 or words[0] != "-":
        return False
    name = words[1].replace("\\", "")
    members = []
    index = 2
    while index < len(words) and words[index] in ("(", "MUSTJOIN"):
        if words[index] == "MUSTJOIN":
            index += 1
        end = index + 4
        if words[index:index + 1] != ["("] or end > len(words) or words[index + 1] == "*":
            return False
        if words[end - 1:end + 2] == ["+", "SYNTHESIZED", ")"]:
            end += 2
        elif words[end - 1] != ")":
            return False
        instance = words[index + 1].replace("\\", "")
        members.append((instance, words[index + 2].replace("\\", "")))
        index = end
    groups = split_attributes(words, index)
    if groups is None:
        return False
    for key, *args in (group or [""] for group in groups):
        if key not in NET_KEYS:
            return False
    layout.nets[name] = members
    for instance, pin in members:
        if instance != "PIN":
            layout.connections[instance][pin] = name
    return True


def read_def(path):
    layout = Layout(str(path))
    readers = {"COMPONENTS": read_component, "PINS": read_port, "NETS": read_net}
    section = None
    declared = {}
    counted = Counter()
    ended = False
    for number, words in statements(path):
        text = " ".join(words)[:100]
        if ended:
            raise ReadError(f"{path}:{number}: text after END DESIGN: {text}")
        if words[0] == "END":
            if len(words) != 2 or (words[1] != section and not (section is None and words[1] == "DESIGN")):
                raise ReadError(f"{path}:{number}: cannot read: {text}")
            ended = words[1] == "DESIGN"
            section = None
            continue
        if section in READ_SECTIONS:
            if not readers[section](words, layout):
                raise ReadError(f"{path}:{number}: cannot read {section} statement: {text}")
            counted[section] += 1
        elif section is not None:
            continue
        elif words[0] in READ_SECTIONS or words[0] in PASSED_SECTIONS:
            section = words[0]
            if section in READ_SECTIONS:
                if len(words) != 2 or not words[1].isdigit():
                    raise ReadError(f"{path}:{number}: cannot read: {text}")
                declared[section] = int(words[1])
        elif words[0] in HEADER:
            read_header(words, number, layout)
        else:
            raise ReadError(f"{path}:{number}: cannot read: {text}")
    if not ended:
        raise ReadError(f"{path}: no END DESIGN, the file is cut short")
    for section in READ_SECTIONS:
        if section not in declared:
            raise ReadError(f"{path}: no {section} section")
        if counted[section] != declared[section]:
            raise ReadError(f"{path}: {section} declares {declared[section]} entries, {counted[section]} read")
    if not layout.dbu:
        raise ReadError(f"{path}: no UNITS DISTANCE MICRONS")
    return layout


def read_header(words, number, layout):
    text = " ".join(words)
    if words[0] == "DESIGN":
        if len(words) != 2:
            raise ReadError(f"{layout.path}:{number}: cannot read: {text}")
        layout.design = words[1]
    elif words[0] == "UNITS":
        if words[1:3] != ["DISTANCE", "MICRONS"] or len(words) != 4 or not words[3].isdigit():
            raise ReadError(f"{layout.path}:{number}: cannot read: {text}")
        layout.dbu = int(words[3])
    elif words[0] == "ROW":
        if len(words) < 6 or not all(re.fullmatch(r"-?\d+", word) for word in words[3:5]):
            raise ReadError(f"{layout.path}:{number}: cannot read: {text}")
        count, step = 1, 0
        if len(words) >= 12 and words[6] == "DO" and words[8] == "BY" and words[10] == "STEP":
            count, step = int(words[7]), int(words[11])
        layout.rows.append((int(words[3]), int(words[4]), words[5], count * step))


def size_components(layout, macros):
    missing = sorted({component.master for component in layout.components.values()
                      if component.master not in macros})
    if missing:
        listed = ", ".join(missing[:10]) + (f" and {len(missing) - 10} more" if len(missing) > 10 else "")
        raise ReadError(f"{layout.path}: no LEF macro for {listed}")
    scale = 1.0 / layout.dbu
    for component in layout.components.values():
        macro = macros[component.master]
        width, height = macro.width, macro.height
        if component.orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        x0, y0 = component.x * scale, component.y * scale
        component.box = (x0, y0, x0 + width, y0 + height)


def is_standard(macro):
    return macro.kind.startswith("CORE") and not any(macro.kind.startswith(kind) for kind in PHYSICAL)


def cell_type(master):
    return FLAVOR.sub("", master)


def centre(box):
    return (box[0] + box[2]) / 2, (box[1] + box[3]) / 2


def distance(point, box):
    dx = max(box[0] - point[0], 0.0, point[0] - box[2])
    dy = max(box[1] - point[1], 0.0, point[1] - box[3])
    return math.hypot(dx, dy)


def drivers(layout, macros, net):
    found = []
    for instance, pin in layout.nets.get(net, []):
        if instance == "PIN":
            if layout.ports.get(pin, ("", Pin()))[1].direction == "INPUT":
                found.append(("PIN", pin))
        elif instance in layout.components:
            macro_pin = macros[layout.components[instance].master].pins.get(pin)
            if macro_pin is not None and macro_pin.direction == "OUTPUT":
                found.append((instance, pin))
    return found


def trace_clock(layout, macros, net):
    """Root port of a clock net through buffers, inverters and clock gates, with the depth and gates passed."""
    depth = 0
    gates = 0
    seen = set()
    while True:
        if net is None:
            return None, depth, gates, "no net"
        if net in seen:
            return None, depth, gates, f"loop at {net}"
        seen.add(net)
        sources = drivers(layout, macros, net)
        if len(sources) != 1:
            return None, depth, gates, f"{len(sources)} drivers on {net}"
        instance, pin = sources[0]
        if instance == "PIN":
            return pin, depth, gates, ""
        master = layout.components[instance].master
        kind = cell_type(master)
        inputs = [name for name, item in macros[master].pins.items() if item.direction == "INPUT"]
        if kind.startswith("ICG"):
            gates += 1
            net = layout.connections[instance].get("CLK")
        elif inputs == ["A"] and re.match(r"(BUF|INV|HB|CKINV|CKBUF)", kind):
            net = layout.connections[instance].get("A")
        else:
            return None, depth, gates, f"stops at {instance} ({kind}) on {net}"
        depth += 1


def table(headers, rows, indent="  "):
    cells = [[str(item) for item in row] for row in rows]
    widths = [max([len(header)] + [len(row[index]) for row in cells]) for index, header in enumerate(headers)]
    lines = [indent + "  ".join(header.ljust(width) for header, width in zip(headers, widths)).rstrip()]
    lines.append(indent + "  ".join("-" * width for width in widths))
    for row in cells:
        lines.append(indent + "  ".join(item.ljust(width) for item, width in zip(row, widths)).rstrip())
    return lines


def percentile(values, share):
    ordered = sorted(values)
    return ordered[max(0, math.ceil(share * len(ordered)) - 1)] if ordered else 0.0


def pin_list(members, limit=LOAD_LIST):
    names = [f"{instance}/{pin}" if instance != "PIN" else f"port {pin}" for instance, pin in members]
    if len(names) > limit:
        names = names[:limit] + [f"and {len(names) - limit} more"]
    return ", ".join(names) or "none"


def find_groups(layout, macros):
    groups = defaultdict(dict)
    for name, component in layout.components.items():
        match = SPARE.match(name)
        if match and is_standard(macros[component.master]):
            groups[match.group(1)][match.group(2)] = name
    return dict(sorted(groups.items()))


def check_groups(layout, macros, groups, faults):
    """Content, row and box of each group."""
    boxes = {}
    notes = {}
    for group, members in groups.items():
        problems = []
        for suffix, kind in list(CONTENT.items()) + list(OPTIONAL.items()):
            name = members.get(suffix)
            if name is None:
                if suffix in CONTENT:
                    problems.append(f"no {suffix}")
            elif cell_type(layout.components[name].master) != kind:
                problems.append(f"{suffix} is {cell_type(layout.components[name].master)}")
        for suffix in sorted(set(members) - set(CONTENT) - set(OPTIONAL)):
            problems.append(f"unexpected {suffix}")
        cells = [layout.components[name] for name in members.values()]
        unplaced = [name for name in members.values() if layout.components[name].status == "UNPLACED"]
        if unplaced:
            faults.append(f"{group}: {', '.join(problems + ['unplaced ' + ', '.join(sorted(unplaced))])}")
            continue
        boxes[group] = (min(cell.box[0] for cell in cells), min(cell.box[1] for cell in cells),
                        max(cell.box[2] for cell in cells), max(cell.box[3] for cell in cells))
        # a group stands in adjacent rows, its cells abutted west to east in each
        ordered = sorted(cells, key=lambda cell: (cell.y, cell.x))
        heights = sorted({cell.box[1] for cell in cells})
        pitch = cells[0].box[3] - cells[0].box[1]
        if any(abs(upper - lower - pitch) > 0.5 / layout.dbu for lower, upper in zip(heights, heights[1:])):
            problems.append(f"rows not adjacent ({len(heights)} rows)")
        for height in heights:
            in_row = [cell for cell in ordered if cell.box[1] == height]
            if any(abs(left.box[2] - right.box[0]) > 0.5 / layout.dbu for left, right in zip(in_row, in_row[1:])):
                problems.append("gaps")
                break
        if problems:
            faults.append(f"{group}: {', '.join(problems)}")
        row = next((orient for x, y, orient, span in layout.rows
                    if y == ordered[0].y and x <= ordered[0].x < x + max(span, 1)), "no row")
        statuses = "/".join(sorted({cell.status for cell in cells}))
        notes[group] = (row, statuses, ", ".join(problems) or "ok")
    return boxes, notes


def check_ties(layout, macros, groups, base_level, faults):
    """Each spare input with the tie that holds it; returns the table rows and the spares in use."""
    rows = []
    used = set()
    for group, members in groups.items():
        own = {f"{group}_lo", f"{group}_hi"}
        for suffix, name in sorted(members.items()):
            master = layout.components[name].master
            pins = layout.connections.get(name, {})
            entries = []
            for pin, item in macros[master].pins.items():
                if item.direction != "INPUT" or item.use == "CLOCK":
                    continue
                net = pins.get(pin)
                sources = drivers(layout, macros, net) if net else []
                tie = ", ".join(f"{instance}/{port}" if instance != "PIN" else f"port {port}"
                                for instance, port in sources) or "none"
                same = "-"
                if net is None:
                    status = "FLOATING"
                    faults.append(f"{name} {pin}: FLOATING, not connected")
                elif not sources:
                    status = "FLOATING"
                    faults.append(f"{name} {pin}: FLOATING, net {net} has no driver")
                else:
                    source = sources[0][0]
                    kind = macros[layout.components[source].master].kind if source in layout.components else ""
                    expected = "TIEHIGH" if pin in HIGH_PINS else "TIELOW"
                    if len(sources) > 1 or not kind.endswith(("TIELOW", "TIEHIGH")):
                        status = "design net"
                    else:
                        owner = SPARE.match(source)
                        same = "yes" if owner and owner.group(1) == group else "no"
                        if same == "no":
                            status = "OTHER TIE"
                            where = f"group {owner.group(1)}'s tie" if owner else "a tie outside the spare groups"
                            faults.append(f"{name} {pin}: tied by {source}, {where}")
                        else:
                            status = "ok" if kind.endswith(expected) else "other level"
                entries.append([group, name, cell_type(master), pin, net or "-", tie, same, status])
            outputs = [(pin, pins[pin]) for pin, item in macros[master].pins.items()
                       if item.direction == "OUTPUT" and pins.get(pin) and pins[pin] not in own]
            on_design = [entry for entry in entries if entry[7] == "design net"]
            if outputs or any(entry[4] not in own and entry[4] != "-" for entry in entries):
                used.add(name)

            # A base level has no spare in use. After an ECO, a spare whose inputs are all still tied
            # must keep its output open.
            if base_level:
                for entry in on_design:
                    faults.append(f"{name} {entry[3]} is on net {entry[4]} in the base, where every spare input "
                                  f"is tied")
            for pin, net in outputs:
                if base_level:
                    faults.append(f"spare {name} drives net {net} at {pin}, while a spare output must be open "
                                  f"in the base")
                elif entries and not on_design:
                    faults.append(f"unused spare {name} drives net {net} at {pin} while its inputs are tied")
            if not on_design:
                for entry in entries:
                    if entry[7] == "other level":
                        faults.append(f"{name} {entry[3]}: on {entry[4]}, expected the group's "
                                      f"{'TIEHIx1' if entry[3] in HIGH_PINS else 'TIELOx1'}")
            rows += entries
    return rows, used


def check_clocks(layout, macros, groups, faults):
    rows = []
    roots = defaultdict(set)
    for group, members in groups.items():
        for suffix, name in sorted(members.items()):
            master = layout.components[name].master
            for pin, item in macros[master].pins.items():
                if item.use != "CLOCK" or item.direction != "INPUT":
                    continue
                net = layout.connections.get(name, {}).get(pin)
                root, depth, gates, problem = trace_clock(layout, macros, net)
                roots[group].add(root or "none")
                status = "ok" if root in CLOCK_ROOTS and not gates else "FAIL"
                if root not in CLOCK_ROOTS:
                    faults.append(f"{name} {pin} on {net or 'no net'} does not trace to "
                                  f"{' or '.join(CLOCK_ROOTS)}: {problem or 'reaches port ' + root}")
                elif gates:
                    faults.append(f"{name} {pin} on {net} is behind {gates} clock gate(s), not on the ungated tree")
                rows.append((name, cell_type(master), net or "-", root or "-", depth, gates, problem or status))
    return rows, roots


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True, choices=sorted(UNITS))
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--base", help="DEF of the base level, for an ECO level")
    parser.add_argument("--west-of", help="only cells west of the westmost instance of this master count for reach")
    parser.add_argument("--max-distance", type=float, default=25.0)
    parser.add_argument("--links", default="", help="output ports whose gates must be near a group")
    parser.add_argument("--max-link-distance", type=float, default=15.0)
    parser.add_argument("--reset-unit", help="instance pattern of the reset control")
    parser.add_argument("--groups", type=int, default=12)
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    lines = [f"{args.level} spare cells, {args.layout}" + (f", against base {args.base}" if args.base else "")]
    faults = []
    try:
        missing = [path for path in args.lef + [args.layout] + ([args.base] if args.base else [])
                   if not Path(path).is_file()]
        if not args.lef:
            raise ReadError("no LEF given")
        if missing:
            raise ReadError("missing input: " + ", ".join(missing))
        macros = read_lefs(args.lef)
        layout = read_def(args.layout)
        size_components(layout, macros)
        base = None
        if args.base:
            base = read_def(args.base)
            size_components(base, macros)
    except ReadError as error:
        faults.append(str(error))
        finish(args.output, lines, faults)

    if layout.design != args.level:
        faults.append(f"DEF design is {layout.design}, not the level {args.level}")
    report(args, layout, base, macros, lines, faults)
    finish(args.output, lines, faults)


def report(args, layout, base, macros, lines, faults):
    groups = find_groups(layout, macros)
    standard = {name: component for name, component in layout.components.items()
                if is_standard(macros[component.master]) and component.status != "UNPLACED"}
    spares = {name for members in groups.values() for name in members.values()}
    if len(groups) != args.groups:
        faults.append(f"{len(groups)} spare groups in {args.layout}, expected {args.groups}")

    # summary
    types = Counter(cell_type(layout.components[name].master) for name in spares)
    lines += ["", "Summary"]
    lines += table(("item", "count"), [
        ("groups", len(groups)),
        ("spare cells", len(spares)),
        ("placed standard cells, without fill, taps and decaps", len(standard)),
        ("spares over placed standard cells", f"{100 * len(spares) / max(len(standard), 1):.2f}%"),
    ] + [(f"spare {kind}", count) for kind, count in sorted(types.items())])
    if not groups:
        lines += ["", "No spare groups (spare_gNN_*), so no further checks were run."]
        return

    boxes, notes = check_groups(layout, macros, groups, faults)
    tie_rows, used = check_ties(layout, macros, groups, base is None, faults)
    clock_rows, roots = check_clocks(layout, macros, groups, faults)

    # distance of every logic cell to every group
    logic = {name: centre(component.box) for name, component in standard.items() if name not in spares}
    near = {}
    vicinity = defaultdict(list)
    for name, point in logic.items():
        best = None
        for group, box in boxes.items():
            gap = distance(point, box)
            if gap <= UNIT_RADIUS:
                vicinity[group].append(name)
            if best is None or gap < best[0]:
                best = (gap, group)
        if best:
            near[name] = best

    # unit around each group
    nets = [(net, [instance for instance, _ in members if instance != "PIN"]) for net, members in layout.nets.items()]
    unit_of = trace_units(args.level, sorted(logic), nets)[0]
    lines += ["", f"Groups, with the lower left corner in um and the unit of most cells within {UNIT_RADIUS:g} um"]
    rows = []
    for group, members in groups.items():
        if group not in boxes:
            rows.append((group, "unplaced", "-", "-", len(members), "-", "-", "-"))
            continue
        tally = Counter(unit_of.get(name, "none") for name in vicinity[group])
        unit = f"{tally.most_common(1)[0][0]} ({tally.most_common(1)[0][1]} of {len(vicinity[group])})" \
            if tally else "no cells within reach"
        row, statuses, content = notes[group]
        rows.append((group, f"{boxes[group][0]:.3f}, {boxes[group][1]:.3f}", row, statuses, len(members),
                     unit, ", ".join(sorted(roots.get(group, {"-"}))), content))
    lines += table(("group", "place", "row", "status", "cells", "unit", "flop clock", "content"), rows)

    # A unit's region is the box from the 10th to the 90th percentile of its cells' x and y, and
    # at least one group must stand inside it.
    lines += ["", "Units, each with the box from the 10th to the 90th percentile of its cells, and the groups inside it"]
    rows = []
    for label, _, _ in UNITS.get(args.level, []):
        points = [logic[name] for name in logic if unit_of.get(name) == label]
        if not points:
            continue
        xs = sorted(x for x, _ in points)
        ys = sorted(y for _, y in points)
        region = (percentile(xs, 0.1), percentile(ys, 0.1), percentile(xs, 0.9), percentile(ys, 0.9))
        inside = [group for group, box in boxes.items()
                  if region[0] <= (box[0] + box[2]) / 2 <= region[2] and region[1] <= (box[1] + box[3]) / 2 <= region[3]]
        rows.append((label, len(points), "{:.1f}, {:.1f}, {:.1f}, {:.1f}".format(*region), ", ".join(inside) or "none",
                     "ok" if inside else "FAIL"))
        if not inside:
            faults.append(f"unit {label}: no group inside its region")
    lines += table(("unit", "cells", "region (um)", "groups inside", "status"), rows)

    lines += ["", "Ties of the spare inputs"]
    lines += table(("group", "instance", "type", "pin", "net", "driver", "same group", "status"), tie_rows)

    lines += ["", "Clock of the spare flops (depth counts the cells passed, gates the clock gates among them)"]
    lines += table(("flop", "type", "CLK net", "root", "depth", "gates", "status"), clock_rows)

    # reach over the logic, or only the west end at the top
    counted = dict(near)
    scope = "every logic cell"
    if args.west_of and boxes:
        pattern = re.compile(args.west_of)
        edges = [component.box[0] for component in layout.components.values()
                 if pattern.match(component.master) and component.status != "UNPLACED"]
        if not edges:
            faults.append(f"reach: no instance of a master matching {args.west_of}")
            counted = {}
        else:
            counted = {name: item for name, item in near.items() if logic[name][0] < min(edges)}
            scope = f"logic cells west of x = {min(edges):.3f} um, the westmost {args.west_of}"
    lines += ["", f"Reach from the groups over {scope}"]
    if counted:
        farthest = max(counted, key=lambda name: counted[name][0])
        gaps = [gap for gap, _ in counted.values()]
        lines += table(("item", "value"), [
            ("cells", len(counted)),
            ("farthest cell", farthest),
            ("its nearest group", counted[farthest][1]),
            ("max distance", f"{counted[farthest][0]:.2f} um"),
            ("95th percentile", f"{percentile(gaps, 0.95):.2f} um"),
            ("median", f"{percentile(gaps, 0.5):.2f} um"),
            ("limit", f"{args.max_distance:g} um"),
        ])
        if counted[farthest][0] > args.max_distance:
            faults.append(f"reach: {farthest} is {counted[farthest][0]:.2f} um from {counted[farthest][1]}, "
                          f"over {args.max_distance:g} um")
    else:
        lines.append("  no cells to measure")
        faults.append("reach: no logic cells to measure")

    links_and_reset(args, layout, macros, groups, boxes, lines, faults)
    if base is not None:
        used_spares(layout, base, macros, groups, used, lines)


def nearest_group(point, boxes):
    return min(((distance(point, box), group) for group, box in boxes.items()), default=(math.inf, "none"))


def links_and_reset(args, layout, macros, groups, boxes, lines, faults):
    ports = [port for port in args.links.split(",") if port]
    if ports:
        lines += ["", f"Link gates (the logic cell that drives each port through its port buffers), "
                      f"limit {args.max_link_distance:g} um"]
        rows = []
        for port in ports:
            if port not in layout.ports:
                faults.append(f"link {port}: no such port")
                continue
            net = layout.ports[port][0]
            gates = [instance for instance, _ in drivers(layout, macros, net) if instance != "PIN"]
            if len(gates) != 1:
                faults.append(f"link {port}: {len(gates)} cells drive net {net}")
                continue
            gate = gates[0]
            while cell_type(layout.components[gate].master).startswith("BUF"):
                rows.append((port, gate, cell_type(layout.components[gate].master), "-", "-", "port buffer"))
                inner = layout.connections[gate].get("A")
                found = [instance for instance, _ in drivers(layout, macros, inner) if instance != "PIN"]
                if len(found) != 1:
                    faults.append(f"link {port}: no single driver behind {gate}")
                    break
                gate = found[0]
            gap, group = nearest_group(centre(layout.components[gate].box), boxes)
            status = "ok" if gap <= args.max_link_distance else "FAIL"
            if status != "ok":
                faults.append(f"link {port}: gate {gate} is {gap:.2f} um from {group}, "
                              f"over {args.max_link_distance:g} um")
            rows.append((port, gate, cell_type(layout.components[gate].master), group, f"{gap:.2f}", status))
        lines += table(("port", "gate", "type", "nearest group", "um", "status"), rows)

    if args.reset_unit:
        pattern = re.compile(args.reset_unit)
        cells = [name for name, component in layout.components.items()
                 if pattern.match(name) and is_standard(macros[component.master])]
        holders = {group: boxes[group] for group, members in groups.items()
                   if group in boxes and any(cell_type(layout.components[name].master) == "DFFASRHQNx1"
                                             for name in members.values())}
        lines += ["", f"Reset control ({args.reset_unit}) and the groups with a DFFASRHQNx1"]
        if not cells:
            faults.append(f"reset: no cells match {args.reset_unit}")
        if not holders:
            faults.append("reset: no group has a DFFASRHQNx1")
        if cells and holders:
            rows = []
            for group, box in holders.items():
                gaps = [distance(centre(layout.components[name].box), box) for name in cells]
                rows.append((group, len(cells), f"{min(gaps):.2f}", f"{max(gaps):.2f}"))
            rows.sort(key=lambda row: float(row[2]))
            lines += table(("group", "reset cells", "nearest um", "farthest um"), rows)
            lines.append(f"  nearest: {rows[0][0]}, {rows[0][2]} um from the closest reset control cell")


def used_spares(layout, base, macros, groups, used, lines):
    lines += ["", "Spares in use (a pin on a net other than the group's ties or the clock)"]
    if not used:
        lines.append("  none")
    for group, members in groups.items():
        for suffix, name in sorted(members.items()):
            if name not in used:
                continue
            kind = cell_type(layout.components[name].master)
            lines.append(f"  {name} {kind}: {FUNCTIONS.get(kind, 'function not listed')}")
            rows = []
            for pin, item in macros[layout.components[name].master].pins.items():
                if item.use in ("POWER", "GROUND"):
                    continue
                net = layout.connections.get(name, {}).get(pin)
                members_of = layout.nets.get(net, [])
                sources = drivers(layout, macros, net) if net else []
                loads = [member for member in members_of if member not in sources and member != (name, pin)]
                rows.append((pin, item.direction, net or "open", pin_list(sources), pin_list(loads)))
            lines += table(("pin", "direction", "net", "driver", "other loads"), rows, indent="    ")

    lines += ["", "Base instances whose connections changed against the base"]
    spares = {name for members in groups.values() for name in members.values()}
    rows = []
    for name in sorted(set(layout.components) | set(base.components)):
        if name in spares or SPARE.match(name):
            continue
        now, before = layout.components.get(name), base.components.get(name)
        if now is None or before is None:
            rows.append((name, "-", "added" if before is None else "removed", "", ""))
            continue
        if now.master != before.master:
            rows.append((name, "-", "master", before.master, now.master))
        if (now.x, now.y, now.orient) != (before.x, before.y, before.orient):
            rows.append((name, "-", "moved", f"{before.x} {before.y} {before.orient}",
                         f"{now.x} {now.y} {now.orient}"))
        pins_now, pins_before = layout.connections.get(name, {}), base.connections.get(name, {})
        for pin in sorted(set(pins_now) | set(pins_before)):
            if pins_now.get(pin) != pins_before.get(pin):
                rows.append((name, pin, "rewired", pins_before.get(pin, "open"), pins_now.get(pin, "open")))
    if rows:
        lines += table(("instance", "pin", "change", "base", "this level"), rows)
        kinds = Counter(row[2] for row in rows)
        lines.append("  " + ", ".join(f"{count} {kind}" for kind, count in sorted(kinds.items())))
    else:
        lines.append("  none")


def finish(output, lines, faults):
    verdict = f"spares: FAIL ({len(faults)} faults)" if faults else "spares: PASS"
    lines += ["", "Faults"] + [f"  {fault}" for fault in faults or ["none"]] + ["", verdict]
    Path(output).parent.mkdir(parents=True, exist_ok=True)
    Path(output).write_text("\n".join(lines) + "\n")
    for fault in faults:
        print(fault)
    print(verdict)
    sys.exit(1 if faults else 0)


if __name__ == "__main__":
    main()
