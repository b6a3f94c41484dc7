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


def unescape(name):
    return name.replace("\\", "")


def read_def(path):
    """Masters of the components, and for each net its pins, its wire layers and whether it is routed."""
    text = Path(path).read_text()
    body = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    masters = {unescape(name): master for name, master in re.findall(r"^\s*-\s+(\S+)\s+(\S+)", body, re.M)}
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
        nets[name] = {"pins": pins, "layers": layers, "routed": bool(wires.strip())}
        for pin in pins:
            pin_net[pin] = name
    return masters, nets, pin_net


class Layout:
    def __init__(self, path):
        self.masters, self.nets, self.pin_net = read_def(path)
        self.routed = any(net["routed"] for net in self.nets.values())

    def is_repeater(self, inst):
        return bool(REPEATER.match(self.masters.get(inst, "")))

    def back(self, sink):
        """From a load pin back to the driver: (driver pin, repeaters, nets)."""
        repeaters, nets = [], []
        net = self.pin_net.get(sink)
        while net is not None:
            nets.append(net)
            driver = None
            for inst, pin in self.nets[net]["pins"]:
                if (inst, pin) == sink:
                    continue
                if inst == PORT or (inst in self.masters and self.is_repeater(inst) and pin == "Y"):
                    driver = (inst, pin)
                elif inst in self.masters and pin in OUTPUTS and not self.masters[inst].startswith("wgacc_part"):
                    driver = (inst, pin)
                elif self.masters.get(inst, "").startswith("wgacc_part") and not pin.startswith(("bus_in", "drain_in",
                                                                                                 "scan_in", "clk")):
                    driver = (inst, pin)
            if driver is None:
                return None, repeaters, nets
            if driver[0] != PORT and self.is_repeater(driver[0]):
                repeaters.append(driver[0])
                sink = (driver[0], "A")
                net = self.pin_net.get(sink)
                continue
            return driver, repeaters, nets
        return None, repeaters, nets

    def forward(self, source):
        """From a driver pin to every load that is not a repeater: [(load, repeaters, nets)]."""
        found = []
        stack = [(self.pin_net.get(source), source, [], [])]
        while stack:
            net, driver, repeaters, nets = stack.pop()
            if net is None:
                continue
            nets = nets + [net]
            for inst, pin in self.nets[net]["pins"]:
                if (inst, pin) == driver:
                    continue
                if inst != PORT and self.is_repeater(inst) and pin == "A":
                    stack.append((self.pin_net.get((inst, "Y")), (inst, "Y"), repeaters + [inst], nets))
                else:
                    found.append(((inst, pin), repeaters, nets))
        return found

    def pins_of(self, inst, prefix):
        return sorted({pin for (owner, pin) in self.pin_net if owner == inst and pin.startswith(prefix)})


def summarize(layout, paths, tied=0):
    """Bits, tied bits, distinct repeaters, most repeaters on one bit, and the wire layers of a segment."""
    repeaters = set()
    layers = set()
    most = 0
    for repeater_list, nets in paths:
        repeaters.update(repeater_list)
        most = max(most, len(repeater_list))
        for net in nets:
            layers.update(layout.nets[net]["layers"])
    return {"bits": len(paths), "tied": tied, "repeaters": len(repeaters), "most": most,
            "layers": sorted(layers, key=lambda name: (len(name), name))}


def into_partition(layout, partition, prefix, source_test):
    """Segments that end on the input pins of a partition, traced back to their drivers."""
    paths = []
    tied = 0
    for pin in layout.pins_of(partition, prefix):
        driver, repeaters, nets = layout.back((partition, pin))
        if driver and TIE.match(layout.masters.get(driver[0], "")):
            tied += 1
        elif driver and source_test(driver):
            paths.append((repeaters, nets))
    return summarize(layout, paths, tied)


def out_of_partition(layout, partition, prefix, sink_test):
    paths = []
    for pin in layout.pins_of(partition, prefix):
        for load, repeaters, nets in layout.forward((partition, pin)):
            if sink_test(load):
                paths.append((repeaters, nets))
    return summarize(layout, paths)


def slack(timing, mode, corner, segment, check):
    try:
        return f"{timing[(mode, corner)]['segments'][segment][check]['slack']:.0f}"
    except KeyError:
        return "not timed"


def table(title, header, rows, widths=None):
    lines = [f".. list-table:: {title}", "   :header-rows: 1"]
    if widths:
        lines.append(f"   :widths: {' '.join(map(str, widths))}")
    lines.append("")
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines += [f"     - {cell}" for cell in row[1:]]
    return lines + [""]


def layers_text(layout, entry):
    if not layout.routed:
        return "not routed yet"
    return ", ".join(entry["layers"]) or "none"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--timing", required=True, help="folder of the flat timing summaries")
    parser.add_argument("--clock", required=True, help="folder of the clock report summaries")
    parser.add_argument("--top-def", required=True)
    parser.add_argument("--top-source", required=True)
    parser.add_argument("--part-source", required=True)
    parser.add_argument("--partitions", default="u_part0 u_part1 u_part2 u_part3")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    needed = [Path(args.top_def)]
    needed += [Path(args.timing) / f"{mode}_{corner}.json" for mode in ("func", "shift") for corner in ("slow", "fast")]
    needed += [Path(args.clock) / f"{view}_{corner}.json" for view in ("top", "flat") for corner in ("slow", "fast")]
    missing = [str(path) for path in needed if not path.is_file()]
    if missing:
        raise SystemExit("missing input: " + ", ".join(missing))
    timing = {}
    for mode in ("func", "shift"):
        for corner in ("slow", "fast"):
            timing[(mode, corner)] = json.loads((Path(args.timing) / f"{mode}_{corner}.json").read_text())
    clocks = {(view, corner): json.loads((Path(args.clock) / f"{view}_{corner}.json").read_text())
              for view in ("top", "flat") for corner in ("slow", "fast")}
    layout = Layout(args.top_def)
    partitions = args.partitions.split()
    first, last = partitions[0], partitions[-1]
    not_partition = lambda pin: not layout.masters.get(pin[0], "").startswith("wgacc_part")
    from_partition = lambda name: lambda pin: pin[0] == name

    # eastward bus
    east = [(f"bus launch -> {first}", "launch register", f"station of {first}",
             into_partition(layout, first, "bus_in_", not_partition))]
    for west, target in zip(partitions, partitions[1:]):
        east.append((f"{west} -> {target}", f"station of {west}", f"station of {target}",
                     into_partition(layout, target, "bus_in_", from_partition(west))))

    # westward drain chain
    drain = []
    for source, target in zip(reversed(partitions), list(reversed(partitions))[1:]):
        drain.append((f"{source} -> {target}", f"chain register of {source}", f"chain register of {target}",
                      into_partition(layout, target, "drain_in_", from_partition(source))))
    drain.append((f"{first} -> drain register", f"chain register of {first}", "top drain register",
                  out_of_partition(layout, first, "drain_out_", not_partition)))

    # scan hops
    scan = [(f"top chains -> {first}", "last top flop of each chain", first,
             into_partition(layout, first, "scan_in", not_partition))]
    for west, target in zip(partitions, partitions[1:]):
        scan.append((f"{west} -> {target}", west, target,
                     into_partition(layout, target, "scan_in", from_partition(west))))
    scan.append((f"{last} -> scan_out", last, "scan_out ports (corridor returns)",
                 out_of_partition(layout, last, "scan_out", lambda pin: pin[0] == PORT)))

    lines = [f".. Made by scripts/bus_plan.py (make bus-plan) from the flat timing of this run: wgacc_part "
             f"{args.part_source}; wgacc {args.top_source}. Edits are lost on the next run.", ""]
    lines += ["Bus plan of the top level", "=========================", ""]
    lines += [
        "The top level of ``wgacc`` wires only the channels between its partitions, because every bus "
        "passes through the partitions with one register per station. A segment runs from one register to "
        "the next, and its repeaters and layers are those of the top's own wiring in between. Its slack comes "
        "from the flat timing of both levels with propagated clocks and 5% OCV, setup at the slow corner "
        "and hold at the fast corner (ps).",
        "",
        f"The top's wires and repeaters were read from {layout_name(args.top_def)}. "
        + ("Layers come from its routed wires." if layout.routed else
           "The top is not routed yet, so no layer is known and repeaters are those of the placed netlist."),
        ""]

    def segment_rows(entries, mode):
        rows = []
        for name, start, end, entry in entries:
            bits = str(entry["bits"]) + (f" (+{entry['tied']} tied)" if entry["tied"] else "")
            rows.append([f"``{name}``", start, end, bits, layers_text(layout, entry),
                         f"{entry['repeaters']} ({entry['most']} a bit at most)" if entry["repeaters"] else "none",
                         slack(timing, mode, "slow", name, "setup"), slack(timing, mode, "fast", name, "hold")])
        return rows

    header = ["Segment", "From", "To", "Bits", "Layers", "Repeaters", "Setup", "Hold"]
    widths = [16, 14, 14, 9, 11, 12, 8, 8]
    lines += ["Eastward broadcast bus", "----------------------", "",
              "The launch register beside the west edge of ``u_part0`` drives 295 bits. Each station takes its "
              "own 64 activation bits and forwards 231, so ``bus_in_act[255:192]`` of the other partitions is "
              "tied off in the channel.", ""]
    lines += table("Eastward bus by segment", header, segment_rows(east, "func"), widths)
    lines += ["Westward drain chain", "--------------------", "",
              "The drain chain is 33 bits wide and has one register in every partition. The chain input of "
              f"``{last}`` is tied off.", ""]
    lines += table("Drain chain by segment", header, segment_rows(drain, "func"), widths)

    # clock trunk
    lines += ["Clock trunk", "-----------", "",
              "The trunk runs east along the south corridor and taps up to the ``clk`` pin of each partition. "
              "The arrival at each tap and the mean arrival at the partition's registers come from the flat "
              "clock report. The step is the mean register arrival less that of the west neighbour, which "
              "adds to the skew that a bus or chain segment between the two must absorb.", ""]
    rows = []
    west_mean = None
    for partition in partitions:
        driver, repeaters, nets = layout.back((partition, "clk"))
        entry = summarize(layout, [(repeaters, nets)])
        cells = [f"``{partition}``", str(entry["repeaters"]), layers_text(layout, entry)]
        for corner in ("slow", "fast"):
            flat = clocks[("flat", corner)]["clocks"].get("clk", {})
            tap = flat.get("taps", {}).get(f"{partition}/clk")
            mean = flat.get("registers", {}).get(partition, {}).get("mean")
            cells.append("not timed" if tap is None else f"{tap:.0f}")
            cells.append("not timed" if mean is None else f"{mean:.0f}")
            if corner == "slow":
                step = "" if mean is None or west_mean is None else f"{mean - west_mean:+.0f}"
                west_mean = mean
        rows.append(cells + [step or "first"])
    top_slow = clocks[("flat", "slow")]["clocks"].get("clk", {}).get("registers", {}).get("wgacc", {})
    lines += table("Clock taps (ps)", ["Tap", "Buffers from clk", "Layers", "Tap, slow", "Registers, slow",
                                       "Tap, fast", "Registers, fast", "Step, slow"], rows)
    if top_slow:
        lines += [f"The top's own registers see ``clk`` at {top_slow['mean']:.0f} ps on average at the slow corner "
                  f"({top_slow['min']:.0f} to {top_slow['max']:.0f} ps).", ""]

    # scan hops
    lines += ["Scan hops", "---------", "",
              "Chains 0 to 7 run through the top's ``clk`` flops, then through the same chain of each "
              "partition, and return west along the corridor. The hops are timed in the ``shift`` mode.", ""]
    lines += table("Scan hops by segment", header, segment_rows(scan, "shift"), widths)

    text = []
    for line in lines:
        plain = line and not line.startswith((" ", "..", "=", "-")) and len(line) > 100
        text += textwrap.wrap(line, 100) if plain else [line]
    Path(args.output).write_text("\n".join(text).rstrip() + "\n")
    print(f"wrote {args.output}")


def layout_name(path):
    return f"``{Path(path).name}``"


if __name__ == "__main__":
    sys.exit(main())
