#!/bin/sh
# 64-byte packets at line rate in every mode, then mixes of one- to three-word packets in 2x400G and
# 4x200G, then mixes of 64 and 80 to 200 bytes and repeated runs in 2x400G, aligned and skewed, at
# DESC_DEPTH = 2, 8 and the default depth.
# Run from anywhere; the simulator builds go under $BUILD (default build/tests/depth2).
set -e
root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD:-$root/build/tests/depth2}
mkdir -p "$build"

sources="$root/rtl/igr_pkg.sv $(ls $root/rtl/*.sv | grep -v '/igr_pkg.sv$') $root/models/fakeram7_64x256.sv $root/models/fakeregfile_32x46.sv $root/models/ICGx1_ASAP7_75t_R.sv $(ls $root/tb/igr_tb_*.sv)"

status=0
# the three benches build and run side by side, each with its own folder and log: the depth-2 bench
# at DESC_DEPTH = 2 and 8, and the top's bench at the default depth
for name in igr_depth2_tb igr_depth8_tb impost_igr_tb; do
  case $name in
    igr_depth2_tb) top=igr_depth2_tb; bench=$root/tests/depth2/igr_depth2_tb.sv; depth=-GDEPTH=2 ;;
    igr_depth8_tb) top=igr_depth2_tb; bench=$root/tests/depth2/igr_depth2_tb.sv; depth=-GDEPTH=8 ;;
    *) top=impost_igr_tb; bench=$root/tb/impost_igr_tb.sv; depth= ;;
  esac
  rm -f "$build/$name.log"
  (
    # built without C++ optimization: the whole design took 28 minutes to compile at the default -Os
    # and 2 at -O0, and its run 24 s against 4 s
    verilator --binary --timing -Wno-fatal --timescale 1ns/1ps -j 4 --output-split 20000 --output-split-cfuncs 1000 \
      -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" --top $top $depth \
      -Mdir "$build/$name" -o sim $sources $bench > "$build/$name.build.log" 2>&1 || exit 0
    cd "$root" && "$build/$name/sim" +test=${DEPTH2_TEST:-line_rate_all} +period_ns=1.0 > "$build/$name.log" 2>&1 || true
  ) &
done
wait
for top in igr_depth2_tb igr_depth8_tb impost_igr_tb; do
  if [ ! -f "$build/$top.log" ]; then
    echo "$top: FAIL (no simulation log; see $build/$top.build.log)"
    status=1
    continue
  fi
  grep -E '^FIGURE|ERROR' "$build/$top.log" | sed "s/^/$top: /"
  if [ "$(grep -v '^- ' "$build/$top.log" | tail -1)" != "BENCH PASS" ]; then
    echo "$top: FAIL"
    status=1
  else
    echo "$top: PASS"
  fi
done
exit $status
