#!/bin/sh
# tests/rtl_equiv/run.sh COMMIT MODULE [MODULE ...]: proves each module of the working tree equal to its
# text at COMMIT, by induction over matched registers, with the submodules of both sides as they stand
set -e
root=$(cd "$(dirname "$0")/../.." && pwd)
if [ $# -lt 2 ]; then
  echo "FAIL usage: run.sh COMMIT MODULE [MODULE ...]"
  exit 1
fi
commit=$1
shift
work=${RTL_EQUIV_WORK:-$root/build/tests/rtl_equiv}
rm -rf "$work"
mkdir -p "$work"

status=0
for module in "$@"; do
  if ! git -C "$root" show "$commit:rtl/$module.sv" > "$work/$module.old.sv" 2>/dev/null; then
    echo "FAIL $module: no rtl/$module.sv at $commit"
    status=1
    continue
  fi
  sed -i "s/^module $module\b/module ${module}_old/" "$work/$module.old.sv"
  if ! grep -q "^module ${module}_old" "$work/$module.old.sv"; then
    echo "FAIL $module: no module header at $commit"
    status=1
    continue
  fi
  others="$(ls "$root"/rtl/*.sv | grep -v "/igr_pkg.sv$" | tr "\n" " ") $(ls "$root"/models/*.sv | tr "\n" " ")"
  log=$work/$module.log
  if yosys -p "
      read_slang -D SYNTHESIS --ignore-assertions $root/rtl/igr_pkg.sv $others $work/$module.old.sv --top ${module}_old --top $module
      proc
      opt_clean
      opt -fast
      async2sync
      dffunmap
      equiv_make ${module}_old $module equiv
      hierarchy -top equiv
      equiv_simple -seq 2
      equiv_induct -seq 2
      equiv_status -assert" > "$log" 2>&1; then
    echo "PASS $module: $(grep -o '[0-9]* are proven and 0 are unproven' "$log" | tail -1)"
  else
    echo "FAIL $module (see $log)"
    status=1
  fi
done
exit $status
