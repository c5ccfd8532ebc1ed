#!/bin/bash
# Context unit mutant runs

set -u
build=${1:-build}/context/mutants
caught=0
missed=0

rtl="rtl/core/fic_pkg.sv rtl/macro/model/fic_ram_1r1w.sv $(ls rtl/core/context_*.sv) rtl/core/fic_context.sv"
models="rtl/macro/model/fic_t2_macro.sv"
cases=$(ls tests/cases/context_*.txt | paste -sd, -)

# run a built testbench and judge it as the test target does
judge() {
  local name=$1 binary=$2 log=$3
  shift 3
  "$binary" "$@" > "$log" 2>&1
  if grep -Eq '^[0-9]+ passed, 0 failed$' "$log" && ! grep -q '%Error' "$log"; then
    echo "$name: missed"
    missed=$((missed + 1))
  else
    echo "$name: caught, $(grep -m1 -E 'FAIL|Error|error at' "$log")"
    caught=$((caught + 1))
  fi
}

# build one mutated copy of the RTL and the tier-2 model, and run the smoke test on it
mutant() {
  local name=$1 file=$2 from=$3 to=$4
  local dir=$build/$name
  rm -rf "$dir"
  mkdir -p "$dir/rtl"
  cp $rtl $models "$dir/rtl/"
  if ! python3 - "$dir/rtl/$file" "$from" "$to" <<'PY'
import sys
path, old, new = sys.argv[1:]
text = open(path).read()
if text.count(old) != 1:
    sys.exit(f"{path}: expected one match of the mutated line, found {text.count(old)}")
open(path, "w").write(text.replace(old, new))
PY
  then
    echo "mutant $name: not applied"
    missed=$((missed + 1))
    return
  fi
  local sources=""
  for source in $rtl $models; do sources="$sources $dir/rtl/$(basename "$source")"; done
  if ! verilator --binary --timing -j 0 -Wno-fatal -Wno-lint -Wno-style --top-module tb_context \
       -Mdir "$dir/obj" -o tb_context $sources \
       tb/unit/context/tb_context.sv > "$dir/build.log" 2>&1; then
    echo "mutant $name: build failed"
    missed=$((missed + 1))
    return
  fi
  judge "mutant $name" "$dir/obj/tb_context" "$dir/run.log" +cases=$cases
}

mutant no_interlock fic_context.sv \
  "    return !(compare_busy && compare_at == set) && !(decide_busy && decide_at == set)" \
  "    return !(decide_busy && decide_at == set)"
mutant filling_is_miss fic_context.sv \
  "      compare_match[way] = allocated && tag_read_data[way].tag == compare_context;" \
  "      compare_match[way] = tag_read_data[way].state == WAY_VALID && tag_read_data[way].tag == compare_context;"
mutant no_fill_wait fic_context.sv \
  "(state_read_from_landing || (!state_read_filling && !state_read_conflict))" \
  "(state_read_from_landing || !state_read_conflict)"
mutant no_spacing fic_context.sv \
  "  assign state_read_go    = state_read_valid && spacing == '0" \
  "  assign state_read_go    = state_read_valid"
mutant evict_hard_pinned fic_context.sv \
  "    unpinned = ~decide_hard & ~decide_soft;" \
  "    unpinned = ~decide_soft;"
mutant no_spill fic_context.sv \
  "    push_spill         = decide_snapshot[decide_way].state != WAY_INVALID && decide_snapshot[decide_way].dirty;" \
  "    push_spill         = 1'b0;"
mutant no_stall_count fic_context.sv \
  "      count_increment[COUNT_STALL_CYCLES]  <= stall_active;" \
  "      count_increment[COUNT_STALL_CYCLES]  <= 1'b0;"

# Retires that are never prefetched wait for their fills, which only the retire burst shows.
mutant no_retire_prefetch context_lookahead.sv \
  "        retire_pick_found = 1'b1;" \
  "        retire_pick_found = 1'b0;"
if ! grep -q '^FAIL retire_burst' "$build/no_retire_prefetch/run.log" 2>/dev/null; then
  echo "mutant no_retire_prefetch: the retire burst passed"
  missed=$((missed + 1))
fi

# A tier-2 port that reads an undriven bus returns zero for every context, which only a refill
# of a spilled context shows. The spill and refill case must fail on it by itself.
mutant t2_reads_zero fic_t2_macro.sv \
  "    pipe_data[0]  <= storage[request_context];" \
  "    pipe_data[0]  <= '0;"
if ! grep -q '^FAIL tests/cases/context_spill_refill.txt' "$build/t2_reads_zero/run.log" 2>/dev/null; then
  echo "mutant t2_reads_zero: the spill and refill case passed"
  missed=$((missed + 1))
fi

# bad inputs to the unmutated testbench
good=${build%/mutants}/sim/tb_context
if [ -x "$good" ]; then
  mkdir -p "$build/inputs"
  sed 's/^expect fills 1$/expect fills 2/' tests/cases/context_r6_back_to_back.txt > "$build/inputs/wrong_expect.txt"
  printf '0 A 1 0 0 1\nexpect fills 1\n' > "$build/inputs/short_line.txt"
  judge "input wrong_expect" "$good" "$build/inputs/wrong_expect.log" +cases=$build/inputs/wrong_expect.txt
  judge "input short_line" "$good" "$build/inputs/short_line.log" +cases=$build/inputs/short_line.txt
  judge "input missing_file" "$good" "$build/inputs/missing.log" +cases=$build/inputs/none.txt
  judge "input no_cases" "$good" "$build/inputs/no_cases.log"
else
  echo "bad inputs: no built testbench at $good"
  missed=$((missed + 1))
fi

echo "$caught passed, $missed failed"
[ "$missed" -eq 0 ]
