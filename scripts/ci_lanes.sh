#!/usr/bin/env bash
# Runs the CI steps in lanes side by side, each lane in order through ci_steps.sh, and ends with the
# count over all lanes.
# Usage: scripts/ci_lanes.sh PRELUDE FUNCTION FLOW ROUTED LAYOUT (each a list of make targets)
# The prelude runs first and alone. The function lane then runs beside the flow lane. Once the flow
# lane has ended, the routed lane's checks and the layout lane's sign-off run side by side on its
# database.
set -uo pipefail
mkdir -p build/ci
names=(prelude function flow routed layout)

run_lane() {
    scripts/ci_steps.sh $2 > "build/ci/lane_$1.txt" 2>&1
}

run_lane prelude "$1"
run_lane function "$2" &
function_lane=$!
run_lane flow "$3"
run_lane routed "$4" &
routed_lane=$!
run_lane layout "$5"
wait $function_lane $routed_lane

# REPORT
# A lane whose summary line is missing counts as a failed step.
passed=0
failed=0
for name in "${names[@]}"; do
    echo "== lane $name"
    cat "build/ci/lane_$name.txt"
    summary=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "build/ci/lane_$name.txt" | tail -n 1)
    if [ -z "$summary" ]; then
        echo "lane $name: no summary line"
        failed=$((failed + 1))
        continue
    fi
    passed=$((passed + ${summary%% passed*}))
    rest=${summary#*, }
    failed=$((failed + ${rest%% failed}))
done
echo "all lanes: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
