#!/bin/sh
# Testbench build of one source copy
# usage: build_bench.sh SOURCE BUILD FLAGS

set -eu

source_dir=$1
build_dir=$2
flags=$3
mkdir -p "$build_dir"
build_dir=$(cd "$build_dir" && pwd)
log="$build_dir/build.log"

# Build from the copy's root, where its file list and RTL lie
echo "bench: building $source_dir into $build_dir"
start=$(date +%s)
if ! (cd "$source_dir" && verilator $flags -Mdir "$build_dir/obj" -f tb/bench.f rtl/*.v) > "$log" 2>&1; then
    tail -n 30 "$log"
    echo "bench: FAIL, build of $source_dir failed, see $log"
    exit 1
fi
echo "bench: built in $(( $(date +%s) - start )) s"
