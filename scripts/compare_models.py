#!/usr/bin/env python3
"""Compares the top's timing with the partition's timing models against flat timing, segment by segment."""
import argparse
import json
import math
import sys
from pathlib import Path

CHECKS = ("setup", "hold")


def load(folder, mode, corner, view):
    path = Path(folder) / f"{mode}_{corner}.json"
    if not path.is_file():
        raise SystemExit(f"model check FAIL: missing input {path}")
    try:
        summary = json.loads(path.read_text())
    except json.JSONDecodeError as error:
        raise SystemExit(f"model check FAIL: {path} is not JSON ({error})")
    found = (summary.get("view", "flat"), summary.get("mode"), summary.get("corner"))
    if found != (view, mode, corner):
        raise SystemExit(f"model check FAIL: {path} holds {' '.join(map(str, found))}, not {view} {mode} {corner}")
    if not summary.get("segments"):
        raise SystemExit(f"model check FAIL: {path} has no segments")
    return summary


def slack_of(summary, name, check, where):
    try:
        value = float(summary["segments"][name][check]["slack"])
    except (KeyError, TypeError, ValueError):
        raise SystemExit(f"model check FAIL: segment {name} has no {check} slack in the {where}")
    if not math.isfinite(value):
        raise SystemExit(f"model check FAIL: segment {name} has no finite {check} slack in the {where}")
    return value


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--flat", required=True, help="folder of the flat timing summaries")
    parser.add_argument("--models", required=True, help="folder of the summaries with the timing models")
    parser.add_argument("--modes", default="func shift")
    parser.add_argument("--corners", default="slow fast")
    parser.add_argument("--limit", type=float, default=5.0, help="optimism that fails a group (ps)")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    rows = []
    paths = []
    sources = {}
    for mode in args.modes.split():
        for corner in args.corners.split():
            flat = load(args.flat, mode, corner, "flat")
            model = load(args.models, mode, corner, "top")
            sources.setdefault("flat", flat.get("sources", []))
            sources.setdefault(f"model, {corner}", [line for line in model.get("sources", [])
                                                    if line.startswith("wgacc_part")])

            # Both views must time the same segments, else a group was not compared.
            names = list(flat["segments"])
            for name in model["segments"]:
                if name not in flat["segments"]:
                    raise SystemExit(f"model check FAIL: {mode} {corner} segment {name} has no path in the flat view")
            for name in names:
                if name not in model["segments"]:
                    raise SystemExit(f"model check FAIL: {mode} {corner} segment {name} has no path in the top view")

            for check in CHECKS:
                for name in names:
                    model_slack = slack_of(model, name, check, "top view")
                    flat_slack = slack_of(flat, name, check, "flat view")
                    difference = model_slack - flat_slack
                    rows.append((mode, corner, check, name, model_slack, flat_slack, difference,
                                 difference <= args.limit))
                    paths.append((mode, corner, check, name, model["segments"][name][check],
                                  flat["segments"][name][check]))

    failed = [row for row in rows if not row[7]]
    worst = max(rows, key=lambda row: row[6])
    where = f"{worst[0]} {worst[1]} {worst[2]}, {worst[3]}"
    if failed:
        verdict = (f"model check FAIL: {len(failed)} of {len(rows)} groups are optimistic by more than "
                   f"{args.limit:g} ps, the worst by {worst[6]:+.1f} ps ({where})")
    else:
        verdict = (f"model check PASS: {len(rows)} groups, none optimistic by more than {args.limit:g} ps, "
                   f"the largest difference {worst[6]:+.1f} ps ({where})")

    lines = ["wgacc timing models against flat timing (ps)"]
    for label, entries in sources.items():
        lines += [f"{label}: {entry}" for entry in entries]
    lines += [f"difference: model slack less flat slack, a group fails above {args.limit:g} ps", ""]
    lines.append(f"{'mode':6} {'corner':6} {'check':5} {'segment':28} {'model':>9} {'flat':>9} {'diff':>7}  result")
    for mode, corner, check, name, model_slack, flat_slack, difference, passed in rows:
        lines.append(f"{mode:6} {corner:6} {check:5} {name:28} {model_slack:9.1f} {flat_slack:9.1f} "
                     f"{difference:+7.1f}  {'PASS' if passed else 'FAIL'}")
    lines += ["", "worst paths, top view with the models, then flat"]
    for mode, corner, check, name, model_path, flat_path in paths:
        lines.append(f"{mode} {corner} {check}, {name}")
        lines.append(f"  model: {model_path.get('from')} -> {model_path.get('to')}")
        lines.append(f"  flat:  {flat_path.get('from')} -> {flat_path.get('to')}")
    lines += ["", verdict]
    Path(args.output).parent.mkdir(parents=True, exist_ok=True)
    Path(args.output).write_text("\n".join(lines) + "\n")
    print(verdict)
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
