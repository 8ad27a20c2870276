#!/bin/sh
# tests/scan/run.sh NETLIST TOP [NETLIST ...]: shift a random stream through every chain in shift mode,
# once for each seed of SCAN_SEEDS (1 2 unless set)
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

# seeds
seeds=${SCAN_SEEDS:-1 2}
count=0
for seed in $seeds; do
  case $seed in
    ''|*[!0-9]*) echo "scan: FAIL, seed '$seed' is not a number" >&2; exit 1 ;;
  esac
  count=$((count + 1))
done
if [ $count -lt 2 ]; then
  echo "scan: FAIL, the flush needs two seeds or more, SCAN_SEEDS is '$seeds'" >&2
  exit 1
fi

cd "$root"
python3 tests/scan/trace_chains.py "$top" $netlists --out "$work"
python3 tests/scan/cell_models.py "$work/cells.v"

# every seed runs, and a seed that stops early leaves no pass line
status=0
for seed in $seeds; do
  run=$work/seed$seed
  rm -rf "$run"
  mkdir -p "$run"
  cp "$work/cells.v" "$work/scan_chains.svh" "$work/scan_dut.svh" "$run/"
  echo "localparam int unsigned SEED = $seed;" > "$run/scan_seed.svh"
  start=$(date +%s)
  if make --no-print-directory -f tools/scan.mk scan-flush SCAN_WORK="$run" SCAN_NETLISTS="$netlists" \
      && grep -q '^SCAN PASS' "$run/sim.log"; then
    result=PASS
  else
    result=FAIL
    status=1
  fi
  echo "scan $top seed $seed: $result in $(($(date +%s) - start)) s"
done

if [ $status -ne 0 ]; then
  echo "scan: FAIL"
  exit 1
fi
echo "scan: PASS"
