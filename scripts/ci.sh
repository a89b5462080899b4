#!/usr/bin/env bash
# ==============================================================================
# ci.sh  Checks that every landing must pass
# ==============================================================================

set -uo pipefail
cd "$(dirname "$0")/.."

LOGS=build/ci
rm -rf "$LOGS"
mkdir -p "$LOGS"

passed=0
failed=0
failures=()

# run NAME COMMAND...: one check, its log under build/ci
run() {
  local name=$1
  shift
  local start=$SECONDS
  if "$@" > "$LOGS/$name.log" 2>&1; then
    passed=$((passed + 1))
    echo "PASS  $name  ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "FAIL  $name  ($((SECONDS - start)) s)"
    tail -25 "$LOGS/$name.log" | sed 's/^/      /'
  fi
}

# A restricted sign-off run exits 0 on PARTIAL, OPEN or PASS and 1 on FAIL
signoff_only() {
  local config=$1 checks=$2 out=$3
  signoff run "$config" --only "$checks" --out "$out"
}

# ------------------------------------------------------------------------------
# Reference model
# ------------------------------------------------------------------------------

run model_tests python3 -m unittest discover -s model
run model_cases python3 model/gen_cases.py --check

# ------------------------------------------------------------------------------
# Function: lock, design, bench, coverage and mutants at both levels
# ------------------------------------------------------------------------------

run function_lane signoff_only signoff/mle_lane.toml lock,design,bench,coverage,mutants build/ci/function_lane
run function_top  signoff_only signoff/mle_top.toml  lock,design,bench,coverage,mutants build/ci/function_top
run bench_rtl     make bench

# ------------------------------------------------------------------------------
# Lane flow through placement and spares, equivalence and the floorplan check
# ------------------------------------------------------------------------------

run lane_flow            make spares-lane
run lane_floorplan       make check-floorplan-mle_lane
run floorplan_check_test make check-floorplan-test
run lane_equivalence     make equiv-lane

# ------------------------------------------------------------------------------
# Scan shift through every chain and the four-state reset check
# ------------------------------------------------------------------------------

run scan_shift_lane      make scan-shift-lane
run scan_shift_lane_test make scan-shift-lane-test
run scan_shift_top       make scan-shift-top
run scan_shift_top_test  make scan-shift-top-test
run reset_x              make reset-x
run reset_x_test         make reset-x-test

# ------------------------------------------------------------------------------
# Early sign-off of every level
# ------------------------------------------------------------------------------

run early_lane make early-lane
run early_top  make early-top

echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
