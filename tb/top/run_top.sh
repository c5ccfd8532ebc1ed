#!/usr/bin/env bash
# Run top-level testbench sets and tally them

set -u

binary=$1
log_dir=$2
shift 2
mkdir -p "$log_dir"

known_list=${KNOWN_FAILURES:-tests/known_failures.txt}
declare -A known
if [ -f "$known_list" ]; then
  while read -r entry reason; do
    case "$entry" in top:*) known[${entry#top:}]=$reason ;; esac
  done < "$known_list"
fi

passed=0
failed=0
expected=0
progress='^(\[[0-9]+\] (phase|link|host|bring-up|reset|r[0-9]_)|PASS|FAIL|R[0-9]+:|crc_errors:|---- summary)'

for run in "$@"; do
  name=${run%%:*}
  arguments=${run#*:}
  log=$log_dir/$name.log
  echo "top: run $name ($arguments)"

  # Stream progress lines while the whole log goes to a file.
  # shellcheck disable=SC2086
  "$binary" $arguments 2>&1 | tee "$log" | grep --line-buffered -E "$progress"
  status=${PIPESTATUS[0]}

  summary=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$log" | tail -1)
  if [ -z "$summary" ]; then
    echo "FAIL $name: no summary line, exit status $status"
    failed=$((failed + 1))
    continue
  fi

  # Tally each test, holding listed misses apart
  run_failed=0
  while read -r verdict test rest; do
    test=${test%:}
    key=$test
    [ -n "${known[$name/$test]+set}" ] && key=$name/$test
    if [ -n "${known[$key]+set}" ]; then
      if [ "$verdict" = PASS ]; then
        echo "FAIL $test: passed but is listed in $known_list"
        failed=$((failed + 1))
      else
        echo "top: $test failed as listed: ${known[$key]}"
        expected=$((expected + 1))
      fi
    elif [ "$verdict" = PASS ]; then
      passed=$((passed + 1))
    else
      failed=$((failed + 1))
      run_failed=$((run_failed + 1))
    fi
  done < <(grep -E '^(PASS|FAIL) ' "$log")
  if [ "$status" -ne 0 ] && [ "$run_failed" -eq 0 ] && ! grep -qE '^FAIL ' "$log"; then
    echo "FAIL $name: exit status $status"
    failed=$((failed + 1))
  fi
  echo "top: $name: $summary, log $log"
done

echo "$expected expected failures"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ] && [ "$passed" -gt 0 ]
