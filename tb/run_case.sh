#!/usr/bin/env bash
set -euo pipefail

if [[ $# -lt 2 || $# -gt 3 ]]; then
  echo "usage: tb/run_case.sh CASE SEED [TEST]" >&2
  exit 2
fi
case_name=$1
seed=$2
test=${3:-backpressure}

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
build=$(realpath -m "${BENCH_BUILD:-build/bench}")
case_dir=$(realpath -m "${CASE_DIR:-tests/cases}")
mkdir -p "$build"

# RUN FOLDER
# The testbench takes its behaviour from the test name and reads tests/cases/<test>.*.hex from
# its working folder, so the case is staged under that name in a folder of its own.
run_dir="$build/case_${case_name}_${test}_${seed}"
rm -rf "$run_dir"
mkdir -p "$run_dir/tests/cases"
for file in "$case_dir/$case_name.in.hex" "$case_dir/$case_name.exp.hex" tests/cases/gains.hex; do
  if [[ ! -s "$file" ]]; then
    echo "case $case_name: missing $file"
    echo "case $case_name seed $seed: FAIL"
    exit 1
  fi
done
cp "$case_dir/$case_name.in.hex" "$run_dir/tests/cases/$test.in.hex"
cp "$case_dir/$case_name.exp.hex" "$run_dir/tests/cases/$test.exp.hex"
cp tests/cases/gains.hex "$run_dir/tests/cases/gains.hex"

# BUILD
mapfile -t design_files < <(python3 -c 'import json; print("\n".join(json.load(open("'"${DESIGN_JSON:-design.json}"'"))["files"]))')
bench_files=(tb/models/*.v tb/channel_pyramid_tb.sv)
verilator --binary --timing --assert -j 4 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
  --top-module channel_pyramid_tb -Mdir "$build" -o channel_pyramid_tb \
  "${design_files[@]}" "${bench_files[@]}" > "$build/build.log" 2>&1 || {
    tail -40 "$build/build.log"
    echo "bench build failed"
    echo "case $case_name seed $seed: FAIL"
    exit 1
  }

# RUN
log="$run_dir/run.log"
start=$(date +%s.%N)
(cd "$run_dir" && "$build/channel_pyramid_tb" "+test=$test" "+seed=$seed") > "$log" 2>&1 || true
seconds=$(echo "$(date +%s.%N) - $start" | bc)

# VERDICT
# Lines that start with "- " are the simulator's own report after $finish.
last=$(grep -v '^- ' "$log" | tail -n 1 || true)
if [[ "$last" == "BENCH PASS" ]] && ! grep -q -e 'BENCH FAIL' -e '%Error' -e 'Assertion failed' "$log"; then
  verdict=pass
else
  verdict=FAIL
  grep -e '^ERROR' -e '%Error' -e 'Assertion failed' "$log" | head -20 || true
fi
printf 'case %s as %s seed %s: %s %.1f s  %s\n' "$case_name" "$test" "$seed" "$verdict" "$seconds" \
  "$(grep -e '^FIGURE' -e 'locations and' "$log" | tr '\n' ' ')"
[[ $verdict == pass ]]
