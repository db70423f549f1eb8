#!/usr/bin/env bash
# Runs each make target in turn, keeps its log, and ends with a count of passed and failed steps.
set -uo pipefail
mkdir -p build/ci
passed=0
failed=0
for target in "$@"; do
    start=$(date +%s)
    if make --no-print-directory "$target" > "build/ci/$target.log" 2>&1; then
        result=PASS
        passed=$((passed + 1))
    else
        result=FAIL
        failed=$((failed + 1))
    fi
    echo "$result $target ($(( $(date +%s) - start )) s)"
    if [ "$result" = FAIL ]; then
        tail -n 25 "build/ci/$target.log"
    fi
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
