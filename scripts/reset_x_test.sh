#!/bin/sh
# =============================================================================
# reset_x_test.sh  Four-state reset check against damaged RTL
# =============================================================================

# reset_x_test.sh FOLDER
# Each damaged copy of the top's RTL must make the check fail with the
# expected miss; the RTL as it stands must pass.

work=$1
make=${MAKE:-make}
misses=0
mkdir -p $work
rtl=$(python3 -c 'import json; print(" ".join(f for f in json.load(open("design.json"))["files"] if f.startswith("rtl/")))')

# expect pass|fail NAME MISS FILE SED: a failing case must print MISS, with
# FILE of the RTL replaced by a copy edited by SED
expect() {
  want=$1
  name=$2
  item=$3
  file=$4
  edit=$5
  files=$rtl
  if [ "$file" != - ]; then
    mkdir -p $work/$name
    sed "$edit" $file > $work/$name/$(basename $file)
    if cmp -s $file $work/$name/$(basename $file); then
      echo "wrong $name (the edit changed nothing in $file)"
      misses=$((misses + 1))
      return
    fi
    files=$(echo "$rtl" | sed "s|$file|$work/$name/$(basename $file)|")
  fi
  $make --no-print-directory reset-x RESET_X_DIR=$work/$name RESET_X_RTL="$files" > $work/$name.log 2>&1
  status=$?
  result=crash
  grep -q '^PASS ' $work/$name.log && result=pass
  grep -q '^MISS ' $work/$name.log && result=fail
  [ $status -eq 0 ] || [ "$result" != pass ] || result=crash
  [ $status -ne 0 ] || [ "$result" != fail ] || result=crash
  [ "$result" != fail ] || grep -q "^MISS .*$item" $work/$name.log || result="fail elsewhere"
  if [ "$result" = $want ]; then
    echo "ok    $name (exit $status)"
  else
    echo "wrong $name (exit $status, expected $want, got $result)"
    grep -E '^(MISS|FAIL)' $work/$name.log | head -5
    misses=$((misses + 1))
  fi
}

# RTL as it stands
expect pass rtl - -

# The lane's photon buffer flags lose their reset, so a lane reads busy
# with an unknown value from reset on
expect fail buffer_flags "u_lane[0-3].stat_busy unknown" rtl/lane/mle_lane_intake.sv \
  's/if (!rst_n || this_release) begin/if (this_release) begin/'

echo "$misses wrong"
[ $misses -eq 0 ]
