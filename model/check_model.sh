#!/bin/bash
# Murphi model check run

set -u
out=$1
name=$2
model=$3
expect=$4
shift 4

here=$(cd "$(dirname "$0")" && pwd)
variant=$out/$name.m
log=$out/$name.log
mkdir -p "$out"

record() {
    echo "$1 $name $expect ${states:-0} ${seconds:-0}" >> "$out/results"
    echo "model: $name $1${2:+ ($2)}"
    exit 0
}

echo "model: $name, $model, expected to $expect"

# apply each edit, and refuse one that changes nothing
cp "$here/$model.m" "$variant" || record FAIL "no model source"
for edit in "$@"; do
    before=$(md5sum < "$variant")
    sed -i "$edit" "$variant"
    [ "$(md5sum < "$variant")" != "$before" ] || record FAIL "edit $edit changed nothing"
done

# generate and build the verifier
rumur --colour off --deadlock-detection stuck --threads "${MODEL_THREADS:-0}" "$variant" -o "$out/$name.c" \
    > "$out/$name.rumur.log" 2>&1 || record FAIL "rumur could not generate the verifier"
cc -O2 -mcx16 -o "$out/$name" "$out/$name.c" -lpthread \
    > "$out/$name.cc.log" 2>&1 || record FAIL "verifier did not compile"

# run it with the five-minute limit
start=$(date +%s.%N)
timeout 300 "$out/$name" > "$log" 2>&1
status=$?
seconds=$(awk -v a="$start" -v b="$(date +%s.%N)" "BEGIN { printf \"%.1f\", b - a }")
states=$(sed -n 's/^[[:space:]]*\([0-9]*\) states, [0-9]* rules fired.*/\1/p' "$log" | tail -1)
echo "model: $name exit $status, ${states:-no} states, $seconds s"

[ $status -ne 124 ] || record FAIL "time-out after 300 s"
[ -n "$states" ] || record FAIL "no state count in the log"
if [ "$expect" = pass ]; then
    [ $status -eq 0 ] && grep -q "No error found." "$log" || record FAIL "error found"
    record PASS
fi

# a broken variant must stop on a property with a trace, not on a crash
[ $status -eq 1 ] || record FAIL "verifier exit $status"
grep -q "The following is the error trace" "$log" || record FAIL "no counterexample trace"
python3 "$here/trace_summary.py" "$log" > "$out/$name.trace" || record FAIL "trace not readable"
head -1 "$out/$name.trace"
record PASS "counterexample in $out/$name.trace"
