#!/bin/sh
# Full-set search result check

log=$1
expected=$2

echo "search: $log, expecting $expected"

# A missing summary means the run crashed or was timed out.
summary=$(grep -E '^full_set_search: [0-9]+ trials, [0-9]+ clocks, ' "$log" | tail -n 1)
if [ -z "$summary" ]; then
  tail -n 5 "$log"
  echo "search: no summary in $log, the run did not finish"
  exit 1
fi
echo "$summary"
grep -E '^full_set_search: stall in trial|schedule:' "$log" | head -n 4

# pick the counts out of the summary
stalls=$(echo "$summary" | sed -E 's/.* ([0-9]+) stalls,.*/\1/')
held=$(echo "$summary" | sed -E 's/.* ([0-9]+) misses with three ways held,.*/\1/')
prefetches=$(echo "$summary" | sed -E 's/.* ([0-9]+) demand compares with two prefetch fills in flight$/\1/')
case "$stalls$held$prefetches" in
  *[!0-9]*|'') echo "search: summary not understood"; exit 1 ;;
esac

case $expected in
  stall)
    if [ "$stalls" -eq 0 ]; then
      echo "search: no stall found, expected one"
      exit 1
    fi ;;
  none)
    if [ "$stalls" -ne 0 ]; then
      echo "search: $stalls stalls found, expected none"
      exit 1
    fi
    # The search must reach the states next to a stall, or it has searched nothing useful.
    if [ "$held" -eq 0 ] || [ "$prefetches" -eq 0 ]; then
      echo "search: no miss with three ways held or no compare with two prefetch fills, the traffic misses its aim"
      exit 1
    fi ;;
  *)
    echo "search: unknown expectation $expected"
    exit 1 ;;
esac
echo "search: $(basename "$log" .log) as expected"
