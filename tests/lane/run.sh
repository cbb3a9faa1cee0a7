#!/bin/sh
set -e
root=$(cd "$(dirname "$0")/../.." && pwd)
work=$root/build/lane
mkdir -p "$work"
verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style \
  --top-module emap_lane_tb --Mdir "$work/obj" -o emap_lane_tb \
  "$root"/sim/fakeram_256x128.v "$root"/sim/icg_cell.v \
  "$root"/rtl/emap_lane.sv "$root"/rtl/emap_slicer.sv "$root"/rtl/emap_locator_match.sv \
  "$root"/rtl/emap_extract.sv "$root"/rtl/emap_hash.sv "$root"/rtl/emap_session_lookup.sv \
  "$root"/rtl/emap_list_read.sv "$root"/rtl/emap_rewrite.sv "$root"/rtl/emap_delay.sv \
  "$root"/rtl/emap_sram.sv "$root"/rtl/emap_clock_gate.sv \
  "$root"/tests/lane/emap_lane_tb.sv > "$work/build.log" 2>&1 \
  || { grep -m 20 Error "$work/build.log"; exit 1; }
for seed in ${*:-1}; do
  "$work/obj/emap_lane_tb" +seed="$seed" | tee "$work/seed_$seed.log" | grep -E "LANE|classes|headers|ERROR" | head -20
  grep -q "LANE PASS" "$work/seed_$seed.log"
done
