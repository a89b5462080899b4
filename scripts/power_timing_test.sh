#!/bin/sh
# =============================================================================
# power_timing_test.sh  Power, threshold and timing checks on damaged inputs
# =============================================================================

# power_timing_test.sh power-ratios|vt-leakage|flat-timing FOLDER LANE_NETLIST LANE_DB LANE_SPEF
# Each damaged copy must make the check fail with the expected miss.

check=$1
work=$2
netlist=$3
database=$4
spef=$5
make=${MAKE:-make}
misses=0
rm -rf $work
mkdir -p $work

for file in $netlist $database $spef; do
  [ -f $file ] || { echo "wrong no input $file"; exit 1; }
done

# expect NAME MISS VARIABLE=COPY...: the check must exit non-zero with MISS
expect() {
  name=$1
  item=$2
  shift 2
  $make --no-print-directory -o $netlist -o $database $check PT_DIR=$work/$name "$@" \
    > $work/$name.log 2>&1
  status=$?
  if [ $status -ne 0 ] && grep -q "^MISS .*$item" $work/$name.log; then
    echo "ok    $name (exit $status)"
  else
    echo "wrong $name (exit $status, expected a miss on '$item')"
    grep -E '^(MISS|PASS)' $work/$name.log | head -5
    tail -3 $work/$name.log
    misses=$((misses + 1))
  fi
}

case $check in

  power-ratios)
    # Every lane clock gate held open, so the lanes clock in idle
    sed -E "s/\.ENA\([^)]*\)/.ENA(1'b1)/" $netlist > $work/gates_open.v
    grep -q "ENA(1'b1)" $work/gates_open.v || { echo "wrong no clock gate in $netlist"; exit 1; }
    expect gates_open "idle " PT_NETLIST_mle_lane=$work/gates_open.v
    ;;

  vt-leakage)
    # Every second RVT cell of the lane swapped to its SLVT twin, leaving
    # out the spares, which are do-not-touch
    cat > $work/swap.tcl <<EOF
read_db $database
set count 0
foreach inst [[ord::get_db_block] getInsts] {
  set name [[\$inst getMaster] getName]
  if {[\$inst isDoNotTouch]} {
    continue
  }
  if {[regexp {^(.*)_ASAP7_75t_R\$} \$name -> base] && [incr count] % 2 == 0} {
    \$inst swapMaster [[ord::get_db] findMaster \${base}_ASAP7_75t_SL]
  }
}
write_db $work/slvt.odb
EOF
    $PNR -threads 1 -exit $work/swap.tcl > $work/swap.log 2>&1 && [ -f $work/slvt.odb ] \
      || { echo "wrong the damaged copy was not written"; tail -3 $work/swap.log; exit 1; }
    expect slvt "mle_lane SLVT" PT_DB_mle_lane=$work/slvt.odb
    ;;

  flat-timing)
    # Lane capacitances read ten times too large, as from a wrong unit
    sed 's/^\*C_UNIT 1 PF/*C_UNIT 10 PF/' $spef > $work/lane_cap.spef
    grep -q '^\*C_UNIT 10 PF' $work/lane_cap.spef || { echo "wrong no capacitance unit in $spef"; exit 1; }
    expect lane_cap "func  SS setup" PT_SPEF_mle_lane=$work/lane_cap.spef

    # Hold uncertainty of 150 ps in a copy of the top's constraints
    mkdir -p $work/sdc
    cp constraints/mle_top_*.sdc constraints/mle_top.tcl $work/sdc/
    sed -i 's/^set_clock_uncertainty -hold  10 /set_clock_uncertainty -hold  150 /' $work/sdc/mle_top.tcl
    grep -q 'hold  150 ' $work/sdc/mle_top.tcl || { echo "wrong no hold uncertainty in the SDC"; exit 1; }
    expect hold_margin "func  FF hold" PT_SDC_DIR=$work/sdc
    ;;

  *)
    echo "wrong unknown check $check"
    exit 1
    ;;
esac

echo "$misses wrong"
[ $misses -eq 0 ]
