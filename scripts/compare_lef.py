#!/usr/bin/env python3
"""Holds one LEF abstract to another in outline and pins: size, origin, class, and each pin's
direction, use and shapes. Obstructions are not compared."""

import argparse
import re
import sys
from pathlib import Path


def read_macro(path):
    text = Path(path).read_text()
    macros = re.findall(r"^MACRO\s+(\S+)(.*?)^END\s+\1\b", text, re.M | re.S)
    if len(macros) != 1:
        raise SystemExit(f"{path}: {len(macros)} macros, one expected")
    name, body = macros[0]
    header = body.split("\n  PIN ", 1)[0]
    outline = {key: " ".join(value.split()) for key, value in re.findall(r"^\s*(SIZE|ORIGIN|CLASS)\s+([^;]*);", header, re.M)}
    if "SIZE" not in outline:
        raise SystemExit(f"{path}: macro {name} has no SIZE")
    pins = {}
    for pin, pin_body in re.findall(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1\s*$", body, re.M | re.S):
        fields = {key: value.strip() for key, value in re.findall(r"^\s*(DIRECTION|USE)\s+([^;]*);", pin_body, re.M)}
        shapes = []
        layer = None
        for line in pin_body.splitlines():
            words = line.replace(";", " ").split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"]:
                shapes.append((layer, tuple(round(float(value), 4) for value in words[1:5])))
        if not shapes:
            raise SystemExit(f"{path}: pin {pin} has no shape")
        pins[pin] = (fields, sorted(shapes))
    if not pins:
        raise SystemExit(f"{path}: macro {name} has no pins")
    return name, outline, pins


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("reference")
    parser.add_argument("candidate")
    args = parser.parse_args()

    name, outline, pins = read_macro(args.reference)
    other_name, other_outline, other_pins = read_macro(args.candidate)
    faults = []
    if name != other_name:
        faults.append(f"macro {other_name}, {name} expected")
    for key in sorted(set(outline) | set(other_outline)):
        if outline.get(key) != other_outline.get(key):
            faults.append(f"{key} {other_outline.get(key)}, {outline.get(key)} expected")
    for pin in sorted(set(pins) - set(other_pins)):
        faults.append(f"pin {pin} missing")
    for pin in sorted(set(other_pins) - set(pins)):
        faults.append(f"pin {pin} not in the reference")
    for pin in sorted(set(pins) & set(other_pins)):
        if pins[pin][0] != other_pins[pin][0]:
            faults.append(f"pin {pin}: {other_pins[pin][0]}, {pins[pin][0]} expected")
        if pins[pin][1] != other_pins[pin][1]:
            faults.append(f"pin {pin}: shapes differ")
    for fault in faults[:50]:
        print(fault)
    if faults:
        print(f"{args.candidate}: {len(faults)} differences from {args.reference} in outline and pins")
        sys.exit(1)
    print(f"{args.candidate}: macro {name}, size {outline['SIZE']}, {len(pins)} pins, "
          f"the same outline and pins as {args.reference}")


if __name__ == "__main__":
    main()
