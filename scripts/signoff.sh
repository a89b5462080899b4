#!/usr/bin/env bash
# ==============================================================================
# signoff.sh  Rebuild every level to GDS and sign it off
# ==============================================================================

set -uo pipefail
cd "$(dirname "$0")/.."

MAKE=${MAKE:-make}
JOBS=${SIGNOFF_JOBS:-4}
RECORD=${SIGNOFF_RECORD:---record}
LOGS=build/signoff-logs
mkdir -p "$LOGS"

failed=()

# step NAME COMMAND...: one step, its log under build/signoff-logs
step() {
  local name=$1
  shift
  local start=$SECONDS
  if "$@" > "$LOGS/$name.log" 2>&1; then
    echo "PASS  $name  ($((SECONDS - start)) s)"
  else
    failed+=("$name")
    echo "FAIL  $name  ($((SECONDS - start)) s)"
  fi
  grep -E '^SIGNOFF ' "$LOGS/$name.log" | sed 's/^/      /'
}

# ------------------------------------------------------------------------------
# Layout of both levels from the RTL, release 1.2 and release 1.0's base
# ------------------------------------------------------------------------------

# Release 1.2's layouts, built from its own commit alongside the rest, are
# the frozen reference of both levels' sign-off, and release 1.0's base gives
# the outline and pins that every release keeps.
$MAKE release-1.2-check > "$LOGS/release_1.2_check.log" 2>&1 &
release_12=$!
$MAKE base-check > "$LOGS/base_check.log" 2>&1 &
base=$!

step layout_lane $MAKE -j 4 final-lane
step layout_top  $MAKE -j 4 final-top

# wait_step NAME PID: a step that ran alongside, judged by its log
wait_step() {
  if wait "$2"; then
    echo "PASS  $1  (built alongside)"
  else
    failed+=("$1")
    echo "FAIL  $1  (built alongside)"
  fi
  grep -E '^(PASS|FAIL)  ' "$LOGS/$1.log" | sed 's/^/      /'
}

wait_step release_1.2_check $release_12
wait_step base_check $base

# ------------------------------------------------------------------------------
# Sign-off command, the lane first because the top's levels check reads it
# ------------------------------------------------------------------------------

step signoff_lane signoff run signoff/mle_lane.toml -j "$JOBS" $RECORD
step signoff_top  signoff run signoff/mle_top.toml  -j "$JOBS" $RECORD

# ------------------------------------------------------------------------------
# The project's own checks on the final netlists
# ------------------------------------------------------------------------------

step floorplan    $MAKE check-floorplan FLOORPLAN_STAGE=8_leakage
step scan_shift   $MAKE scan-shift-lane scan-shift-top \
  SCAN_LANE_NETLIST=build/mle_lane/8_leakage.v SCAN_TOP_NETLIST=build/mle_top/8_leakage.v
step reset_x      $MAKE reset-x
step power_ratios $MAKE power-ratios
step vt_leakage   $MAKE vt-leakage
step vt_origin    $MAKE vt-origin
step flat_timing  $MAKE flat-timing
step sram_enables $MAKE sram-enables
step sram_clocks  $MAKE sram-clocks
step sram_clock_bench $MAKE sram-clock-bench
step mbist_netlist $MAKE mbist-netlist
step power_recovery $MAKE power-recovery

# ------------------------------------------------------------------------------
# Power and IR reports, from the power runs and both sign-off runs above
# ------------------------------------------------------------------------------

step reports      $MAKE reports

# ------------------------------------------------------------------------------
# Hand-off views of both levels, and a fresh timing session on them
# ------------------------------------------------------------------------------

step handoff        $MAKE handoff
step handoff_timing $MAKE -j 4 handoff-timing
step hold_report    $MAKE hold-report

# ------------------------------------------------------------------------------
# Each own check against its damaged inputs
# ------------------------------------------------------------------------------

step floorplan_test    $MAKE check-floorplan-test FLOORPLAN_STAGE=8_leakage
step scan_shift_test   $MAKE scan-shift-lane-test scan-shift-top-test \
  SCAN_LANE_NETLIST=build/mle_lane/8_leakage.v SCAN_TOP_NETLIST=build/mle_top/8_leakage.v
step reset_x_test      $MAKE reset-x-test
step power_ratios_test $MAKE power-ratios-test
step vt_leakage_test   $MAKE vt-leakage-test
step flat_timing_test  $MAKE flat-timing-test
step sram_enables_test $MAKE sram-enables-test
step sram_clocks_test  $MAKE sram-clocks-test
step sram_clock_bench_test $MAKE sram-clock-bench-test
step sram_time_bench_test $MAKE sram-time-bench-test
step mbist_netlist_test $MAKE mbist-netlist-test
step reports_test      $MAKE reports-test
step handoff_timing_test $MAKE handoff-timing-test
step leakage_check_test $MAKE leakage-check-test

if [ ${#failed[@]} -gt 0 ]; then
  echo "not signed off: ${failed[*]}"
  exit 1
fi
echo "every level signed off"
