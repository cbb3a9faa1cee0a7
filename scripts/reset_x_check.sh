#!/bin/sh
root=$(cd "$(dirname "$0")/.." && pwd)
work=$root/build/reset_x
log=$work/reset_x.log
mkdir -p "$work"
cd "$root" || exit 1

sources=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))') || exit 1

# Extra arguments go to the simulation as plusargs.
if sh tools/sim_reset_x.sh emap_reset_x_tb "$log" sim/fakeram_256x128.v sim/icg_cell.v $sources \
     tests/reset_x/emap_reset_x_tb.sv "$@" && grep -q '^RESET X PASS' "$log"; then
  grep '^core ready for' "$log"
  echo "reset-x-check: PASS"
else
  grep -E 'unknown|hout_valid is|never|no header|watchdog' "$log" | head -20
  echo "reset-x-check: FAIL (see $log)"
  exit 1
fi
