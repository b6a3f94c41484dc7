#!/bin/bash
# Equivalence of a partition netlist with its RTL, macros compared at their pins.
# Usage: tools/equivalence.sh NETLIST FOLDER, with TOP, RTL_FILES, LIBERTY, MACRO_LIBERTY and
# STAGES in the environment. The checker refuses links and inputs in its working folder, so it
# runs in the real folder with everything it reads one level below.
set -euo pipefail

netlist=$(realpath "$1")
mkdir -p "$2"
work=$(realpath "$2")
rm -rf "$work/in" "$work/report.json" "$work/check.log"
mkdir -p "$work/in"
libs=($LIBERTY $MACRO_LIBERTY)

# reference without the scan outputs, which the chains drive only after stitching
gatesyn ref --top "$TOP" $(printf -- '--lib %s ' "${libs[@]}") --remove-port scan_out \
  -o "$work/in/ref.v" $RTL_FILES > "$work/ref.log" 2>&1

# the netlist with scan_out turned into an inner wire
python3 - "$netlist" "$work/in/net.v" <<'PY'
import re, sys
text = open(sys.argv[1]).read()
head, rest = text.split(");", 1)
head = re.sub(r",\s*scan_out\b", "", head)
rest = re.sub(r"^(\s*)output(\s+\[\d+:\d+\]\s+scan_out\s*;)", r"\1wire\2", rest, count=1, flags=re.M)
open(sys.argv[2], "w").write(head + ");" + rest)
PY

if [ -n "${STAGES:-}" ] && [ -d "$STAGES" ]; then cp -r "$STAGES" "$work/in/stages"; fi

cd "$work"
{
  echo "input_paths:"
  echo "  - ['in/ref.v', 'in/ref.v.boxes']"
  echo "  - ['in/net.v', 'in/ref.v.boxes']"
  echo "verilog_design1_top: '$TOP'"
  echo "verilog_design2_top: '$TOP'"
  echo "liberty_files: [$(printf "'%s', " "${libs[@]}" | sed 's/, $//')]"
  echo "mode: replace"
  echo "golden_x: free"
  echo "coarse_cells: true"
  echo "clock: ['clk']"
  echo "constants: {scan_en: 0}"
  if [ -d in/stages ]; then echo "hints: ['in/stages']"; fi
  echo "budget_wall_s: ${BUDGET_WALL_S:-1800}"
  echo "threads: ${THREADS:-8}"
  echo "report_json: report.json"
  echo "log_file: check.log"
} > job.yaml

eqcheck --config job.yaml
