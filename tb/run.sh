#!/usr/bin/env bash
# =============================================================================
# run.sh  Build the mle_top bench and run each of its runs
# =============================================================================

# tb/run.sh [--rtl FILE_LIST] [RUN ...]   (no run named: all twelve)

set -u
cd "$(dirname "$0")/.."

RUNS=(
  "+test=workload"
  "+test=idle"
  "+test=quarter"
  "+test=edge"
  "+test=tables"
  "+test=mbist"
  "+test=mbist_reset +sram_fault_256x64"
  "+test=core_reset"
  "+test=fabric_reset"
  "+test=reset_random +seed=7"
  "+test=pileup"
  "+test=config"
)
PERIOD_NS=1
EXTRA=${TB_EXTRA:-}
BUILD=build/tb/obj
LOGS=build/tb/logs

# Sources
RTL_LIST=""
if [ "${1:-}" = "--rtl" ]; then
  RTL_LIST=$2
  shift 2
fi
if [ -n "$RTL_LIST" ]; then
  mapfile -t RTL < "$RTL_LIST"
elif [ -f design.json ]; then
  mapfile -t RTL < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))'; \
                     ls macros/*.sv)
else
  mapfile -t RTL < <(ls rtl/common/*_pkg.sv 2>/dev/null; \
                     ls rtl/common/*.sv rtl/lane/*.sv rtl/top/*.sv macros/*.sv 2>/dev/null | grep -v '_pkg\.sv$')
fi
KIT_CELLS=$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
BENCH=(tb/mle_stream_checker.sv tb/mle_ahb_checker.sv tb/mle_top_tb.sv)
if [ ${#RTL[@]} -eq 0 ]; then
  echo "run.sh: no RTL found" >&2
  exit 1
fi

# Build
mkdir -p "$BUILD" "$LOGS"
if ! verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 4 \
       --top-module mle_top_tb -Mdir "$BUILD" -v "$KIT_CELLS" "${RTL[@]}" "${BENCH[@]}" > "$LOGS/build.log" 2>&1; then
  tail -30 "$LOGS/build.log"
  echo "run.sh: build failed, see $LOGS/build.log"
  exit 1
fi

# Runs
SELECTED=("$@")
FAILED=0
TOTAL=0
for ENTRY in "${RUNS[@]}"; do
  NAME=$(echo "$ENTRY" | sed 's/^+test=\([^ ]*\).*/\1/')
  if [ ${#SELECTED[@]} -gt 0 ] && ! printf '%s\n' "${SELECTED[@]}" | grep -qx "$NAME"; then
    continue
  fi
  START=$(date +%s.%N)
  # shellcheck disable=SC2086
  "$BUILD/Vmle_top_tb" $ENTRY $EXTRA +period_ns=$PERIOD_NS > "$LOGS/$NAME.log" 2>&1
  CODE=$?
  END=$(date +%s.%N)
  SECONDS_TAKEN=$(echo "$END - $START" | bc)
  TOTAL=$(echo "$TOTAL + $SECONDS_TAKEN" | bc)
  VERDICT=$(grep -E '^BENCH (PASS|FAIL)' "$LOGS/$NAME.log" | tail -1)
  if [ $CODE -ne 0 ] || [ "$VERDICT" != "BENCH PASS" ] || grep -q 'BENCH FAIL' "$LOGS/$NAME.log"; then
    FAILED=$((FAILED + 1))
    VERDICT=${VERDICT:-"BENCH FAIL (exit $CODE, no verdict)"}
  fi
  printf '%-14s %6.2f s  %s\n' "$NAME" "$SECONDS_TAKEN" "$VERDICT"
  grep '^FIGURE' "$LOGS/$NAME.log" | sed 's/^/               /'
done
printf 'total          %6.2f s  %d failed\n' "$TOTAL" "$FAILED"
[ $FAILED -eq 0 ]
