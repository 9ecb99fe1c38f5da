#!/usr/bin/env bash
set -uo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"

if tests/formal/run_read_last.sh tests/formal/read_last_real_difference.patch; then
  echo "FAIL: the proofs accepted a real difference"
  exit 1
fi

status=$(cut -d' ' -f1 build/formal-dev/read_last/schedule/status 2>/dev/null || echo ERROR)
if [ "$status" != FAIL ]; then
  echo "FAIL: schedule ended in $status, not in a counterexample"
  exit 1
fi
echo "PASS: the real difference was refuted with a counterexample"
