#!/bin/sh
root=$(cd "$(dirname "$0")/.." && pwd)
out=$1
shift
work=$(dirname "$out")
log=$work/workload.log
raw=$out.raw
cycles=2048
mkdir -p "$work"
cd "$root" || exit 1
rm -f "$out" "$raw"

fail() {
  echo "workload-vcd: FAIL, $1 (see $log)"
  exit 1
}

# SIMULATION
# The remaining arguments are the sources, as make lists them.
if ! sh tools/sim_workload.sh emap_tb emap_workload_dump "$log" "$@" +test=workload +vcd="$raw"; then
  grep -iE 'error|fail' "$log" | head -20
  fail "the workload run stopped with an error"
fi
if ! grep -q '^BENCH PASS' "$log"; then
  grep -E '^(ERROR|BENCH FAIL)' "$log" | head -5
  fail "the bench did not pass"
fi
grep '^DUMP' "$log" || fail "the dump never started"
test -s "$raw" || fail "the VCD is empty"

# TRIM AND COUNT
# The simulator writes every port as unknown at the dump's end and then the time at which
# the bench finished. Both are cut off, so that the file ends at its last clock edge.
awk '/^\$dumpoff/ { exit } { print }' "$raw" > "$out.new" || fail "the VCD could not be trimmed"
rm -f "$raw"

summary=$(awk '
  BEGIN { path = "none"; first = "none"; now = "none"; unit = "none" }
  $1 == "$timescale" && $3 == "$end" { unit = $2 }
  $1 == "$timescale" && $4 == "$end" { unit = $2 $3 }
  $1 == "$scope" { scope = scope "/" $3 }
  $1 == "$upscope" { sub(/\/[^\/]*$/, "", scope) }
  $1 == "$var" && $5 == "clk_core" { clock = $4; path = substr(scope, 2) }
  $1 == "$enddefinitions" { body = 1; next }
  !body { next }
  /^#/ { now = substr($0, 2); if (first == "none") first = now; next }
  $0 == "1" clock { if (level == "0") rises++; level = "1" }
  $0 == "0" clock { level = "0" }
  END { printf "%d %s %s %s %s\n", rises, path, first, now, unit }
' "$out.new")
set -- $summary
echo "clk_core rising edges $1, scope $2, times $3 to $4 in units of $5"
test "$2" != none || { rm -f "$out.new"; fail "the VCD has no clk_core"; }
test "$1" -ge $cycles || { rm -f "$out.new"; fail "the VCD holds $1 core cycles, fewer than $cycles"; }

mv "$out.new" "$out"
echo "workload-vcd: PASS, $out"
