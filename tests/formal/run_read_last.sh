#!/usr/bin/env bash
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
patch_file=${1:-tests/formal/read_last_inverted.patch}
out=build/formal-dev/read_last

# TOOLS
for tool in sby yosys z3 patch; do
  if ! command -v "$tool" > /dev/null; then
    echo "FAIL: $tool not found"
    exit 1
  fi
done

# MUTANT COPY AND RAM BOX
mkdir -p "$out"
cp rtl/psum_buffer.sv "$out/psum_buffer_read_last.sv"
if ! patch -s --no-backup-if-mismatch "$out/psum_buffer_read_last.sv" "$patch_file"; then
  echo "FAIL: $patch_file does not apply to rtl/psum_buffer.sv"
  exit 1
fi
{ sed -n '2,/^);/p' rtl/psum_ram.sv; echo; echo endmodule; } > "$out/psum_ram_box.sv"

# PROOFS
# unit must end in a counterexample, schedule and replay in a proof.
failed=0
for task in unit schedule replay; do
  case $task in
    unit) expected=FAIL ;;
    *) expected=PASS ;;
  esac

  start=$(date +%s)
  sby -f -d "$out/$task" tests/formal/read_last.sby "$task" > "$out/$task.log" 2>&1 || true
  seconds=$(( $(date +%s) - start ))

  status=$(cut -d' ' -f1 "$out/$task/status" 2>/dev/null || echo ERROR)
  grep -E "summary: (engine_|successful|counterexample|  failed)|DONE" "$out/$task.log" | sed 's/^SBY [0-9:]* //'
  if [ "$status" = FAIL ] && ! ls "$out/$task"/engine_0/trace*.vcd > /dev/null 2>&1; then
    status=ERROR
  fi

  echo "$task: $status in ${seconds} s, expected $expected"
  if [ "$status" != "$expected" ]; then
    failed=1
  fi
done

if [ $failed -ne 0 ]; then
  echo "FAIL: read_last proofs"
  exit 1
fi
echo "PASS: read_last proofs"
