#!/bin/sh
# =============================================================================
# sram_time_bench_test.sh  Bench SRAM access checks against damaged RTL
# =============================================================================

# sram_time_bench_test.sh FOLDER RTL_FILE...
# The current RTL is taken from the file list, and each damaged copy stands
# in a scratch folder below FOLDER.

work=$1
shift
rtl="$*"
make=${MAKE:-make}
misses=0
rm -rf $work
mkdir -p $work

[ -n "$rtl" ] || { echo "FAIL  sram-time-bench test: no RTL files given"; exit 1; }
for file in rtl/common/mle_clock_gate.sv rtl/common/mle_sram_128x64.sv rtl/common/mle_sram_256x64.sv; do
  case " $rtl " in
    *" $file "*) ;;
    *) echo "FAIL  sram-time-bench test: $file is not in the RTL list"; exit 1 ;;
  esac
done

# damage NAME FILE INSTANCE ANCHOR EXPRESSION REPLACEMENT: a copy of FILE in
# which EXPRESSION becomes REPLACEMENT in the one instance INSTANCE alone. The
# instance's flag is declared ahead of the line that ANCHOR matches.
damage() {
  name=$1
  file=$2
  instance=$3
  anchor=$4
  expression=$5
  replacement=$6
  mkdir -p $work/rtl_$name
  copy=$work/rtl_$name/$(basename $file)
  sed -e "/$anchor/i\\
  bit damaged;\\
  initial damaged = (\$sformatf(\"%m\") == \"mle_top_tb.dut.$instance\");\\
" \
      -e "s/$expression/$replacement/" \
      $file > $copy
  grep -q 'initial damaged' $copy && ! cmp -s $file $copy && [ $(grep -c damaged $copy) -eq 3 ] || \
    { echo "FAIL  sram-time-bench test: $file could not be damaged"; exit 1; }
  damaged_rtl=$(echo " $rtl " | sed "s| $file | $copy |")
}

# expect NAME RUN PATTERN: the bench's run on the damaged RTL must fail with
# PATTERN in its log, which make is told to keep.
expect() {
  name=$1
  run=$2
  pattern=$3
  $make --no-print-directory --eval=".PRECIOUS: $work/$name/$run.log" bench BENCH_DIR=$work/$name \
    BENCH_RUNS=$run FILES_mle_top="$damaged_rtl" > $work/$name.log 2>&1
  status=$?
  log=$work/$name/$run.log
  if [ $status -eq 0 ]; then
    echo "wrong $name: the bench passed"
    misses=$((misses + 1))
  elif ! grep -qE "$pattern" $log 2>/dev/null; then
    tail -5 $work/$name.log
    echo "wrong $name: the bench failed, but not as expected ($pattern)"
    misses=$((misses + 1))
  else
    grep -m 1 -E "$pattern" $log
    echo "      $(grep -cE "$pattern" $log) such lines, bench verdict: $(grep -E '^BENCH (PASS|FAIL)' $log | tail -1)"
    echo "ok    $name (run $run)"
  fi
}

# Photon buffer 0's gate in lane 0 clocked through an inverter, so that its
# macro is clocked on the falling edge of core_clk with the same inputs
damage clock_inverted rtl/common/mle_clock_gate.sv u_lane0.u_photon_buf0.u_clock_gate \
  '^  ICGx1_ASAP7_75t_R u_icg' '^\(    \.CLK  (\)CLK)' '\1CLK ^ damaged)'
expect clock_inverted quarter \
  "SRAM access off the core edge: u_lane0\.u_photon_buf0\.u_ram made [0-9]+ reads and [0-9]+ writes"

# Address bit 5 of photon buffer 1's functional port inverted in lane 0, a
# permutation of the words that reads back every word written
damage buffer_address rtl/common/mle_sram_128x64.sv u_lane0.u_photon_buf1 '^  assign addr ' \
  ': func_addr;' ': func_addr ^ {1'"'"'b0, damaged, 5'"'"'d0};'
expect buffer_address quarter \
  "SRAM address order at the core edge at [0-9.]+ ns: u_lane0\.u_photon_buf1\.u_ram: write to word 32, expected word 0"

# The same bit of table B's functional port in lane 3
damage table_address rtl/common/mle_sram_256x64.sv u_lane3.u_pulse_table_b '^  assign addr ' \
  ': func_addr;' ': func_addr ^ {2'"'"'b0, damaged, 5'"'"'d0};'
expect table_address quarter \
  "SRAM address order at the core edge at [0-9.]+ ns: u_lane3\.u_pulse_table_b\.u_ram: table write to word [0-9]+, while another copy"

if [ $misses -gt 0 ]; then
  echo "FAIL  sram-time-bench test: $misses cases wrong"
  exit 1
fi
echo "PASS  sram-time-bench test: the bench fails on an inverted photon buffer 0 gate clock and on inverted photon buffer and table address bits"
