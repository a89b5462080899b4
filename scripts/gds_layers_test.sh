#!/bin/sh
# =============================================================================
# gds_layers_test.sh  Layer comparison against damaged GDS copies
# =============================================================================

# Usage: gds_layers_test.sh BASE.gds ECO.gds LYP WORK. The ECO's own GDS must
# pass, and copies with an added Active shape or a moved cell must fail.

base=$1
eco=$2
lyp=$3
work=$4
python=${KLAYOUT_PYTHON:-python3}
misses=0
mkdir -p $work

$python - "$eco" $work <<'PY' || exit 1
import sys
import klayout.db as kdb

eco, work = sys.argv[1:]
layout = kdb.Layout()
layout.read(eco)
top = layout.top_cell()
top.shapes(layout.layer(11, 0)).insert(kdb.Box(1000, 1000, 1270, 1540))
layout.write(f'{work}/active_shape.gds')

layout = kdb.Layout()
layout.read(eco)
top = layout.top_cell()
for inst in top.each_inst():
    if layout.cell(inst.cell_index).name.startswith('spare_') or '_ASAP7_75t_' in layout.cell(inst.cell_index).name:
        inst.transform(kdb.Trans(kdb.Vector(54, 0)))
        break
layout.write(f'{work}/moved_cell.gds')
PY

# expect pass|fail NAME GDS TEXT: a failing case must print TEXT
expect() {
  $python scripts/gds_layers.py $base $3 --lyp $lyp --base-max-layer 18 --out $work/$2.txt > $work/$2.log 2>&1
  status=$?
  if [ $1 = pass ] && [ $status -eq 0 ] && grep -q '^PASS' $work/$2.log; then
    echo "ok    $2"
  elif [ $1 = fail ] && [ $status -eq 1 ] && grep -q "^FAIL  $4" $work/$2.log; then
    echo "ok    $2 ($(head -1 $work/$2.log))"
  else
    echo "wrong $2 (exit $status, expected $1)"
    cat $work/$2.log
    misses=$((misses + 1))
  fi
}

expect pass eco_as_built $eco
expect fail active_shape $work/active_shape.gds "base layer 11/0"
expect fail moved_cell $work/moved_cell.gds "cell placements differ"

echo "$misses wrong"
[ $misses -eq 0 ]
