#!/usr/bin/env bash
# Builds and runs each Murphi model; fails on any error or a run past five minutes.
set -euo pipefail

out=${1:-build/formal}
mkdir -p "$out"
status=0

for model in formal/*.m; do
  name=$(basename "$model" .m)
  rumur --deadlock-detection off --output "$out/$name.c" "$model"
  cc -O2 -mcx16 -o "$out/$name" "$out/$name.c" -lpthread
  if ! timeout 300 "$out/$name" > "$out/$name.log" 2>&1; then
    echo "$name: FAIL (see $out/$name.log)"
    status=1
    continue
  fi
  if grep -q "No error found" "$out/$name.log"; then
    echo "$name: pass, $(grep -o '[0-9]* states' "$out/$name.log" | head -1)"
  else
    echo "$name: FAIL (no verdict in $out/$name.log)"
    status=1
  fi
done

exit $status
