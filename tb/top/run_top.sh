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
followers=()
progress='^(\[[0-9]+\] ([a-z0-9_]+:|phase|link|host|bring-up|reset|r[0-9]_|trace)|PASS|FAIL|R[0-9]+:|crc_errors:|---- summary)'

# Start the runs side by side, each streaming its progress lines with its name
jobs_max=${TOP_JOBS:-$(nproc)}
simulations=()
running() {
  local count=0
  for pid in "${simulations[@]}"; do kill -0 "$pid" 2> /dev/null && count=$((count + 1)); done
  echo "$count"
}
for run in "$@"; do
  name=${run%%:*}
  arguments=${run#*:}
  while [ "$(running)" -ge "$jobs_max" ]; do sleep 5; done
  echo "top: run $name ($arguments)"
  rm -f "$log_dir/$name.status"
  : > "$log_dir/$name.log"
  (
    # shellcheck disable=SC2086
    "$binary" $arguments > "$log_dir/$name.log" 2>&1
    echo $? > "$log_dir/$name.status"
  ) &
  simulations+=($!)
  ( tail -n +1 -F "$log_dir/$name.log" 2> /dev/null | grep --line-buffered -E "$progress" \
      | sed -u "s|^|$name: |" ) &
  followers+=($!)
done
for pid in "${simulations[@]}"; do wait "$pid"; done
sleep 2
for follower in "${followers[@]}"; do pkill -P "$follower" 2> /dev/null; kill "$follower" 2> /dev/null; done
wait 2> /dev/null

# Tally each run in the order given
for run in "$@"; do
  name=${run%%:*}
  log=$log_dir/$name.log
  status=$(cat "$log_dir/$name.status" 2> /dev/null || echo 1)

  summary=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$log" | tail -1)
  if [ -z "$summary" ]; then
    echo "FAIL $name: no summary line, exit status $status"
    failed=$((failed + 1))
    continue
  fi

  # Tally each test, holding listed misses apart. A run with a listed miss exits with an error.
  run_failed=0
  run_expected=0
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
        run_expected=$((run_expected + 1))
      fi
    elif [ "$verdict" = PASS ]; then
      passed=$((passed + 1))
    else
      echo "FAIL $name/$test${rest:+: $rest}"
      failed=$((failed + 1))
      run_failed=$((run_failed + 1))
    fi
  done < <(sed -n '/^---- summary/,$p' "$log" | grep -E '^(PASS|FAIL) ')
  if [ "$status" -ne 0 ] && [ "$run_failed" -eq 0 ] && [ "$run_expected" -eq 0 ]; then
    echo "FAIL $name: exit status $status"
    failed=$((failed + 1))
  fi
  echo "top: $name: $summary, log $log"
done

echo "$expected expected failures"
echo "$passed passed, $failed failed"
# A run whose only tests are listed misses still succeeds
[ "$failed" -eq 0 ] && [ $((passed + expected)) -gt 0 ]
