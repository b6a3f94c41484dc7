#!/usr/bin/env python3
"""Places of the spare groups of a level, taken from the units of a placed layout of the same RTL."""
import argparse
import math

import numpy
import re
import sys
from pathlib import Path

from units import UNITS, trace_units
from utilization import read_def, read_lef_sizes, read_nets

PHYSICAL = re.compile(r"^(FILLER|DECAP|TAPCELL)")
GROUPS = 12
HCLK_GROUPS = 3
NEIGHBOURS = 20
ROUNDS = 3
CANDIDATES = 150


def centre(box):
    return ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)


def distance(point, other):
    return math.hypot(point[0] - other[0], point[1] - other[1])


def read_connections(path):
    """Every net of a DEF as a list of (instance, pin)."""
    text = Path(path).read_text().replace("\\", "")
    found = re.search(r"^NETS \d+ ;(.*?)^END NETS$", text, re.S | re.M)
    if not found:
        raise SystemExit(f"{path}: no NETS section")
    nets = {}
    for statement in found.group(1).split(";"):
        head = statement.split("+")[0].split()
        if len(head) < 2:
            continue
        nets[head[1]] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", statement.split("+")[0])
    return nets


def clock_domains(nets, masters):
    """Clock port of each register, traced down from the ports through clock gates and buffers."""
    pin_net = {}
    for net, pins in nets.items():
        for instance, pin in pins:
            pin_net[(instance, pin)] = net
    domain = {}
    for port in ("clk", "hclk"):
        queue = [port]
        seen = set()
        while queue:
            net = queue.pop()
            if net in seen or net not in nets:
                continue
            seen.add(net)
            for instance, pin in nets[net]:
                master = masters.get(instance, "")
                if instance == "PIN":
                    continue
                if master.startswith("ICG") and pin == "CLK":
                    queue.append(pin_net.get((instance, "GCLK"), ""))
                elif master.startswith(("BUF", "INV")) and pin == "A":
                    queue.append(pin_net.get((instance, "Y"), ""))
                elif pin == "CLK":
                    domain[instance] = port
    return domain


def link_gates(nets, masters, ports):
    """The logic cells that drive the named output ports, through the ports' buffers."""
    driver = {}
    for net, pins in nets.items():
        for instance, pin in pins:
            if instance != "PIN" and pin in ("Y", "QN", "Q"):
                driver[net] = instance
    inputs = {}
    for net, pins in nets.items():
        for instance, pin in pins:
            if instance != "PIN" and pin == "A":
                inputs[instance] = net
    gates = []
    for port in ports:
        net = next((net for net, pins in nets.items() if ("PIN", port) in pins), None)
        if net is None or net not in driver:
            raise SystemExit(f"no driver found for the port {port}")
        gate = driver[net]
        while masters[gate].startswith("BUF") and inputs.get(gate) in driver:
            gate = driver[inputs[gate]]
        gates.append(gate)
    return gates


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True, help="placed DEF of the level without spares")
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--west-of", help="master of the partitions: only the cells west of them count")
    parser.add_argument("--links", default="", help="output ports whose driving gates get a group nearby")
    parser.add_argument("--reset", default="", help="instance pattern of the reset control")
    parser.add_argument("--hclk", action="store_true", help="give the groups nearest the hclk registers hclk")
    parser.add_argument("--output", required=True, help="Tcl file of the groups")
    args = parser.parse_args()

    missing = [path for path in args.lef + [args.def_path] if not Path(path).is_file()]
    if missing:
        raise SystemExit("missing input: " + ", ".join(missing))
    sizes = read_lef_sizes(args.lef)
    _, components = read_def(args.def_path, sizes)
    design, unit_nets = read_nets(args.def_path)
    masters = {name: master for name, master, _ in components}
    boxes = {name: box for name, _, box in components}
    west = math.inf
    if args.west_of:
        west = min(box[0] for _, master, box in components if master == args.west_of)
    cells = [name for name, master, box in components
             if not PHYSICAL.match(master) and not master.startswith("fake") and master != args.west_of
             and centre(box)[0] < west]
    unit_of = trace_units(design, cells, unit_nets)[0]
    nets = read_connections(args.def_path)

    groups = []

    def add(label, point, asynchronous=False, allowed=None):
        groups.append({"label": label, "point": point, "async": asynchronous, "clock": "clk",
                       "allowed": allowed if allowed is not None else [point]})

    # beside the gates of the link ports and beside the reset control, each with a spare
    # asynchronous flop for a further reset synchronizer stage
    if args.links:
        gates = link_gates(nets, masters, args.links.split(","))
        points = [centre(boxes[gate]) for gate in gates]
        middle = (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))
        add("link gates", middle, True)
    if args.reset:
        members = [centre(boxes[name]) for name in cells if re.match(args.reset, name)]
        if not members:
            raise SystemExit(f"no cell matches {args.reset}")
        middle = (sum(x for x, _ in members) / len(members), sum(y for _, y in members) / len(members))
        add("reset control", min(members, key=lambda point: distance(point, middle)), True)

    # One group inside each unit: among its cells within the box from the 25th to the 75th
    # percentile of their x and y, the one farthest from the groups so far. The box is half as
    # wide as the region that the spare report checks, so a group stays inside it when the units
    # move a little in the spare level's own placement.
    for label, _, _ in UNITS[design]:
        members = [centre(boxes[name]) for name in cells if unit_of[name] == label]
        if not members:
            continue
        xs = sorted(x for x, _ in members)
        ys = sorted(y for _, y in members)
        low = (xs[len(xs) // 4], ys[len(ys) // 4])
        high = (xs[3 * len(xs) // 4], ys[3 * len(ys) // 4])
        inside = [point for point in members if low[0] <= point[0] <= high[0] and low[1] <= point[1] <= high[1]]
        add(label, max(inside, key=lambda point: min((distance(point, group["point"]) for group in groups), default=0)),
            allowed=inside)

    # hclk: the unit group with the most hclk registers near it, and more groups among those
    # registers, each farthest from the hclk groups so far
    if args.hclk:
        domain = clock_domains(nets, masters)
        registers = [(centre(boxes[name]), port) for name, port in domain.items()
                     if name in boxes and centre(boxes[name])[0] < west]
        hclk_registers = [point for point, port in registers if port == "hclk"]
        if not hclk_registers:
            raise SystemExit("no hclk register found")

        def hclk_share(point):
            nearest = sorted(registers, key=lambda item: distance(item[0], point))[:NEIGHBOURS]
            return sum(port == "hclk" for _, port in nearest) / len(nearest)

        max((group for group in groups if not group["async"]),
            key=lambda group: hclk_share(group["point"]))["clock"] = "hclk"
        while sum(group["clock"] == "hclk" for group in groups) < HCLK_GROUPS:
            hclk_points = [group["point"] for group in groups if group["clock"] == "hclk"]
            add("hclk registers", max(hclk_registers,
                                      key=lambda point: min(distance(point, other) for other in hclk_points)),
                allowed=hclk_registers)
            groups[-1]["clock"] = "hclk"

    # the rest at the cells farthest from any group
    while len(groups) < GROUPS:
        far = max(cells, key=lambda name: min(distance(centre(boxes[name]), group["point"]) for group in groups))
        add("farthest cells", centre(boxes[far]), allowed=[centre(boxes[name]) for name in cells])

    # A few rounds of moves, each group within its own set of places, shorten the farthest reach.
    points = numpy.array([centre(boxes[name]) for name in cells])

    def farthest(places):
        gaps = numpy.hypot(points[:, None, 0] - places[None, :, 0], points[:, None, 1] - places[None, :, 1])
        return gaps.min(axis=1).max()

    places = numpy.array([group["point"] for group in groups])
    best = farthest(places)
    for _ in range(ROUNDS):
        for index, group in enumerate(groups):
            allowed = group["allowed"]
            for candidate in allowed[::max(1, len(allowed) // CANDIDATES)]:
                trial = places.copy()
                trial[index] = candidate
                reach = farthest(trial)
                if reach < best - 1e-6:
                    best = reach
                    places = trial
        for group, place in zip(groups, places):
            group["point"] = tuple(place)

    reach, far = max((min(distance(centre(boxes[name]), group["point"]) for group in groups), name) for name in cells)
    lines = [f"# Spare groups of {design}, written by scripts/spare_plan.py from {args.def_path}",
             f"# {len(cells)} cells, farthest {reach:.1f} um from a planned group ({far})",
             "set spare_groups {"]
    for index, group in enumerate(groups):
        x, y = group["point"]
        lines.append(f"  {{g{index:02d} {x:.3f} {y:.3f} {group['clock']} {int(group['async'])} "
                     f"{{{group['label']}}}}}")
    lines.append("}")
    Path(args.output).write_text("\n".join(lines) + "\n")
    print("\n".join(lines))


if __name__ == "__main__":
    sys.exit(main())
