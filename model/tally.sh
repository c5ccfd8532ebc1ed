#!/bin/bash
# Model check tally

results=$1
expected=$2
passed=$(grep -c '^PASS' "$results" 2>/dev/null)
failed=$(grep -c '^FAIL' "$results" 2>/dev/null)
missing=$((expected - ${passed:-0} - ${failed:-0}))

# count a run that left no result as failed
if [ $missing -gt 0 ]; then
    echo "model: $missing runs left no result"
    failed=$((failed + missing))
fi
echo "${passed:-0} passed, ${failed:-0} failed"
[ "${failed:-0}" -eq 0 ]
