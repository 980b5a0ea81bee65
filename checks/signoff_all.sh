#!/bin/bash
# Own checks and the whole sign-off
# Every check runs even when an earlier one fails, so that every failure of
# a rebuild is seen at once. SIGNOFF_NAMES lists the configurations (lcal);
# SIGNOFF_ARGS may add --release or --record.
set -u
SIGNOFF_NAMES=${SIGNOFF_NAMES:-lcal}
SIGNOFF_OUT=${SIGNOFF_OUT:-build/signoff}
SIGNOFF_ARGS=${SIGNOFF_ARGS:-}
LOG_ROOT=${LOG_DIR:-build/signoff_all}
FLOW_BUILD=${FLOW_BUILD:-build/lcal}
REPORTS=$FLOW_BUILD/reports
mkdir -p "$LOG_ROOT"
: > "$LOG_ROOT/summary.txt"
total_failed=0

# Run one check and keep one line: name, pass or fail, figure
# The figure is the last line that matches the pattern in the stage's own
# log (in STAGE_DIR), or in the command's output where the stage has none,
# else the output's last line.
check() {
    local name=$1
    local pattern=$2
    shift 2
    local log=$LOG_DIR/$name.log
    local stage_log=$STAGE_DIR/$name.log
    local start=$(date +%s)
    echo "signoff-all: $config: $name: $*"
    rm -f "$stage_log"
    "$@" > "$log" 2>&1
    local status=$?
    local source=$log
    if [ -f "$stage_log" ]; then
        source=$stage_log
    fi
    local figure=$(grep -E "$pattern" "$source" | tail -n 1)
    if [ -z "$figure" ]; then
        figure=$(grep -v '^[[:space:]]*$' "$log" | tail -n 1)
    fi
    local verdict=pass
    checks=$((checks + 1))
    if [ $status -ne 0 ]; then
        verdict=FAIL
        failed=$((failed + 1))
    fi
    printf '%-24s %-4s %s\n' "$name" "$verdict" "$figure" | cut -c1-200 >> "$LOG_DIR/summary.txt"
    echo "signoff-all: $config: $name $verdict in $(( $(date +%s) - start )) s"
}

# The layout to GDS, its checks and its sign-off
checks_lcal() {
    STAGE_DIR=$FLOW_BUILD

    # One version of each library at every corner
    check check_library_lists 'library_lists: ' make "$REPORTS/check_library_lists.txt"

    # Build the layout to GDS
    check flow 'flow: finish' make final

    # Floorplan, scan and placement targets
    check check_floorplan_start 'utilisation' make "$REPORTS/check_floorplan_start.txt"
    check check_floorplan_placed 'utilisation' make "$REPORTS/check_floorplan_placed.txt"
    check check_slvt 'SLVT share' make "$REPORTS/check_slvt.txt"
    check check_density 'fullest bin' make "$REPORTS/check_density.txt"

    # Routed layout: router violations, slack, clock trees
    check check_router_drc 'router violations' make "$REPORTS/check_router_drc.txt"
    check check_spare_cells 'spare cells in' make "$REPORTS/check_spare_cells.txt"
    check check_footprint 'footprint check' make "$REPORTS/check_footprint.txt"
    check check_routed_slack 'worst' make "$REPORTS/check_routed_slack.txt"
    check check_clock_tree_slow 'clk_sym insertion' make "$REPORTS/check_clock_tree_slow.txt"
    check check_clock_tree_fast 'clk_sym insertion' make "$REPORTS/check_clock_tree_fast.txt"

    # Netlist checks of the final layout
    check equivalence 'equivalence' make equivalence TEST_DATABASE="$FLOW_BUILD/final.odb"
    check four_state 'FOUR-STATE' make four-state
    check scan_flush 'SCAN-FLUSH' make scan-flush TEST_DATABASE="$FLOW_BUILD/final.odb"
    check divider_phase 'DIVIDER-PHASE' make divider-phase TEST_DATABASE="$FLOW_BUILD/final.odb"

    # The whole sign-off
    check signoff '^SIGNOFF ' signoff run signoff/lcal.toml -j 4 --out "$SIGNOFF_OUT/lcal" $SIGNOFF_ARGS

    # Hand-off views, and their port timing against this sign-off run
    check views 'lcal' make views
    check liberty_test 'LIBERTY-TEST (PASS|FAIL)' make liberty-test LIBERTY_TEST_SIGNOFF="$SIGNOFF_OUT/lcal"
}

# Run each configuration's checks
for config in $SIGNOFF_NAMES; do
    if ! declare -F "checks_$config" > /dev/null; then
        echo "signoff-all: no checks for the configuration '$config'"
        echo "$config: FAIL, no such configuration" >> "$LOG_ROOT/summary.txt"
        total_failed=$((total_failed + 1))
        continue
    fi
    LOG_DIR=$LOG_ROOT/$config
    mkdir -p "$LOG_DIR"
    : > "$LOG_DIR/summary.txt"
    checks=0
    failed=0
    "checks_$config"
    verdict=$(grep '^signoff ' "$LOG_DIR/summary.txt" | sed -e 's/^signoff *[a-zA-Z]* *//')
    echo "$config: $((checks - failed)) of $checks checks passed; ${verdict:-no sign-off verdict}" >> "$LOG_ROOT/summary.txt"
    total_failed=$((total_failed + failed))
    echo "signoff-all: $config summary"
    cat "$LOG_DIR/summary.txt"
done

echo "signoff-all: summary"
cat "$LOG_ROOT/summary.txt"
test $total_failed -eq 0
