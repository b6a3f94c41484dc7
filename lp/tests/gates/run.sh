#!/bin/bash
# Gate test of the low-power revision, on the RTL or the final netlists of its source root.
# Usage: lp/tests/gates/run.sh [--netlist] [ROOT]   (ROOT build/wgacc_lp/src by default; RTL=DIR, OUT=DIR)
set -u

here=$(cd "$(dirname "$0")" && pwd)
netlist=no
if [ "${1:-}" = --netlist ]; then
  netlist=yes
  shift
fi
root=$(cd "${1:-$here/../../../build/wgacc_lp/src}" && pwd) || { echo "no source root"; echo "GATES FAIL"; exit 1; }
rtl=$(cd "${RTL:-$root/rtl}" && pwd) || { echo "no RTL folder"; echo "GATES FAIL"; exit 1; }
bench=$here/wgacc_gate_tb.sv
tests=(workload core_reset)
period_ns=1.111

if [ $netlist = yes ]; then
  out=${OUT:-$root/build/gates/netlist}
else
  out=${OUT:-$root/build/gates/rtl}
fi
rm -rf "$out"
mkdir -p "$out"
out=$(cd "$out" && pwd)
cd "$root"

fail() {
  echo "$1"
  echo "GATES FAIL"
  exit 1
}

# A run passes when its last verdict is BENCH PASS, with no error.
judge() {
  local log=$1
  local last
  [ -f "$log" ] || { echo fail; return; }
  last=$(grep -E '^BENCH (PASS|FAIL)' "$log" | tail -n 1)
  if [ "$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL\|ERROR' "$log" \
     && ! grep -qE '%Error|%Fatal|Assertion failed|error:' "$log"; then
    echo pass
  else
    echo fail
  fi
}

status=0
report=()

show() {
  local tool=$1 test=$2 log=$3 start=$4
  local verdict
  verdict=$(judge "$log")
  [ "$verdict" = pass ] || status=1
  { grep -m 3 'ERROR' "$log"; grep -E '^GATES reset|^GATES [a-z_]+:' "$log"; } | sed "s/^/  $tool $test: /"
  report+=("$(printf '%-10s %-12s %-5s %6.1f s' "$tool" "$test" "$verdict" "$(echo "$(date +%s.%N) - $start" | bc)")")
}

if [ $netlist = no ]; then
  files=$out/files.f
  {
    echo "$rtl/wgacc_pkg.sv"
    ls "$rtl"/*.sv | grep -v '/wgacc_pkg\.sv$'
    ls sim/macros/*.sv
    echo sim/cells/ICGx1_ASAP7_75t_R.sv
    echo "$bench"
  } > "$files"
  echo "RTL $rtl"

  # Verilator
  if verilator --binary --timing -j 2 -Wno-fatal -Wno-TIMESCALEMOD --top-module wgacc_gate_tb -f "$files" \
       -Mdir "$out/verilator" > "$out/verilator_build.log" 2>&1; then
    for test in "${tests[@]}"; do
      start=$(date +%s.%N)
      "$out/verilator/Vwgacc_gate_tb" "+test=$test" "+period_ns=$period_ns" > "$out/verilator-$test.log" 2>&1
      show verilator "$test" "$out/verilator-$test.log" "$start"
    done
  else
    grep -E '%Error' "$out/verilator_build.log" | head -20
    report+=("verilator  build        fail")
    status=1
  fi

  # simulator
  for test in "${tests[@]}"; do
    start=$(date +%s.%N)
    tools/simulate.sh -f "$files" --top wgacc_gate_tb "+test=$test" "+period_ns=$period_ns" \
      > "$out/simulator-$test.log" 2>&1
    show simulator "$test" "$out/simulator-$test.log" "$start"
  done
else
  python3 tb/scan/cell_models.py --kit "$FLOW_HOME/platforms/asap7/verilog/stdcell" --suffix L --suffix SL \
    "$out/cells.v" > /dev/null || fail "cell models not written"

  # The flow may rewrite a netlist while we run, so we simulate copies.
  for level in wgacc_part wgacc; do
    [ -f "build/$level/final.v" ] || fail "no netlist build/$level/final.v"
    cp "build/$level/final.v" "$out/$level.v"
    echo "netlist $(readlink -f "build/$level/final.v") of $(date -r "build/$level/final.v" '+%F %T')"
  done

  for test in "${tests[@]}"; do
    start=$(date +%s.%N)
    tools/simulate_netlist.sh --threads 2 rtl/wgacc_pkg.sv "$out/cells.v" sim/macros/*.sv "$out/wgacc_part.v" \
      "$out/wgacc.v" "$bench" --top wgacc_gate_tb "+test=$test" "+period_ns=$period_ns" \
      > "$out/simulator-$test.log" 2>&1
    show simulator "$test" "$out/simulator-$test.log" "$start"
  done
fi

printf '%s\n' "${report[@]}"
echo "logs in $out"
if [ $status -eq 0 ]; then echo "GATES PASS"; else echo "GATES FAIL"; fi
exit $status
