#!/bin/sh
# Latency from a word's last block on lane_word to its bank write, on every word of the
# aligned runs. Run from anywhere; the simulator build goes under $BUILD (default build/tests/latency).
set -e
root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD:-$root/build/tests/latency}
mkdir -p "$build"

sources="$root/rtl/igr_pkg.sv $(ls $root/rtl/*.sv | grep -v '/igr_pkg.sv$') $root/models/fakeram7_64x256.sv $root/models/fakeregfile_32x46.sv $root/models/ICGx1_ASAP7_75t_R.sv $(ls $root/tb/igr_tb_*.sv)"

# built without C++ optimization, as in the depth-2 test, whose build of the whole design took
# 28 minutes at the default -Os and 2 at -O0; this whole test then took about 5 minutes
verilator --binary --timing -Wno-fatal --timescale 1ns/1ps -j 4 --output-split 20000 --output-split-cfuncs 1000 \
  -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" --top igr_latency_tb \
  -Mdir "$build/sim" -o sim $sources $root/tests/latency/igr_latency_monitor.sv \
  $root/tests/latency/igr_latency_tb.sv > "$build/build.log" 2>&1

status=0
for test in workload odd_sizes line_rate_aligned; do
  (cd "$root" && "$build/sim/sim" +test=$test +period_ns=1.0) > "$build/$test.log" 2>&1 || true
  # the bench's own verdict is shown but not judged here: the sign-off bench judges it
  grep -E '^latency:|LATENCY ERROR|^BENCH' "$build/$test.log" | sed "s/^/$test: /"
  if [ "$(grep -v '^- ' "$build/$test.log" | tail -1)" = "LATENCY PASS" ]; then
    echo "$test: PASS"
  else
    echo "$test: FAIL"
    status=1
  fi
done
exit $status
