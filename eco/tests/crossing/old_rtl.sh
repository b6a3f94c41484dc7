#!/bin/bash
# Link tests on release 1.6's RTL, each level expected to show the faults of its reset control
# Usage: eco/tests/crossing/old_rtl.sh   (RELEASE=022460a, OUT=DIR, and SEEDS, JOBS, PULSES,
#        LINE_TRIALS as run.sh takes them)
set -e

root=$(cd "$(dirname "$0")/../../.." && pwd)
release=${RELEASE:-022460a}
out=${OUT:-$root/build/crossing_old}
mkdir -p "$out"

# level, clk and hclk periods, the release's patches as its make files apply them, the faults
levels="eco1 grade lp"
eco1_periods="1.111 2.2231"
eco1_patches="eco/rtl.patch eco/bench.patch"
eco1_faults="late_words port_edges consistency line_words"
grade_periods="1.0 2.222"
grade_patches="eco/rtl.patch eco/bench.patch grade1g/rtl.patch grade1g/bench.patch"
grade_faults="late_words port_edges consistency line_words"
lp_periods="1.111 2.2231"
lp_patches="eco/rtl.patch eco/bench.patch eco2/rtl.patch lp/rtl.patch"
lp_faults="port_edges consistency line_words"

# The release's sources with its own patch files, in a copy of their own.
for level in $levels; do
  patches=${level}_patches
  src=$out/$level/src
  rm -rf "$src"
  mkdir -p "$src"
  git -C "$root" archive "$release" | tar -x -C "$src"
  for patch in ${!patches}; do
    patch -d "$src" -p1 --no-backup-if-mismatch -s < "$src/$patch"
  done
  echo "$level: $release with ${!patches}"
done

status=0
for level in $levels; do
  periods=${level}_periods
  faults=${level}_faults
  read -r clk_period hclk_period <<< "${!periods}"
  echo "==== $level, expecting $(echo ${!faults})"
  CLK_PERIOD_NS=$clk_period HCLK_PERIOD_NS=$hclk_period TESTS="link_pulse link_line" EXPECT="${!faults}" \
    OUT="$out/$level/runs" "$root/eco/tests/crossing/run.sh" "$out/$level/src/rtl" || status=1
done

if [ $status = 0 ]; then
  echo "PASS: every level of $release showed its faults"
else
  echo "FAIL: a level of $release did not show its faults as expected"
fi
exit $status
