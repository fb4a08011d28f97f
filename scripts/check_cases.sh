#!/usr/bin/env bash
# Committed cases against the generator
set -euo pipefail
out=build/cases-check
rm -rf "$out"
mkdir -p "$out"

# Generate afresh beside the committed ones
python3 tests/cases/generate.py --out "$out"

# Compare every case folder
status=0
for folder in "$out"/*/; do
  name=$(basename "$folder")
  if ! diff -r -q "$folder" "tests/cases/$name"; then
    echo "cases: $name differs from the generator's output"
    status=1
  fi
done
committed=$(find tests/cases -mindepth 1 -maxdepth 1 -type d | wc -l)
generated=$(find "$out" -mindepth 1 -maxdepth 1 -type d | wc -l)
if [ "$committed" -ne "$generated" ]; then
  echo "cases: $committed committed folders, $generated generated"
  status=1
fi
[ $status -eq 0 ] && echo "cases: the committed cases equal the generator's output"
exit $status
