#!/bin/sh
# Tile drained crossing testbench and link tests: the simulator and Verilator, each with the
# synchronizer RTL and with the late model, over several seeds.
# Usage: eco/tests/crossing/run.sh [RTL_DIR]   (or RTL=DIR; SEEDS="1 2 3", OUT=DIR,
#        CLK_PERIOD_NS=1.111, HCLK_PERIOD_NS=2.2231, TESTS="crossing link_pulse",
#        PULSES=200, PULSE_NS=2.0, NETLIST=TOP.v PART_NETLIST=PART.v, EXPECT=late_words)
set -e

root=$(cd "$(dirname "$0")/../../.." && pwd)
rtl=${1:-${RTL:-$root/build/wgacc_eco1/src/rtl}}
seeds=${SEEDS:-"1 2 3"}
tests=${TESTS:-crossing}
out=${OUT:-$root/build/crossing_rtl}
mkdir -p "$out"
rm -f "$out"/*.log

clk_period=${CLK_PERIOD_NS:-1.111}
hclk_period=${HCLK_PERIOD_NS:-2.2231}
periods="+clk_period_ns=$clk_period +hclk_period_ns=$hclk_period"
echo "clk $clk_period ns, hclk $hclk_period ns"

sync_file() {
  if [ "$1" = wgacc_sync ]; then
    echo "$rtl/wgacc_sync.sv"
  else
    echo "$root/tests/control/wgacc_sync_late.sv"
  fi
}

crossing_runs() {
  design="$rtl/wgacc_reset_sync.sv $rtl/wgacc_reset_control.sv $rtl/wgacc_command_crossing.sv
    $rtl/wgacc_status_crossing.sv $rtl/wgacc_ahb_slave.sv $rtl/wgacc_control.sv $rtl/wgacc_drain_monitor.sv
    $root/eco/tests/crossing/wgacc_crossing_tb.sv"
  summary='^(check|words|tiles|PASS)'
  status=0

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

  return $status
}

# ---------------------------------------------------------------- link tests

link_plusargs="+test=link_pulse $periods +pulses=${PULSES:-200}"
if [ -n "${PULSE_NS:-}" ]; then
  link_plusargs="$link_plusargs +pulse_ns=$PULSE_NS"
fi

sim=$rtl/../sim
[ -d "$sim/macros" ] || sim=$root/sim

link_files() {
  echo "$rtl/wgacc_pkg.sv"
  ls "$rtl"/*.sv | grep -v -e '/wgacc_pkg\.sv$' -e '/wgacc_sync\.sv$'
  sync_file "$1"
  ls "$sim"/macros/*.sv
  echo "$sim/cells/ICGx1_ASAP7_75t_R.sv"
  echo "$root/eco/tests/crossing/wgacc_crossing_tb.sv"
}

# words at one clk edge after the fall, both links together
edge_words() {
  sed -n -E "s/^(ingress|egress) words taken .* edge $2 ([0-9]+),.*/\2/p" "$1" | awk '{ sum += $1 } END { print sum + 0 }'
}

# A run with late resolution that must show the fault: it has to finish its pulses and report
# words at both the third and the fifth edge.
expect_late() {
  grep -q '^pulses with a word taken' "$1" &&
    [ "$(edge_words "$1" 3)" -gt 0 ] && [ "$(edge_words "$1" 5)" -gt 0 ]
}

judge_link() {
  log=$1
  name=$2
  late=$3
  echo "== link_pulse, $name"
  if [ -f "$log" ]; then
    grep -E '^(link|ingress|egress|release|pulses|PASS)' "$log" || true
  fi
  if [ "${EXPECT:-}" = late_words ] && [ "$late" = late ]; then
    if [ -f "$log" ] && expect_late "$log"; then
      echo "expected failure: words at edge 3 $(edge_words "$log" 3), edge 5 $(edge_words "$log" 5)"
      return 0
    fi
    echo "FAIL: $name did not show words at both the third and the fifth edge"
    return 1
  fi
  if [ -f "$log" ] && grep -q '^PASS' "$log" && ! grep -q 'ERROR' "$log"; then
    return 0
  fi
  if [ -f "$log" ]; then
    grep -m 5 'ERROR' "$log" || tail -n 20 "$log"
  fi
  echo "FAIL: link_pulse, $name"
  return 1
}

link_runs() {
  status=0
  for sync in wgacc_sync wgacc_sync_late; do
    link_files $sync > "$out/link_$sync.f"
    for seed in $seeds; do
      "$root/tools/simulate.sh" --timescale 1ns/1fs --top wgacc_link_tb --seed "$seed" \
        -f "$out/link_$sync.f" $link_plusargs > "$out/link_simulator_${sync}_$seed.log" 2>&1 &
    done
    (
      verilator --binary --timing --assert -j 4 --timescale 1ns/1fs -Wno-fatal -Wno-ZERODLY -Wno-lint \
        -Wno-style -Wno-TIMESCALEMOD --top-module wgacc_link_tb -Mdir "$out/link_verilator_$sync" -f "$out/link_$sync.f" \
        > "$out/link_verilator_build_$sync.log" 2>&1 || exit 1
      for seed in $seeds; do
        "$out/link_verilator_$sync/Vwgacc_link_tb" +verilator+seed+"$seed" $link_plusargs \
          > "$out/link_verilator_${sync}_$seed.log" 2>&1 &
      done
      wait
    ) &
  done
  wait

  for tool in simulator verilator; do
    for sync in wgacc_sync wgacc_sync_late; do
      late=none
      [ $sync = wgacc_sync ] || late=late
      for seed in $seeds; do
        log=$out/link_${tool}_${sync}_$seed.log
        if [ $tool = verilator ] && [ ! -x "$out/link_verilator_$sync/Vwgacc_link_tb" ]; then
          tail -n 20 "$out/link_verilator_build_$sync.log"
        fi
        judge_link "$log" "$tool, $sync, seed $seed" $late || status=1
      done
    done
  done
  return $status
}

# Gate level in the simulator alone, as the latency bench runs it. A plain run resolves every
# synchronizer at once, so a second run holds the release synchronizer's first stage late.
netlist_runs() {
  status=0
  part_netlist=${PART_NETLIST:?PART_NETLIST must name the partitions netlist}
  python3 "$root/tb/scan/cell_models.py" --kit "$FLOW_HOME/platforms/asap7/verilog/stdcell" --suffix L \
    --suffix SL "$out/cells.v" > /dev/null || { echo "FAIL: cell models not written"; return 1; }

  # The flow may rewrite a netlist while we run, so we simulate copies.
  for netlist in "$NETLIST" "$part_netlist"; do
    if [ ! -f "$netlist" ]; then
      echo "FAIL: no netlist $netlist"
      return 1
    fi
    echo "netlist $netlist of $(date -r "$netlist" '+%F %T')"
  done
  cp "$part_netlist" "$out/part_netlist.v"
  cp "$NETLIST" "$out/top_netlist.v"

  # The bench goes first, because the cell models set a timescale of 10 ps that the files after
  # them keep, and the pulses are placed to the femtosecond.
  for seed in $seeds; do
    for model in netlist netlist_late; do
      late=""
      [ $model = netlist ] || late=+late_release
      "$root/tools/simulate_netlist.sh" --threads 2 --timescale 1ns/1fs +define+WGACC_NETLIST --top wgacc_link_tb \
        --seed "$seed" "$root/eco/tests/crossing/wgacc_crossing_tb.sv" "$out/cells.v" "$sim"/macros/*.sv \
        "$out/part_netlist.v" "$out/top_netlist.v" $link_plusargs $late > "$out/link_simulator_${model}_$seed.log" 2>&1 &
    done
    wait
  done

  for model in netlist netlist_late; do
    late=none
    [ $model = netlist ] || late=late
    for seed in $seeds; do
      judge_link "$out/link_simulator_${model}_$seed.log" "simulator, $model, seed $seed" $late || status=1
    done
  done
  return $status
}

result=0
for test in $tests; do
  case $test in
    crossing) crossing_runs || result=1 ;;
    link_pulse)
      if [ -n "${NETLIST:-}" ]; then
        netlist_runs || result=1
      else
        link_runs || result=1
      fi
      ;;
    *)
      echo "FAIL: unknown test $test"
      result=1
      ;;
  esac
done

exit $result
