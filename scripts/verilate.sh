#!/usr/bin/env bash
# Verilator build with a light compile of the test sequence
#
# Verilator inlines every task of the top-level testbench into the process that calls it, so
# each test process is a coroutine of several megabytes, which gcc takes many minutes to
# compile at -Os. That code runs a few times per clock at most, so files above the size limit
# that hold coroutines are compiled at -O0 and the rest at Verilator's own level.

set -euo pipefail

limit_kb=${VERILATE_LARGE_KB:-4096}

# Find the object folder and the model prefix among the arguments
object_dir=obj_dir
top=""
prefix=""
previous=""
for argument in "$@"; do
  case "$previous" in
    -Mdir) object_dir=$argument ;;
    --top-module) top=$argument ;;
    --prefix) prefix=$argument ;;
  esac
  previous=$argument
done
if [ -z "$top" ]; then
  echo "verilate: no --top-module given"
  exit 1
fi
prefix=${prefix:-V$top}

# Verilate without building
verilator --cc --exe --main "$@"

# Name the large files, then build through the generated makefile
makefile=$object_dir/light.mk
echo "include $prefix.mk" > "$makefile"
large=0
while read -r source; do
  object=$(basename "${source%.cpp}").o
  # Skip the precompiled header, which is built at the other level
  printf '%s: private OPT_FAST = -O0\n%s: private VK_PCH_I_FAST = -include $(VK_PCH_H)\n' \
    "$object" "$object" >> "$makefile"
  echo "verilate: $(basename "$source") ($(( $(stat -c %s "$source") / 1024 )) kB) compiled at -O0"
  large=$((large + 1))
done < <(find "$object_dir" -maxdepth 1 -name "${prefix}*.cpp" -size +"${limit_kb}"k -print0 \
          | xargs -0 -r grep -l '^VlCoroutine' | sort)
echo "verilate: $large large files"
make -C "$object_dir" -f light.mk -j "$(nproc)"
