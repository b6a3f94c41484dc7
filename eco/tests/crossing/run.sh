#!/bin/sh
# Tile drained crossing testbench: the simulator and Verilator, each with the synchronizer RTL
# and with the late model, over several seeds.
# Usage: eco/tests/crossing/run.sh [RTL_DIR]   (or RTL=DIR; SEEDS="1 2 3", OUT=DIR,
#        CLK_PERIOD_NS=1.111, HCLK_PERIOD_NS=2.2231)
set -e

root=$(cd "$(dirname "$0")/../../.." && pwd)
rtl=${1:-${RTL:-$root/build/wgacc_eco1/src/rtl}}
seeds=${SEEDS:-"1 2 3"}
out=${OUT:-$root/build/crossing_rtl}
mkdir -p "$out"
rm -f "$out"/*.log

clk_period=${CLK_PERIOD_NS:-1.111}
hclk_period=${HCLK_PERIOD_NS:-2.2231}
periods="+clk_period_ns=$clk_period +hclk_period_ns=$hclk_period"
echo "clk $clk_period ns, hclk $hclk_period ns"

design="$rtl/wgacc_reset_sync.sv $rtl/wgacc_reset_control.sv $rtl/wgacc_command_crossing.sv
  $rtl/wgacc_status_crossing.sv $rtl/wgacc_ahb_slave.sv $rtl/wgacc_control.sv $rtl/wgacc_drain_monitor.sv
  $root/eco/tests/crossing/wgacc_crossing_tb.sv"
summary='^(check|words|tiles|PASS)'
status=0

sync_file() {
  if [ "$1" = wgacc_sync ]; then
    echo "$rtl/wgacc_sync.sv"
  else
    echo "$root/tests/control/wgacc_sync_late.sv"
  fi
}

# The simulator seeds every instance of a module alike, so the instances of the late model
# hold their changes in step. Verilator draws for each on its own, which is why the late
# model runs there too. All runs go side by side.
for sync in wgacc_sync wgacc_sync_late; do
  for seed in $seeds; do
    "$root/tools/simulate.sh" --timescale 1ns/1fs --top wgacc_crossing_tb --seed "$seed" \
      "$(sync_file $sync)" $design $periods > "$out/simulator_${sync}_$seed.log" 2>&1 &
  done
  (
    verilator --binary --timing --assert -j 4 --timescale 1ns/1fs -Wno-fatal -Wno-ZERODLY \
      --top-module wgacc_crossing_tb -Mdir "$out/verilator_$sync" "$(sync_file $sync)" $design \
      > "$out/verilator_build_$sync.log" 2>&1 || exit 1
    for seed in $seeds; do
      "$out/verilator_$sync/Vwgacc_crossing_tb" +verilator+seed+"$seed" $periods \
        > "$out/verilator_${sync}_$seed.log" 2>&1 &
    done
    wait
  ) &
done
wait

for tool in simulator verilator; do
  for sync in wgacc_sync wgacc_sync_late; do
    for seed in $seeds; do
      log=$out/${tool}_${sync}_$seed.log
      name=simulator
      [ $tool = simulator ] || name=Verilator
      echo "== $name, $sync, seed $seed"
      if [ -f "$log" ] && grep -q '^PASS' "$log" && ! grep -q 'ERROR' "$log"; then
        grep -E "$summary" "$log"
      else
        if [ -f "$log" ]; then
          grep -m 5 'ERROR' "$log" || tail -n 20 "$log"
        else
          tail -n 20 "$out/verilator_build_$sync.log"
        fi
        echo "FAIL: $name, $sync, seed $seed"
        status=1
      fi
    done
  done
done

exit $status
