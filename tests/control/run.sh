#!/bin/sh
# Control unit testbench: the simulator with the synchronizer RTL and with a model that
# takes some changes a cycle late, then Verilator with the RTL.
# Usage: tests/control/run.sh [SEED]
set -e

root=$(cd "$(dirname "$0")/../.." && pwd)
seed=${1:-1}
out=$root/build/control_rtl
mkdir -p "$out"

design="$root/rtl/wgacc_reset_sync.sv $root/rtl/wgacc_reset_control.sv $root/rtl/wgacc_command_crossing.sv
  $root/rtl/wgacc_status_crossing.sv $root/rtl/wgacc_ahb_slave.sv $root/rtl/wgacc_control.sv
  $root/tests/control/wgacc_control_tb.sv"
summary='^(transfers|refused|CORE_STATUS|PASS)'
status=0

for sync in wgacc_sync wgacc_sync_late; do
  if [ $sync = wgacc_sync ]; then
    sync_file=$root/rtl/wgacc_sync.sv
  else
    sync_file=$root/tests/control/wgacc_sync_late.sv
  fi
  echo "== simulator, $sync, seed $seed"
  if "$root/tools/simulate.sh" --threads 2 --timescale 1ns/1fs --top wgacc_control_tb --seed "$seed" \
      "$sync_file" $design > "$out/simulator_$sync.log" 2>&1 \
    && grep -q '^PASS' "$out/simulator_$sync.log"; then
    grep -E "$summary" "$out/simulator_$sync.log"
  else
    tail -n 20 "$out/simulator_$sync.log"
    echo "FAIL: simulator, $sync"
    status=1
  fi
done

# The C++ is built without optimization, which halves the build and barely slows the run.
echo "== Verilator, wgacc_sync, seed $seed"
if verilator --binary --timing -j 2 --timescale 1ns/1fs -Wno-fatal -Wno-ZERODLY --top-module wgacc_control_tb \
    -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
    -Mdir "$out/verilator" "$root/rtl/wgacc_sync.sv" $design > "$out/verilator_build.log" 2>&1 \
  && "$out/verilator/Vwgacc_control_tb" +verilator+seed+"$seed" > "$out/verilator.log" 2>&1 \
  && grep -q '^PASS' "$out/verilator.log"; then
  grep -E "$summary" "$out/verilator.log"
else
  tail -n 20 "$out/verilator_build.log" "$out/verilator.log" 2>/dev/null
  echo "FAIL: Verilator"
  status=1
fi

exit $status
