"""Table of the SRAM clock pins' slew at SS and FF beside the worst register clock pin of each level."""

import argparse
import collections
import pathlib
import sys

CORNERS = ("slow", "fast")


def read_reports(folder, levels):
    registers = {}
    pins = collections.OrderedDict()
    for level in levels:
        for corner in CORNERS:
            path = folder / f"{level}_{corner}.tsv"
            if not path.is_file():
                sys.exit(f"missing report: {path}")
            found = False
            for line in path.read_text().splitlines():
                if not line or line.startswith("#"):
                    continue
                fields = line.split("\t")
                if fields[0] == "registers":
                    _, _, _, pin, count, slew = fields
                    registers[level, corner] = (float(slew), pin, int(count))
                elif fields[0] == "sram":
                    _, _, _, pin, driver, driver_cell, slew = fields
                    entry = pins.setdefault((level, pin), {"driver": driver_cell})
                    entry[corner] = float(slew)
                    found = True
            if (level, corner) not in registers or not found:
                sys.exit(f"{path}: no register or no SRAM line")
    return registers, pins


def macro_rows(level, pins):
    """One row a macro, its clock pins named together where they share a slew at both corners."""
    by_macro = collections.OrderedDict()
    for (pin_level, pin), entry in pins.items():
        if pin_level != level:
            continue
        macro, _, name = pin.rpartition("/")
        by_macro.setdefault(macro, []).append((name, entry))
    rows = []
    for macro, entries in by_macro.items():
        same = all(entry["driver"] == entries[0][1]["driver"]
                   and all(abs(entry[c] - entries[0][1][c]) < 0.5 for c in CORNERS) for _, entry in entries)
        groups = [entries] if same else [[item] for item in entries]
        for group in groups:
            names = " and ".join(f"``{name}``" for name, _ in group)
            worst = {c: max(entry[c] for _, entry in group) for c in CORNERS}
            short = macro.replace(".u_macro.u_macro", "").replace(".u_macro", "")
            rows.append((f"``{short}`` {names}", group[0][1]["driver"], worst))
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--reports", type=pathlib.Path, required=True)
    parser.add_argument("--level", action="append", required=True)
    parser.add_argument("--run", required=True)
    parser.add_argument("--output", type=pathlib.Path, required=True)
    args = parser.parse_args()

    registers, pins = read_reports(args.reports, args.level)
    lines = [
        f".. list-table:: Clock slew at the SRAM clock pins against the worst register clock pin on ``clk`` "
        f"(ps, {args.run}, scripts/sram_clock_slews.tcl)",
        "   :header-rows: 1",
        "   :widths: 18 34 18 10 10 10",
        "",
        "   * - Level",
        "     - SRAM clock pins",
        "     - Leaf",
        "     - SS",
        "     - FF",
        "     - Registers, worst SS / FF",
    ]
    for level in args.level:
        register_text = " / ".join(f"{registers[level, c][0]:.1f}" for c in CORNERS)
        for index, (name, driver, worst) in enumerate(macro_rows(level, pins)):
            lines += [
                f"   * - {'``' + level + '``' if index == 0 else ''}".rstrip(),
                f"     - {name}",
                f"     - ``{driver.replace('_ASAP7_75t_', '_')}``",
                f"     - {worst['slow']:.1f}",
                f"     - {worst['fast']:.1f}",
                f"     - {register_text if index == 0 else ''}".rstrip(),
            ]
    for level in args.level:
        for corner in CORNERS:
            slew, pin, count = registers[level, corner]
            print(f"{level} {corner}: registers' worst {slew:.1f} ps at {pin}, of {count} on clk")
    args.output.parent.mkdir(parents=True, exist_ok=True)
    args.output.write_text("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
