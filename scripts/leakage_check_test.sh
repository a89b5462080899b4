#!/bin/sh
# =============================================================================
# leakage_check_test.sh  Threshold recovery's cell check on a moved cell
# =============================================================================

# The stage runs on the lane's ECO database with a setup floor that no cell
# reaches, so that nothing is swapped, and LEAKAGE_TEST_MOVE moves one cell
# by its width before the check. The stage must stop with FLW-0123.

odb=$1
cell=${2:-u_clock_gate.u_icg}
work=${LEAKAGE_TEST_DIR:?}
[ -f "$odb" ] || { echo "wrong no ECO database at $odb"; exit 1; }
[ -n "$LEAKAGE_STAGE_RUN" ] || { echo "wrong no stage command"; exit 1; }

rm -rf $work
mkdir -p $work
ln -s "$(cd "$(dirname "$odb")" && pwd)/$(basename "$odb")" $work/7_eco.odb

eval "env LEAKAGE_SETUP_FLOOR=1000000 LEAKAGE_TEST_MOVE=$cell $LEAKAGE_STAGE_RUN" > $work/8_leakage.log 2>&1
status=$?

if [ $status -ne 0 ] && grep -q 'ERROR FLW-0123' $work/8_leakage.log; then
  echo "ok    moved_cell (exit $status): $(grep 'ERROR FLW-0123' $work/8_leakage.log)"
  exit 0
fi
echo "wrong moved_cell (exit $status, expected FLW-0123)"
tail -5 $work/8_leakage.log
exit 1
