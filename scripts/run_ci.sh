#!/usr/bin/env bash
# =====================================================================
# run_ci.sh   continuous-integration checks with a pass count
# =====================================================================
set -uo pipefail
cd "$(dirname "$0")/.."

passed=0
failed=0
failures=()

# One check: a name and a command; its log goes to build/ci/NAME.log
check() {
  local name=$1
  shift
  mkdir -p build/ci
  local start=$SECONDS
  if "$@" >"build/ci/$name.log" 2>&1; then
    passed=$((passed + 1))
    echo "PASS  $name  ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "FAIL  $name  ($((SECONDS - start)) s)"
    tail -n 25 "build/ci/$name.log"
  fi
}

# Model and own checks
check model        python3 model/test_model.py
check slvt_fails   make slvt-selftest
check floor_fails  make check-floorplan-selftest
check reset_fails  make reset-x-selftest
check reset_write_fails  make reset-write-selftest
check sizes_fails  make unit-sizes-selftest

# The top's bench, coverage and mutants take about as long as all the
# other checks together, so they run beside them; their result is added
# in at the end, and a stream that leaves no result counts as failed.
mkdir -p build/ci
rm -f build/ci/top_bench.result
(
  passed=0
  failed=0
  failures=()
  check top_bench  signoff run signoff/dace_top.toml --only lock,design,bench,coverage,mutants -j 8 --out build/ci/signoff_top_bench
  echo "$passed $failed ${failures[*]}" > build/ci/top_bench.result
) > build/ci/top_bench.txt &
top_bench_pid=$!

# Function: lock, design, bench and coverage of the partition, the
# control outputs after a reset from X, and the estimates after a reset
# that cuts a write
check part_bench   signoff run signoff/dace_part.toml --only lock,design,bench,coverage -j 4 --out build/ci/signoff_part_bench
check reset_x      make reset-x
check reset_write  make reset-write

# Flow through global placement of the partition, then equivalence
check part_flow    make ci-flow
check part_equiv   make equiv-part
check floorplan    make check-floorplan-part

# Scan shift through every chain of the stitched partition
check scan_shift   make scan-shift-part
check scan_fails   make scan-shift-selftest

# Constraints and taps before routing; the top's netlist needs the
# partition's views from the placed partition
check top_synth    make abstract-part synth-top
check pins         make check-pins
check pins_fails   make check-pins-selftest
check part_early   signoff run signoff/dace_part.toml --early build/dace_part/5_dplace.def --out build/ci/signoff_part_early
check top_early    signoff run signoff/dace_top.toml --early build/dace_top/synth.v --out build/ci/signoff_top_early

wait $top_bench_pid
cat build/ci/top_bench.txt
if [ -f build/ci/top_bench.result ]; then
  read -r bench_passed bench_failed bench_failures < build/ci/top_bench.result
  passed=$((passed + bench_passed))
  failed=$((failed + bench_failed))
  [ -n "$bench_failures" ] && failures+=($bench_failures)
else
  failed=$((failed + 1))
  failures+=("top_bench")
fi

echo
for name in "${failures[@]}"; do
  echo "failed: $name"
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
