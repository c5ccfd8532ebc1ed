#!/usr/bin/env bash
# Run each planted invariant fault and require its own check to catch it

set -u

binary=$1
log_dir=$2
seed=$3
shift 3
mkdir -p "$log_dir"

# Start the plants side by side, a few at a time
jobs_max=${PLANT_JOBS:-3}
simulations=()
running() {
  local count=0
  for pid in "${simulations[@]}"; do kill -0 "$pid" 2> /dev/null && count=$((count + 1)); done
  echo "$count"
}
for plant in "$@"; do
  IFS=: read -r name invariant check arguments <<< "$plant"
  while [ "$(running)" -ge "$jobs_max" ]; do sleep 5; done
  echo "top: plant $name, invariant $invariant $check must fail ($arguments)"
  rm -f "$log_dir/$name.status"
  (
    # shellcheck disable=SC2086
    "$binary" +invariant_plant="$name" +invariant_fatal +verilator+seed+"$seed" $arguments \
      > "$log_dir/$name.log" 2>&1
    echo $? > "$log_dir/$name.status"
  ) &
  simulations+=($!)
done
for pid in "${simulations[@]}"; do wait "$pid"; done

# Each run must apply its fault, fail, and fail first on its own check
passed=0
failed=0
for plant in "$@"; do
  IFS=: read -r name invariant check arguments <<< "$plant"
  log=$log_dir/$name.log
  status=$(cat "$log_dir/$name.status" 2> /dev/null || echo 0)
  applied=$(grep -m1 "invariant plant $name:" "$log")
  caught=$(grep -m1 -E 'ERROR invariant [0-9]+ ' "$log" | sed 's/^\[[0-9]*\] ERROR //')
  if [ -z "$applied" ]; then
    echo "FAIL $name: the fault was never applied, log $log"
    failed=$((failed + 1))
  elif [ "$status" -eq 0 ]; then
    echo "FAIL $name: the run passed, log $log"
    failed=$((failed + 1))
  elif [ -z "$caught" ]; then
    echo "FAIL $name: the run failed without an invariant message, log $log"
    grep -m3 -E 'ERROR|%Error|FAIL' "$log" | sed 's/^/  | /'
    failed=$((failed + 1))
  elif [[ "$caught" != "invariant $invariant $check:"* ]]; then
    echo "FAIL $name: caught first by another check: $caught"
    failed=$((failed + 1))
  else
    echo "PASS $name: $caught"
    passed=$((passed + 1))
  fi
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
