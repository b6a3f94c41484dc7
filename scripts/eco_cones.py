#!/usr/bin/env python3
"""Functional ECO: the logic that a changed RTL adds to a released netlist.

Compares the synthesized netlist of the released RTL with that of the changed RTL. Registers
pair by name. Synthesis maps unchanged logic differently from run to run, so an endpoint (a
register's data inputs, a macro's inputs or an output port) counts as changed when its fan-in
cone, cut at registers, macros and input ports, computes another function: both cones are
simulated with the same random values on those cuts. A rare difference can escape the random
values, so the ECO's equivalence check of the final netlist against the new one stays the
proof. A register found only in the new netlist is new. The fan-in cones of all new and
changed endpoints are written as an edit list (a Tcl dict, or JSON) for the layout's ECO stage, which builds them
into the routed database under new names.
"""
import gzip
import random
import argparse
import json
import re
import sys

def base(name):
    """A register's name without the cell kind that synthesis appends ($_DFF_P_ and the like)."""
    return name.split("$", 1)[0]


SEQUENTIAL = re.compile(r"^(SDF|DFF|DHL|DLL|ICG|ASYNC_DFF)")
CLOCK_PINS = {"CLK", "clk"}


def read_lef_pins(paths):
    """Pin directions and block masters from LEF files."""
    directions = {}
    blocks = set()
    for path in paths:
        master = None
        pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    master = words[1]
                    directions[master] = {}
                elif words[0] == "CLASS" and master and len(words) > 1 and words[1] == "BLOCK":
                    blocks.add(master)
                elif words[0] == "PIN" and master:
                    pin = words[1]
                elif words[0] == "DIRECTION" and master and pin:
                    directions[master][pin] = words[1].rstrip(";").upper()
                elif words[0] == "END" and len(words) > 1 and words[1] == master:
                    master = None
    return directions, blocks


TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*(?:\[\d+\])?|\d+'[bhd][0-9a-fA-FxXzZ]+|\d+|[(){},.;:\[\]=]")


def tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    for match in TOKEN.finditer(text):
        yield match.group(0)


def net_name(token):
    return token[1:] if token.startswith("\\") else token


class Netlist:
    """A flat gate-level module: ports, and instances with one net per pin bit."""

    def __init__(self, path, top):
        self.ports = {}
        self.widths = {}
        self.instances = {}
        self.assigns = {}
        text = open(path).read()
        start = re.search(r"\bmodule\s+%s\b" % re.escape(top), text)
        if not start:
            sys.exit("%s: no module %s" % (path, top))
        end = text.index("endmodule", start.end())
        self._parse(list(tokens(text[start.end():end])))

    def _parse(self, words):
        i = words.index(";") + 1
        while i < len(words):
            word = words[i]
            if word in ("input", "output", "wire", "inout"):
                j = i + 1
                width = 1
                low = 0
                if words[j] == "[":
                    high, low = int(words[j + 1]), int(words[j + 3])
                    width = high - low + 1
                    j += 5
                while words[j] != ";":
                    if words[j] != ",":
                        name = net_name(words[j])
                        if word != "wire":
                            self.ports[name] = word
                            self.widths[name] = (width, low) if width > 1 or words[i + 1] == "[" else None
                    j += 1
                i = j + 1
            elif word == "assign":
                j = words.index(";", i)
                lhs, rhs = net_name(words[i + 1]), net_name(words[i + 3])
                self.assigns[lhs] = rhs
                i = j + 1
            else:
                master = word
                name = net_name(words[i + 1])
                j = words.index("(", i + 2) + 1
                pins = {}
                while words[j] != ")":
                    if words[j] == ".":
                        pin = words[j + 1]
                        k = j + 3
                        bits = []
                        if words[k] == "{":
                            k += 1
                            while words[k] != "}":
                                if words[k] != ",":
                                    bits.append(net_name(words[k]))
                                k += 1
                            k += 1
                        elif words[k] != ")":
                            bits.append(net_name(words[k]))
                            k += 1
                        if len(bits) == 1:
                            pins[pin] = bits[0]
                        else:
                            for index, bit in enumerate(bits):
                                pins["%s[%d]" % (pin, len(bits) - 1 - index)] = bit
                        j = k + 1
                    else:
                        j += 1
                self.instances[name] = (master, pins)
                i = words.index(";", j) + 1

    def port_bits(self, name):
        if self.widths.get(name):
            width, low = self.widths[name]
            return ["%s[%d]" % (name, low + k) for k in range(width)]
        return [name]


def read_liberty_functions(paths):
    """Output pin functions of the combinational cells, as Python expressions."""
    functions = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        cell = pin = None
        with opener(path, "rt") as handle:
            for line in handle:
                match = re.match(r"\s*cell\s*\(\s*\"?([^\")\s]+)", line)
                if match:
                    cell = match.group(1)
                    continue
                match = re.match(r"\s*pin\s*\(\s*\"?([^\")\s]+)", line)
                if match:
                    pin = match.group(1)
                    continue
                match = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
                if match and cell and pin:
                    text = match.group(1).replace("!", "~").replace("*", "&").replace("+", "|")
                    functions.setdefault(cell, {})[pin] = compile(text, cell + "/" + pin, "eval")
    return functions


def pin_direction(directions, master, pin):
    base = pin.split("[")[0]
    table = directions.get(master)
    if table is None:
        sys.exit("no LEF for master %s" % master)
    if pin in table:
        return table[pin]
    if base in table:
        return table[base]
    return "INPUT"


class Graph:
    def __init__(self, netlist, directions, blocks):
        self.netlist = netlist
        self.directions = directions
        self.blocks = blocks
        self.driver = {}
        for port, kind in netlist.ports.items():
            if kind == "input":
                for bit in netlist.port_bits(port):
                    self.driver[bit] = ("port", bit)
        for name, (master, pins) in netlist.instances.items():
            for pin, net in pins.items():
                if pin_direction(directions, master, pin) == "OUTPUT":
                    self.driver[net] = ("pin", name, pin)
        self.memo = {}
        self.values = {}

    def is_boundary(self, name):
        master = self.netlist.instances[name][0]
        return bool(SEQUENTIAL.match(master)) or master in self.blocks

    def resolve(self, net):
        seen = 0
        while net in self.netlist.assigns and seen < 100:
            net = self.netlist.assigns[net]
            seen += 1
        return net

    def source(self, net):
        """What drives a net: a boundary (register, macro or port) or a gate."""
        net = self.resolve(net)
        if re.match(r"^\d+'[bhd]", net):
            return ("const", net[-1])
        driver = self.driver.get(net)
        if driver is None:
            return ("undriven", net)
        if driver[0] == "port":
            return ("port", driver[1])
        name, pin = driver[1], driver[2]
        if self.is_boundary(name):
            return ("reg", base(name), pin)
        return ("gate", name, pin)

    def signature(self, net):
        net = self.resolve(net)
        if net in self.memo:
            return self.memo[net]
        self.memo[net] = ("loop", net)
        kind = self.source(net)
        if kind[0] != "gate":
            result = kind
        else:
            master, pins = self.netlist.instances[kind[1]]
            inputs = tuple(sorted((pin, self.signature(pin_net)) for pin, pin_net in pins.items()
                                  if pin_direction(self.directions, master, pin) == "INPUT"))
            result = ("gate", master, kind[2], inputs)
        self.memo[net] = result
        return result

    def value(self, net, leaves, functions, mask):
        """Bitwise value of a net under random values of the cone's cuts."""
        net = self.resolve(net)
        if net in self.values:
            return self.values[net]
        kind = self.source(net)
        if kind[0] == "gate":
            master, pins = self.netlist.instances[kind[1]]
            if master not in functions or kind[2] not in functions[master]:
                sys.exit("no Liberty function for %s/%s" % (master, kind[2]))
            inputs = {pin: self.value(pin_net, leaves, functions, mask) for pin, pin_net in pins.items()
                      if pin_direction(self.directions, master, pin) == "INPUT"}
            result = eval(functions[master][kind[2]], {}, inputs) & mask
        elif kind[0] == "const":
            result = mask if kind[1] == "1" else 0
        else:
            if kind not in leaves:
                leaves[kind] = random.getrandbits(mask.bit_length())
            result = leaves[kind]
        self.values[net] = result
        return result

    def cone(self, net, gates):
        kind = self.source(net)
        if kind[0] == "gate" and kind[1] not in gates:
            gates.add(kind[1])
            master, pins = self.netlist.instances[kind[1]]
            for pin, pin_net in pins.items():
                if pin_direction(self.directions, master, pin) == "INPUT":
                    self.cone(pin_net, gates)


def endpoints(graph):
    """Every register's and macro's input pins (clocks aside), and every output port bit."""
    found = {}
    netlist = graph.netlist
    for name, (master, pins) in netlist.instances.items():
        if graph.is_boundary(name):
            for pin, net in pins.items():
                if pin in CLOCK_PINS:
                    continue
                if pin_direction(graph.directions, master, pin) == "INPUT":
                    found[("pin", base(name), pin)] = net
    for port, kind in netlist.ports.items():
        if kind == "output":
            for bit in netlist.port_bits(port):
                found[("port", bit)] = bit
    return found


def reference(graph, net, new_registers, database_names):
    """How the ECO stage finds a cone's input in the database."""
    kind = graph.source(net)
    if kind[0] == "reg":
        if kind[1] in new_registers:
            return {"kind": "new_register", "instance": new_registers[kind[1]], "pin": kind[2]}
        return {"kind": "register", "instance": database_names[kind[1]], "pin": kind[2]}
    if kind[0] == "port":
        return {"kind": "port", "name": kind[1]}
    if kind[0] == "const":
        return {"kind": "const", "value": int(kind[1])}
    if kind[0] == "gate":
        return {"kind": "net", "name": graph.resolve(net)}
    sys.exit("undriven net %s" % net)


def tcl(value):
    """A Tcl dict or list of the edit, every word in braces."""
    if isinstance(value, dict):
        return " ".join("{%s} {%s}" % (key, tcl(item)) for key, item in sorted(value.items()))
    if isinstance(value, list):
        return " ".join("{%s}" % tcl(item) for item in value)
    text = str(value)
    if any(character in text for character in "{}\\"):
        sys.exit("a name holds a brace or backslash: %s" % text)
    return text


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--old", required=True, help="synthesized netlist of the released RTL")
    parser.add_argument("--new", required=True, help="synthesized netlist of the changed RTL")
    parser.add_argument("--top", required=True)
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--liberty", action="append", default=[])
    parser.add_argument("--patterns", type=int, default=1024)
    parser.add_argument("--prefix", default="eco")
    parser.add_argument("--output", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    sys.setrecursionlimit(100000)
    random.seed(1)
    directions, blocks = read_lef_pins(args.lef)
    functions = read_liberty_functions(args.liberty)
    mask = (1 << args.patterns) - 1
    leaves = {}
    old = Graph(Netlist(args.old, args.top), directions, blocks)
    new = Graph(Netlist(args.new, args.top), directions, blocks)

    # registers pair by name, whatever cell kind synthesis appended
    old_registers = {base(name): name for name in old.netlist.instances if old.is_boundary(name)}
    new_registers = {base(name): name for name in new.netlist.instances if new.is_boundary(name)}
    added = sorted(set(new_registers) - set(old_registers))
    added_names = {key: new_registers[key] for key in added}
    removed = sorted(set(old_registers) - set(new_registers))
    if set(old.netlist.ports) != set(new.netlist.ports):
        sys.exit("the ports differ: a functional ECO keeps them")

    old_endpoints = endpoints(old)
    changed = []
    for key, net in sorted(endpoints(new).items()):
        owner = key[1]
        if key[0] == "pin" and owner in added:
            changed.append((key, net, "new"))
            continue
        if key not in old_endpoints:
            changed.append((key, net, "new pin"))
            continue
        if new.value(net, leaves, functions, mask) != old.value(old_endpoints[key], leaves, functions, mask):
            changed.append((key, net, "function differs"))

    gates = set()
    for key, net, why in changed:
        new.cone(net, gates)

    # new gates and nets under new names
    gate_names = {name: "%s_g%d" % (args.prefix, index) for index, name in enumerate(sorted(gates))}
    net_names = {}

    def internal(net):
        net = new.resolve(net)
        if net not in net_names:
            net_names[net] = "%s_n%d" % (args.prefix, len(net_names))
        return net_names[net]

    def connection(net):
        ref = reference(new, net, added_names, old_registers)
        if ref["kind"] == "net":
            return {"kind": "net", "name": internal(net)}
        return ref

    cells = []
    for name in sorted(gates):
        master, pins = new.netlist.instances[name]
        pin_map = {}
        for pin, net in sorted(pins.items()):
            if pin_direction(directions, master, pin) == "OUTPUT":
                pin_map[pin] = {"kind": "net", "name": internal(net)}
            else:
                pin_map[pin] = connection(net)
        cells.append({"name": gate_names[name], "source": name, "master": master, "pins": pin_map})

    registers = []
    for key in added:
        name = new_registers[key]
        master, pins = new.netlist.instances[name]
        pin_map = {}
        for pin, net in sorted(pins.items()):
            direction = pin_direction(directions, master, pin)
            if pin in CLOCK_PINS:
                pin_map[pin] = {"kind": "clock", "port": new.resolve(net)}
            elif direction == "OUTPUT":
                pin_map[pin] = {"kind": "output"}
            else:
                pin_map[pin] = connection(net)
        registers.append({"name": name, "master": master, "pins": pin_map})

    reconnect = []
    for key, net, why in changed:
        if key[0] == "pin" and key[1] in added:
            continue
        entry = {"why": why, "net": connection(net)}
        if key[0] == "pin":
            entry.update({"kind": "pin", "instance": old_registers[key[1]], "pin": key[2]})
        else:
            entry.update({"kind": "port", "name": key[1]})
        reconnect.append(entry)

    edit = {"cells": cells, "registers": registers, "reconnect": reconnect, "removed_registers": removed}
    with open(args.output, "w") as handle:
        if args.output.endswith(".json"):
            json.dump(edit, handle, indent=1, sort_keys=True)
        else:
            handle.write(tcl(edit) + "\n")

    masters = {}
    for cell in cells:
        masters[cell["master"]] = masters.get(cell["master"], 0) + 1
    with open(args.report, "w") as handle:
        handle.write("new registers: %d\n" % len(added))
        for key in added:
            handle.write("  %s %s\n" % (new.netlist.instances[new_registers[key]][0], new_registers[key]))
        handle.write("registers only in the released netlist: %d\n" % len(removed))
        for name in removed:
            handle.write("  %s\n" % name)
        handle.write("changed endpoints of released registers, macros and ports: %d\n" % len(reconnect))
        for entry in reconnect:
            where = entry.get("instance", entry.get("name"))
            handle.write("  %s %s (%s)\n" % (where, entry.get("pin", ""), entry["why"]))
        handle.write("cone gates: %d\n" % len(cells))
        for master in sorted(masters):
            handle.write("  %4d %s\n" % (masters[master], master))
    print(open(args.report).read(), end="")
    if removed:
        sys.exit("registers of the released netlist are missing from the new one")


if __name__ == "__main__":
    main()
