#!/bin/sh
root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root" || exit 1
database=${1:-build/emap/final/emap.odb}
flow_report=${SCAN_FLOW_REPORT:-build/emap/reports/scan_chains.txt}
work=${SCAN_WORK:-build/own/scan}
platform=${PLATFORM_DIR:-$FLOW_HOME/platforms/asap7}
mkdir -p "$work"

fail() {
  echo "FAIL  $1"
  echo "scan-check: FAIL"
  exit 1
}

[ -f "$database" ] || fail "no database at $database"
[ -f "$flow_report" ] || fail "no chain report from the flow at $flow_report"

# CHAINS AND NETLIST
EMAP_IN=$database EMAP_CHAINS=$work/chains.txt EMAP_NETLIST=$work/emap.v \
  sh tools/layout_check.sh scripts/scan_chains.tcl > "$work/chains.log" 2>&1 \
  || { tail -5 "$work/chains.log"; fail "chains could not be traced in $database"; }

# The chains in the database must be those that the flow stitched.
awk 'NR == FNR { stitched[$1] = $2 " " $3; next }
     FNR > 1 { flow[$1] = $2 " " $3 }
     END {
       for (chain in flow) if (stitched[chain] != flow[chain]) { print "chain " chain ": " stitched[chain] " in the database, " flow[chain] " stitched"; bad = 1 }
       for (chain in stitched) if (!(chain in flow)) { print "chain " chain " was not stitched by the flow"; bad = 1 }
       exit bad
     }' "$work/chains.txt" "$flow_report" || fail "the database's chains differ from $flow_report"

# CELL MODELS
# Zero-delay models of every cell in the netlist, written from the kit's typical Liberty.
liberty=""
for group in INVBUF AO OA SIMPLE SEQ; do
  for vt in LVT RVT SLVT; do
    file=$(ls "$platform"/lib/NLDM/asap7sc7p5t_${group}_${vt}_TT_nldm_*.lib* 2>/dev/null | head -1)
    [ -n "$file" ] || fail "no typical Liberty for $group $vt under $platform/lib/NLDM"
    liberty="$liberty $file"
  done
done
python3 scripts/cell_models.py --model sim/fakeram_256x128.v "$work/emap.v" "$work/cells.v" $liberty \
  || fail "no cell models for the netlist"

# SHIFT
log=$work/scan.log
sh tools/sim_scan.sh emap_scan_tb "$log" "$work/cells.v" sim/fakeram_256x128.v "$work/emap.v" \
  tests/scan/emap_scan_tb.sv "+chains=$work/chains.txt"
status=$?
grep -E '^chain [0-9]+:' "$log"
if [ $status -eq 0 ] && grep -q '^SCAN PASS' "$log"; then
  echo "PASS  every chain of $(basename "$database") delivers its pattern at scan_out after its length"
  echo "scan-check: PASS"
else
  grep -E 'MISMATCH|FAIL|rror' "$log" | head -20
  fail "shift simulation of $(basename "$database") (see $log)"
fi
