#!/bin/bash
# Four-state run and random-start comparison of the prototype after reset
#   run_fourstate.sh <build folder> <Icarus vvp> <Verilator binary> <check start ns> <run end ns>
set -u

build=$1
netlist_sim=$2
source_sim=$3
check_start=$4
run_end=$5
plant_end=100000
passed=0
failed=0

score() {
  if [ "$1" = pass ]; then
    passed=$((passed + 1))
    echo "PASS $2"
  else
    failed=$((failed + 1))
    echo "FAIL $2"
  fi
}

# Start the long Icarus run first, beside everything else
echo "fourstate: Icarus on the netlist, ${run_end} ns, in the background"
vvp -n "$netlist_sim" +check_start="$check_start" +run_end="$run_end" > "$build/netlist.log" 2>&1 &
netlist_pid=$!

# Run the sources twice in Verilator from random start values, then with the planted fault
verilator_run() {
  "$source_sim" +verilator+rand+reset+2 +verilator+seed+"$1" +verilator+error+limit+100000 \
    +signatures=1 +check_start="$check_start" "${@:3}" > "$build/$2.log" 2>&1
}

echo "fourstate: Verilator on the sources, seeds 1 and 2"
verilator_run 1 seed1 +run_end="$run_end" &
first=$!
verilator_run 2 seed2 +run_end="$run_end"
wait $first

echo "fourstate: Verilator with the planted reset fault, seeds 1 and 2"
verilator_run 1 plant1 +run_end="$plant_end" +plant=1 &
first=$!
verilator_run 2 plant2 +run_end="$plant_end" +plant=1
wait $first

echo "fourstate: Icarus on the netlist with the planted reset fault"
vvp -n "$netlist_sim" +check_start="$check_start" +run_end="$plant_end" +plant=1 > "$build/netlist_plant.log" 2>&1

# Score the Verilator runs: each run's own checks, then equal signatures
for seed in 1 2; do
  log=$build/seed$seed.log
  result=$(sed -n 's/^\([0-9]*\) passed, \([0-9]*\) failed$/\1 \2/p' "$log")
  if [ -n "$result" ] && [ "${result#* }" = 0 ]; then
    score pass "Verilator seed $seed: ${result% *} checks passed"
  else
    grep '^FAIL' "$log" | head -5
    score fail "Verilator seed $seed: ${result:-no result line}"
  fi
  # A simulation check that fires once the outputs are checked is a failure. Before that the
  # core has not yet seen a clock edge in reset, and its checks read the random start values.
  late=$(awk -v limit=$((check_start * 1000)) '/%Error/ { t = $1; gsub(/[][]/, "", t); if (t + 0 >= limit) n++ } END { print n + 0 }' "$log")
  early=$(grep -c '%Error' "$log")
  if [ "$late" -eq 0 ]; then
    score pass "Verilator seed $seed: no simulation check fired after ${check_start} ns ($early before)"
  else
    grep '%Error' "$log" | head -5
    score fail "Verilator seed $seed: $late simulation checks fired after ${check_start} ns"
  fi
done

checkpoints=$(grep -c '^signature' "$build/seed1.log")
if [ "$checkpoints" -gt 0 ] && cmp -s <(grep '^signature' "$build/seed1.log") <(grep '^signature' "$build/seed2.log"); then
  score pass "Verilator seeds 1 and 2: $checkpoints output signatures equal"
else
  diff <(grep '^signature' "$build/seed1.log") <(grep '^signature' "$build/seed2.log") | head -6
  score fail "Verilator seeds 1 and 2: output signatures differ or are missing"
fi

if [ "$(grep -c '^signature' "$build/plant1.log")" -gt 0 ] && \
   ! cmp -s <(grep '^signature' "$build/plant1.log") <(grep '^signature' "$build/plant2.log"); then
  first_difference=$(diff <(grep '^signature' "$build/plant1.log") <(grep '^signature' "$build/plant2.log") \
    | sed -n 's/^< signature \([0-9]*\) ns \(.*\) [0-9a-f]*$/\1 ns (\2)/p' | head -1)
  score pass "Verilator planted fault caught: signatures differ from $first_difference"
else
  score fail "Verilator planted fault not caught"
fi

if grep -q '^FAIL .* unknown: driven' "$build/netlist_plant.log"; then
  score pass "Icarus planted fault caught: $(grep -m1 '^FAIL .* unknown: driven' "$build/netlist_plant.log" | cut -c6-)"
else
  score fail "Icarus planted fault not caught"
fi

# Score the Icarus run line by line
echo "fourstate: waiting for the Icarus run"
wait $netlist_pid
grep '^FAIL .* unknown' "$build/netlist.log" | head -10
if grep -q '^[0-9]* passed, [0-9]* failed$' "$build/netlist.log"; then
  while read -r verdict text; do
    if [ "$verdict" = PASS ]; then score pass "Icarus $text"; else score fail "Icarus $text"; fi
  done < <(grep -E '^(PASS|FAIL) [^0-9]' "$build/netlist.log" | grep -v ' unknown: driven')
else
  tail -5 "$build/netlist.log"
  score fail "Icarus run gave no result line"
fi

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
