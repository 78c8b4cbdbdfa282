#!/usr/bin/env bash
# Murphi checker run

# With a fourth argument the model is a broken variant, and the run passes only
# when the checker reports an error whose line contains that text.

set -u
checker=$1
log=$2
limit=${3:-300}
expect=${4:-}
name=$(basename "$checker")

# run the checker under the time limit
echo "model check $name: started, limit ${limit} s, log $log"
start=$(date +%s)
timeout "$limit" "$checker" > "$log" 2>&1
status=$?
elapsed=$(( $(date +%s) - start ))

# read the summary and the first error
explored=$(grep -E '^[[:space:]]*[0-9]+ states, [0-9]+ rules fired' "$log" | tail -1 | sed 's/^[[:space:]]*//')
error=$(sed -n '/error trace for the error/{n;n;p;q}' "$log" | sed 's/^[[:space:]]*//')
if [ "$status" -eq 124 ]; then
    echo "model check $name: FAIL, no result after ${limit} s"
    exit 1
fi

# broken variant: the checker must find the expected error
if [ -n "$expect" ]; then
    if [ "$status" -eq 0 ] || ! grep -q 'error(s) found' "$log"; then
        echo "model check $name: FAIL, the broken model passed (exit $status), ${explored:-no summary}"
        exit 1
    fi
    if [[ "$error" != *"$expect"* ]]; then
        echo "model check $name: FAIL, expected \"$expect\", got \"${error:-no error line}\""
        exit 1
    fi
    rules=$(sed -n '/error trace for the error/,/End of the error trace/p' "$log" | grep -c '^Rule')
    echo "model check $name: rejected as expected in ${elapsed} s, $error, after $rules rules, ${explored}"
    exit 0
fi

# model: the checker must find no error
if [ "$status" -ne 0 ] || ! grep -q 'No error found' "$log"; then
    echo "model check $name: FAIL (exit $status) after ${elapsed} s, ${explored:-no summary}"
    echo "${error:-no error line}"
    sed -n '/error trace/,/End of the error trace/p' "$log" | grep -E '^Rule' | head -60
    exit 1
fi
echo "model check $name: pass in ${elapsed} s, ${explored}"
