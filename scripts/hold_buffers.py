#!/usr/bin/env python3
"""Count the hold buffers of a flat netlist by the kind of endpoint that they delay."""
import argparse
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

# The hold repair of the clock-tree, global-route and ECO stages names its buffers holdN. The other
# repairs use the same BUF cells under other names, so only the name tells a hold buffer apart.
HOLD_NAME = r"hold\d+"
PORT_BUFFER = re.compile(r"^(input\d+|output\d+|port_\S+)$")
BUFFER = re.compile(r"^BUF\w*_ASAP7")
STANDARD_CELL = re.compile(r"_ASAP7_")
PHYSICAL = re.compile(r"^(FILLER|TAPCELL|DECAP)")
FLOP = re.compile(r"^(S?DFF|SDF|ASYNC_DF|DHL|DLL)")
SCAN_FLOP = re.compile(r"^SDF")
CELL_OUTPUTS = {"Y", "Q", "QN", "CON", "SN", "GCLK", "H", "L"}
BLOCK_OUTPUT = re.compile(r"(^|_)out(_|$)")
PORT = "PORT"

CLASSES = [
    ("register_file", "register-file data and address inputs"),
    ("store", "store-macro inputs"),
    ("bus", "partition bus and drain inputs"),
    ("scan", "scan shift paths"),
    ("other", "others"),
]

TOKEN = re.compile(r"""
    (?P<space>\s+|//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<constant>\d+'[bBdDhHoO][0-9a-fA-FxXzZ_]+)
  | (?P<number>\d+)
  | (?P<name>[A-Za-z_][\w$]*)
  | (?P<symbol>[()\[\]{}.,;:=\#])
""", re.X | re.S)


class Unparsable(Exception):
    pass


def tokens(text, path):
    found = []
    position = 0
    end = len(text)
    while position < end:
        match = TOKEN.match(text, position)
        if not match:
            line = text.count("\n", 0, position) + 1
            raise Unparsable(f"{path}:{line}: unexpected text {text[position:position + 20]!r}")
        kind = match.lastgroup
        if kind != "space":
            value = match.group()
            if kind == "escaped":
                kind, value = "name", value[1:]
            found.append((kind, value, position))
        position = match.end()
    return found


class Netlist:
    """One flat module: its ports, the masters of its instances and the pins on each net."""

    def __init__(self, path):
        self.path = path
        self.text = Path(path).read_text()
        self.items = tokens(self.text, path)
        self.index = 0
        self.ports = {}
        self.ranges = {}
        self.masters = {}
        self.pins = defaultdict(dict)
        self.nets = defaultdict(list)
        self.aliases = []
        self.parse()

    # token access
    def fail(self, message):
        position = self.items[self.index][2] if self.index < len(self.items) else len(self.text)
        line = self.text.count("\n", 0, position) + 1
        raise Unparsable(f"{self.path}:{line}: {message}")

    def peek(self):
        return self.items[self.index][1] if self.index < len(self.items) else None

    def take(self, expected=None, kind=None):
        if self.index >= len(self.items):
            self.fail("netlist ends early" + (f", {expected!r} expected" if expected else ""))
        token_kind, value, _ = self.items[self.index]
        if expected is not None and value != expected:
            self.fail(f"{expected!r} expected, found {value!r}")
        if kind is not None and token_kind != kind:
            self.fail(f"{kind} expected, found {value!r}")
        self.index += 1
        return value

    def number(self):
        return int(self.take(kind="number"))

    def bounds(self):
        self.take("[")
        first = self.number()
        self.take(":")
        last = self.number()
        self.take("]")
        return first, last

    # module body
    def parse(self):
        self.take("module")
        self.module = self.take(kind="name")
        self.take("(")
        while self.peek() != ")":
            self.take(kind="name")
            if self.peek() != ")":
                self.take(",")
        self.take(")")
        self.take(";")
        while True:
            word = self.peek()
            if word is None:
                self.fail("netlist ends before endmodule")
            if word == "endmodule":
                self.take()
                break
            if word in ("input", "output", "inout", "wire"):
                self.declaration()
            elif word == "assign":
                self.assignment()
            else:
                self.instance()
        if self.index != len(self.items):
            self.fail("only one flat module is read")

    def declaration(self):
        direction = self.take()
        span = self.bounds() if self.peek() == "[" else None
        while True:
            name = self.take(kind="name")
            if span:
                self.ranges[name] = span
            if direction != "wire":
                self.ports[name] = direction
            if self.take() == ";":
                return
            if self.items[self.index - 1][1] != ",":
                self.fail("',' or ';' expected in a declaration")

    def assignment(self):
        self.take("assign")
        left = self.expression()
        self.take("=")
        right = self.expression()
        self.take(";")
        if len(left) != len(right):
            self.fail("assign of unequal widths")
        self.aliases += [pair for pair in zip(left, right) if None not in pair]

    def expand(self, name):
        if name not in self.ranges:
            return [name]
        first, last = self.ranges[name]
        step = -1 if first > last else 1
        return [f"{name}[{bit}]" for bit in range(first, last + step, step)]

    def expression(self):
        """Bits of a connection, most significant first, None for a constant bit."""
        if self.peek() == "{":
            self.take("{")
            bits = []
            while True:
                bits += self.expression()
                if self.take() == "}":
                    return bits
                if self.items[self.index - 1][1] != ",":
                    self.fail("',' or '}' expected in a concatenation")
        kind = self.items[self.index][0] if self.index < len(self.items) else None
        if kind == "constant":
            return [None] * int(self.take().split("'")[0])
        name = self.take(kind="name")
        if self.peek() != "[":
            return self.expand(name)
        self.take("[")
        first = self.number()
        if self.peek() == ":":
            self.take(":")
            last = self.number()
            self.take("]")
            step = -1 if first > last else 1
            return [f"{name}[{bit}]" for bit in range(first, last + step, step)]
        self.take("]")
        return [f"{name}[{first}]"]

    def instance(self):
        master = self.take(kind="name")
        name = self.take(kind="name")
        if name in self.masters:
            self.fail(f"instance {name} appears twice")
        self.masters[name] = master
        self.take("(")
        while self.peek() != ")":
            self.take(".")
            pin = self.take(kind="name")
            self.take("(")
            bits = self.expression() if self.peek() != ")" else []
            self.take(")")
            for position, net in enumerate(bits):
                if net is None:
                    continue
                pin_bit = pin if len(bits) == 1 else f"{pin}[{len(bits) - 1 - position}]"
                self.pins[name][pin_bit] = net
                self.nets[net].append((name, pin_bit))
            if self.peek() != ")":
                self.take(",")
        self.take(")")
        self.take(";")


def base(pin):
    return pin.split("[")[0]


class Graph:
    """Driver and loads of every net, with the ports as instance PORT."""

    def __init__(self, netlist, hold_name):
        self.netlist = netlist
        self.masters = netlist.masters
        merged = {}
        for left, right in netlist.aliases:
            merged[left] = merged.get(right, right)
        self.canonical = lambda net: merged.get(net, net)
        self.driver = {}
        self.loads = defaultdict(list)
        conflicts = []
        for port, direction in netlist.ports.items():
            for bit in netlist.expand(port):
                net = self.canonical(bit)
                if direction == "input":
                    self.driver[net] = (PORT, bit)
                else:
                    self.loads[net].append((PORT, bit))
        for net, pins in netlist.nets.items():
            net = self.canonical(net)
            for inst, pin in pins:
                if self.is_output(inst, pin):
                    if net in self.driver and self.driver[net] != (inst, pin):
                        conflicts.append(f"{net}: {self.driver[net]} and {(inst, pin)}")
                    self.driver[net] = (inst, pin)
                else:
                    self.loads[net].append((inst, pin))
        if conflicts:
            raise Unparsable(f"{netlist.path}: nets with two drivers, pin directions unknown: "
                             + "; ".join(conflicts[:5]))
        pattern = re.compile(f"^{hold_name}$")
        self.holds = sorted(inst for inst in self.masters if pattern.match(inst))
        self.hold_set = set(self.holds)
        for inst in self.holds:
            if not BUFFER.match(self.masters[inst]):
                raise Unparsable(f"{netlist.path}: {inst} is named as a hold buffer but is a {self.masters[inst]}")
            pins = netlist.pins[inst]
            if "A" not in pins or "Y" not in pins:
                raise Unparsable(f"{netlist.path}: hold buffer {inst} is not connected on A and Y")
            if self.canonical(pins["A"]) not in self.driver:
                raise Unparsable(f"{netlist.path}: the input of hold buffer {inst} has no driver")

    def is_output(self, inst, pin):
        master = self.masters[inst]
        if STANDARD_CELL.search(master):
            return base(pin) in CELL_OUTPUTS
        return bool(BLOCK_OUTPUT.search(base(pin)))

    def net_of(self, inst, pin):
        net = self.netlist.pins[inst].get(pin)
        return None if net is None else self.canonical(net)

    def sinks(self, hold, memo):
        """First pins after the hold buffer that are not inputs of further hold buffers."""
        if hold in memo:
            return memo[hold]
        memo[hold] = frozenset()
        found = set()
        for load in self.loads.get(self.net_of(hold, "Y"), []):
            if load[0] in self.hold_set and load[1] == "A":
                found |= self.sinks(load[0], memo)
            else:
                found.add(load)
        memo[hold] = frozenset(found)
        return memo[hold]

    def source(self, hold):
        """Driver in front of the chain, passed back through hold buffers and port buffers."""
        inst, seen = hold, set()
        while inst not in seen:
            seen.add(inst)
            driver = self.driver.get(self.net_of(inst, "A"))
            if driver is None or driver[0] == PORT:
                return driver
            through = driver[0] in self.hold_set or (PORT_BUFFER.match(driver[0])
                                                      and BUFFER.match(self.masters[driver[0]]))
            if not through or driver[1] != "Y":
                return driver
            inst = driver[0]
        return None


def module_prefix(inst):
    path = re.sub(r"\[\d+\]", "[N]", inst)
    return path.rsplit(".", 1)[0] if "." in path else "top level"


class Classifier:
    """Classes of the pins in front of and behind a chain of hold buffers."""

    def __init__(self, graph, args):
        self.graph = graph
        self.regfiles = set(args.register_file_cells.split())
        self.stores = set(args.store_cells.split())
        self.partitions = set(args.partition_cells.split())
        self.bus_in = re.compile(r"^(bus_in_|drain_in_)")
        self.bus_out = re.compile(r"^(bus_out_|drain_out_)")
        self.memo = {}
        self.cones = {}

    def cell(self, inst):
        return re.sub(r"_ASAP7_\w+$", "", self.graph.masters[inst])

    def is_endpoint(self, inst):
        """Instances where a path ends: ports, macros, partitions, flops and clock gates."""
        if inst == PORT or not STANDARD_CELL.search(self.graph.masters[inst]):
            return True
        return bool(FLOP.match(self.cell(inst))) or self.cell(inst).startswith("ICG")

    def is_repeater(self, inst):
        return bool(BUFFER.match(self.graph.masters[inst])) or self.cell(inst).startswith("INV")

    def sink_classes(self, sink):
        inst, pin = sink
        if inst == PORT:
            return {"scan"} if pin.startswith("scan_out") else set()
        master = self.graph.masters[inst]
        if master in self.regfiles:
            return {"register_file"}
        if master in self.stores:
            return {"store"}
        if master in self.partitions:
            if self.bus_in.match(pin):
                return {"bus"}
            return {"scan"} if pin.startswith("scan_in") else set()
        if pin == "SI" and SCAN_FLOP.match(master):
            return {"scan"}
        return set()

    def source_classes(self, source):
        if source is None:
            return set()
        inst, pin = source
        if inst == PORT:
            if self.bus_in.match(pin):
                return {"bus"}
            return {"scan"} if pin.startswith("scan_in") else set()
        if self.graph.masters[inst] in self.partitions:
            if self.bus_out.match(pin):
                return {"bus"}
            if pin.startswith("scan_out"):
                return {"scan"}
        return set()

    def kind(self, sink):
        inst, pin = sink
        if inst == PORT:
            return f"port {base(pin)}"
        master = self.graph.masters[inst]
        if not STANDARD_CELL.search(master):
            return f"{master} {base(pin)}"
        if FLOP.match(self.cell(inst)):
            return f"flop {base(pin)} in {module_prefix(inst)}"
        if self.cell(inst).startswith("ICG"):
            return f"clock gate {base(pin)} in {module_prefix(inst)}"
        if self.is_repeater(inst):
            return f"{'buffer' if BUFFER.match(master) else 'inverter'} {re.sub(r'[0-9]+', 'N', inst)}"
        return f"gate {self.cell(inst)}"

    def cone(self, inst):
        """Endpoint pins behind a gate through the logic that follows it."""
        if inst in self.cones:
            return self.cones[inst]
        self.cones[inst] = frozenset()
        found = set()
        for pin, net in self.graph.netlist.pins[inst].items():
            if not self.graph.is_output(inst, pin):
                continue
            for load in self.graph.loads.get(self.graph.canonical(net), []):
                if self.is_endpoint(load[0]):
                    found.add(load)
                else:
                    found |= self.cone(load[0])
        self.cones[inst] = frozenset(found)
        return self.cones[inst]

    def endpoints(self, sinks):
        found = set()
        for sink in sinks:
            if self.is_endpoint(sink[0]):
                found.add(sink)
            else:
                found |= self.cone(sink[0])
        return found

    def classify(self):
        """Class of every hold buffer, the classes that its chain meets, and its sinks."""
        result = {}
        for hold in self.graph.holds:
            sinks = self.graph.sinks(hold, self.memo)
            met = set(self.source_classes(self.graph.source(hold)))
            for sink in sinks:
                met |= self.sink_classes(sink)
            result[hold] = (first_class(met), met, sinks)
        return result


def first_class(met):
    return next((key for key, _ in CLASSES if key in met), "other")


def macro_pins(graph, classifier, classes, cells):
    """Per pin kind of the macros: all bits, then bits, buffers and buffers a bit, first right behind the
    hold chains and then through the logic that follows them."""
    wanted = set(cells.split())
    total_bits = Counter()
    for inst, master in graph.masters.items():
        if master in wanted:
            for pin in graph.netlist.pins[inst]:
                total_bits[base(pin)] += 1
    figures = {}
    for reach in ("direct", "logic"):
        per_bit = Counter()
        buffers = defaultdict(set)
        for hold, (_, _, sinks) in classes.items():
            pins = sinks if reach == "direct" else classifier.endpoints(sinks)
            for inst, pin in pins:
                if inst != PORT and graph.masters[inst] in wanted:
                    per_bit[(inst, pin)] += 1
                    buffers[base(pin)].add(hold)
        for kind in buffers:
            bits = [count for (inst, pin), count in per_bit.items() if base(pin) == kind]
            figures[(kind, reach)] = (len(bits), len(buffers[kind]), sum(bits) / len(bits))
    rows = []
    for kind in sorted({kind for kind, _ in figures}):
        row = [kind, total_bits[kind]]
        for reach in ("direct", "logic"):
            row += figures.get((kind, reach), (0, 0, 0.0))
        rows.append(row)
    return rows


def average(value, count):
    return f"{value:5.2f}" if count else f"{'-':>5}"


def one_kind(kinds, noun):
    if not kinds:
        return f"no {noun}"
    return next(iter(kinds)) if len(kinds) == 1 else f"{len(kinds)} {noun} kinds"


def largest(counter, limit):
    lines = [f"{count:>6}  {kind}" for kind, count in counter.most_common(limit)]
    rest = counter.most_common()[limit:]
    if rest:
        lines.append(f"{sum(count for _, count in rest):>6}  {len(rest)} further kinds")
    return lines


def report(graph, classifier, classes, args):
    counts = Counter(key for key, _, _ in classes.values())
    total = len(classes)
    cells = sum(1 for master in graph.masters.values()
                if STANDARD_CELL.search(master) and not PHYSICAL.match(master))
    share = lambda count, whole: 100.0 * count / whole if whole else 0.0
    table = [(label, counts[key], share(counts[key], total)) for key, label in CLASSES]
    module = graph.netlist.module

    if args.csv:
        lines = ["level,class,count,share"]
        lines += [f"{module},{label},{count},{percent:.1f}" for label, count, percent in table]
        lines += [f"{module},total,{total},100.0", f"{module},standard cells,{cells},{share(total, cells):.1f}"]
        return "\n".join(lines) + "\n"

    width = max(len(label) for _, label in CLASSES)
    lines = [f"Hold buffers of {module} in {args.netlist} (instances named {args.hold_name})", ""]
    lines.append(f"{'Class':<{width}}  {'Count':>6}  {'Share':>6}")
    lines += [f"{label:<{width}}  {count:>6}  {percent:>5.1f}%" for label, count, percent in table]
    lines.append(f"{'total':<{width}}  {total:>6}  {100.0 if total else 0.0:>5.1f}%")
    lines += ["", f"Standard cells without fill, tap and decap: {cells}, of which hold buffers {share(total, cells):.1f}%."]
    mix = Counter(classifier.cell(hold) for hold in graph.holds)
    if mix:
        lines.append("Hold buffer cells: " + ", ".join(f"{cell} {count}" for cell, count in sorted(mix.items())) + ".")

    # A chain takes its class from the pins right behind its last hold buffer and, for the bus
    # and scan classes, from the port or partition pin in front of it.
    mixed = Counter(" + ".join(label for key, label in CLASSES if key in met)
                    for _, met, _ in classes.values() if len(met) > 1)
    lines += ["", "A chain that meets several classes takes the first of them in the order of the table.",
              "Chains that meet more than one class: "
              + (", ".join(f"{kinds} {count}" for kinds, count in mixed.most_common()) or "none") + "."]
    depth = Counter()
    for hold, (_, _, sinks) in classes.items():
        upstream = graph.driver.get(graph.net_of(hold, "A"))
        if upstream is None or upstream[0] not in graph.hold_set:
            depth[chain_length(graph, hold)] += 1
    if depth:
        lines.append("Chains by length in hold buffers: "
                     + ", ".join(f"{length}: {count}" for length, count in sorted(depth.items())) + ".")

    for title, option in (("Register-file pins", args.register_file_cells), ("Store-macro pins", args.store_cells)):
        rows = macro_pins(graph, classifier, classes, option)
        if not rows:
            continue
        lines += ["", f"{title} behind hold buffers, right behind the chains and through the logic after them",
                  "(a buffer counts under every pin kind that it reaches)",
                  f"{'Pin':<12}  {'Bits':>5}  {'Held':>5}  {'Buffers':>7}  {'A bit':>5}  "
                  f"{'Held via logic':>14}  {'Buffers':>7}  {'A bit':>5}"]
        lines += [f"{kind:<12}  {bits:>5}  {held:>5}  {buffers:>7}  {average(mean, held)}  "
                  f"{held_logic:>14}  {buffers_logic:>7}  {average(mean_logic, held_logic)}"
                  for kind, bits, held, buffers, mean, held_logic, buffers_logic, mean_logic in rows]

    for key, label in CLASSES:
        kinds = Counter()
        for _, (chosen, _, sinks) in classes.items():
            if chosen == key:
                found = {classifier.kind(sink) for sink in sinks}
                kinds[one_kind(found, "pin")] += 1
        if kinds:
            lines += ["", f"Sinks of {label}, one kind a buffer"] + largest(kinds, args.kinds)

    # The repair often puts its buffers in front of the gate or inverter before an endpoint, so
    # the others are followed on through the logic to the endpoints that they delay.
    behind = Counter()
    endpoint_kinds = Counter()
    for _, (chosen, _, sinks) in classes.items():
        if chosen != "other":
            continue
        found = classifier.endpoints(sinks)
        met = set().union(*(classifier.sink_classes(pin) for pin in found)) if found else set()
        behind[first_class(met)] += 1
        if first_class(met) == "other":
            kinds = {classifier.kind(pin) for pin in found}
            endpoint_kinds[one_kind(kinds, "endpoint")] += 1
    if behind:
        lines += ["", "Others by the endpoints behind the logic that follows them (same classes and order)"]
        lines += [f"{behind[key]:>6}  {label}" for key, label in CLASSES if behind[key]]
    if endpoint_kinds:
        lines += ["", "Endpoints of the others that stay others"] + largest(endpoint_kinds, args.kinds)
    return "\n".join(lines) + "\n"


def chain_length(graph, hold):
    """Hold buffers from the first of a chain to its deepest end."""
    longest = 1
    for inst, pin in graph.loads.get(graph.net_of(hold, "Y"), []):
        if inst in graph.hold_set and pin == "A":
            longest = max(longest, 1 + chain_length(graph, inst))
    return longest


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", help="flat Verilog netlist of one level, e.g. build/wgacc_part/final.v")
    parser.add_argument("--output", help="file for the report, besides standard output")
    parser.add_argument("--csv", action="store_true", help="write the class table as CSV")
    parser.add_argument("--max", type=int, help="exit 1 if there are more hold buffers than this")
    parser.add_argument("--expect-some", action="store_true", help="fail if no hold buffer is found")
    parser.add_argument("--hold-name", default=HOLD_NAME, help="instance names of hold buffers (regex)")
    parser.add_argument("--register-file-cells", default="fakeregfile_128x64")
    parser.add_argument("--store-cells", default="fakeram_256x128")
    parser.add_argument("--stores", type=int, help="fail unless the netlist has this many store macros")
    parser.add_argument("--partition-cells", default="wgacc_part")
    parser.add_argument("--kinds", type=int, default=8, help="sink kinds to list a class")
    args = parser.parse_args()
    sys.setrecursionlimit(100000)

    try:
        if not Path(args.netlist).is_file():
            raise Unparsable(f"{args.netlist}: no such file")
        graph = Graph(Netlist(args.netlist), args.hold_name)
    except (Unparsable, UnicodeDecodeError) as error:
        print(f"hold_buffers: {error}", file=sys.stderr)
        return 2
    if args.stores is not None:
        stores = sum(1 for master in graph.masters.values() if master in args.store_cells.split())
        if stores != args.stores:
            print(f"hold_buffers: {args.netlist}: {stores} store macros of {args.store_cells}, "
                  f"the design has {args.stores}", file=sys.stderr)
            return 2
    if args.expect_some and not graph.holds:
        print(f"hold_buffers: {args.netlist}: no instance matches {args.hold_name}", file=sys.stderr)
        return 2

    classifier = Classifier(graph, args)
    text = report(graph, classifier, classifier.classify(), args)
    print(text, end="")
    if args.output:
        Path(args.output).write_text(text)
    if args.max is not None and len(graph.holds) > args.max:
        print(f"hold_buffers: {len(graph.holds)} hold buffers, more than the target of {args.max}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
