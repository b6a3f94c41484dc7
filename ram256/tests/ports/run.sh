#!/bin/bash
# Port comparison: the block bench's workload on two source roots, egress words and AHB reads event by event.
# Usage: ram256/tests/ports/run.sh REFERENCE_ROOT ROOT   (RTL=DIR for ROOT's RTL, OUT=DIR, TEST=workload)
set -u

here=$(cd "$(dirname "$0")" && pwd)
fail() {
  echo "$1"
  echo "PORTS FAIL"
  exit 1
}

[ $# -eq 2 ] || fail "usage: $0 REFERENCE_ROOT ROOT"
reference=$(cd "$1" && pwd) || fail "no source root $1"
root=$(cd "$2" && pwd) || fail "no source root $2"
rtl=$(cd "${RTL:-$root/rtl}" && pwd) || fail "no RTL folder ${RTL:-$root/rtl}"
test_name=${TEST:-workload}
period_ns=1.111

out=${OUT:-$root/build/ports}
rm -rf "$out"
mkdir -p "$out"
out=$(cd "$out" && pwd)

# the block bench's file list, as tb/run.sh writes it, with the monitor
run_bench() {
  local name=$1 source_root=$2 rtl_dir=$3
  local files=$out/$name.f
  {
    echo "$rtl_dir/wgacc_pkg.sv"
    ls "$rtl_dir"/*.sv | grep -v '/wgacc_pkg\.sv$'
    ls "$source_root"/sim/macros/*.sv
    echo "$source_root/sim/cells/ICGx1_ASAP7_75t_R.sv"
    echo "$source_root/tb/wgacc_tb_pkg.sv"
    echo "$source_root/tb/wgacc_tb.sv"
    echo "$here/wgacc_port_monitor.sv"
  } > "$files"
  echo "$name: RTL $rtl_dir"
  (cd "$source_root" && tools/simulate.sh -f "$files" --top wgacc_tb "+test=$test_name" "+period_ns=$period_ns" \
    "+ports_log=$out/$name.ports") > "$out/$name.log" 2>&1
  if grep -q '^BENCH PASS' "$out/$name.log" && ! grep -q 'BENCH FAIL' "$out/$name.log"; then
    echo "$name: $test_name passed, $(wc -l < "$out/$name.ports") events"
  else
    echo "$name: $test_name did not pass, see $out/$name.log"
    bench_failed=1
  fi
}

bench_failed=0
run_bench reference "$reference" "$reference/rtl"
run_bench design "$root" "$rtl"

python3 "$here/compare.py" "$out/reference.ports" "$out/design.ports" || fail "logs in $out"
[ $bench_failed -eq 0 ] || fail "logs in $out"
echo "logs in $out"
echo "PORTS PASS"
