#!/bin/bash
# Landing check steps
set -u
mkdir -p build/ci
results=build/ci/results.txt
: > "$results"

# Tell whether signoff/pending lists a project key
is_pending() {
    grep -q "^$1[[:space:]]" signoff/pending 2>/dev/null
}

# Run one step; a failure counts unless signoff/pending lists its key
# Steps of the three lanes below run side by side, so each result is kept
# as a line in the results file rather than in a shell counter.
step() {
    local key=$1
    shift
    local log=build/ci/$key.log
    local start=$(date +%s)
    echo "ci: $key: $*"
    if "$@" > "$log" 2>&1; then
        echo "$key passed" >> "$results"
        echo "ci: $key passed in $(( $(date +%s) - start )) s"
    elif is_pending "$key"; then
        echo "$key open" >> "$results"
        echo "ci: $key failed and is listed in signoff/pending; last lines:"
        tail -n 5 "$log"
    else
        echo "$key failed" >> "$results"
        echo "ci: $key FAILED in $(( $(date +%s) - start )) s; last lines:"
        tail -n 30 "$log"
    fi
}

# Judge a sign-off verdict: PASS, OPEN and PARTIAL land, FAIL and ERROR don't
signoff_verdict() {
    local log=$1
    shift
    "$@" > "$log" 2>&1
    local status=$?
    tail -n 40 "$log"
    grep -qE '^SIGNOFF (PASS|OPEN|PARTIAL)' "$log" && [ $status -eq 0 ]
}

# Run the checks on the sources
# They share no file with the flow, so they run beside it.
source_lane() {
    step lock signoff lock
    step model make model-test
    step vectors make vectors-check
    step lint make lint
    step check_library_lists make build/lcal/reports/check_library_lists.txt
    step function signoff_verdict build/ci/function.signoff make function
}

# Run the flow and its checks, with early sign-off beside them
# Early sign-off reads the placed DEF only and runs no make rule that the
# flow's stages share.
flow_lane() {
    step synth make synth
    step place make place
    step check_floorplan_start make build/lcal/reports/check_floorplan_start.txt
    step check_floorplan_placed make build/lcal/reports/check_floorplan_placed.txt
    step check_density make build/lcal/reports/check_density.txt
    step early signoff_verdict build/ci/early.signoff make early &
    local early_pid=$!
    step timing make timing
    step route make final
    step check_slvt make build/lcal/reports/check_slvt.txt
    step check_router_drc make build/lcal/reports/check_router_drc.txt
    step check_spare_cells make build/lcal/reports/check_spare_cells.txt
    step check_footprint make build/lcal/reports/check_footprint.txt
    step check_routed_slack make build/lcal/reports/check_routed_slack.txt
    step check_clock_tree_slow make build/lcal/reports/check_clock_tree_slow.txt
    step check_clock_tree_fast make build/lcal/reports/check_clock_tree_fast.txt
    step equivalence make equivalence TEST_DATABASE=build/lcal/final.odb
    step four_state make four-state
    step scan_flush make scan-flush TEST_DATABASE=build/lcal/final.odb
    step divider_phase make divider-phase TEST_DATABASE=build/lcal/final.odb

    wait $early_pid
}

STEPS="lock model vectors lint check_library_lists function synth place check_floorplan_start
check_floorplan_placed check_density early timing route check_slvt
check_router_drc check_spare_cells check_footprint check_routed_slack check_clock_tree_slow check_clock_tree_fast
equivalence four_state scan_flush divider_phase"

source_lane &
source_pid=$!
flow_lane
wait $source_pid

# Count the results; a step with no result line did not run and fails
passed=0
failed=0
open=0
for key in $STEPS; do
    verdict=$(awk -v key="$key" '$1 == key {print $2}' "$results")
    case "$verdict" in
        passed) passed=$((passed + 1)) ;;
        open) open=$((open + 1)) ;;
        failed) failed=$((failed + 1)) ;;
        *) failed=$((failed + 1)); echo "ci: $key gave no result" ;;
    esac
done
echo "ci: $open open (listed in signoff/pending)"
echo "$passed passed, $failed failed"
test $failed -eq 0
