#!/bin/bash
# Testbench runs of one build
# usage: run_bench.sh BINARY VECTOR_DIR LOG_DIR PERIOD_NS
# A run passes when it exits 0, its last line other than "- " lines is BENCH PASS, and no line says BENCH FAIL.

set -u

binary=$1
vector_dir=$2
log_dir=$3
period_ns=$4
passed=0
failed=0
total_start=$(date +%s%N)

# List the runs from the vector files
runs=$(ls "$vector_dir"/*.txt 2>/dev/null | xargs -r -n 1 basename | sed 's/\.txt$//')
if [ -z "$runs" ]; then
    echo "bench: FAIL, no vector files in $vector_dir"
    exit 1
fi
if [ ! -x "$binary" ]; then
    echo "bench: FAIL, no bench binary $binary"
    exit 1
fi

# Run each from the project root, one line per run
for run in $runs; do
    log="$log_dir/$run.log"
    start=$(date +%s%N)
    "$binary" +test="$run" +vector_dir="$vector_dir" +period_ns="$period_ns" > "$log" 2>&1
    status=$?
    tenths=$(( ($(date +%s%N) - start) / 100000000 ))
    last=$(grep -v '^- ' "$log" | tail -n 1)
    if [ $status -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' "$log"; then
        passed=$((passed + 1))
        printf '%-12s PASS %4d.%d s\n' "$run" $((tenths / 10)) $((tenths % 10))
    else
        failed=$((failed + 1))
        printf '%-12s FAIL %4d.%d s  %s (%s)\n' "$run" $((tenths / 10)) $((tenths % 10)) "$last" "$log"
    fi
done

# Summarise
tenths=$(( ($(date +%s%N) - total_start) / 100000000 ))
echo "$passed passed, $failed failed, $((tenths / 10)).$((tenths % 10)) s of runs"
test $failed -eq 0
