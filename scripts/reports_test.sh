#!/bin/sh
# =============================================================================
# reports_test.sh  Power and IR reports on damaged inputs
# =============================================================================

# reports_test.sh FOLDER SIGNOFF_FOLDER POWER_FOLDER
# Intact copies must give every report, and each damaged copy must make its
# report fail with the expected miss.

work=$1
signoff=$2
power=$3
make=${MAKE:-make}
misses=0
rm -rf $work
mkdir -p $work

# ------------------------------------------------------------------------------
# Copies
# ------------------------------------------------------------------------------

# Sign-off folders are emptied by every run, so only the files that the
# reports read are copied, with their times.
copy_signoff() {
  for level in mle_lane mle_top; do
    mkdir -p $1/$level/ir
    cp -p $signoff/$level/report.json $1/$level/ || return 1
    for rail in VDD VSS; do
      cp -p $signoff/$level/ir/$rail.log $signoff/$level/ir/$rail.voltage.csv $1/$level/ir/ || return 1
    done
  done
}

copy_power() {
  mkdir -p $1
  for run in workload idle quarter summary; do
    cp -p $power/$run.json $1/ || return 1
  done
}

# expect NAME STATUS ITEM REPORT SIGNOFF POWER: the report must exit with
# STATUS (pass or fail), a failure with a miss on ITEM
expect() {
  name=$1
  status=$2
  item=$3
  report=$4
  $make --no-print-directory $work/$name/$report REPORT_DIR=$work/$name REPORT_SIGNOFF_DIR=$5 \
    REPORT_POWER_DIR=$6 > $work/$name.log 2>&1
  code=$?
  if [ $status = pass ] && [ $code -eq 0 ] && [ -s $work/$name/$report ]; then
    echo "ok    $name (exit 0)"
  elif [ $status = fail ] && [ $code -ne 0 ] && [ ! -f $work/$name/$report ] \
      && grep -q "^MISS .*$item" $work/$name.log; then
    echo "ok    $name (exit $code)"
  else
    echo "wrong $name (exit $code, expected to $status$([ $status = fail ] && echo " on '$item'"))"
    grep -E '^(MISS|INFO)' $work/$name.log | head -3
    tail -2 $work/$name.log
    misses=$((misses + 1))
  fi
}

copy_signoff $work/signoff || { echo "wrong no sign-off output to copy in $signoff"; exit 1; }
copy_power $work/power || { echo "wrong no power runs to copy in $power"; exit 1; }

# ------------------------------------------------------------------------------
# Intact copies
# ------------------------------------------------------------------------------

for report in power_mle_lane.rpt power_mle_top.rpt ir_mle_lane.rpt ir_mle_top.rpt; do
  expect intact_${report%.rpt} pass "" $report $work/signoff $work/power
done

# ------------------------------------------------------------------------------
# Damaged copies
# ------------------------------------------------------------------------------

# Top's VSS pin voltages cut in the middle of a line
copy_signoff $work/cut_csv
file=$work/cut_csv/mle_top/ir/VSS.voltage.csv
head -c $(( $(stat -c %s $file) / 2 )) $file > $file.cut && mv $file.cut $file
expect cut_csv fail "VSS.voltage.csv" ir_mle_top.rpt $work/cut_csv $work/power

# Lane's VDD pin voltages without the lines of the worst drop
copy_signoff $work/no_worst
file=$work/no_worst/mle_lane/ir/VDD.voltage.csv
python3 - $file <<'EOF'
import csv, sys
rows = list(csv.reader(open(sys.argv[1])))
worst = min(float(row[5]) for row in rows[1:])
kept = [rows[0]] + [row for row in rows[1:] if float(row[5]) > worst + 0.0001]
csv.writer(open(sys.argv[1], "w"), lineterminator="\n").writerows(kept)
EOF
expect no_worst fail "VDD.voltage.csv: worst drop" ir_mle_lane.rpt $work/no_worst $work/power

# Top's sign-off figures without the worst drop
copy_signoff $work/no_figure
python3 - $work/no_figure/mle_top/report.json <<'EOF'
import json, sys
report = json.load(open(sys.argv[1]))
del report["figures"]["ir_drop_mv"]
json.dump(report, open(sys.argv[1], "w"))
EOF
expect no_figure fail "ir_drop_mv" ir_mle_top.rpt $work/no_figure $work/power

# Workload power without the clock group of one lane
copy_power $work/no_group
python3 - $work/no_group/workload.json <<'EOF'
import json, sys
report = json.load(open(sys.argv[1]))
del report["partitions"]["u_lane2"]["Clock"]
json.dump(report, open(sys.argv[1], "w"))
EOF
expect no_group fail "u_lane2 has no group Clock" power_mle_top.rpt $work/signoff $work/no_group

# Idle power run missing
copy_power $work/no_idle
rm $work/no_idle/idle.json
expect no_idle fail "idle.json" power_mle_lane.rpt $work/signoff $work/no_idle

echo "$misses wrong"
[ $misses -eq 0 ]
