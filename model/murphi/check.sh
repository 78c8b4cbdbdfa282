#!/usr/bin/env bash
# Murphi checker run

set -u
checker=$1
log=$2
limit=${3:-300}
name=$(basename "$checker")

# run the checker under the time limit
echo "model check $name: started, limit ${limit} s, log $log"
start=$(date +%s)
timeout "$limit" "$checker" > "$log" 2>&1
status=$?
elapsed=$(( $(date +%s) - start ))

# report what the checker said
explored=$(grep -E '^[[:space:]]*[0-9]+ states, [0-9]+ rules fired' "$log" | tail -1 | sed 's/^[[:space:]]*//')
if [ "$status" -eq 124 ]; then
    echo "model check $name: FAIL, no result after ${limit} s"
    exit 1
fi
if [ "$status" -ne 0 ] || ! grep -q 'No error found' "$log"; then
    echo "model check $name: FAIL (exit $status) after ${elapsed} s, ${explored:-no summary}"
    grep -m1 -E 'Assertion failed|Invariant .* failed|[Dd]eadlock|liveness' "$log"
    sed -n '/error trace/,/End of the error trace/p' "$log" | grep -E '^Rule' | head -60
    exit 1
fi
echo "model check $name: pass in ${elapsed} s, ${explored}"
