#!/bin/sh
# Patched copy of the sources
# usage: apply_patch.sh TARGET PATCH SOURCE...

set -eu

target=$1
patch_file=$2
shift 2
log="$target.patch.log"

# Start from a fresh copy of the frozen sources
echo "eco-source: copying $* into $target"
rm -rf "$target"
mkdir -p "$target"
cp -R "$@" "$target"/
find "$target" -name __pycache__ -prune -exec rm -rf {} +

# Apply the patch with no fuzz; remove a half-patched copy so that no later step uses it
echo "eco-source: applying $patch_file"
if ! patch -p1 -d "$target" --batch --forward --fuzz=0 --no-backup-if-mismatch < "$patch_file" > "$log" 2>&1; then
    cat "$log"
    rm -rf "$target"
    echo "eco-source: FAIL, $patch_file does not apply to the frozen sources (log $log)"
    exit 1
fi

# Refuse a hunk that found its place only at an offset, since the frozen files then differ from the patch's base
if grep -q -i -e 'offset' -e 'fuzz' -e 'reversed' -e 'reject' "$log"; then
    cat "$log"
    rm -rf "$target"
    echo "eco-source: FAIL, $patch_file applies only with offsets (log $log)"
    exit 1
fi
echo "eco-source: $(grep -c '^patching file' "$log") files patched in $target"
