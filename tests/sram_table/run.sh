#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/../.."

results=build/flow/results/ihp-sg13g2/omegna_acq/base_eco
good=${ODB:-$results/6_final.odb}
spef=${SPEF:-build/signoff-phys/full/parasitics/slow_1p08V_125C.spef}
work=${WORK:-build/sram_table}
openroad_run="openroad -no_init -no_splash -threads 4 -exit"
passed=0
failed=0
rm -rf "$work"
mkdir -p "$work"

# Runs a step and expects its exit status (0 or not) and a line matching the pattern
expect() {
  local name=$1 outcome=$2 pattern=$3
  shift 3
  local log=$work/$name.log
  env "$@" > "$log" 2>&1
  local status=$?
  if { [ "$outcome" = pass ] && [ "$status" -eq 0 ]; } || { [ "$outcome" = fail ] && [ "$status" -ne 0 ]; }; then
    if grep -Eq "$pattern" "$log"; then
      echo "ok: $name exited $status with: $(grep -Em1 "$pattern" "$log" | sed 's/^ *//')"
      passed=$((passed + 1))
      return
    fi
  fi
  echo "not ok: $name exited $status without a line matching '$pattern', see $log"
  failed=$((failed + 1))
}

table() {
  expect "$1" "$2" "$3" ODB="$4" SPEF="$5" MODE=func CORNER=slow OUT="$work/$1" $openroad_run scripts/sram_clock_table.tcl
}

# GOOD DATABASE
table good pass "^SRAM_CLOCK_TABLE PASS: func slow" "$good" "$spef"

# MISSING INPUTS
table no_spef fail "^SRAM_CLOCK_TABLE FAIL: input missing: .*not_there.spef" "$good" "$work/not_there.spef"
table no_odb fail "^SRAM_CLOCK_TABLE FAIL: input missing: .*not_there.odb" "$work/not_there.odb" "$spef"

# BROKEN DATABASES
for case in "clock_cut:u_grid1.u_ram/A_CLK has no propagated clock" \
    "launch_cut:no core_clk register launches the inputs of u_snapshot_buffer.u_snap0.u_ram/B_CLK" \
    "capture_cut:u_psum_buffer.u_psum0.u_ram/A_CLK reads, but no core_clk register captures its read data"; do
  fault=${case%%:*}
  message=${case#*:}
  broken=$work/$fault.odb
  if GOOD_ODB=$good BROKEN_ODB=$broken FAULT=$fault $openroad_run tests/sram_table/break_sram.tcl > "$work/$fault.break.log" 2>&1 &&
      grep -q "^BROKEN $fault" "$work/$fault.break.log"; then
    table "$fault" fail "FAIL: .*$message" "$broken" "$spef"
    grep -q "^SRAM_CLOCK_TABLE FAIL" "$work/$fault.log" || { echo "not ok: $fault has no verdict line"; failed=$((failed + 1)); }
  else
    echo "not ok: could not build the $fault case, see $work/$fault.break.log"
    failed=$((failed + 1))
  fi
  rm -f "$broken"
done

# MERGE
# The good session alone leaves three of the four data files missing, and a
# data file cut short before its end line must not pass either.
expect merge_missing fail "^SRAM_CLOCK_MERGE FAIL: input missing: .*sram_clock_func_fast.tsv" \
  IN="$work/good" TABLE="$work/merge_missing.rst" tclsh scripts/sram_clock_merge.tcl
mkdir -p "$work/cut_short"
grep -v "^end" "$work/good/sram_clock_func_slow.tsv" > "$work/cut_short/sram_clock_func_slow.tsv"
expect merge_cut_short fail "^SRAM_CLOCK_MERGE FAIL: .*incomplete" \
  IN="$work/cut_short" TABLE="$work/merge_cut_short.rst" tclsh scripts/sram_clock_merge.tcl

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
