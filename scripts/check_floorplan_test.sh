#!/bin/sh
# =============================================================================
# check_floorplan_test.sh  Floorplan check against damaged inputs
# =============================================================================

# Needs a placed lane (make place-lane), or the stage CHECK_STAGE names. Each
# damaged input must make the check fail; the lane itself must pass.

level=mle_lane
build=${BUILD:-build}
def=$build/$level/${CHECK_STAGE:-4_place}.def
work=$build/$level/check_test
misses=0
mkdir -p $work

check() {
  env DESIGN_NAME=$level RESULTS_DIR=$build/$level PLATFORM_DIR=${PLATFORM_DIR:-$FLOW_HOME/platforms/asap7} \
    SDC_FILE=constraints/${level}_flow.sdc SRAM_MACROS=4 "$@" ${OPENROAD:-openroad} -exit scripts/check_floorplan.tcl > $work/check.log 2>&1
}

# expect pass|fail NAME ITEM VARIABLES...: a failing case must miss ITEM
expect() {
  want=$1
  name=$2
  item=$3
  shift 3
  check "$@"
  status=$?
  result=crash
  grep -q '^[0-9]* misses$' $work/check.log && result=pass
  grep -q '^MISS' $work/check.log && result=fail
  [ $status -eq 0 ] || [ "$result" != pass ] || result=crash
  [ $status -ne 0 ] || [ "$result" != fail ] || result=crash
  [ "$result" != fail ] || grep -q "^MISS  $item" $work/check.log || result="fail elsewhere"
  if [ "$result" = $want ]; then
    echo "ok    $name (exit $status)"
  else
    echo "wrong $name (exit $status, expected $want, got $result)"
    grep -E '^(MISS|Error)' $work/check.log
    misses=$((misses + 1))
  fi
}

[ -f $def ] || { echo "wrong no placed lane at $def"; exit 1; }

# Placed lane as built
expect pass placed_lane - CHECK_DEF=$def

# West photon buffer turned back to R0, so its pins face the west edge
sed 's/^\( *- u_photon_buf0[^ ]* fakeram7_128x64 .*)\) FN ;/\1 N ;/' $def > $work/unmirrored.def
expect fail unmirrored_macro pins_face/u_photon_buf0 CHECK_DEF=$work/unmirrored.def

# Lane routed up to M7 by its settings
expect fail routing_layer routing_layer_setting CHECK_DEF=$def MAX_ROUTING_LAYER=M7

# Utilization target loosened in the settings
expect fail utilization_setting utilization_setting CHECK_DEF=$def CORE_UTILIZATION=60

# Keep-outs removed from the DEF
sed '/^BLOCKAGES/,/^END BLOCKAGES/d' $def > $work/no_keepouts.def
expect fail keepouts keepout/ CHECK_DEF=$work/no_keepouts.def

# One scan flop cut off from the scan enable
sed '0,/( [^ ]*DFF[^ ]* SE )/s/( [^ ]*DFF[^ ]* SE )//' $def > $work/loose_enable.def
expect fail scan_enable scan_enable CHECK_DEF=$work/loose_enable.def

# Root clock gate cut off from the scan enable
sed '0,/( u_clock_gate[^ ]* SE )/s/( u_clock_gate[^ ]* SE )//' $def > $work/loose_gate.def
expect fail gate_test_enable gate_test_enable CHECK_DEF=$work/loose_gate.def

# An SRAM's clock gate with its test enable left open
sed '0,/( u_photon_buf0.u_clock_gate[^ ]* SE )/s/( u_photon_buf0.u_clock_gate[^ ]* SE )//' $def > $work/open_sram_gate.def
expect fail open_sram_gate sram_gate_test_enable CHECK_DEF=$work/open_sram_gate.def

# Pulse table moved up into the photon buffer above it and out of the core
sed 's/^\( *- u_pulse_table_b[^ ]* fakeram_256x64 + [A-Z]* ( [0-9]*\) [0-9]* )/\1 30000 )/' $def > $work/illegal_macro.def
expect fail illegal_macro legal/u_pulse_table_b CHECK_DEF=$work/illegal_macro.def

# Cells left off the VDD net
sed 's/^\( *- VDD ( PIN VDD )\) ( \* VDD )/\1/' $def > $work/unconnected_supply.def
expect fail unconnected_supply supply_pins CHECK_DEF=$work/unconnected_supply.def

# A constraint on a port that the lane does not have
cp constraints/mle_lane.tcl $work/mle_lane.tcl
cp constraints/mle_lane_flow.sdc $work/unmatched.sdc
echo 'set_false_path -from [get_ports no_such_port]' >> $work/unmatched.sdc
expect fail unmatched_constraint constraints_match CHECK_DEF=$def CHECK_SDC=$work/unmatched.sdc

# Output delays dropped, which leaves the lane's outputs unconstrained
mkdir -p $work/open_outputs
sed '/set_output_delay/d' constraints/mle_lane.tcl > $work/open_outputs/mle_lane.tcl
cp constraints/mle_lane_flow.sdc $work/open_outputs/flow.sdc
expect fail unconstrained_endpoint constraint_coverage CHECK_DEF=$def CHECK_SDC=$work/open_outputs/flow.sdc

# Spares renamed out of their clusters, as if the spare stage had not run
sed 's/spare_\([0-9]\)/loose_\1/g' $def > $work/no_spares.def
expect fail no_spares spare_count CHECK_DEF=$work/no_spares.def

# Distance bound tighter than the grid allows
expect fail spare_distance spare_distance CHECK_DEF=$def SPARE_DISTANCE_BOUND=5

# One spare input taken off its tie net, left floating
sed '0,/( spare_00_nand2x1_1 A )/s/( spare_00_nand2x1_1 A )//' $def > $work/floating_spare.def
expect fail floating_spare spare_ties CHECK_DEF=$work/floating_spare.def

# One spare left movable
sed 's/^\( *- spare_00_xor2x1_1 [^ ]* + \)FIXED/\1PLACED/' $def > $work/movable_spare.def
expect fail movable_spare spare_fixed CHECK_DEF=$work/movable_spare.def

# An unclocked flop that is not a spare
sed 's/\( ( \)\(spare_03_sdfhx1_1 CLK )\)/\1\2/; s/spare_03_sdfhx1_1/u_stray_flop/g' $def > $work/stray_flop.def
expect fail unclocked_flop constraint_coverage CHECK_DEF=$work/stray_flop.def

echo "$misses wrong"
[ $misses -eq 0 ]
