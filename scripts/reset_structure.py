#!/usr/bin/env python3
"""Start points of the top's link outputs and the reach of hresetn into its command slot, from the RTL."""
import argparse
import json
import os
import re
import subprocess
import sys
import tempfile
from pathlib import Path

REPOSITORY = Path(__file__).resolve().parents[1]
LINK_PORTS = ("ingress_ready", "egress_valid")
LINK_CLOCK = "clk"
FABRIC_RESET = "hresetn"
SLOT = "u_control.u_command_crossing."
SLOT_REQUEST = {SLOT + "request": 1}
SLOT_OPERANDS = {SLOT + "held_op": 2, SLOT + "held_payload": 40}

# The clock gate of the kit is read from its sequential library as a black box.
KIT_LIBRARY = "lib/NLDM"
KIT_SEQUENTIAL = "asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib"

FLOPS = {"$dff", "$dffe", "$sdff", "$sdffe", "$sdffce", "$adff", "$adffe", "$aldff", "$aldffe",
         "$dffsr", "$dffsre", "$ff"}
LATCHES = {"$dlatch", "$adlatch", "$dlatchsr", "$sr"}
ASYNC_PINS = ("ARST", "SET", "CLR", "ALOAD", "AD")
WHOLE_PINS = ("EN", "SRST", "ARST", "ALOAD")
BITWISE = {"$and", "$or", "$xor", "$xnor", "$not", "$pos", "$buf", "$bwmux"}


def fail(message, output=None):
    line = f"FAIL: {message}\n"
    if output:
        output.write_text(line)
    print(line, end="")
    sys.exit(1)


def source_files(level, root, output):
    path = REPOSITORY / "designs" / f"{level}.json"
    if not path.is_file():
        fail(f"no design {path}", output)
    design = json.load(open(path))

    # A patched copy holds the level's files at its top, without the build/LEVEL/src prefix.
    def place(name):
        return Path(root) / re.sub(r"^build/[^/]+/src/", "", name) if root else REPOSITORY / name

    return design, [place(name) for name in design["files"]], [place(name) for name in design.get("inc", [])]


def elaborate(design, files, includes, netlist, output):
    log = output.with_name(output.stem + "_yosys.log")
    missing = [str(path) for path in files if not path.is_file()]
    if missing:
        fail(f"missing source {missing[0]}" + (f" and {len(missing) - 1} more" if len(missing) > 1 else ""), output)
    kit = Path(os.environ.get("FLOW_HOME", "")) / "platforms" / design["platform"] / KIT_LIBRARY
    libraries = [kit / KIT_SEQUENTIAL]
    blackboxes = []
    for macro in design["macros"]:
        if (kit / f"{macro}.lib").is_file():
            libraries.append(kit / f"{macro}.lib")
        else:
            blackboxes.append(macro)
    missing = [str(path) for path in libraries if not path.is_file()]
    if missing:
        fail(f"missing library {missing[0]} (FLOW_HOME set?)", output)

    script = "; ".join([
        "read_liberty -lib " + " ".join(map(str, libraries)),
        "read_slang --top {} {} {} {}".format(
            design["top"], " ".join(f"--blackboxed-module {name}" for name in blackboxes),
            " ".join(f"-I {path}" for path in includes), " ".join(map(str, files))),
        f"hierarchy -check -top {design['top']}",
        "proc",
        "flatten",
        "opt_clean",
        f"write_json {netlist}",
    ])
    try:
        run = subprocess.run(["yosys", "-q", "-l", str(log), "-p", script], capture_output=True,
                             text=True, timeout=900)
    except (OSError, subprocess.TimeoutExpired) as error:
        fail(f"Yosys did not run: {error}", output)
    if run.returncode != 0 or not netlist.is_file():
        text = log.read_text() if log.is_file() else run.stdout + run.stderr
        print("\n".join(line for line in text.splitlines() if "error" in line.lower()))
        fail(f"Yosys stopped with code {run.returncode}, see {log}", output)
    return json.load(open(netlist))["modules"][design["top"]]


class Graph:
    """Bit-level fan-in and fan-out of the flat top, through combinational cells only."""

    def __init__(self, top):
        self.top = top
        self.driver = {}
        self.fanin = {}
        self.fanout = {}
        self.names = {}
        self.combinational = set()
        for name, port in top["ports"].items():
            for index, bit in enumerate(port["bits"]):
                if port["direction"] == "input" and isinstance(bit, int):
                    self.driver[bit] = ("port", name, index)
        for name, cell in top["cells"].items():
            directions = cell.get("port_directions", {})
            for pin, bits in cell["connections"].items():
                if directions.get(pin) == "output":
                    for index, bit in enumerate(bits):
                        if isinstance(bit, int):
                            self.driver[bit] = ("cell", name, pin, index)
            self.add_cell(name, cell)
        for name, net in top["netnames"].items():
            if net["hide_name"]:
                continue
            offset = net.get("offset", 0)
            for index, bit in enumerate(net["bits"]):
                if isinstance(bit, int):
                    label = name if len(net["bits"]) == 1 else f"{name}[{offset + index}]"
                    self.names.setdefault(bit, []).append(label)

    def edge(self, source, target):
        if isinstance(source, str) or isinstance(target, str):
            return
        self.fanin.setdefault(target, []).append(source)
        self.fanout.setdefault(source, []).append(target)

    def add_cell(self, name, cell):
        kind = cell["type"]
        pins = cell["connections"]
        directions = cell.get("port_directions", {})
        if not kind.startswith("$") or kind in FLOPS or kind in LATCHES or re.match(r"^\$_.*(DFF|DLATCH|SR)", kind):
            return

        # Asynchronous memory reads pass the address through and start at the memory itself.
        if kind == "$memrd_v2":
            node = ("memory", cell["parameters"]["MEMID"].lstrip("\\"))
            for bit in pins["DATA"]:
                self.edge(node, bit)
        inputs = [bit for pin, bits in pins.items() if directions.get(pin) == "input" for bit in bits]
        outputs = [bit for pin, bits in pins.items() if directions.get(pin) == "output" for bit in bits]
        if not outputs:
            return
        self.combinational.add(name)

        widths = {len(pins[pin]) for pin in ("A", "B", "Y") if pin in pins}
        if kind in BITWISE and len(widths) == 1:
            for index, bit in enumerate(pins["Y"]):
                for pin in ("A", "B", "S"):
                    if pin in pins:
                        self.edge(pins[pin][index], bit)
        elif kind in ("$mux", "$pmux"):
            width = len(pins["Y"])
            for index, bit in enumerate(pins["Y"]):
                for source in pins["A"][index::width] + pins["B"][index::width] + pins["S"]:
                    self.edge(source, bit)
        else:
            node = ("cell", name)
            for bit in inputs:
                self.edge(bit, node)
            for bit in outputs:
                self.edge(node, bit)

    def name(self, bit, cell=None):
        labels = self.names.get(bit, [])
        if cell and cell.startswith("$driver$"):
            own = cell[len("$driver$"):]
            for label in labels:
                if label == own or label.startswith(own + "["):
                    return label
        return min(labels, key=len) if labels else f"bit {bit}"

    def start_points(self, bits):
        seen = set()
        found = {}
        stack = [bit for bit in bits if isinstance(bit, int)]
        while stack:
            node = stack.pop()
            if node in seen:
                continue
            seen.add(node)
            if isinstance(node, tuple) and node[0] == "memory":
                found[node] = ("memory " + node[1], "$mem_v2", None)
                continue
            if node in self.fanin:
                stack.extend(self.fanin[node])
                continue
            if isinstance(node, tuple):
                continue
            described = self.describe(node)
            if described:
                found[node] = described
        return sorted(found.values(), key=lambda entry: entry[0])

    def describe(self, bit):
        """Name, kind and cell of an end of a combinational cone."""
        source = self.driver.get(bit)
        if source is None:
            return (self.name(bit), "undriven", None)
        if source[0] == "port":
            return (self.name(bit), "input port", None)
        if source[1] in self.combinational:
            return None
        cell = self.top["cells"][source[1]]
        return (self.name(bit, source[1]), cell["type"], cell)

    def reach(self, bits):
        reached = set()
        stack = [bit for bit in bits if isinstance(bit, int)]
        while stack:
            node = stack.pop()
            if node not in reached:
                reached.add(node)
                stack.extend(self.fanout.get(node, []))
        return reached


def clock_of(graph, cell):
    bit = cell["connections"]["CLK"][0]
    source = graph.driver.get(bit)
    if source and source[0] == "port":
        return source[1]
    return "other: " + graph.name(bit)


def table(header, rows):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    return ["  ".join(str(value).ljust(width) for value, width in zip(row, widths)).rstrip()
            for row in [header] + rows]


def link_starts(graph, ports, problems):
    rows = []
    for port in LINK_PORTS:
        if port not in ports or ports[port]["direction"] != "output":
            problems.append(f"no output port {port}")
            continue
        starts = graph.start_points(ports[port]["bits"])
        if not starts:
            problems.append(f"{port} has no start point")
        bad = []
        for name, kind, cell in starts:
            clock, asynchronous, verdict = "-", "-", "ok"
            if kind in FLOPS:
                clock = clock_of(graph, cell)
                pins = [pin for pin in ASYNC_PINS if pin in cell["connections"]]
                asynchronous = ",".join(pins) or "none"
                if clock != LINK_CLOCK or pins:
                    verdict = "FAIL"
            else:
                verdict = "FAIL"
            if verdict != "ok":
                bad.append(f"{name} ({kind})")
            rows.append([port, name, kind, clock, asynchronous, verdict])
        if bad:
            problems.append(f"{port} starts at " + ", ".join(bad))
    return table(["port", "start point", "cell", "clock", "asynchronous", "result"], rows)


def slot_reach(graph, ports, problems):
    if FABRIC_RESET not in ports:
        problems.append(f"no input port {FABRIC_RESET}")
        return []
    reached = graph.reach(ports[FABRIC_RESET]["bits"])
    nets = graph.top["netnames"]
    rows = []
    for register, width in list(SLOT_REQUEST.items()) + list(SLOT_OPERANDS.items()):
        bits = nets.get(register, {}).get("bits", [])
        if len(bits) != width:
            problems.append(f"{register} has {len(bits)} bits, expected {width}")
        wanted = register in SLOT_REQUEST
        faults = {}
        for index, bit in enumerate(bits):
            label = register if width == 1 else f"{register}[{index}]"
            _, kind, cell = graph.describe(bit) or (label, "combinational", None)
            if kind not in FLOPS:
                faults.setdefault("are not flops", []).append(label)
                rows.append([label, kind, "-", "-", "-", "FAIL"])
                continue

            position = cell["connections"]["Q"].index(bit)
            pins = []
            for pin, sources in cell["connections"].items():
                if pin not in ("CLK", "Q"):
                    inputs = sources if pin in WHOLE_PINS else sources[position:position + 1]
                    if any(source in reached for source in inputs):
                        pins.append(pin)
            clock = clock_of(graph, cell)

            # A gated clock would hide an enable from the trace, so the slot must be clocked by a port.
            verdict = "ok"
            if bool(pins) != wanted:
                faults.setdefault(f"{'miss' if wanted else 'see'} {FABRIC_RESET}", []).append(label)
                verdict = "FAIL"
            if clock.startswith("other"):
                faults.setdefault("have a clock that is not a port", []).append(label)
                verdict = "FAIL"
            rows.append([label, kind, clock, "yes" if pins else "no", ",".join(pins) or "-", verdict])
        for fault, labels in faults.items():
            problems.append(f"{len(labels)} of {len(bits)} {register} flops {fault}")
    return table(["flop", "cell", "clock", FABRIC_RESET, "inputs", "result"], rows)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("level", help="design of designs/LEVEL.json, e.g. wgacc_eco1")
    parser.add_argument("--root", help="source root to read instead of the level's own, e.g. a patched copy")
    parser.add_argument("--output", required=True, help="report file")
    args = parser.parse_args()

    output = Path(args.output)
    output.parent.mkdir(parents=True, exist_ok=True)
    design, files, includes = source_files(args.level, args.root, output)
    with tempfile.TemporaryDirectory() as work:
        top = elaborate(design, files, includes, Path(work) / "top.json", output)
    graph = Graph(top)

    problems = []
    root = args.root or os.path.relpath(os.path.commonpath(files), REPOSITORY)
    lines = [f"Reset structure of {args.level} ({design['top']}) from {root}", ""]
    lines += [f"Start points of {' and '.join(LINK_PORTS)}", ""]
    lines += link_starts(graph, top["ports"], problems)
    lines += ["", f"{FABRIC_RESET} in the data, enable and reset cones of the command slot", ""]
    lines += slot_reach(graph, top["ports"], problems)
    lines += ["", "PASS" if not problems else "FAIL: " + "; ".join(problems)]

    report = "\n".join(lines) + "\n"
    output.write_text(report)
    print(report, end="")
    sys.exit(1 if problems else 0)


if __name__ == "__main__":
    main()
