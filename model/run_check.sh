#!/bin/sh
# Murphi run check

verifier=$1
log=$2
expected=$3
limit=${4:-280}
name=$(basename "$verifier")

# run the verifier with a time limit
echo "$name: running" >&2
start=$(date +%s)
timeout "$limit" "$verifier" > "$log" 2>&1
status=$?
seconds=$(( $(date +%s) - start ))
states=$(sed -n 's/^[[:space:]]*\([0-9][0-9]*\) states, .*/\1/p' "$log" | tail -n 1)

# compare with the expected outcome
result=FAIL
if [ "$status" -eq 124 ]; then
    result="FAIL (time-out after $limit s)"
elif [ "$expected" = pass ]; then
    if [ "$status" -eq 0 ] && grep -q "No error found" "$log"; then
        result=pass
    fi
elif [ "$status" -ne 0 ] && grep -q "$expected" "$log"; then
    result="pass (counterexample: $expected)"
fi
echo "$name: $result, ${states:-no} states, $seconds s"
