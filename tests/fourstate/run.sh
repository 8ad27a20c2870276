#!/bin/sh
# four-state run of the lane partition and of the top: no control output may be unknown after reset
# each seed of FOURSTATE_SEEDS (1 2 unless set) draws its own lane clock phases and reset release
set -e
cd "$(dirname "$0")/../.."

seeds=${FOURSTATE_SEEDS:-1 2}
count=0
for seed in $seeds; do
  case $seed in
    ''|*[!0-9]*) echo "fourstate: FAIL, seed '$seed' is not a number" >&2; exit 1 ;;
  esac
  count=$((count + 1))
done
if [ $count -lt 2 ]; then
  echo "fourstate: FAIL, the run needs two seeds or more, FOURSTATE_SEEDS is '$seeds'" >&2
  exit 1
fi

# every seed and level runs, and each must pass
status=0
for seed in $seeds; do
  for level in lane top; do
    start=$(date +%s)
    if make --no-print-directory -f tools/fourstate.mk fourstate-$level \
        FOURSTATE_SEED=$seed FOURSTATE_WORK=build/checks/fourstate/seed$seed "$@"; then
      result=PASS
    else
      result=FAIL
      status=1
    fi
    echo "fourstate $level seed $seed: $result in $(($(date +%s) - start)) s"
  done
done

if [ $status -ne 0 ]; then
  echo "fourstate: FAIL"
  exit 1
fi
echo "fourstate: PASS"
