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
# Layout of both levels, ECO stages included
# ------------------------------------------------------------------------------

step layout_lane $MAKE final-lane
step layout_top  $MAKE final-top

# ------------------------------------------------------------------------------
# Sign-off command, the lane first because the top's levels check reads it
# ------------------------------------------------------------------------------

step signoff_lane signoff run signoff/mle_lane.toml -j "$JOBS" $RECORD
step signoff_top  signoff run signoff/mle_top.toml  -j "$JOBS" $RECORD

# ------------------------------------------------------------------------------
# The project's own checks on the final netlists
# ------------------------------------------------------------------------------

step floorplan    $MAKE check-floorplan
step scan_shift   $MAKE scan-shift-lane scan-shift-top \
  SCAN_LANE_NETLIST=build/mle_lane/7_eco.v SCAN_TOP_NETLIST=build/mle_top/7_eco.v
step reset_x      $MAKE reset-x
step power_ratios $MAKE power-ratios
step vt_leakage   $MAKE vt-leakage
step flat_timing  $MAKE flat-timing

if [ ${#failed[@]} -gt 0 ]; then
  echo "not signed off: ${failed[*]}"
  exit 1
fi
echo "every level signed off"
