#!/bin/sh
set -e
root=$(cd "$(dirname "$0")/../.." && pwd)
work=$root/build/ahb
mkdir -p "$work"
verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style \
  --top-module emap_ahb_tb --Mdir "$work/obj" -o emap_ahb_tb \
  "$root"/sim/fakeram_256x128.v "$root"/sim/icg_cell.v \
  "$root"/rtl/emap_sync.sv "$root"/rtl/emap_reset_sync.sv "$root"/rtl/emap_clock_gate.sv \
  "$root"/rtl/emap_init.sv "$root"/rtl/emap_locator_table.sv "$root"/rtl/emap_counters.sv \
  "$root"/rtl/emap_cmd_queue.sv "$root"/rtl/emap_table_writer.sv \
  "$root"/rtl/emap_mailbox_fabric.sv "$root"/rtl/emap_mailbox_core.sv \
  "$root"/rtl/emap_ahb_regs.sv "$root"/rtl/emap.sv \
  "$root"/tests/ahb/emap_lane_stub.sv "$root"/tests/ahb/emap_ahb_tb.sv > "$work/build.log" 2>&1 \
  || { grep -m 20 Error "$work/build.log"; exit 1; }
"$work/obj/emap_ahb_tb" | tee "$work/run.log" | grep -E "FAIL|PASS"
grep -q "TEST PASS" "$work/run.log"
