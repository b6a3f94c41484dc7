#!/usr/bin/env python3
"""Writes doc/bus_plan.rst: the top-level buses of wgacc by segment, from the top's DEF and the flat timing."""
import argparse
import json
import re
import sys
import textwrap
from pathlib import Path

REPEATER = re.compile(r"^(BUF|INV|HB|CKINV)\w*_ASAP7")
TIE = re.compile(r"^TIE(HI|LO)")
OUTPUTS = {"Y", "Q", "QN", "H", "L", "CON", "SN", "GCLK"}
PORT = "PIN"

# The hold repair names its buffers holdN, the other repairs rebufferN, load_slewN, max_lengthN,
# inputN and outputN, all with the same BUFx2 to BUFx4 cells. Synthesis names its own cells _N_.
HOLD_BUFFER = re.compile(r"^hold\d+$")
SYNTHESIS_CELL = re.compile(r"^_\d+_$")


def unescape(name):
    return name.replace("\\", "")


def wires_of(wires):
    """Points of each routed wire of one net, with a flag for virtual points, in DEF units."""
    found = []
    for entry in re.split(r"\bNEW\b", wires):
        points = []
        for item in re.findall(r"RECT\s*\([^)]*\)|VIRTUAL\s*\([^)]*\)|\([^)]*\)", entry):
            if item.startswith("RECT"):
                continue
            words = item[item.index("(") + 1:-1].split()
            point = [int(word) if word != "*" else points[-1][axis] for axis, word in enumerate(words[:2])]
            points.append((point[0], point[1], item.startswith("VIRTUAL")))
        if points:
            found.append(points)
    return found


def wire_length(wires):
    """Length of the routed wires of one net in DEF units, vias and patches left out."""
    return sum(abs(x - previous[0]) + abs(y - previous[1]) for points in wires_of(wires)
               for previous, (x, y, virtual) in zip(points, points[1:]) if not virtual)


def read_def(path):
    """Masters and placements of the components, and for each net its pins, its wires and their layers and
    whether it is routed. Placements are in microns, wires in DEF units."""
    text = Path(path).read_text()
    units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M).group(1))
    body = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    masters = {unescape(name): master for name, master in re.findall(r"^\s*-\s+(\S+)\s+(\S+)", body, re.M)}
    places = {unescape(name): (int(x) / units, int(y) / units, orient) for name, x, y, orient in re.findall(
        r"^\s*-\s+(\S+)\s+\S+[^;]*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", body, re.M)}
    nets = {}
    pin_net = {}
    section = text[text.index("\nNETS"):text.index("END NETS")]
    for block in section.split(";")[1:]:
        match = re.match(r"\s*-\s+(\S+)", block)
        if not match:
            continue
        name = unescape(match.group(1))
        head, _, wires = block.partition("+ ROUTED")
        pins = [(unescape(inst), pin) for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)
                if not re.match(r"^-?\d+$", inst)]
        layers = set()
        for entry in re.split(r"\bNEW\b", wires):
            words = entry.split()
            if words and len(re.findall(r"\(", entry)) >= 2:
                layers.add(words[0])
        nets[name] = {"pins": pins, "layers": layers, "routed": bool(wires.strip()), "wires": wires}
        for pin in pins:
            pin_net[pin] = name
    return units, masters, places, nets, pin_net


class Layout:
    def __init__(self, path):
        self.path = path
        self.units, self.masters, self.places, self.nets, self.pin_net = read_def(path)
        self.routed = any(net["routed"] for net in self.nets.values())

    def is_repeater(self, inst):
        return bool(REPEATER.match(self.masters.get(inst, "")))

    def is_partition(self, inst):
        return self.masters.get(inst, "").startswith("wgacc_part")

    def back(self, sink):
        """From a load pin back to the driver: (driver pin, buffers and inverters passed, nets)."""
        cells, nets = [], []
        net = self.pin_net.get(sink)
        while net is not None:
            nets.append(net)
            driver = None
            for inst, pin in self.nets[net]["pins"]:
                if (inst, pin) == sink:
                    continue
                if inst == PORT or (inst in self.masters and self.is_repeater(inst) and pin == "Y"):
                    driver = (inst, pin)
                elif inst in self.masters and pin in OUTPUTS and not self.is_partition(inst):
                    driver = (inst, pin)
                elif self.is_partition(inst) and not pin.startswith(("bus_in", "drain_in", "scan_in", "clk")):
                    driver = (inst, pin)
            if driver is None:
                return None, cells, nets
            if driver[0] != PORT and self.is_repeater(driver[0]):
                cells.append(driver[0])
                sink = (driver[0], "A")
                net = self.pin_net.get(sink)
                continue
            return driver, cells, nets
        return None, cells, nets

    def forward(self, source):
        """From a driver pin to every load that is not a buffer or inverter: [(load, cells passed, nets)]."""
        found = []
        stack = [(self.pin_net.get(source), source, [], [])]
        while stack:
            net, driver, cells, nets = stack.pop()
            if net is None:
                continue
            nets = nets + [net]
            for inst, pin in self.nets[net]["pins"]:
                if (inst, pin) == driver:
                    continue
                if inst != PORT and self.is_repeater(inst) and pin == "A":
                    stack.append((self.pin_net.get((inst, "Y")), (inst, "Y"), cells + [inst], nets))
                else:
                    found.append(((inst, pin), cells, nets))
        return found

    def pins_of(self, inst, prefix):
        return sorted({pin for (owner, pin) in self.pin_net if owner == inst and pin.startswith(prefix)})

    def is_register(self, pin):
        return pin[0] != PORT and pin[1] in ("D", "SI") and not self.is_partition(pin[0])


def summarize(layout, paths, bits=None, tied=0, other=0):
    """Bits, repeaters, hold buffers and synthesis inverters of a segment, and its wire layers."""
    repeaters, holds, inverters, layers = set(), set(), set(), set()
    most = 0
    for cells, nets in paths:
        own = [cell for cell in cells if not HOLD_BUFFER.match(cell) and not SYNTHESIS_CELL.match(cell)]
        repeaters.update(own)
        holds.update(cell for cell in cells if HOLD_BUFFER.match(cell))
        inverters.update(cell for cell in cells if SYNTHESIS_CELL.match(cell))
        most = max(most, len(own))
        for net in nets:
            layers.update(layout.nets[net]["layers"])
    return {"bits": len(paths) if bits is None else bits, "tied": tied, "other": other,
            "repeaters": len(repeaters), "most": most, "holds": len(holds), "inverters": len(inverters),
            "layers": sorted(layers, key=lambda name: (len(name), name))}


def into(layout, inst, pins, source_test):
    """Bits that end on the given input pins, traced back to their drivers."""
    paths, tied, other = [], 0, 0
    for pin in pins:
        driver, cells, nets = layout.back((inst, pin))
        if driver and TIE.match(layout.masters.get(driver[0], "")):
            tied += 1
        elif driver and source_test(driver):
            paths.append((cells, nets))
        else:
            other += 1
    return summarize(layout, paths, tied=tied, other=other)


def out_of(layout, sources, sink_test):
    """Bits that leave the given driver pins, each counted once, with the wiring to every load taken."""
    paths, bits = [], 0
    for source in sources:
        taken = [(cells, nets) for load, cells, nets in layout.forward(source) if sink_test(load)]
        bits += bool(taken)
        paths += taken
    return summarize(layout, paths, bits=bits)


def rows_of(layout, partitions):
    """The partitions by row from south to north, or exits where the layout is not one the plan describes."""
    missing = [name for name in partitions if name not in layout.places]
    if missing:
        raise SystemExit(f"{layout.path}: no placement of {', '.join(missing)}")
    heights = sorted({layout.places[name][1] for name in partitions})
    rows = [[name for name in partitions if layout.places[name][1] == height] for height in heights]
    if len(rows) > 2:
        raise SystemExit(f"{layout.path}: partitions in {len(rows)} rows, and the plan describes one row or two")
    if len(rows) == 1:
        return rows

    # Two rows are read as a U, the bus east along the south row and back west along the mirrored
    # north row, so that the pins that face east in the released row face west in the north row.
    south, north = rows
    order = sorted(south, key=lambda name: layout.places[name][0])
    order += sorted(north, key=lambda name: -layout.places[name][0])
    wrong = [name for name in south if layout.places[name][2] != "N"]
    wrong += [name for name in north if layout.places[name][2] != "FN"]
    if wrong:
        raise SystemExit(f"{layout.path}: {', '.join(wrong)} not placed for the U (south row N, north row FN)")
    if order != partitions:
        raise SystemExit(f"{layout.path}: bus order {' '.join(partitions)} is not east along the south row "
                         f"and west along the north row ({' '.join(order)})")
    return rows


def folded_buses(layout, south, north, east, turn, top_def):
    """Opening of the eastward bus for two rows: the U, the launch register's place, the skew, the U-turn's wire."""
    first = south[0]
    launch = set()
    for pin in layout.pins_of(first, "bus_in_"):
        driver, _, _ = layout.back((first, pin))
        if driver and driver[0] != PORT and not layout.is_partition(driver[0]) \
                and not TIE.match(layout.masters.get(driver[0], "")):
            launch.add(driver[0])
    unplaced = sorted(name for name in launch if name not in layout.places)
    if not launch or unplaced:
        raise SystemExit(f"{top_def}: launch register of {first} not found or not placed {' '.join(unplaced)}")
    xs = [layout.places[name][0] for name in launch]
    ys = [layout.places[name][1] for name in launch]
    where = " in the west end" if max(xs) < layout.places[first][0] else ""

    text = [f"The partitions stand in two rows, {' and '.join(f'``{name}``' for name in south)} in the south row "
            f"and {' and '.join(f'``{name}``' for name in reversed(north))} in the north row. The north row is "
            "mirrored (MY), so its bus inputs and drain outputs face east. The bus runs east along the south "
            f"row, turns north in the east margin (``{turn}``, the U-turn) and runs west along the north row. "
            f"The launch register is placed{where} (its {len(launch)} flops lie between x = {min(xs):.1f} "
            f"and {max(xs):.1f} um and y = {min(ys):.1f} and {max(ys):.1f} um) and drives {east[0][2]['bits']} "
            f"bits into ``{first}``. Each station takes its own 64 activation bits and forwards 231, so "
            "``bus_in_act[255:192]`` of the other partitions is tied off in the channel."]

    # longest bit of the U-turn: the routed wire of every net between the two partition pins
    if layout.routed:
        bits = []
        for pin in layout.pins_of(north[0], "bus_in_"):
            driver, _, nets = layout.back((north[0], pin))
            if driver and driver[0] == south[-1]:
                bits.append((sum(wire_length(layout.nets[net]["wires"]) for net in nets) / layout.units, pin))
        if not bits:
            raise SystemExit(f"{top_def}: no bit of {turn} traced")
        length, pin = max(bits)
        text.append(f"The longest bit of the U-turn (``{pin}`` of ``{north[0]}``) has {length:.1f} um of routed "
                    f"wire in the top, summed over its nets in ``{Path(top_def).name}``.")

    text.append("The skew of a segment is the clock arrival at its capturing registers less that at its launching "
                "registers, at the slow (SS) and fast (FF) corners in ps. Each arrival is the mean over the "
                "registers of a partition in the flat clock report, and for the launch register and the drain "
                "register the mean over the top's own ``clk`` registers. A positive skew adds to the setup slack "
                "and takes from the hold slack, and the slacks already include it.")
    return ["Eastward broadcast bus", "----------------------", ""] + [line for part in text for line in (part, "")]


def table(title, header, rows, widths=None):
    lines = [f".. list-table:: {title}", "   :header-rows: 1"]
    if widths:
        lines.append(f"   :widths: {' '.join(map(str, widths))}")
    lines.append("")
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines += [f"     - {cell}" for cell in row[1:]]
    return lines + [""]


def read_latency(path):
    """Cycles of each latency path by partition, from the latency bench's LATENCY lines."""
    found = {}
    for name, partition, cycles in re.findall(r"^LATENCY (\w+) (\w+) (\d+)$", Path(path).read_text(), re.M):
        found.setdefault(name, {})[partition] = int(cycles)
    if "LATENCY PASS" not in Path(path).read_text():
        raise SystemExit(f"{path}: the latency bench did not pass")
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--timing", required=True, help="folder of the flat timing summaries")
    parser.add_argument("--clock", required=True, help="folder of the clock report summaries")
    parser.add_argument("--top-def", required=True)
    parser.add_argument("--top-source", required=True)
    parser.add_argument("--part-source", required=True)
    parser.add_argument("--run", required=True, help="commit of the run, with +changes for a changed tree")
    parser.add_argument("--latency", required=True, help="log of the latency bench")
    parser.add_argument("--write-limit", type=int, required=True, help="cycles from the ingress register to a write")
    parser.add_argument("--egress-limit", type=int, required=True, help="cycles from a bank read to egress")
    parser.add_argument("--partitions", default="u_part0 u_part1 u_part2 u_part3")
    parser.add_argument("--store-cells", default="fakeram_256x128")
    parser.add_argument("--stores", type=int, help="fail unless the top has this many store macros")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    needed = [Path(args.top_def), Path(args.latency)]
    needed += [Path(args.timing) / f"{mode}_{corner}.json" for mode in ("func", "shift") for corner in ("slow", "fast")]
    needed += [Path(args.clock) / f"{view}_{corner}.json" for view in ("top", "flat") for corner in ("slow", "fast")]
    missing = [str(path) for path in needed if not path.is_file()]
    if missing:
        raise SystemExit("missing input: " + ", ".join(missing))
    timing = {}
    for mode in ("func", "shift"):
        for corner in ("slow", "fast"):
            summary = json.loads((Path(args.timing) / f"{mode}_{corner}.json").read_text())
            timing[(mode, corner)] = {**summary["segments"], **summary.get("top_paths", {})}
    clocks = {(view, corner): json.loads((Path(args.clock) / f"{view}_{corner}.json").read_text())
              for view in ("top", "flat") for corner in ("slow", "fast")}
    latency = read_latency(args.latency)
    layout = Layout(args.top_def)
    partitions = args.partitions.split()
    first, last = partitions[0], partitions[-1]
    layout_rows = rows_of(layout, partitions)
    folded = len(layout_rows) == 2
    if folded:
        south, north = layout_rows
        turn, drain_turn = f"{south[-1]} -> {north[0]}", f"{north[0]} -> {south[-1]}"
    turns = {turn, drain_turn} if folded else set()
    not_partition = lambda pin: not layout.is_partition(pin[0])
    from_partition = lambda name: lambda pin: pin[0] == name
    anything = lambda pin: True
    ports = lambda pattern: [(PORT, pin) for pin in layout.pins_of(PORT, "") if re.fullmatch(pattern, pin)]

    def back_from(pins, source_test):
        paths, other = [], 0
        for pin in pins:
            driver, cells, nets = layout.back(pin)
            if driver and source_test(driver):
                paths.append((cells, nets))
            else:
                other += 1
        return summarize(layout, paths, other=other)

    def slack(name, mode, corner, check):
        try:
            return f"{timing[(mode, corner)][name][check]['slack']:.0f}"
        except KeyError:
            return "not timed"

    # segments of each bus: name, register at its end, layout figures, mode of its timing
    east = [(f"bus launch -> {first}", f"station of ``{first}``",
             into(layout, first, layout.pins_of(first, "bus_in_"), not_partition), "func")]
    for west, target in zip(partitions, partitions[1:]):
        east.append((f"{west} -> {target}", f"station of ``{target}``",
                     into(layout, target, layout.pins_of(target, "bus_in_"), from_partition(west)), "func"))

    drain = []
    for source, target in zip(reversed(partitions), list(reversed(partitions))[1:]):
        drain.append((f"{source} -> {target}", f"chain register of ``{target}``",
                      into(layout, target, layout.pins_of(target, "drain_in_"), from_partition(source)), "func"))
    drain.append((f"{first} -> drain register", "top drain register",
                  out_of(layout, [(first, pin) for pin in layout.pins_of(first, "drain_out_")], not_partition), "func"))

    east_ends = {f"bus launch -> {first}": ("wgacc", first)}
    east_ends.update({f"{west} -> {target}": (west, target) for west, target in zip(partitions, partitions[1:])})
    drain_ends = {f"{source} -> {target}": (source, target)
                  for source, target in zip(reversed(partitions), list(reversed(partitions))[1:])}
    drain_ends[f"{first} -> drain register"] = (first, "wgacc")

    stores = sorted(inst for inst, master in layout.masters.items() if master in args.store_cells.split())
    if not stores:
        raise SystemExit(f"no {args.store_cells} in {args.top_def}")
    if args.stores is not None and len(stores) != args.stores:
        raise SystemExit(f"{len(stores)} store macros of {args.store_cells} in {args.top_def}, "
                         f"the design has {args.stores}")
    store_bits = len(layout.pins_of(stores[0], "rd_out"))
    store = [("store read -> bus launch", "launch register",
              out_of(layout, [(inst, pin) for inst in stores for pin in layout.pins_of(inst, "rd_out")],
                     layout.is_register), "func")]

    wavelet = [
        ("ingress ports", "skid register",
         out_of(layout, ports(r"ingress_(data|tag)\[\d+\]|ingress_valid"), anything), "func"),
        ("ingress_ready", "port", back_from(ports("ingress_ready"), anything), "func"),
        ("egress ports", "port", back_from(ports(r"egress_(data|tag)\[\d+\]|egress_valid"), anything), "func"),
        ("egress_ready", "egress buffer and register", out_of(layout, ports("egress_ready"), anything), "func"),
    ]

    returns = [(PORT, pin) for pin in layout.pins_of(last, "scan_out")]
    if folded and layout.routed:
        west_edge = layout.places[last][0] * layout.units
        for pin in layout.pins_of(last, "scan_out"):
            reach = [x for wire in wires_of(layout.nets[layout.pin_net[(last, pin)]]["wires"]) for x, _, _ in wire]
            if not reach or max(reach) > west_edge + layout.units:
                raise SystemExit(f"{args.top_def}: {pin} of {last} does not leave at its west edge")
    scan = [(f"scan_in -> {first}", f"chains of ``{first}``",
             into(layout, first, layout.pins_of(first, "scan_in"), lambda pin: pin[0] == PORT), "shift")]
    for west, target in zip(partitions, partitions[1:]):
        scan.append((f"{west} -> {target}", f"chains of ``{target}``",
                     into(layout, target, layout.pins_of(target, "scan_in"), from_partition(west)), "shift"))
    scan.append((f"{last} -> top chains", "first flop of each top chain",
                 out_of(layout, [(last, pin) for pin in layout.pins_of(last, "scan_out")], layout.is_register),
                 "shift"))
    scan.append(("top chains -> scan_out", "port",
                 back_from(returns, lambda pin: pin[0] != PORT and pin[1] in ("Q", "QN")), "shift"))

    def layers_text(entry):
        if not layout.routed:
            return "not routed yet"
        return ", ".join(entry["layers"]) or "none"

    def bits_text(entry):
        notes = [f"+{entry['tied']} tied"] if entry["tied"] else []
        notes += [f"+{entry['other']} from elsewhere"] if entry["other"] else []
        return str(entry["bits"]) + (f" ({', '.join(notes)})" if notes else "")

    def count_text(count, most=None):
        if not count:
            return "none"
        return f"{count} ({most} a bit at most)" if most is not None else str(count)

    header = ["Segment", "Bits", "Layers", "Ends at", "Repeaters", "Hold buffers", "Setup", "Hold"]
    widths = [18, 9, 12, 14, 12, 8, 7, 7]
    skew_header = header + ["Skew, slow", "Skew, fast"]
    skew_widths = [16, 8, 11, 13, 11, 7, 6, 6, 6, 6]

    # mean clk arrival at the registers of a partition, or of the top as "wgacc"
    def register_mean(group, corner):
        try:
            return clocks[("flat", corner)]["clocks"]["clk"]["registers"][group]["mean"]
        except KeyError:
            raise SystemExit(f"{Path(args.clock) / f'flat_{corner}.json'}: no clk arrival at the registers "
                             f"of {group}")

    def segment_rows(entries, ends=None):
        rows = []
        for name, station, entry, mode in entries:
            label = f"``{name}``" + (" (U-turn)" if name in turns else "")
            row = [label, bits_text(entry), layers_text(entry), station,
                   count_text(entry["repeaters"], entry["most"]), count_text(entry["holds"]),
                   slack(name, mode, "slow", "setup"), slack(name, mode, "fast", "hold")]
            if ends:
                launch, capture = ends[name]
                row += [f"{register_mean(capture, corner) - register_mean(launch, corner):+.0f}"
                        for corner in ("slow", "fast")]
            rows.append(row)
        return rows

    def worst(entries, corner, check):
        values = [timing[(mode, corner)][name][check]["slack"] for name, _, _, mode in entries
                  if name in timing[(mode, corner)]]
        return f"{min(values):.0f}" if len(values) == len(entries) else "not timed"

    def inverter_note(entries):
        found = [(name, entry["inverters"]) for name, _, entry, _ in entries if entry["inverters"]]
        if not found:
            return []
        listed = ", ".join(f"{count} on ``{name}``" for name, count in found)
        return [f"Synthesis placed inverters behind the ``QN`` outputs of launching registers ({listed}). "
                "They are logic, not repeaters, and are not counted above.", ""]

    # stations against the latency limits
    def stations_row(path, limit, label, passed):
        measured = latency.get(path, {})
        if sorted(measured) != sorted(partitions):
            raise SystemExit(f"{args.latency}: {path} is not measured at every partition")
        others = {measured[name] - passed[name] for name in partitions}
        if len(others) != 1:
            raise SystemExit(f"{args.latency}: {path} does not grow by one cycle a station")
        other = others.pop()
        farthest = max(partitions, key=lambda name: measured[name])
        return [label, ", ".join(str(measured[name]) for name in partitions), str(passed[farthest]), str(other),
                str(limit), str(limit - other)], other, passed[farthest]

    # The write in u_part k follows k + 1 stations of the bus, and the words of u_part k pass k chain
    # registers and the top drain register.
    passed = {name: index + 1 for index, name in enumerate(partitions)}
    write_row, write_other, write_passed = stations_row("ingress_to_write", args.write_limit,
                                                        "ingress register to the write", passed)
    egress_row, _, _ = stations_row("read_to_egress", args.egress_limit, "bank read to egress", passed)

    lines = [f".. Made by scripts/bus_plan.py (make bus-plan) from run {args.run} with the flat timing of "
             f"wgacc_part {args.part_source} and wgacc {args.top_source}. Edits are lost on the next run.", ""]
    lines += ["Bus plan of the top level", "=========================", ""]
    lines += [
        "Between the partitions the top level of ``wgacc`` wires only the channels, because the eastward bus "
        "and the drain chain pass through the partitions with one register per station. The store, the wavelet "
        "links and the scan ports stay at the west end. A segment runs from one register or port to the "
        "next, and its repeaters and layers are those of the top's own wiring in between. Its slack comes "
        "from the flat timing of both levels with propagated clocks and 5% OCV, setup at the slow corner "
        "and hold at the fast corner (ps). Slacks of the port paths include the port budgets.",
        "",
        f"The top's wires and cells were read from ``{Path(args.top_def).name}``. "
        + ("Layers come from its routed wires. " if layout.routed else
           "The top is not routed yet, so no layer is known and the cells are those of the placed netlist. ")
        + "Hold buffers are told apart from repeaters by their instance names, because both use the same "
          "BUFx2 to BUFx4 cells. The hold repair of the clock-tree, global-route and ECO stages names its "
          "buffers ``holdN``, and the other repairs name theirs ``rebufferN``, ``load_slewN``, ``max_lengthN``, "
          "``inputN`` and ``outputN``.",
        ""]

    ingress, egress = wavelet[:2], wavelet[2:]
    buses = [("eastward broadcast bus", str(east[0][2]["bits"]), f"{len(east)}, one per partition", east),
             ("westward drain chain", str(drain[0][2]["bits"]),
              f"{len(drain)}, in {len(drain) - 1} partitions and the top", drain),
             ("store read bus", str(store[0][2]["bits"]), "none", store),
             ("ingress link", f"{ingress[0][2]['bits']} in, {ingress[1][2]['bits']} out", "none", ingress),
             ("egress link", f"{egress[0][2]['bits']} out, {egress[1][2]['bits']} in", "none", egress),
             ("scan chains", str(scan[0][2]["bits"]), "none", scan)]
    rows = []
    for title, width, stations, entries in buses:
        layers = sorted({layer for _, _, entry, _ in entries for layer in entry["layers"]},
                        key=lambda name: (len(name), name))
        mode = entries[0][3]
        rows.append([title.capitalize(), width, stations,
                     (", ".join(layers) or "none") if layout.routed else "not routed yet",
                     str(sum(entry["repeaters"] for _, _, entry, _ in entries)),
                     str(sum(entry["holds"] for _, _, entry, _ in entries)),
                     worst(entries, "slow", "setup"), worst(entries, "fast", "hold")])
    lines += ["Buses", "-----", "",
              "The stations of a bus are its pipeline registers, one in each partition and, for the drain "
              "chain, the top drain register. The other buses run from one register or port to the next "
              "without one. The slack is the worst of the bus's segments.", ""]
    lines += table("Top-level buses", ["Bus", "Bits", "Stations", "Layers", "Repeaters", "Hold buffers",
                                       "Setup", "Hold"], rows, [16, 12, 16, 14, 10, 8, 7, 7])

    lines += ["Stations and latency", "--------------------", "",
              "Every station adds one cycle. On the final netlists the latency bench measures "
              f"{write_row[1]} cycles from the ingress register to the write in ``{first}`` to ``{last}``. "
              f"The write in ``u_part k`` follows k + 1 stations, so {write_other} cycles lie outside the "
              f"stations. The eastward bus has {write_passed} stations, and the limit of {args.write_limit} "
              f"cycles allows {args.write_limit} - {write_other} = {args.write_limit - write_other}, so "
              f"{args.write_limit - write_other - write_passed} more registers could stand in the channels. "
              "The drain chain counts the same way against the limit from a bank read to egress, because the "
              "words of ``u_part k`` pass k chain registers and the top drain register.", ""]
    lines += table("Stations against the latency limits", ["Path", f"Cycles, {first} to {last}",
                                                           f"Stations to {last}", "Other cycles", "Limit",
                                                           "Stations allowed"], [write_row, egress_row])

    if not folded:
        lines += ["Eastward broadcast bus", "----------------------", "",
                  "The launch register beside the west edge of ``u_part0`` drives 295 bits. Each station takes "
                  "its own 64 activation bits and forwards 231, so ``bus_in_act[255:192]`` of the other "
                  "partitions is tied off in the channel.", ""]
        lines += table("Eastward bus by segment", header, segment_rows(east), widths)
        lines += inverter_note(east)
        lines += ["Westward drain chain", "--------------------", "",
                  "The drain chain is 33 bits wide and has one register in every partition. The chain input of "
                  f"``{last}`` is tied off.", ""]
        lines += table("Drain chain by segment", header, segment_rows(drain), widths)
        lines += inverter_note(drain)
    else:
        lines += folded_buses(layout, south, north, east, turn, args.top_def)
        lines += table("Eastward bus by segment", skew_header, segment_rows(east, east_ends), skew_widths)
        lines += inverter_note(east)
        lines += ["Westward drain chain", "--------------------", "",
                  "The drain chain is 33 bits wide and has one register in every partition. It runs the other "
                  f"way, east along the north row from ``{last}``, south in the east margin (``{drain_turn}``, "
                  "the U-turn) and west along the south row to the top drain register. The chain input of "
                  f"``{last}`` is tied off. The skew is taken as for the bus.", ""]
        lines += table("Drain chain by segment", skew_header, segment_rows(drain, drain_ends), skew_widths)
        lines += inverter_note(drain)

    lines += ["Store read bus", "--------------", "",
              (f"The {len(stores)} ``{args.store_cells}`` macros of the activation store are read at one address "
               f"and give {store_bits} bits each straight to the launch register. The macros have a view for typical "
               "conditions only, so this slack is an estimate." if len(stores) > 1 else
               f"The ``{args.store_cells}`` macro of the activation store gives its {store_bits} bits straight to the "
               "launch register. The macro has a view for typical conditions only, so this slack is an estimate."),
              ""]
    lines += table("Store read bus", header, segment_rows(store), widths)

    lines += ["Wavelet ports", "-------------", "",
              "The ingress link enters on the west edge into the 2-entry skid register through its multiplexers, "
              "and ``ingress_ready`` leaves from the skid register's room flag through a gate. The egress register "
              "drives the egress link, and ``egress_ready`` returns to the egress buffer and register. Their "
              "slack includes the port budgets of the constraints.", ""]
    lines += table("Wavelet ports", header, segment_rows(wavelet), widths)
    lines += inverter_note(wavelet)

    route = (f"from west to east, return west along the corridor from the ``scan_out`` pins of ``{last}``"
             if not folded else
             f"in bus order (east along the south row and west along the north row), leave ``{last}`` at its "
             "west edge beside the west end")
    lines += ["Scan chains", "-----------", "",
              f"Chains 0 to {len(returns) - 1} enter at ``scan_in``, run through the same chain of each partition "
              f"{route} and end in a section of the top's own ``clk`` flops, whose last flop drives "
              "``scan_out``. The returns end on a flop of the top, not on a port. The chains are timed in the "
              "``shift`` mode.", ""]
    lines += table("Scan chains by segment", header, segment_rows(scan), widths)
    lines += inverter_note(scan)

    # clock trunk
    trunk = ("The trunk runs east along the south corridor and taps up to the ``clk`` pin of each partition."
             if not folded else
             "The trunk follows the bus. It runs east along the south corridor, north in the east margin and "
             "west along the middle channel between the rows, and taps up to the ``clk`` pin on the south edge "
             "of each partition.")
    neighbour = "the west neighbour" if not folded else "the partition before it in bus order"
    lines += ["Clock trunk", "-----------", "",
              f"{trunk} The arrival at each tap and the mean arrival at the partition's registers come from the "
              f"flat clock report. The step is the mean register arrival less that of {neighbour}, which adds "
              "to the skew that a bus or chain segment between the two must absorb.", ""]
    rows = []
    west_mean = None
    for partition in partitions:
        driver, cells, nets = layout.back((partition, "clk"))
        entry = summarize(layout, [(cells, nets)])
        cells_row = [f"``{partition}``", str(entry["repeaters"]), layers_text(entry)]
        step = ""
        for corner in ("slow", "fast"):
            flat = clocks[("flat", corner)]["clocks"].get("clk", {})
            tap = flat.get("taps", {}).get(f"{partition}/clk")
            mean = flat.get("registers", {}).get(partition, {}).get("mean")
            cells_row.append("not timed" if tap is None else f"{tap:.0f}")
            cells_row.append("not timed" if mean is None else f"{mean:.0f}")
            if corner == "slow":
                step = "" if mean is None or west_mean is None else f"{mean - west_mean:+.0f}"
                west_mean = mean
        rows.append(cells_row + [step or "first"])
    top_slow = clocks[("flat", "slow")]["clocks"].get("clk", {}).get("registers", {}).get("wgacc", {})
    lines += table("Clock taps (ps)", ["Tap", "Buffers from clk", "Layers", "Tap, slow", "Registers, slow",
                                       "Tap, fast", "Registers, fast", "Step, slow"], rows)
    if top_slow:
        lines += [f"The top's own registers see ``clk`` at {top_slow['mean']:.0f} ps on average at the slow corner "
                  f"({top_slow['min']:.0f} to {top_slow['max']:.0f} ps).", ""]

    text = []
    for line in lines:
        plain = line and not line.startswith((" ", "..", "=", "-")) and len(line) > 100
        text += textwrap.wrap(line, 100) if plain else [line]
    Path(args.output).write_text("\n".join(text).rstrip() + "\n")
    print(f"wrote {args.output}")


if __name__ == "__main__":
    sys.exit(main())
