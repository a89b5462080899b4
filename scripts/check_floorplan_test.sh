#!/bin/sh
# =============================================================================
# check_floorplan_test.sh  Floorplan check against damaged inputs
# =============================================================================

# Needs a placed lane (make place-lane). Each damaged input must make the
# check fail; the placed lane itself must pass.

level=mle_lane
build=${BUILD:-build}
def=$build/$level/4_place.def
work=$build/$level/check_test
misses=0
mkdir -p $work

check() {
  env DESIGN_NAME=$level RESULTS_DIR=$build/$level PLATFORM_DIR=${PLATFORM_DIR:-$FLOW_HOME/platforms/asap7} \
    "$@" ${OPENROAD:-openroad} -exit scripts/check_floorplan.tcl > $work/check.log 2>&1
}

expect() {
  want=$1
  name=$2
  shift 2
  check "$@"
  status=$?
  result=crash
  grep -q '^[0-9]* misses$' $work/check.log && result=pass
  grep -q '^MISS' $work/check.log && result=fail
  [ $status -eq 0 ] || [ $result != pass ] || result=crash
  [ $status -ne 0 ] || [ $result != fail ] || result=crash
  if [ $result = $want ]; then
    echo "ok    $name (exit $status)"
  else
    echo "wrong $name (exit $status, expected $want, got $result)"
    grep -E '^(MISS|Error)' $work/check.log
    misses=$((misses + 1))
  fi
}

[ -f $def ] || { echo "wrong no placed lane at $def"; exit 1; }

# Placed lane as built
expect pass placed_lane CHECK_DEF=$def

# West photon buffer turned back to R0, so its pins face the west edge
sed 's/^\( *- u_photon_buf0[^ ]* fakeram7_128x64 .*)\) FN ;/\1 N ;/' $def > $work/unmirrored.def
expect fail unmirrored_macro CHECK_DEF=$work/unmirrored.def

# Lane routed up to M7 by its settings
expect fail routing_layer CHECK_DEF=$def MAX_ROUTING_LAYER=M7

# Utilization target loosened in the settings
expect fail utilization_setting CHECK_DEF=$def CORE_UTILIZATION=60

# Keep-outs removed from the DEF
sed '/^BLOCKAGES/,/^END BLOCKAGES/d' $def > $work/no_keepouts.def
expect fail keepouts CHECK_DEF=$work/no_keepouts.def

# One scan flop cut off from the scan enable
sed '0,/( [^ ]* SE )/s/( [^ ]* SE )//' $def > $work/loose_enable.def
expect fail scan_enable CHECK_DEF=$work/loose_enable.def

echo "$misses wrong"
[ $misses -eq 0 ]
