#!/usr/bin/env bash
# proves that unit 2's FIFO holds at most one unread entry in 8x100G, and that the same proof fails
# for a bound of zero. The bound took about an hour (3,644 s) once the tracking unit kept a copy of
# its row, and over 20 minutes without an answer under the earlier limit of 1,200 s.
set -euo pipefail
cd "$(dirname "$0")"
out=${1:-../../build/formal/unit_depth}
mkdir -p "$out"

run() {
  local task=$1 expect=$2 status
  if timeout 5400 sby -f -d "$out/$task" depth.sby "$task" > "$out/$task.log" 2>&1; then
    status=PASS
  else
    status=FAIL
  fi
  if ! grep -q "DONE (\(PASS\|FAIL\)" "$out/$task.log"; then
    echo "$task: FAIL, no verdict in $out/$task.log"
    return 1
  fi
  if [ "$status" != "$expect" ]; then
    echo "$task: FAIL, proof gave $status where $expect was expected (see $out/$task.log)"
    return 1
  fi
  echo "$task: $status as expected"
}

run bound PASS
run below FAIL
