#!/usr/bin/env bash
# Cycle match checks on a recorded run and its replay
set -u

record=$1
expected=$2
replay_inputs=$3
actual=$4
work=$5
passed=0
failed=0

check() {
  local name=$1 want=$2
  shift 2
  echo "cyclematch: $name"
  "$@"
  local status=$?
  if { [ "$want" = pass ] && [ $status -eq 0 ]; } || { [ "$want" = fail ] && [ $status -ne 0 ]; }; then
    echo "PASS $name"
    passed=$((passed + 1))
  else
    echo "FAIL $name"
    failed=$((failed + 1))
  fi
}

# Compare the macro-port traces and the inputs the replay applied
check "macro-port traces match" pass python3 scripts/cyclematch_compare.py "$expected" "$actual" --record "$record"
check "replayed inputs match the record" pass python3 scripts/cyclematch_compare.py "$record" "$replay_inputs" --record "$record"

# Every core macro instance of the block RAM table must appear in both traces, or it is not
# compared. The shell's frame FIFOs in the table are not macros.
traced() {
  local trace=$1 missing=0 instance
  for instance in $(awk '!/^#/ && $1 ~ /^core\./ { sub(/^core\./, "", $1); print $1 }' scripts/bram_map.txt); do
    if ! grep -qF " $instance " "$trace"; then
      echo "cyclematch: $instance has no line in $trace"
      missing=1
    fi
  done
  [ -s scripts/bram_map.txt ] && [ $missing -eq 0 ]
}
check "every block RAM macro traced in the prototype run" pass traced "$expected"
check "every block RAM macro traced in the replay" pass traced "$actual"

# Alter one traced value and expect the compare to fail
mkdir -p "$work"
altered=$work/altered_trace.txt
if [ -s "$actual" ]; then
  middle=$(( $(wc -l < "$actual") / 2 + 1 ))
  awk -v target="$middle" 'NR == target { last = substr($NF, length($NF), 1); $NF = substr($NF, 1, length($NF) - 1) (last == "0" ? "1" : "0") } { print }' \
    "$actual" > "$altered"
else
  : > "$altered"
fi
check "compare rejects an altered trace" fail python3 scripts/cyclematch_compare.py "$expected" "$altered" --record "$record"
: > "$work/empty_trace.txt"
check "compare rejects an empty trace" fail python3 scripts/cyclematch_compare.py "$expected" "$work/empty_trace.txt"

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
