#!/usr/bin/env bash
set -uo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
results=build/flow/results/ihp-sg13g2/omegna_acq/base
base_cts=${BASE_CTS:-$results/6_final.odb}
base_final=${BASE_FINAL:-$results/6_final.odb}
work=build/owncheck/demos
openroad_run="openroad -no_init -no_splash -threads 4 -exit"
passed=0
failed=0

rm -rf "$work"
mkdir -p "$work"

variant() {
  local base=$1 name=$2
  if ! BASE_ODB=$base VARIANT=$name VARIANT_ODB=$work/$name.odb \
      $openroad_run tests/owncheck/make_variant.tcl > "$work/make_$name.log" 2>&1; then
    echo "could not make the $name variant of $base, see $work/make_$name.log"
    return 1
  fi
}

# Runs one script on a bad input and expects it to exit non-zero with a line matching the pattern
expect_failure() {
  local name=$1 pattern=$2
  shift 2
  local log=$work/$name.log
  env "$@" > "$log" 2>&1
  local status=$?
  if [ "$status" -ne 0 ] && grep -Eq "$pattern" "$log"; then
    echo "pass: $name exited $status with: $(grep -Em1 "$pattern" "$log" | sed 's/^ *//')"
    passed=$((passed + 1))
  else
    echo "FAIL: $name exited $status without a line matching '$pattern', see $log"
    failed=$((failed + 1))
  fi
}

# MISSING INPUTS
for script in utilization clock_checks hold_buffers sram_clock_table layers_pins; do
  expect_failure "${script}_missing" "FAIL: input missing" \
    ODB=$work/not_there.odb $openroad_run scripts/$script.tcl
done

# UTILIZATION
variant "$base_final" no_macros &&
  expect_failure utilization_no_macros "UTILIZATION FAIL" \
    ODB=$work/no_macros.odb $openroad_run scripts/utilization.tcl

# CLOCK CHECKS
expect_failure clock_checks_tight_limits "FAIL insertion" \
  ODB=$base_cts INSERTION_LIMIT_NS=0.5 SKEW_LIMIT_NS=0.05 $openroad_run scripts/clock_checks.tcl
grep -E "^  FAIL skew" "$work/clock_checks_tight_limits.log" || echo "(skew passed even at 0.05 ns)"
cat > "$work/func_clock_slew.sdc" <<'EOF'
source constraints/func.sdc
set_max_transition -clock_path 0.02 [all_clocks]
EOF
expect_failure clock_checks_slew "FAIL clock slew" \
  ODB=$base_cts SDC=$work/func_clock_slew.sdc $openroad_run scripts/clock_checks.tcl

cat > "$work/func_fast_clock.sdc" <<'EOF'
source constraints/func.sdc
create_clock -name core_clk -period 1.0 [get_ports core_clk]
EOF
expect_failure clock_checks_gate_setup "FAIL gate .*setup slack -" \
  ODB=$base_cts SDC=$work/func_fast_clock.sdc $openroad_run scripts/clock_checks.tcl

# HOLD BUFFERS
variant "$base_cts" hold_flood &&
  expect_failure hold_buffers_flood "HOLD_BUFFERS FAIL" \
    ODB=$work/hold_flood.odb $openroad_run scripts/hold_buffers.tcl

# SRAM CLOCK TABLE
# Its failing inputs, a cut SRAM clock among them, are in tests/sram_table/run.sh.

# LAYERS AND PINS
variant "$base_final" misplaced &&
  expect_failure layers_pins_misplaced "u_grid1.u_ram is R0, the plan places it MX" \
    ODB=$work/misplaced.odb $openroad_run scripts/layers_pins.tcl
grep -E "FAIL: .*(snap0|pads in the order)" "$work/layers_pins_misplaced.log"
variant "$base_final" stray_wire &&
  expect_failure layers_pins_stray_wire "signal nets on TopMetal2" \
    ODB=$work/stray_wire.odb $openroad_run scripts/layers_pins.tcl

echo "owncheck demos: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
