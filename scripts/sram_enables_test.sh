#!/bin/sh
# =============================================================================
# sram_enables_test.sh  SRAM enable and netlist BIST checks against bad inputs
# =============================================================================

# sram_enables_test.sh sram-enables|mbist-netlist FILE_LIST FOLDER [MBIST_LOG]
# The file list is the bench's on the final netlists, and the log is the
# mbist run's on the RTL with the SRAM trace. Each damaged case must make the
# check fail with the expected miss; the netlists as they are must pass.

check=$1
files=$2
work=$3
mbist=${4:-}
make=${MAKE:-make}
misses=0
mkdir -p $work

[ -f $files ] || { echo "wrong no file list at $files"; exit 1; }

# expect pass|fail NAME MISS MAKE_ARGUMENTS...: a failing case must print MISS
expect() {
  want=$1
  name=$2
  item=$3
  shift 3
  $make --no-print-directory -o $files $check SRAM_DIR=$work/$name "$@" > $work/$name.log 2>&1
  status=$?
  result=crash
  grep -q '^PASS ' $work/$name.log && result=pass
  grep -qE '^(MISS |BENCH FAIL)' $work/$name.log && result=fail
  [ $status -eq 0 ] || [ "$result" != pass ] || result=crash
  [ $status -ne 0 ] || [ "$result" != fail ] || result=crash
  [ "$result" != fail ] || grep -qE "$item" $work/$name.log || result="fail elsewhere"
  if [ "$result" = $want ]; then
    echo "ok    $name (exit $status)"
  else
    echo "wrong $name (exit $status, expected $want, got $result)"
    grep -E '^(MISS|FAIL|BENCH)' $work/$name.log | head -5
    misses=$((misses + 1))
  fi
}

case $check in
  sram-enables)
    # The RTL's mbist trace as both runs, as it is and with 42 more writes to
    # one burst bank, which release 1.0 made while the reset was held. Only
    # the count rule can see them, because both sides agree.
    [ -f "$mbist" ] || { echo "wrong no mbist log at $mbist"; exit 1; }
    for name in march_intact extra_writes; do
      mkdir -p $work/$name/rtl $work/$name/netlist
    done
    cp $mbist $work/march_intact/rtl/mbist.log
    cp $mbist $work/march_intact/netlist/mbist.log
    sed '/u_burst_bank0\.u_ram /s/ writes 1280 / writes 1322 /' $mbist > $work/extra_writes/rtl/mbist.log
    cp $work/extra_writes/rtl/mbist.log $work/extra_writes/netlist/mbist.log
    cmp -s $mbist $work/extra_writes/rtl/mbist.log && { echo "wrong no burst bank with 1280 writes in $mbist"; exit 1; }
    expect pass march_intact - SRAM_RUNS=mbist \
      -o $work/march_intact/rtl/mbist.log -o $work/march_intact/netlist/mbist.log
    expect fail extra_writes "^MISS  mbist: .*u_burst_bank0\.u_ram made 1322 writes and 1280 reads" SRAM_RUNS=mbist \
      -o $work/extra_writes/rtl/mbist.log -o $work/extra_writes/netlist/mbist.log

    # The top netlist of the list, with the result queue's SRAM enabled on
    # every edge: its macro's ce_in and its clock gate's ENA tied high, since
    # the gate passes only the edges that it is enabled on. Its extra reads
    # change no result, so the bench passes and only this check sees them; an
    # extra burst-bank read would fail the bench's own rule first.
    top=$(grep -m1 '/mle_top/[^/]*\.v$' $files)
    [ -n "$top" ] || { echo "wrong no top netlist in $files"; exit 1; }
    python3 scripts/damage_sram.py $top u_result_queue $work/always_enabled.v --ce "1'b1" --ena "1'b1" \
      || { echo "wrong no SRAM enable found in $top"; exit 1; }
    sed "s|^$top\$|$work/always_enabled.v|" $files > $work/always_enabled.f
    expect pass as_built - SRAM_RUNS=idle
    expect fail always_enabled "^MISS  idle: u_result_queue\.u_ram differs" SRAM_RUNS=idle \
      SRAM_FILES=$work/always_enabled.f
    ;;
  mbist-netlist)
    # A decoder fault in every 128x64 SRAM, which the mbist run does not expect
    expect pass as_built -
    expect fail decoder_fault "^BENCH FAIL" SRAM_ARGS_mbist=+sram_fault_128x64
    ;;
  *)
    echo "wrong unknown check $check"
    exit 1
    ;;
esac

if [ $misses -gt 0 ]; then
  echo "FAIL  $check test: $misses cases wrong"
  exit 1
fi
echo "PASS  $check test: every case as expected"
