#!/bin/sh
# tests/scan/run.sh NETLIST TOP [NETLIST ...]: shift a random stream through every chain in shift mode
set -e
if [ $# -lt 2 ]; then
  echo "usage: tests/scan/run.sh NETLIST TOP [NETLIST ...]" >&2
  exit 2
fi

root=$(cd "$(dirname "$0")/../.." && pwd)
netlists=$(realpath "$1")
top=$2
shift 2
for extra in "$@"; do
  netlists="$netlists $(realpath "$extra")"
done
work=${SCAN_WORK:-$root/build/checks/scan/$top}
mkdir -p "$work"

cd "$root"
python3 tests/scan/trace_chains.py "$top" $netlists --out "$work"
python3 tests/scan/cell_models.py "$work/cells.v"
make --no-print-directory -f tools/scan.mk scan-flush SCAN_WORK="$work" SCAN_NETLISTS="$netlists"

# an early stop of the simulator leaves no pass line
grep -q '^SCAN PASS' "$work/sim.log"
echo "scan: PASS"
