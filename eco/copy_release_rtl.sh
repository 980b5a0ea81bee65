#!/bin/sh
# Patched bench sources with release 2.0's RTL
# usage: copy_release_rtl.sh SOURCE TARGET RELEASE_RTL

set -eu

source_dir=$1
target=$2
release_rtl=$3

# Take the bench and macro models from the patched copy, the RTL from the release
echo "eco-bench-release: copying tb and macros of $source_dir and $release_rtl into $target"
rm -rf "$target"
mkdir -p "$target"
cp -R "$source_dir/tb" "$source_dir/macros" "$target"/
cp -R "$release_rtl" "$target/rtl"

# Stop unless the RTL differs from the patched copy's, or the check would prove nothing
if diff -r -q "$source_dir/rtl" "$target/rtl" > /dev/null; then
    echo "eco-bench-release: FAIL, $release_rtl equals the patched RTL"
    exit 1
fi
echo "eco-bench-release: $(diff -r -q "$source_dir/rtl" "$target/rtl" | wc -l) RTL files differ from the patched copy"
