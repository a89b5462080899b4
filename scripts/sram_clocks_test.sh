#!/bin/sh
# =============================================================================
# sram_clocks_test.sh  SRAM clock check against a held-open clock gate
# =============================================================================

# sram_clocks_test.sh TOP_NETLIST SRAM FOLDER
# The SRAM's clock gate in a copy of the top netlist gets its ENA pin tied
# high. The check must then fail on that SRAM's clock in the idle run, where
# the spine's SRAMs must never be clocked. The netlist as it stands is judged
# by the check itself.

top=$1
sram=$2
work=$3
make=${MAKE:-make}
mkdir -p $work

[ -f $top ] || { echo "wrong no top netlist at $top"; exit 1; }

# Damaged copy: the first cell of the SRAM's clock gate, which must be an ICG
python3 - $top $sram $work/gate_open.v <<'EOF' || exit 1
import re
import sys

source, sram, copy = sys.argv[1:]
text = open(source).read()
cells = list(re.finditer(r"^\s*(\S+)\s+\\?(" + re.escape(sram) + r"\.u_clock_gate\S*)\s*\((.*?)\);", text, re.M | re.S))
if not cells:
    print(f"wrong no clock gate of {sram} in {source}")
    sys.exit(1)
cell = cells[0]
if not cell.group(1).startswith("ICG"):
    print(f"wrong {cell.group(2)} is a {cell.group(1)}, not a clock gate")
    sys.exit(1)
pins, count = re.subn(r"\.ENA\([^()]*\)", ".ENA(1'b1)", cell.group(3))
if count != 1:
    print(f"wrong {cell.group(2)} has {count} ENA pins")
    sys.exit(1)
start, end = cell.span(3)
open(copy, "w").write(text[:start] + pins + text[end:])
print(f"ok    {cell.group(2)} ({cell.group(1)}) with ENA tied high in {copy}")
EOF

# The whole check on the damaged copy, with the lane netlist as it stands
$make --no-print-directory sram-clocks SRAM_CLOCK_DIR=$work/gate_open \
  SRAM_CLOCK_NETLIST_mle_top=$work/gate_open.v > $work/gate_open.log 2>&1
status=$?
grep -E "^(MISS|PASS)  [a-z]+ +$sram |^FAIL  " $work/gate_open.log

if [ $status -eq 0 ]; then
  echo "FAIL  sram-clocks test: the check passed with the clock gate of $sram held open"
  exit 1
fi
if ! grep -qE "^MISS  idle +$sram +edges +[1-9][0-9]* .*edges without an access.*where it must never be" \
    $work/gate_open.log; then
  echo "FAIL  sram-clocks test: the check failed, but not on $sram clocked in the idle run"
  exit 1
fi
echo "PASS  sram-clocks test: the check fails on $sram clocked through a held-open gate"
