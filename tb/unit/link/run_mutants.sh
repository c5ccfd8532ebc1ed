#!/bin/sh
# Plant known bugs in copies of the link RTL and require the unit test to fail on each
set -u

build=${1:-build}/link/mutants
mkdir -p "$build"
caught=0
missed=0

# Run one mutant: name, file, sed expression
run_mutant() {
  name=$1
  file=$2
  expression=$3
  work=$build/$name
  rm -rf "$work"
  mkdir -p "$work/rtl"
  cp rtl/shell/link/*.sv "$work/rtl/"
  sed -i "$expression" "$work/rtl/$file"
  if cmp -s "rtl/shell/link/$file" "$work/rtl/$file"; then
    echo "mutant $name: edit did not apply"
    missed=$((missed + 1))
    return
  fi
  echo "mutant $name: building"
  if ! verilator --binary --timing --timescale 1ps/1ps -O2 -Wno-fatal -Wno-lint -Wno-style \
      --Mdir "$work/sim" --top-module tb_link -o Vtb_link tb/unit/link/link.vlt \
      rtl/core/fic_pkg.sv "$work/rtl/fic_link_pkg.sv" rtl/shell/common/fic_dual_clock_ram.sv \
      "$work/rtl/fic_link_reset_sync.sv" "$work/rtl/fic_bit_sync.sv" "$work/rtl/fic_link_phy.sv" \
      "$work/rtl/fic_link_align.sv" "$work/rtl/fic_link_decode.sv" "$work/rtl/fic_link_fifo.sv" \
      "$work/rtl/fic_link_credit.sv" "$work/rtl/fic_link_fabric.sv" "$work/rtl/fic_link_receiver.sv" \
      tb/primitives/ECLKSYNCB.sv tb/primitives/CLKDIVF.sv tb/primitives/IDDRX2F.sv \
      tb/primitives/ODDRX1F.sv tb/unit/link/tb_link.sv > "$work/build.log" 2>&1; then
    echo "mutant $name: build failed, see $work/build.log"
    missed=$((missed + 1))
    return
  fi
  "$work/sim/Vtb_link" +seed=1 > "$work/test.log" 2>&1
  result=$(grep -E "^[0-9]+ passed, [0-9]+ failed" "$work/test.log" | tail -1)
  if grep -qE "^[0-9]+ passed, 0 failed" "$work/test.log"; then
    echo "mutant $name: MISSED ($result)"
    missed=$((missed + 1))
  else
    echo "mutant $name: caught ($result)"
    caught=$((caught + 1))
  fi
}

run_mutant credit_ignores_fifo fic_link_credit.sv "s/count       <= wire_sample - {8'h00, held_sample};/count       <= wire_sample;/"
run_mutant slips_loaded_unsteady fic_link_align.sv "s/!freeze \&\& steady \&\& stable_clocks/!freeze \&\& stable_clocks/"
run_mutant pointers_follow_link_reset fic_link_fabric.sv "s/.link_core_rst_n (link_core_rst_n),/.link_core_rst_n (link_rst_n),/"
run_mutant no_idle_correction fic_link_decode.sv "s/wire_count <= idle_count;/wire_count <= wire_count;/"
run_mutant reset_cells_uncounted fic_link_decode.sv "s/assign lost_next      = slot_end \&\& end_open \&\& slot_good \&\& !in_service;/assign lost_next      = 1'b0;/"
run_mutant reads_before_count_reset fic_link_fifo.sv "s/assign issue = write_side_ready \&\& /assign issue = /"

echo "$caught passed, $missed failed"
[ "$missed" -eq 0 ]
