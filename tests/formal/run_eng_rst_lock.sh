#!/usr/bin/env bash
# Proof of the engine soft reset's LOCK clear on the register file with every
# input free (tests/formal/eng_rst_lock_check.sv), and the same proof on two
# mutants: the hold term of ENG_RST's next value stuck at 0, which the
# functional bench cannot see, and the capture request toggled by the lock
# event rather than by LOCK's rise. The design must end in a proof and each
# mutant in a counterexample; any other end (time-out, error, missing status)
# fails. With patch files as arguments, those are the mutants.
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
if [ $# -gt 0 ]; then
  patches=("$@")
else
  patches=(tests/formal/eng_rst_hold_stuck.patch tests/formal/eng_rst_capture_on_event.patch)
fi
out=build/formal-dev/eng_rst_lock

# TOOLS
for tool in sby yosys z3 patch; do
  if ! command -v "$tool" > /dev/null; then
    echo "FAIL: $tool not found"
    exit 1
  fi
done

mkdir -p "$out"
failed=0

# One sby task: design (expected PASS) or mutant (expected FAIL, on the
# mutant copy made just before).
prove() {
  local task=$1 name=$2 expected=$3 start seconds status
  rm -rf "$out/$name"
  start=$(date +%s)
  sby -f -d "$out/$name" tests/formal/eng_rst_lock.sby "$task" > "$out/$name.log" 2>&1 || true
  seconds=$(( $(date +%s) - start ))

  status=$(cut -d' ' -f1 "$out/$name/status" 2>/dev/null || echo ERROR)
  grep -E "summary: (successful|counterexample|  failed)|DONE" "$out/$name.log" | sed 's/^SBY [0-9:]* //' | head -n 6 || true
  if [ "$status" = FAIL ] && ! ls "$out/$name"/engine_0/trace*.vcd > /dev/null 2>&1; then
    status=ERROR
  fi

  echo "$name: $status in ${seconds} s, expected $expected"
  if [ "$status" != "$expected" ]; then
    failed=1
  fi
}

# PROOFS
# sby copies every listed file for each task, the mutant copy too.
cp rtl/reg_file.sv "$out/reg_file_mutant.sv"
prove design design PASS
for patch_file in "${patches[@]}"; do
  name=mutant_$(basename "$patch_file" .patch)
  cp rtl/reg_file.sv "$out/reg_file_mutant.sv"
  if ! patch -s --no-backup-if-mismatch "$out/reg_file_mutant.sv" "$patch_file"; then
    echo "FAIL: $patch_file does not apply to rtl/reg_file.sv"
    exit 1
  fi
  prove mutant "$name" FAIL
done

if [ $failed -ne 0 ]; then
  echo "FAIL: ENG_RST LOCK clear proofs"
  exit 1
fi
echo "PASS: ENG_RST LOCK clear proofs"
