#!/bin/sh
# Partition testbench, run once in the simulator and once in Verilator
set -u
cd "$(dirname "$0")/../.."

out=build/part_rtl/bench
seed=${SEED:-1}
status=0
mkdir -p "$out"

check() {
  name=$1
  log=$2
  code=$3
  grep -v "^BENCH" "$log" | grep -i "error\|updates\|distances\|sums:" | head -20
  if [ "$code" -eq 0 ] && [ "$(grep "^BENCH" "$log" | tail -n 1)" = "BENCH PASS" ]; then
    echo "$name: pass"
  else
    echo "$name: FAIL (exit $code, log $log)"
    status=1
  fi
}

# simulator
tools/simulate.sh --threads 2 --timescale 1ns/1ps --top wgacc_part_tb -F tests/part/files.f +seed="$seed" \
  > "$out/simulator.log" 2>&1
check simulator "$out/simulator.log" $?

# Verilator, built without optimization because the build takes longer than the run
rm -rf "$out/verilator"
verilator --binary --timing --assert --build-jobs 2 -CFLAGS -O0 -Wno-fatal --timescale 1ns/1ps \
  --top-module wgacc_part_tb -F tests/part/files.f --Mdir "$out/verilator" -o part_tb \
  > "$out/verilator_build.log" 2>&1 \
  && "$out/verilator/part_tb" +seed="$seed" > "$out/verilator.log" 2>&1
code=$?
touch "$out/verilator.log"
check Verilator "$out/verilator.log" $code

if [ $status -eq 0 ]; then
  echo PASS
else
  echo FAIL
fi
exit $status
