#!/bin/sh
# Top-level smoke test, on the simulator and on Verilator
set -eu

root=$(cd "$(dirname "$0")/../.." && pwd)
work=${WORK:-$root/build/top_smoke}
seed=${SEED:-1}
mkdir -p "$work"

files="$work/files.f"
{
  echo "$root/rtl/wgacc_pkg.sv"
  ls "$root"/rtl/*.sv | grep -v '/wgacc_pkg\.sv$'
  ls "$root"/sim/macros/*.sv
  echo "$root/sim/cells/ICGx1_ASAP7_75t_R.sv"
  echo "$root/tests/top_smoke/wgacc_top_smoke_tb.sv"
} > "$files"

echo "== simulator"
"$root/tools/simulate.sh" --threads 2 --timescale 1ps/1ps -f "$files" --top wgacc_top_smoke_tb --seed "$seed"

echo "== Verilator"
TMPDIR=/tmp verilator --binary --timing --assert --timescale 1ps/1ps -Wno-fatal -Wno-lint -Wno-style \
  -j 2 --build-jobs 2 -Mdir "$work/verilator" --top-module wgacc_top_smoke_tb -f "$files" > "$work/verilator.log"
"$work/verilator/Vwgacc_top_smoke_tb" +verilator+seed+"$seed"
