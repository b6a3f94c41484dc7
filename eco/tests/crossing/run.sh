#!/bin/bash
# Tile drained crossing testbench and link tests: the simulator and Verilator, each with the
# synchronizer RTL and with the late model, over several seeds.
# Usage: eco/tests/crossing/run.sh [RTL_DIR]   (or RTL=DIR; SEEDS="1 2 3", OUT=DIR,
#        CLK_PERIOD_NS=1.111, HCLK_PERIOD_NS=2.2231, TESTS="crossing link_pulse link_line",
#        PULSES=200, LINE_TRIALS=300, PULSE_NS=2.0, NETLIST=TOP.v PART_NETLIST=PART.v, JOBS=4,
#        EXPECT="late_words port_edges consistency line_words")
set -e

root=$(cd "$(dirname "$0")/../../.." && pwd)
rtl=${1:-${RTL:-$root/build/wgacc_eco1/src/rtl}}
seeds=${SEEDS:-"1 2 3"}
tests=${TESTS:-crossing}
out=${OUT:-$root/build/crossing_rtl}
jobs=${JOBS:-4}
expect=${EXPECT:-}
mkdir -p "$out"
rm -f "$out"/*.log

clk_period=${CLK_PERIOD_NS:-1.111}
hclk_period=${HCLK_PERIOD_NS:-2.2231}
periods="+clk_period_ns=$clk_period +hclk_period_ns=$hclk_period"
echo "clk $clk_period ns, hclk $hclk_period ns, RTL $rtl"

for fault in $expect; do
  case $fault in
    late_words | port_edges | consistency | line_words) ;;
    *)
      echo "FAIL: unknown EXPECT word $fault"
      exit 1
      ;;
  esac
done

# at most $jobs simulations at a time
throttle() {
  while [ "$(jobs -rp | wc -l)" -ge "$1" ]; do
    wait -n || true
  done
}

sync_file() {
  if [ "$1" = wgacc_sync ]; then
    echo "$rtl/wgacc_sync.sv"
  else
    echo "$root/tests/control/wgacc_sync_late.sv"
  fi
}

runs=0
failed_runs=0
expected_runs=0

tool_name() {
  [ "$1" = simulator ] && echo simulator || echo Verilator
}

# ---------------------------------------------------------------- crossing bench

crossing_runs() {
  local design summary status sync seed tool log
  design="$rtl/wgacc_reset_sync.sv $rtl/wgacc_reset_control.sv $rtl/wgacc_command_crossing.sv
    $rtl/wgacc_status_crossing.sv $rtl/wgacc_ahb_slave.sv $rtl/wgacc_control.sv $rtl/wgacc_drain_monitor.sv
    $root/eco/tests/crossing/wgacc_crossing_tb.sv"
  summary='^(check|words|core_reset|tiles|PASS)'
  status=0

  # The simulator seeds every instance of a module alike, so the instances of the late model
  # hold their changes in step. Verilator draws for each on its own, which is why the late
  # model runs there too.
  for sync in wgacc_sync wgacc_sync_late; do
    throttle 2
    verilator --binary --timing --assert -j 2 --timescale 1ns/1fs -Wno-fatal -Wno-ZERODLY \
      --top-module wgacc_crossing_tb -Mdir "$out/verilator_$sync" "$(sync_file $sync)" $design \
      > "$out/verilator_build_$sync.log" 2>&1 &
  done
  wait
  for sync in wgacc_sync wgacc_sync_late; do
    for seed in $seeds; do
      throttle "$jobs"
      "$root/tools/simulate.sh" --timescale 1ns/1fs --top wgacc_crossing_tb --seed "$seed" \
        "$(sync_file $sync)" $design $periods > "$out/simulator_${sync}_$seed.log" 2>&1 &
      if [ -x "$out/verilator_$sync/Vwgacc_crossing_tb" ]; then
        throttle "$jobs"
        "$out/verilator_$sync/Vwgacc_crossing_tb" +verilator+seed+"$seed" $periods \
          > "$out/verilator_${sync}_$seed.log" 2>&1 &
      fi
    done
  done
  wait

  for tool in simulator verilator; do
    for sync in wgacc_sync wgacc_sync_late; do
      for seed in $seeds; do
        log=$out/${tool}_${sync}_$seed.log
        runs=$((runs + 1))
        echo "== crossing, $(tool_name $tool), $sync, seed $seed"
        if [ -f "$log" ] && grep -q '^PASS' "$log" && ! grep -q 'ERROR' "$log"; then
          grep -E "$summary" "$log"
        else
          if [ -f "$log" ]; then
            grep -m 5 'ERROR' "$log" || tail -n 20 "$log"
          else
            tail -n 20 "$out/verilator_build_$sync.log"
          fi
          echo "FAIL: crossing, $(tool_name $tool), $sync, seed $seed"
          failed_runs=$((failed_runs + 1))
          status=1
        fi
      done
    done
  done
  return $status
}

# ---------------------------------------------------------------- link tests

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

link_plusargs() {
  local count=${PULSES:-200}
  [ "$1" = link_pulse ] || count=${LINE_TRIALS:-300}
  echo "+test=$1 $periods +pulses=$count${PULSE_NS:+ +pulse_ns=$PULSE_NS}"
}

# error kind that each EXPECT word stands for, as the bench prints it
fault_kind() {
  case $1 in
    late_words) echo "late word" ;;
    port_edges) echo "port edge" ;;
    consistency) echo "consistency" ;;
    line_words) echo "line" ;;
  esac
}

# The faults of $expect that a run can show. Late words need late resolution, the consistency
# check needs the RTL, and the end-to-end line check is link_line's.
required_faults() {
  local test=$1 model=$2 fault
  for fault in $expect; do
    case $fault in
      late_words) [ "$test" = link_pulse ] && [ "${model%_late}" != "$model" ] && echo $fault ;;
      consistency) [ "${model#netlist}" = "$model" ] && echo $fault ;;
      line_words) [ "$test" = link_line ] && echo $fault ;;
      *) echo $fault ;;
    esac
  done
  return 0
}

# A run passes when it printed PASS and no error. With EXPECT it must instead have finished
# its trials, printed errors of every fault it can show, and none of any other kind.
judge_link() {
  runs=$((runs + 1))
  if judge_log "$@"; then
    return 0
  fi
  failed_runs=$((failed_runs + 1))
  return 1
}

judge_log() {
  local log=$1 name=$2 test=$3 model=$4 required fault kind allowed counts
  echo "== $name"
  if [ -f "$log" ]; then
    grep -E '^(link_|ingress|egress|core_reset|words|line|port|consistency|errors|PASS)' "$log" || true
  fi
  required=$(required_faults "$test" "$model")
  if [ -n "$required" ]; then
    if [ ! -f "$log" ] || ! grep -q '^errors: ' "$log"; then
      [ -f "$log" ] && tail -n 20 "$log"
      echo "FAIL: $name did not finish"
      return 1
    fi
    counts=""
    for fault in $required; do
      kind=$(fault_kind $fault)
      if ! grep -q "ERROR: $kind: " "$log"; then
        echo "FAIL: $name printed no $kind error"
        return 1
      fi
      grep -m 2 "ERROR: $kind: " "$log"
      counts="$counts, $kind"
    done
    allowed="late word|port edge|consistency|line"
    if grep 'ERROR: ' "$log" | grep -v -q -E "ERROR: ($allowed): "; then
      grep 'ERROR: ' "$log" | grep -v -E "ERROR: ($allowed): " | head -n 5
      echo "FAIL: $name printed errors of another kind"
      return 1
    fi
    for fault in late_words port_edges consistency line_words; do
      kind=$(fault_kind $fault)
      case " $expect " in
        *" $fault "*) ;;
        *)
          if grep -q "ERROR: $kind: " "$log"; then
            grep -m 2 "ERROR: $kind: " "$log"
            echo "FAIL: $name printed $kind errors, which EXPECT does not name"
            return 1
          fi
          ;;
      esac
    done
    echo "expected failure:${counts#,}"
    expected_runs=$((expected_runs + 1))
    return 0
  fi
  if [ -f "$log" ] && grep -q '^PASS' "$log" && ! grep -q 'ERROR' "$log"; then
    return 0
  fi
  if [ -f "$log" ]; then
    grep -m 5 'ERROR' "$log" || tail -n 20 "$log"
  fi
  echo "FAIL: $name"
  return 1
}

link_runs() {
  local status=0 sync seed test tool log
  for sync in wgacc_sync wgacc_sync_late; do
    link_files $sync > "$out/link_$sync.f"
    throttle 2
    verilator --binary --timing --assert -j 2 --timescale 1ns/1fs -Wno-fatal -Wno-ZERODLY -Wno-lint \
      -Wno-style -Wno-TIMESCALEMOD --top-module wgacc_link_tb -Mdir "$out/link_verilator_$sync" -f "$out/link_$sync.f" \
      > "$out/link_verilator_build_$sync.log" 2>&1 &
  done
  wait
  for test in $link_tests; do
    for sync in wgacc_sync wgacc_sync_late; do
      for seed in $seeds; do
        throttle "$jobs"
        "$root/tools/simulate.sh" --timescale 1ns/1fs --top wgacc_link_tb --seed "$seed" \
          -f "$out/link_$sync.f" $(link_plusargs $test) > "$out/${test}_simulator_${sync}_$seed.log" 2>&1 &
        if [ -x "$out/link_verilator_$sync/Vwgacc_link_tb" ]; then
          throttle "$jobs"
          "$out/link_verilator_$sync/Vwgacc_link_tb" +verilator+seed+"$seed" $(link_plusargs $test) \
            > "$out/${test}_verilator_${sync}_$seed.log" 2>&1 &
        fi
      done
    done
  done
  wait

  for test in $link_tests; do
    for tool in simulator verilator; do
      for sync in wgacc_sync wgacc_sync_late; do
        if [ $tool = verilator ] && [ ! -x "$out/link_verilator_$sync/Vwgacc_link_tb" ]; then
          tail -n 20 "$out/link_verilator_build_$sync.log"
        fi
        for seed in $seeds; do
          log=$out/${test}_${tool}_${sync}_$seed.log
          judge_link "$log" "$test, $(tool_name $tool), $sync, seed $seed" $test $sync || status=1
        done
      done
    done
  done
  return $status
}

# Gate level in the simulator alone, as the latency bench runs it. A plain run resolves every
# synchronizer at once, so a second run holds the release synchronizer's first stage late.
netlist_runs() {
  local status=0 part_netlist netlist seed model late test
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
  for test in $link_tests; do
    for seed in $seeds; do
      for model in netlist netlist_late; do
        late=""
        [ $model = netlist ] || late=+late_release
        throttle $((jobs / 2 > 0 ? jobs / 2 : 1))
        "$root/tools/simulate_netlist.sh" --threads 2 --timescale 1ns/1fs +define+WGACC_NETLIST --top wgacc_link_tb \
          --seed "$seed" "$root/eco/tests/crossing/wgacc_crossing_tb.sv" "$out/cells.v" "$sim"/macros/*.sv \
          "$out/part_netlist.v" "$out/top_netlist.v" $(link_plusargs $test) $late \
          > "$out/${test}_simulator_${model}_$seed.log" 2>&1 &
      done
    done
  done
  wait

  for test in $link_tests; do
    for model in netlist netlist_late; do
      for seed in $seeds; do
        judge_link "$out/${test}_simulator_${model}_$seed.log" "$test, simulator, $model, seed $seed" $test $model ||
          status=1
      done
    done
  done
  return $status
}

result=0
link_tests=""
for test in $tests; do
  case $test in
    crossing) ;;
    link_pulse | link_line) link_tests="$link_tests $test" ;;
    *)
      echo "FAIL: unknown test $test"
      result=1
      ;;
  esac
done

case " $tests " in
  *" crossing "*) crossing_runs || result=1 ;;
esac
if [ -n "$link_tests" ]; then
  if [ -n "${NETLIST:-}" ]; then
    netlist_runs || result=1
  else
    link_runs || result=1
  fi
fi

if [ $result = 0 ] && [ $failed_runs = 0 ] && [ $runs -gt 0 ]; then
  echo "PASS: $runs runs${expect:+, $expected_runs of them expected failures ($expect)}"
else
  echo "FAIL: $failed_runs of $runs runs failed"
  result=1
fi
exit $result
