#!/bin/sh
# =============================================================================
# scan_shift_test.sh  Scan shift check against damaged netlists
# =============================================================================

# scan_shift_test.sh lane|top NETLIST FOLDER [LANE_NETLIST]
# Each damaged copy must make the check fail with the expected miss; the
# netlist as placed must pass.

level=$1
netlist=$2
work=$3
lane_netlist=${4:-$netlist}
make=${MAKE:-make}
misses=0
mkdir -p $work

[ -f $netlist ] || { echo "wrong no placed netlist at $netlist"; exit 1; }

# expect pass|fail NAME MISS NETLIST: a failing case must print MISS
expect() {
  want=$1
  name=$2
  item=$3
  copy=$4
  $make --no-print-directory -o $netlist -o $lane_netlist scan-shift-$level \
    SCAN_DIR=$work/$name SCAN_$(echo $level | tr a-z A-Z)_NETLIST=$copy > $work/$name.log 2>&1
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

# Netlist as placed
expect pass placed - $netlist

# Chain cut: the first scan flop's scan input tied low, spares aside
python3 -c "import re, sys; t = open(sys.argv[1]).read(); \
print(re.sub(r'\.SI\((?!spare_)[^)]*\)', \".SI(1'b0)\", t, count=1), end='')" $netlist > $work/chain_cut.v
expect fail chain_cut "tied to constant 0" $work/chain_cut.v

# The first scan flop cut off from the scan enable, so it captures in shift,
# spares aside
awk '/^ *SDF/ && !/ spare_/ && !done { inside = 1 }
     inside && /\.SE\(/ { sub(/\.SE\([^)]*\)/, ".SE(1'"'"'b0)"); inside = 0; done = 1 }
     { print }' $netlist > $work/scan_enable.v
cmp -s $netlist $work/scan_enable.v && { echo "wrong no scan flop's SE in $netlist"; exit 1; }
expect fail scan_enable "chain [0-9]*: output" $work/scan_enable.v

# The first SRAM enabled by the scan enable itself, at its macro's ce_in and
# at its clock gate's ENA, since a gate closed in shift would pass no edge
sram=$(grep -m1 -oE '^ *fakeram[^ ]* +\\?[^ ]+\.u_ram ' $netlist | awk '{print $2}' | sed 's/^\\//; s/\.u_ram$//')
[ -n "$sram" ] || { echo "wrong no SRAM macro in $netlist"; exit 1; }
python3 scripts/damage_sram.py $netlist $sram $work/sram_enable.v --ce test_scan_en --ena test_scan_en \
  || { echo "wrong no damaged copy at $sram"; exit 1; }
expect fail sram_enable "SRAM enables" $work/sram_enable.v

# Lock-up latches of the top's chains
if [ $level = top ]; then
  # The first lock-up latch's data input tied low
  awk '/^ *DLLx/ && !done { inside = 1 }
       inside && /\.D\(/ { sub(/\.D\([^)]*\)/, ".D(1'"'"'b0)"); inside = 0; done = 1 }
       { print }' $netlist > $work/lockup_cut.v
  expect fail lockup_cut "tied to constant 0" $work/lockup_cut.v

  # The first lock-up latch clocked behind the gate of the flop that it feeds
  python3 - $netlist $work/lockup_clock.v <<'EOF'
import re
import sys
text = open(sys.argv[1]).read()
latch = re.search(r"^ *DLLx\S+ +\S+ +\((.*?)\);", text, re.M | re.S)
pins = dict(re.findall(r"\.(\w+)\(([^)]*)\)", latch.group(1)))
capture = re.search(r"\([^;]*?\.SI\(" + re.escape(pins["Q"]) + r"\)", text)
capture_clock = re.search(r"\.CLK\(([^)]*)\)", capture.group(0)).group(1)
statement = latch.group(0).replace(f".CLK({pins['CLK']})", f".CLK({capture_clock})")
open(sys.argv[2], "w").write(text.replace(latch.group(0), statement))
EOF
  expect fail lockup_clock "lock-up latch" $work/lockup_clock.v
fi

# A spare flop clocked, so that it is no longer a tied spare but a flop on
# no chain
sed "s/\(spare_00_sdfhx1_1 (\.CLK(\)[^)]*)/\1core_clk)/" $netlist > $work/clocked_spare.v
expect fail clocked_spare "scan flops on no chain" $work/clocked_spare.v

echo "$misses wrong"
[ $misses -eq 0 ]
