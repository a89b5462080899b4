#!/bin/sh
# =============================================================================
# sram_clock_bench_test.sh  SRAM clock checker against damaged RTL
# =============================================================================

# sram_clock_bench_test.sh FOLDER RELEASE_1.1_COMMIT RTL_FILE...
# The current RTL is taken from the file list, and each damaged copy stands
# in a scratch folder below FOLDER.

work=$1
release=$2
shift 2
rtl="$*"
make=${MAKE:-make}
misses=0
rm -rf $work
mkdir -p $work

[ -n "$rtl" ] || { echo "FAIL  sram-clock-bench test: no RTL files given"; exit 1; }
case " $rtl " in
  *" rtl/common/mle_clock_gate.sv "*) ;;
  *) echo "FAIL  sram-clock-bench test: rtl/common/mle_clock_gate.sv is not in the RTL list"; exit 1 ;;
esac

# expect NAME RUN PATTERN RTL: the run must fail with PATTERN in its log
expect() {
  name=$1
  run=$2
  pattern=$3
  files=$4
  $make --no-print-directory sram-clock-bench SRAM_CLOCK_BENCH_DIR=$work/$name SRAM_CLOCK_BENCH_RUNS=$run \
    SRAM_CLOCK_BENCH_RTL="$files" > $work/$name.log 2>&1
  status=$?
  log=$work/$name/$run.log
  if [ $status -eq 0 ]; then
    echo "wrong $name: the check passed"
    misses=$((misses + 1))
  elif ! grep -qE "$pattern" $log 2>/dev/null; then
    tail -5 $work/$name.log
    echo "wrong $name: the check failed, but not as expected ($pattern)"
    misses=$((misses + 1))
  else
    grep -m 1 -E "$pattern" $log
    echo "      $(grep -cE "$pattern" $log) such edges, bench verdict: $(grep -E '^BENCH (PASS|FAIL)' $log | tail -1)"
    echo "ok    $name (run $run)"
  fi
}

# Photon buffer 0's gate in lane 0 clocked through an inverter, so that its
# macro is clocked on the falling edge of core_clk with the same inputs. The
# bench's own checks do not see this. The run is pileup, the first run in
# the bench's order that the same damage failed as a mutant.
mkdir -p $work/rtl_inverted
sed -e 's/^\(    \.CLK  (\)CLK)/\1CLK ^ damaged)/' \
    -e '/^  ICGx1_ASAP7_75t_R u_icg/i\  bit damaged;\n  initial damaged = ($sformatf("%m") == "mle_top_tb.dut.u_lane0.u_photon_buf0.u_clock_gate");\n' \
    rtl/common/mle_clock_gate.sv > $work/rtl_inverted/mle_clock_gate.sv
grep -q 'CLK ^ damaged' $work/rtl_inverted/mle_clock_gate.sv || \
  { echo "FAIL  sram-clock-bench test: the clock gate wrapper could not be damaged"; exit 1; }
inverted=$(echo " $rtl " | sed "s| rtl/common/mle_clock_gate.sv | $work/rtl_inverted/mle_clock_gate.sv |")
expect clock_inverted pileup \
  "u_lane0\.u_photon_buf0\.u_ram\.u_clock_checker: clk rose at [0-9.]+ ns without a rising edge of core_clk" \
  "$inverted"

# Release 1.1's RTL, whose wrappers pass the clock to every macro ungated
if ! git cat-file -e "$release^{commit}" 2>/dev/null; then
  echo "wrong release_1.1: commit '$release' is not in this clone's history"
  misses=$((misses + 1))
else
  mkdir -p $work/release_1.1
  git archive $release rtl design.json | tar -x -C $work/release_1.1
  release_rtl=$(python3 -c 'import json, sys; print(" ".join(sys.argv[1] + "/" + name for name in json.load(open(sys.argv[1] + "/design.json"))["files"]))' $work/release_1.1)
  expect release_1.1 idle \
    "u_burst_bank0\.u_ram\.u_clock_checker: clk rose at [0-9.]+ ns with ce_in low" \
    "$release_rtl"
fi

if [ $misses -gt 0 ]; then
  echo "FAIL  sram-clock-bench test: $misses cases wrong"
  exit 1
fi
echo "PASS  sram-clock-bench test: the checker fails on an inverted photon buffer 0 gate clock and on release 1.1's ungated SRAM clocks"
