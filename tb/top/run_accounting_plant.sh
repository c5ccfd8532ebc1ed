#!/usr/bin/env bash
# Build the testbench on a copy of the RTL with one count removed, and require the cell accounting to fail

set -u

log_dir=$1
file=$2
line=$3
replacement=$4
arguments=$5
shift 5
mkdir -p "$log_dir"

# Change exactly one line of a copy of the file
copy=$log_dir/$(basename "$file")
if ! python3 - "$file" "$copy" "$line" "$replacement" <<'PYTHON'
import sys
source, target, line, replacement = sys.argv[1:]
text = open(source).read().splitlines(keepends=True)
hits = [i for i, row in enumerate(text) if " ".join(row.split()) == " ".join(line.split())]
if len(hits) != 1:
    sys.exit(f"plant: {len(hits)} lines of {source} read '{line}', one expected")
indent = text[hits[0]][:len(text[hits[0]]) - len(text[hits[0]].lstrip())]
text[hits[0]] = indent + replacement + "\n"
open(target, "w").writelines(text)
PYTHON
then
  echo "0 passed, 1 failed"
  exit 1
fi
echo "top: plant in $file: '$line' becomes '$replacement'"

# Build with the copy in place of the file, the rest as the testbench build
sources=()
for source in "$@"; do
  if [ "$source" = "$file" ]; then sources+=("$copy"); else sources+=("$source"); fi
done
echo "top: building the planted testbench"
if ! ${TOP_VERILATOR} --top-module fic_top_tb -Mdir "$log_dir/sim" -o fic_top_tb "${sources[@]}" \
     > "$log_dir/build.log" 2>&1; then
  tail -20 "$log_dir/build.log"
  echo "0 passed, 1 failed"
  exit 1
fi

# The run must fail, and on the cell accounting
echo "top: planted run ($arguments)"
# shellcheck disable=SC2086
"$log_dir/sim/fic_top_tb" $arguments > "$log_dir/run.log" 2>&1
status=$?
grep -E '^\[[0-9]+\] (PASS|FAIL|ERROR cell accounting)' "$log_dir/run.log" | head -5
if [ "$status" -ne 0 ] && grep -q 'ERROR cell accounting' "$log_dir/run.log"; then
  echo "top: plant caught: $(grep -m1 'ERROR cell accounting' "$log_dir/run.log" | sed 's/^\[[0-9]*\] //')"
  echo "1 passed, 0 failed"
else
  echo "top: plant not caught by the cell accounting, exit status $status, log $log_dir/run.log"
  echo "0 passed, 1 failed"
  exit 1
fi
