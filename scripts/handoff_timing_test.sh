#!/bin/sh
# =============================================================================
# handoff_timing_test.sh  Hand-off timing check on damaged SDC copies
# =============================================================================

# handoff_timing_test.sh FOLDER LANE_HANDOFF_FOLDER
# The lane's functional sessions at SS and FF must pass with the SDC as
# handed over and miss the damaged item with each damaged copy.

work=$1
lane=$2
make=${MAKE:-make}
runs="mle_lane_func_ss mle_lane_func_ff"
misses=0
rm -rf $work
mkdir -p $work

for file in $lane/mle_lane_func_ss.sdc $lane/mle_lane_func_ff.sdc; do
  [ -f $file ] || { echo "wrong no input $file"; exit 1; }
done

# expect pass|fail NAME ITEM: the check on the SDC copy in FOLDER/NAME/sdc
expect() {
  want=$1
  name=$2
  item=$3
  $make --no-print-directory handoff-timing HANDOFF_TIMING_RUNS="$runs" \
    HANDOFF_TIMING_DIR=$work/$name/timing HANDOFF_SDC_DIR_mle_lane=$work/$name/sdc > $work/$name.log 2>&1
  status=$?
  result=crash
  grep -q '^0 misses' $work/$name.log && result=pass
  grep -q '^MISS' $work/$name.log && result=fail
  [ $status -eq 0 ] || [ "$result" != pass ] || result=crash
  [ $status -ne 0 ] || [ "$result" != fail ] || result=crash
  [ "$result" != fail ] || grep -Eq "^MISS  $item" $work/$name.log || result="fail elsewhere"
  if [ "$result" = $want ]; then
    echo "ok    $name (exit $status)"
  else
    echo "wrong $name (exit $status, expected $want, got $result)"
    grep -E '^(MISS|PASS)' $work/$name.log | head -5
    tail -3 $work/$name.log
    misses=$((misses + 1))
  fi
}

# copy NAME: the handed-over SDC files of the lane in FOLDER/NAME/sdc
copy() {
  mkdir -p $work/$1/sdc
  cp $lane/*.sdc $work/$1/sdc/
}

# SDC as handed over
copy as_built
expect pass as_built -

# Setup uncertainty of 40 ps in place of 30 at SS
copy setup_margin
sed -i 's/^set_clock_uncertainty -setup 30\.0* core_clk$/set_clock_uncertainty -setup 40.000000 core_clk/' \
  $work/setup_margin/sdc/mle_lane_func_ss.sdc
grep -q 'setup 40.000000' $work/setup_margin/sdc/mle_lane_func_ss.sdc || { echo "wrong no setup uncertainty"; exit 1; }
expect fail setup_margin "mle_lane func +SS setup"

# Hold uncertainty of 20 ps in place of 10 at FF
copy hold_margin
sed -i 's/^set_clock_uncertainty -hold 10\.0* core_clk$/set_clock_uncertainty -hold 20.000000 core_clk/' \
  $work/hold_margin/sdc/mle_lane_func_ff.sdc
grep -q 'hold 20.000000' $work/hold_margin/sdc/mle_lane_func_ff.sdc || { echo "wrong no hold uncertainty"; exit 1; }
expect fail hold_margin "mle_lane func +FF hold"

# The clock left out, so the session has no finite slack
copy no_clock
sed -i '/^create_clock /d' $work/no_clock/sdc/mle_lane_func_ss.sdc
expect fail no_clock "mle_lane func SS"

echo "$misses wrong"
[ $misses -eq 0 ]
