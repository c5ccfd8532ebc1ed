#!/usr/bin/env bash
# Continuous integration stages
set -uo pipefail

build=${BUILD:-build}
logs=$build/ci
known_list=${KNOWN_FAILURES:-tests/known_failures.txt}
mkdir -p "$logs"

# Read the expected failures, one target and its reason per line
declare -A known_reason
if [ -f "$known_list" ]; then
  while read -r target reason; do
    case "$target" in ''|'#'*) continue ;; esac
    if [ -z "$reason" ]; then
      echo "ci: $known_list lists $target without a reason"
      exit 1
    fi
    known_reason[$target]=$reason
  done < "$known_list"
fi

# Find the lint and test targets that the make fragments define
database=$(make -pRrq -f Makefile : 2>/dev/null)
lint_targets=$(printf '%s\n' "$database" | sed -n 's/^lint: *//p' | head -1)
unit_targets=$(printf '%s\n' "$database" | grep -oE '^test-[A-Za-z0-9_.-]+:' | tr -d ':' | sort -u \
  | grep -vE '^test-top$|-full$|-plants$')
if [ -z "$lint_targets" ] || [ -z "$unit_targets" ]; then
  echo "ci: found no lint or no test targets in the make fragments"
  exit 1
fi
stages="$lint_targets $unit_targets test-top cyclematch pinplan-check synth synth-checks pack planted-bugs"

# Run a subset when asked, to try the stage bookkeeping itself
stages=${CI_STAGES:-$stages}

passed=0
failed=0
expected=0
start=$(date +%s)
summary=()

# Run one stage and judge it against the known failures
run_stage() {
  local stage=$1 status result
  echo "ci: [$(( $(date +%s) - start ))s] $stage started"
  make --no-print-directory "$stage" > "$logs/$stage.log" 2>&1
  status=$?
  if [ -n "${known_reason[$stage]+set}" ]; then
    if [ $status -eq 0 ]; then
      result="FAIL (listed as a known failure but passed; remove it from $known_list)"
    else
      result="expected failure: ${known_reason[$stage]}"
    fi
  elif [ $status -eq 0 ]; then
    result=PASS
  else
    result=FAIL
  fi
  echo "$result" > "$logs/$stage.result"
  echo "ci: [$(( $(date +%s) - start ))s] $stage: $result $(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$logs/$stage.log" | tail -1)"
}

# Four lanes side by side: the flow stages, which are single-threaded, the top-level
# simulations, which share one testbench build, and the unit stages dealt out in turn to two
flow_stages=""
top_stages=""
unit_stages=""
other_unit_stages=""
turn=0
for stage in $stages; do
  case "$stage" in
    pinplan-check|synth|synth-checks|pack) flow_stages="$flow_stages $stage" ;;
    test-top|cyclematch) top_stages="$top_stages $stage" ;;
    *)
      if [ $turn -eq 0 ]; then unit_stages="$unit_stages $stage"; else other_unit_stages="$other_unit_stages $stage"; fi
      turn=$((1 - turn))
      ;;
  esac
done
rm -f "$logs"/*.result
( for stage in $flow_stages; do run_stage "$stage"; done ) &
flow_lane=$!
(
  # Build once, then run the simulations together; after a failed build each stage reports it
  if [ -n "$top_stages" ]; then
    echo "ci: [$(( $(date +%s) - start ))s] top-level testbench build started"
    if make --no-print-directory "$build/top/sim/fic_top_tb" > "$logs/top-build.log" 2>&1; then
      echo "ci: [$(( $(date +%s) - start ))s] top-level testbench built"
      for stage in $top_stages; do run_stage "$stage" & done
      wait
    else
      echo "ci: [$(( $(date +%s) - start ))s] top-level testbench build failed"
      for stage in $top_stages; do run_stage "$stage"; done
    fi
  fi
) &
top_lane=$!
( for stage in $other_unit_stages; do run_stage "$stage"; done ) &
unit_lane=$!
for stage in $unit_stages; do run_stage "$stage"; done
wait $flow_lane $top_lane $unit_lane

# Tally in the order of the stage list
for stage in $stages; do
  result=$(cat "$logs/$stage.result" 2> /dev/null || echo "FAIL (no result)")
  case "$result" in
    PASS) passed=$((passed + 1)) ;;
    expected*) expected=$((expected + 1)) ;;
    *)
      failed=$((failed + 1))
      echo "ci: $stage $result, end of its log:"
      tail -15 "$logs/$stage.log" | sed 's/^/ci:   | /'
      ;;
  esac
  summary+=("$(printf '%-22s %s' "$stage" "$result")")
done

echo "ci: summary after $(( $(date +%s) - start ))s, logs in $logs"
printf 'ci:   %s\n' "${summary[@]}"
echo "$expected expected failures"
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
