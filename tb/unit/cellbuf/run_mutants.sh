#!/bin/bash
# Cell buffer mutant runs

set -u
build=${1:-build}/cellbuf/mutants
caught=0
missed=0

rtl="rtl/core/fic_pkg.sv rtl/macro/model/fic_ram_1r1w.sv $(ls rtl/core/cellbuf_*.sv) rtl/core/fic_cellbuf.sv"

# build one mutated copy of the RTL and run the smoke test on it
mutant() {
  local name=$1 file=$2 from=$3 to=$4
  local dir=$build/$name
  rm -rf "$dir"
  mkdir -p "$dir/rtl"
  cp $rtl "$dir/rtl/"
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
  for source in $rtl; do sources="$sources $dir/rtl/$(basename "$source")"; done
  if ! verilator --binary --timing -j 0 -Wno-fatal -Wno-lint -Wno-style --top-module tb_cellbuf \
       -Mdir "$dir/obj" -o Vtb_cellbuf $sources tb/unit/cellbuf/tb_cellbuf.sv > "$dir/build.log" 2>&1; then
    echo "mutant $name: build failed"
    missed=$((missed + 1))
    return
  fi
  if "$dir/obj/Vtb_cellbuf" > "$dir/run.log" 2>&1; then
    echo "mutant $name: missed"
    missed=$((missed + 1))
  else
    echo "mutant $name: caught, $(grep -m1 -E 'FAIL|Error' "$dir/run.log")"
    caught=$((caught + 1))
  fi
}

mutant discard cellbuf_frame_engine.sv \
  "        state.open    = 1'b0;
        state.discard = !op_header.last;" \
  "        state.open    = 1'b0;
        state.discard = 1'b0;"
mutant splice cellbuf_free_list.sv \
  "      next_write_value = drain_entry.head;" \
  "      next_write_value = drain_entry.tail;"
mutant retire_head cellbuf_partial_table.sv \
  "      retire_head    <= scan_pending_index;" \
  "      retire_head    <= scan_index;"
mutant row_link cellbuf_intake.sv \
  "ecc_encode_row(granted_cell)" \
  "ecc_encode_row(pending[0])"
mutant free_count cellbuf_free_list.sv \
  "(SLOT_BITS+1)'(drain_entry.cells)" \
  "(SLOT_BITS+1)'(drain_entry.cells - 5'd1)"
mutant link_value cellbuf_frame_engine.sv \
  "        link_write_value <= op_slot;" \
  "        link_write_value <= op_slot + 1'b1;"
mutant byte_limit cellbuf_frame_engine.sv \
  "bytes_after > 12'(MAX_FRAME_BYTES)" \
  "bytes_after > 12'(MAX_FRAME_BYTES + 1)"
mutant scan_collision cellbuf_partial_table.sv \
  "assign scan_read = ready && !retire_valid && !(write_enable && write_address == scan_index);" \
  "assign scan_read = ready && !retire_valid;"

echo "$caught passed, $missed failed"
[ "$missed" -eq 0 ]
