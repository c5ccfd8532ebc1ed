#!/bin/sh
# Full-set task result check

workdir=$1
task=$2
expected=$3
status_file=$workdir/full_set_$task/status

echo "formal: $task, expecting $expected"

# A missing status means sby crashed or was timed out.
if [ ! -f "$status_file" ]; then
  echo "formal: $task left no status, sby did not finish"
  exit 1
fi

# show the summary, then compare
status=$(cut -d' ' -f1 "$status_file")
seconds=$(cut -d' ' -f3 "$status_file")
grep -E "summary: |Assert failed|Reached cover|reached cover|BMC|step" "$workdir/full_set_$task/logfile.txt" \
  | grep -vE "Elapsed process" | tail -n 12

if [ "$status" != "$expected" ]; then
  echo "formal: $task gave $status after ${seconds} s, expected $expected"
  exit 1
fi
echo "formal: $task $status after ${seconds} s"
