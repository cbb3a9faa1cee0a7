#!/bin/sh
root=$(cd "$(dirname "$0")/.." && pwd)
work=$root/build/model
mkdir -p "$work"
cd "$root" || exit 1
failed=0

# run_test NAME TOP SOURCE WORD passes when the simulation exits cleanly and prints WORD PASS.
run_test() {
  log=$work/$1.log
  if sh tools/sim_model.sh "$2" "$log" model/emap_ref.sv "$3" && grep -q "^$4 PASS" "$log"; then
    echo "$1: PASS"
  else
    grep -E 'MISMATCH|FAIL|placed only|must|wrongly' "$log" | head -20
    echo "$1: FAIL (see $log)"
    failed=1
  fi
}

run_test reference emap_ref_check tests/model/emap_ref_check.sv MODEL
run_test fill emap_fill tests/model/emap_fill.sv FILL
grep '^trial' "$work/fill.log"

if [ $failed -eq 0 ]; then
  echo "model-check: PASS"
else
  echo "model-check: FAIL"
  exit 1
fi
