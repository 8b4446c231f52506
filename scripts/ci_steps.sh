#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# scripts/ci_steps.sh                          Runs the CI checks in lanes
# ----------------------------------------------------------------------------
# Arguments are STEP=TARGET entries; a lone '::' starts the next lane. Lanes
# run side by side, the steps of each in order. Every step runs even after a
# failure, so that one landing shows all misses.
set -u
cd "$(dirname "$0")/.."

mkdir -p build/ci
start_all=$SECONDS

step() {
    local name=$1
    shift
    local log=build/ci/$name.log
    local start=$SECONDS
    echo "=== $name: $*"
    if "$@" >"$log" 2>&1; then
        echo "--- $name passed ($((SECONDS - start)) s)"
    else
        echo "--- $name FAILED ($((SECONDS - start)) s); last lines of $log:"
        tail -n 40 "$log"
        echo "$name" >>"build/ci/failed_steps"
    fi
    grep -E '^(SIGNOFF|FIGURE|BENCH)' "$log" | tail -n 20 || true
}

run_lane() {
    local lane=$1
    shift
    local lane_start=$SECONDS
    for entry in "$@"; do
        step "${entry%%=*}" make --no-print-directory "${entry#*=}"
    done
    echo "--- lane $lane ended ($((SECONDS - lane_start)) s)"
}

# Lanes
rm -f build/ci/failed_steps build/ci/lane_*.out
lanes=0
entries=()
pids=()
for argument in "$@" ::; do
    if [ "$argument" = "::" ]; then
        if [ ${#entries[@]} -gt 0 ]; then
            lanes=$((lanes + 1))
            run_lane "$lanes" "${entries[@]}" >"build/ci/lane_$lanes.out" 2>&1 &
            pids+=($!)
        fi
        entries=()
    else
        entries+=("$argument")
    fi
done
for pid in "${pids[@]}"; do
    wait "$pid"
done

# Summary
steps=0
for lane in $(seq 1 "$lanes"); do
    echo "### lane $lane"
    cat "build/ci/lane_$lane.out"
    steps=$((steps + $(grep -c '^=== ' "build/ci/lane_$lane.out")))
done
failed=0
if [ -f build/ci/failed_steps ]; then
    failed=$(wc -l <build/ci/failed_steps)
    echo "failed steps: $(tr '\n' ' ' <build/ci/failed_steps)"
fi
echo "ci: $((steps - failed)) passed, $failed failed, $((SECONDS - start_all)) s"
[ "$failed" -eq 0 ] && [ "$steps" -gt 0 ]
