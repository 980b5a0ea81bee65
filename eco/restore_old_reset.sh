#!/bin/sh
# Patched bench sources with the DELAY reset of release 1.0
# usage: restore_old_reset.sh SOURCE TARGET

set -eu

source_dir=$1
target=$2
ctrl="$target/rtl/lcal_ctrl.v"

# Copy what the bench build reads
echo "eco-bench-old-reset: copying rtl, tb and macros of $source_dir into $target"
rm -rf "$target"
mkdir -p "$target"
cp -R "$source_dir/rtl" "$source_dir/tb" "$source_dir/macros" "$target"/

# Put the reset value 16 back in both DELAY registers
sed -i -e "s/delay_pending <= 7'd20;/delay_pending <= 7'd16;/" -e "s/delay_value <= 7'd20;/delay_value <= 7'd16;/" "$ctrl"

# Stop unless exactly the two registers changed
restored=$(grep -c -e "delay_pending <= 7'd16;" -e "delay_value <= 7'd16;" "$ctrl" || true)
changed=$(diff "$source_dir/rtl/lcal_ctrl.v" "$ctrl" | grep -c '^>' || true)
if [ "$restored" -ne 2 ] || [ "$changed" -ne 2 ]; then
    echo "eco-bench-old-reset: FAIL, expected 2 reset lines back at 16 in $ctrl, found $restored with $changed lines changed"
    exit 1
fi
echo "eco-bench-old-reset: delay_pending and delay_value reset to 16 in $ctrl"
