#!/bin/bash
# Patched bench against release 2.0's RTL, which must fail
# usage: check_release_bench.sh BINARY VECTOR_DIR LOG_DIR PERIOD_NS RUN...
# The runs named must each fail with mismatches; a crash or a file error is no catch.

set -u

binary=$1
vector_dir=$2
log_dir=$3
period_ns=$4
shift 4
expected="$*"
script_dir=$(dirname "$0")

# Run every run, expecting misses
if bash "$script_dir/run_bench.sh" "$binary" "$vector_dir" "$log_dir" "$period_ns"; then
    echo "eco-bench-release: FAIL, every run passes on release 2.0's RTL"
    exit 1
fi
status=0

# Show the first mismatches of each failed run, and refuse a run that failed without reaching its verdict
failures=""
for file in "$vector_dir"/*.txt; do
    run=$(basename "$file" .txt)
    log="$log_dir/$run.log"
    last=$(grep -v '^- ' "$log" | tail -n 1)
    if [ "$last" = "BENCH PASS" ]; then
        continue
    fi
    failures="$failures $run"
    echo "eco-bench-release: $run failed: $last"
    grep -m 3 '^ERROR' "$log" | sed 's/^/    /'
    case "$last" in
        "BENCH FAIL"*) ;;
        *) echo "eco-bench-release: $run ended without a verdict"; status=1 ;;
    esac
    if grep -q -e '^ERROR .*cannot' -e '^ERROR watchdog' "$log"; then
        echo "eco-bench-release: $run failed on its file or its watchdog, not on a mismatch"
        status=1
    fi
done

# Every named run must be among the failed ones
for run in $expected; do
    case " $failures " in
        *" $run "*) ;;
        *) echo "eco-bench-release: $run does not fail on release 2.0's RTL"; status=1 ;;
    esac
done
if [ $status -ne 0 ]; then
    echo "eco-bench-release: FAIL"
    exit 1
fi
echo "eco-bench-release: PASS, the bench fails on release 2.0's RTL, in runs$failures"
