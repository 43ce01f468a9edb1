#!/usr/bin/env bash
# Compare freshly generated test vectors with the committed ones
set -euo pipefail

generated="$1"
committed="$2"
status=0

for file in "$committed"/*.hex; do
    name=$(basename "$file")
    if [ ! -f "$generated/$name" ]; then
        echo "missing from the generator's output: $name"
        status=1
    elif ! cmp -s "$file" "$generated/$name"; then
        echo "differs from the generator's output: $name"
        status=1
    fi
done

for file in "$generated"/*; do
    name=$(basename "$file")
    if [ ! -f "$committed/$name" ]; then
        echo "generated but not committed: $name"
        status=1
    fi
done

count=$(ls "$committed"/*.hex | wc -l)
if [ "$count" -eq 0 ]; then
    echo "no committed vectors in $committed"
    status=1
fi

if [ "$status" -eq 0 ]; then
    echo "vectors: $count files equal to the generator's output"
else
    echo "vectors: FAIL"
fi
exit "$status"
