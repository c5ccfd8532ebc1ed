#!/usr/bin/env bash
# Run top-level testbench sets and tally them

set -u

binary=$1
log_dir=$2
shift 2
mkdir -p "$log_dir"

passed=0
failed=0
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
  run_passed=${summary%% passed*}
  run_failed=${summary#*, }
  run_failed=${run_failed%% failed}
  passed=$((passed + run_passed))
  failed=$((failed + run_failed))
  if [ "$status" -ne 0 ] && [ "$run_failed" -eq 0 ]; then
    echo "FAIL $name: exit status $status"
    failed=$((failed + 1))
  fi
  echo "top: $name: $summary, log $log"
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ] && [ "$passed" -gt 0 ]
