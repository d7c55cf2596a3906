#!/usr/bin/env bash
# ============================================================================
# ci_steps.sh  Runs make steps and counts their outcome
# ============================================================================
# Each argument is a make target. Every step runs even after a failure, so
# one landing shows every miss; the exit status is that of the worst step.
set -uo pipefail

passed=0
failed=0
failures=()
mkdir -p build/ci

for target in "$@"; do
    start=$(date +%s)
    # -k, so that a step made of several checks runs them all
    if make -k --no-print-directory "$target" > "build/ci/$target.log" 2>&1; then
        passed=$((passed + 1))
        verdict=PASS
    else
        failed=$((failed + 1))
        failures+=("$target")
        verdict=FAIL
    fi
    printf '%-5s %-24s %4d s\n' "$verdict" "$target" $(( $(date +%s) - start ))
    if [ "$verdict" = FAIL ]; then
        tail -25 "build/ci/$target.log" | sed 's/^/    /'
    fi
done

if [ "$failed" -gt 0 ]; then
    echo "failed steps: ${failures[*]}"
fi
echo "steps: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
