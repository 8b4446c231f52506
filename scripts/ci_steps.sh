#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# scripts/ci_steps.sh                          Runs the CI checks in order
# ----------------------------------------------------------------------------
# Every step runs even after a failure, so that one landing shows all misses.
set -u
cd "$(dirname "$0")/.."

mkdir -p build/ci
passed=0
failed=0
failures=()

step() {
    local name=$1
    shift
    local log=build/ci/$name.log
    local start=$SECONDS
    echo "=== $name: $*"
    if "$@" >"$log" 2>&1; then
        passed=$((passed + 1))
        echo "--- $name passed ($((SECONDS - start)) s)"
    else
        failed=$((failed + 1))
        failures+=("$name")
        echo "--- $name FAILED ($((SECONDS - start)) s); last lines of $log:"
        tail -n 40 "$log"
    fi
    grep -E '^(SIGNOFF|FIGURE|BENCH)' "$log" | tail -n 20 || true
}

for entry in "$@"; do
    step "${entry%%=*}" make --no-print-directory "${entry#*=}"
done

echo
[ ${#failures[@]} -gt 0 ] && echo "failed steps: ${failures[*]}"
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
