#!/usr/bin/env bash
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
build=${BENCH_BUILD:-build/bench}
mkdir -p "$build"

# DESIGN FILES
mapfile -t design_files < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))')
bench_files=(tb/models/*.v tb/channel_pyramid_tb.sv)

# RUNS
mapfile -t runs < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["plusargs"]))')
if [[ $# -gt 0 ]]; then
  runs=("$@")
fi

# BUILD
verilator --binary --timing --assert -j 4 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
  --top-module channel_pyramid_tb -Mdir "$build" -o channel_pyramid_tb \
  "${design_files[@]}" "${bench_files[@]}" > "$build/build.log" 2>&1 || {
    tail -40 "$build/build.log"
    echo "bench build failed"
    exit 1
  }

failed=0
for run in "${runs[@]}"; do
  name=$(echo "$run" | tr -d '+' | tr ' ' ',')
  log="$build/$name.log"
  start=$(date +%s.%N)
  "$build/channel_pyramid_tb" $run > "$log" 2>&1 || true
  seconds=$(echo "$(date +%s.%N) - $start" | bc)
  # Lines that start with "- " are the simulator's own report after $finish.
  last=$(grep -v '^- ' "$log" | tail -n 1)
  if [[ "$last" == "BENCH PASS" ]] && ! grep -q -e 'BENCH FAIL' -e '%Error' -e 'Assertion failed' "$log"; then
    verdict=pass
  else
    verdict=FAIL
    failed=1
  fi
  printf '%-28s %-5s %6.1f s  %s\n' "$name" "$verdict" "$seconds" "$(grep '^FIGURE' "$log" | tr '\n' ' ')"
done
exit $failed
