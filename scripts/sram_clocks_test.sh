#!/bin/sh
# =============================================================================
# sram_clocks_test.sh  SRAM clock check against damaged clock gates
# =============================================================================

# sram_clocks_test.sh TOP_NETLIST SRAM FOLDER LANE_NETLIST LANE_SRAM
# Three damaged copies, each checked with the other level's netlist as it
# stands; the netlists as they stand are judged by the check itself.
#   gate_open:      the top SRAM's clock gate with its ENA pin tied high. The
#                   check must fail on that SRAM in the idle run, where the
#                   spine's SRAMs must never be clocked.
#   clock_inverted: the lane SRAM's clock gate clocked through an inverter, so
#                   that its macro is clocked on the falling edge of core_clk.
#                   The check must fail on that SRAM in the workload run, with
#                   edges apart from the accessed edges of core_clk, or with
#                   the bench's own access time error on that SRAM, which
#                   stops the run before the check's count is printed.
#   scan_enable:    the lane SRAM's clock gate with its ENA pin driven by
#                   test_scan_en. The check must fail on that SRAM in the
#                   lane's own scan shift, where no SRAM may be clocked.

top=$1
sram=$2
work=$3
lane=$4
lane_sram=$5
make=${MAKE:-make}
misses=0
mkdir -p $work

[ -f "$top" ] || { echo "FAIL  sram-clocks test: no top netlist at $top"; exit 1; }
[ -f "$lane" ] || { echo "FAIL  sram-clocks test: no lane netlist at $lane"; exit 1; }

# expect NAME PATTERN MAKE_ARGUMENTS...: the check must fail with PATTERN
expect() {
  name=$1
  pattern=$2
  shift 2
  $make --no-print-directory --eval=".PRECIOUS: $work/$name/bench/workload.log" \
    sram-clocks SRAM_CLOCK_DIR=$work/$name "$@" > $work/$name.log 2>&1
  status=$?
  grep -E "^MISS  |^FAIL  " $work/$name.log | head -6
  if [ $status -eq 0 ]; then
    echo "wrong $name: the check passed"
    misses=$((misses + 1))
  elif ! grep -qE "$pattern" $work/$name.log $work/$name/bench/workload.log 2>/dev/null; then
    echo "wrong $name: the check failed, but not as expected ($pattern)"
    misses=$((misses + 1))
  else
    echo "ok    $name (exit $status)"
  fi
}

python3 scripts/damage_sram.py $top $sram $work/gate_open.v --ena "1'b1" || exit 1
expect gate_open "^MISS  idle +$sram +edges +[1-9][0-9]* .*edges without an access.*where it must never be" \
  SRAM_CLOCK_NETLIST_mle_top=$work/gate_open.v

python3 scripts/damage_sram.py $lane $lane_sram $work/clock_inverted.v --invert-clock || exit 1
expect clock_inverted "^MISS  workload +[^ ]*$lane_sram +edges +[1-9][0-9]* .*edges without an access|SRAM access off the core edge: [^ ]*$lane_sram" \
  SRAM_CLOCK_NETLIST_mle_lane=$work/clock_inverted.v SRAM_CLOCK_RUNS=workload SRAM_CLOCK_IDLE=

python3 scripts/damage_sram.py $lane $lane_sram $work/scan_enable.v --ena test_scan_en || exit 1
expect scan_enable "^MISS  shift_lane +$lane_sram +edges +[1-9][0-9]* .*edges without an access" \
  SRAM_CLOCK_NETLIST_mle_lane=$work/scan_enable.v SRAM_CLOCK_RUNS= SRAM_CLOCK_IDLE=

if [ $misses -gt 0 ]; then
  echo "FAIL  sram-clocks test: $misses cases wrong"
  exit 1
fi
echo "PASS  sram-clocks test: the check fails on a held-open gate ($sram), an inverted gate clock ($lane_sram)" \
  "and a gate opened by scan enable in the lane's shift ($lane_sram)"
