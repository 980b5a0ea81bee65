#!/bin/bash
# Landing check steps
set -u
mkdir -p build/ci
passed=0
failed=0
open=0

# Tell whether signoff/pending lists a project key
is_pending() {
    grep -q "^$1[[:space:]]" signoff/pending 2>/dev/null
}

# Run one step; a failure counts unless signoff/pending lists its key
step() {
    local key=$1
    shift
    local log=build/ci/$key.log
    local start=$(date +%s)
    echo "ci: $key: $*"
    if "$@" > "$log" 2>&1; then
        passed=$((passed + 1))
        echo "ci: $key passed in $(( $(date +%s) - start )) s"
    elif is_pending "$key"; then
        open=$((open + 1))
        echo "ci: $key failed and is listed in signoff/pending; last lines:"
        tail -n 5 "$log"
    else
        failed=$((failed + 1))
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

step lock signoff lock
step model make model-test
step vectors make vectors-check
step lint make lint
step function signoff_verdict build/ci/function.signoff make function
step synth make synth
step place make place
step check_floorplan_start make build/lcal/reports/check_floorplan_start.txt
step check_floorplan_placed make build/lcal/reports/check_floorplan_placed.txt
step check_density make build/lcal/reports/check_density.txt
step early signoff_verdict build/ci/early.signoff make early
step timing make timing
step route make final
step check_slvt make build/lcal/reports/check_slvt.txt
step check_router_drc make build/lcal/reports/check_router_drc.txt
step check_routed_slack make build/lcal/reports/check_routed_slack.txt
step check_clock_tree_slow make build/lcal/reports/check_clock_tree_slow.txt
step check_clock_tree_fast make build/lcal/reports/check_clock_tree_fast.txt
step equivalence make equivalence TEST_DATABASE=build/lcal/final.odb
step four_state make four-state
step scan_flush make scan-flush TEST_DATABASE=build/lcal/final.odb
step divider_phase make divider-phase TEST_DATABASE=build/lcal/final.odb

# Release 1.1: the ECO on the routed release database
step eco make eco
step eco_function signoff_verdict build/ci/eco_function.signoff \
    signoff run signoff/lcal_eco1.toml --only lock,design,bench -j 4 --out build/signoff/eco1_function
step eco_router_drc make eco-router-drc
step eco_routed_slack make eco-slack
step eco_equivalence make eco-equivalence
step eco_equivalence_release make eco-equivalence-release

echo "ci: $open open (listed in signoff/pending)"
echo "$passed passed, $failed failed"
test $failed -eq 0
