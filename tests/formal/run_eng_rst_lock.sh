#!/usr/bin/env bash
# Proof of the engine soft reset's LOCK clear on the register file with every
# input free (tests/formal/eng_rst_lock_check.sv), and the same proof on the
# mutant with the hold term of ENG_RST's next value stuck at 0, which the
# functional bench cannot see. design must end in a proof and the mutant in a
# counterexample; any other end (time-out, error, missing status) fails.
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
patch_file=${1:-tests/formal/eng_rst_hold_stuck.patch}
out=build/formal-dev/eng_rst_lock

# TOOLS
for tool in sby yosys z3 patch; do
  if ! command -v "$tool" > /dev/null; then
    echo "FAIL: $tool not found"
    exit 1
  fi
done

# MUTANT COPY
mkdir -p "$out"
cp rtl/reg_file.sv "$out/reg_file_hold_stuck.sv"
if ! patch -s --no-backup-if-mismatch "$out/reg_file_hold_stuck.sv" "$patch_file"; then
  echo "FAIL: $patch_file does not apply to rtl/reg_file.sv"
  exit 1
fi

# PROOFS
failed=0
for task in design mutant; do
  case $task in
    design) expected=PASS ;;
    mutant) expected=FAIL ;;
  esac

  start=$(date +%s)
  sby -f -d "$out/$task" tests/formal/eng_rst_lock.sby "$task" > "$out/$task.log" 2>&1 || true
  seconds=$(( $(date +%s) - start ))

  status=$(cut -d' ' -f1 "$out/$task/status" 2>/dev/null || echo ERROR)
  grep -E "summary: (engine_|successful|counterexample|  failed)|Assert failed|DONE" "$out/$task.log" | sed 's/^SBY [0-9:]* //' | head -n 8
  if [ "$status" = FAIL ] && ! ls "$out/$task"/engine_0/trace*.vcd > /dev/null 2>&1; then
    status=ERROR
  fi

  echo "$task: $status in ${seconds} s, expected $expected"
  if [ "$status" != "$expected" ]; then
    failed=1
  fi
done

if [ $failed -ne 0 ]; then
  echo "FAIL: ENG_RST LOCK clear proofs"
  exit 1
fi
echo "PASS: ENG_RST LOCK clear proofs"
