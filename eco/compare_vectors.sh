#!/bin/sh
# Generated vectors against the patched ones
# usage: compare_vectors.sh GENERATED COMMITTED

set -eu

generated=$1
committed=$2
count=0

# Compare every generated file, and find any committed file that the model no longer writes
for file in "$generated"/*.txt "$committed"/*.txt; do
    name=$(basename "$file")
    if [ ! -f "$generated/$name" ] || [ ! -f "$committed/$name" ]; then
        echo "eco-vectors-check: FAIL, $name is in only one of $generated and $committed"
        exit 1
    fi
done
for file in "$generated"/*.txt; do
    name=$(basename "$file")
    if ! cmp "$file" "$committed/$name"; then
        echo "eco-vectors-check: FAIL, $committed/$name differs from the model"
        exit 1
    fi
    count=$((count + 1))
done
if [ $count -eq 0 ]; then
    echo "eco-vectors-check: FAIL, no vector files generated"
    exit 1
fi
echo "eco-vectors-check: $count files equal the model"
