#!/usr/bin/env bash
# Check the committed directed cases

set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
committed="$root/tests/cases/generated"
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT

# Regenerate from the model
echo "check_generated: regenerating the cases into $work"
if ! python3 "$root/model/gen_cases.py" --output "$work/generated" > "$work/gen.log" 2>&1; then
    tail -n 20 "$work/gen.log"
    echo "check_generated: FAIL, the generator failed"
    exit 1
fi
tail -n 1 "$work/gen.log"

# Compare with the committed files
count=$(find "$work/generated" -name '*.svh' | wc -l)
if [ "$count" -eq 0 ]; then
    echo "check_generated: FAIL, the generator wrote no case file"
    exit 1
fi
if [ ! -d "$committed" ]; then
    echo "check_generated: FAIL, $committed is missing"
    exit 1
fi
if ! diff -r -q "$committed" "$work/generated"; then
    diff -r "$committed" "$work/generated" | head -n 40 || true
    echo "check_generated: FAIL, tests/cases/generated differs from model/gen_cases.py: run make cases"
    exit 1
fi
echo "check_generated: PASS, $count case files match"
