#!/bin/bash
# Checks of every landing, in the order of their cost
set -u
cd "$(dirname "$0")/.."
export TMPDIR=/tmp

passed=0
failed=0
failures=()

step() {
  local name=$1
  shift
  echo "== $name: $*"
  local start=$SECONDS
  if "$@"; then
    passed=$((passed + 1))
    echo "== $name passed in $((SECONDS - start)) s"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "== $name FAILED in $((SECONDS - start)) s"
  fi
}

# reference model and unit benches
step model python3 -m model.selftest
step partition-unit tests/part/run.sh
step control-unit tests/control/run.sh
step top-smoke tests/top_smoke/run.sh
step latency tb/latency/run.sh
step same-row tb/same_row/run.sh
step probe tb/probe/run.sh

# sign-off of the function on both levels
step signoff-partition signoff run signoff/wgacc_part.toml --only lock,design,bench,coverage,mutants --out build/ci/signoff-wgacc_part
step signoff-top signoff run signoff/wgacc.toml --only lock,design,bench,coverage,mutants --out build/ci/signoff-wgacc

# ECO 1 on a patched copy of the sources: its crossing bench, then sign-off of the function
step eco1-sources make eco1-sources
step eco1-crossing eco/tests/crossing/run.sh
step signoff-eco1 signoff run signoff/wgacc_eco1.toml --only lock,design,bench,coverage,mutants --out build/ci/signoff-wgacc_eco1

# the 1 GHz grade on its own sources: the crossing bench at its periods, then sign-off of the
# function of both levels
step grade1g-sources make grade1g-sources
step grade1g-crossing make crossing-1g-rtl
step signoff-part-1g signoff run signoff/wgacc_part_1g.toml --only lock,design,bench --out build/ci/signoff-wgacc_part_1g
step signoff-top-1g signoff run signoff/wgacc_1g.toml --only lock,design,bench --out build/ci/signoff-wgacc_1g

# the spare-cell base and ECO 2: lock, design and bench of both spare levels, the link tests of
# the crossing bench on ECO 2's sources, then sign-off of ECO 2's function
step spare-sources make spare-sources eco2-sources
step signoff-part-spare signoff run signoff/wgacc_part_1g_spare.toml --only lock,design,bench --out build/ci/signoff-wgacc_part_1g_spare
step signoff-top-spare signoff run signoff/wgacc_1g_spare.toml --only lock,design,bench --out build/ci/signoff-wgacc_1g_spare
step eco2-crossing make crossing-eco2-rtl
step signoff-eco2 signoff run signoff/wgacc_1g_eco2.toml --only lock,design,bench --out build/ci/signoff-wgacc_1g_eco2

# the derivative in two rows on its own sources: the crossing bench with the link tests on its RTL,
# then sign-off of its function
step derivative-sources make derivative-sources
step derivative-crossing make crossing-2x2-rtl
step signoff-2x2 signoff run signoff/wgacc_2x2.toml --only lock,design,bench --out build/ci/signoff-wgacc_2x2

# the low-power revision on its own sources: the gate test on its RTL and on a copy with a gate
# held open or starved, the link tests on its RTL, then sign-off of the function of both levels
step lp-sources make lp-sources
step lp-gates make gate-test-lp-rtl gate-test-lp-bad
step lp-crossing make crossing-lp-rtl
step signoff-part-lp signoff run signoff/wgacc_part_lp.toml --only lock,design,bench --out build/ci/signoff-wgacc_part_lp
step signoff-top-lp signoff run signoff/wgacc_lp.toml --only lock,design,bench --out build/ci/signoff-wgacc_lp

# the derivative with one store macro on its own sources: the gate test on its RTL and on copies with
# the store's gate held open or its bind removed, the port comparison with wgacc_lp, then sign-off
# of its function
step ram256-sources make ram256-sources
step ram256-gates make gate-test-ram256-rtl gate-test-ram256-bad
step ram256-ports make ports-ram256
step signoff-ram256 signoff run signoff/wgacc_lp_ram256.toml --only lock,design,bench --out build/ci/signoff-wgacc_lp_ram256

# the link outputs and the command slot of every top, from each level's RTL
step reset-structure make reset-structure

# partition flow to global placement with its equivalence check, then the early sign-off of both levels
step flow make ci-flow
step early make early
step floorplan make check-floorplan
step early-1g make early-1g
step early-spare make early-spare

# the derivative's flow through global placement on the released partition's views, held to its
# floorplan targets and to the early sign-off
step flow-2x2 make ci-flow-2x2

# the revision's partition through global placement and on to its views, and its top through
# global placement, each held to its floorplan targets and to the early sign-off
step flow-lp make ci-flow-lp

# the derivative through global placement on the revision's partition views, held to its floorplan
# targets and to the early sign-off, and its floorplan check seen failing on a turned or moved store
step flow-ram256 make ci-flow-ram256 check-floorplan-ram256-bad

echo "failed steps: ${failures[*]:-none}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
