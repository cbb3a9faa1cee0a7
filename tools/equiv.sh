#!/usr/bin/env bash
set -uo pipefail

input=$1
work=$2
hints=${3:-}
top=$EMAP_TOP
removed=${EQUIV_REMOVED:-scan_out}

# The checker refuses a path through a symbolic link, and build/ may be one.
mkdir -p "$work"
work=$(cd "$work" && pwd -P)
rm -rf "$work"/in "$work"/eqcheck.work.* "$work"/*.log "$work"/report.json
mkdir -p "$work/in"
input=$(realpath "$input")
if [ -n "$hints" ]; then
    if [ -d "$hints" ]; then
        hints=$(realpath "$hints")
    else
        echo "equiv: no synthesis stages at $hints, the proof runs without them"
        hints=""
    fi
fi

# LIBRARIES
# Every Vt that layout may place, at the setup corner, with the memory last.
libraries=$(tclsh <<'EOF'
source flow/kit.tcl
puts [join [concat [kit_libs $vt_layout $synth_corner] [list $memory_lib]] "\n"]
EOF
)
library_flags=()
for library in $libraries; do
    library_flags+=(--lib "$library")
done
if [ ${#library_flags[@]} -eq 0 ] || ! ls $libraries > /dev/null; then
    echo "equiv: FAIL, the kit's libraries are not found (is FLOW_HOME set?)"
    exit 1
fi

# NETLIST
case $input in
    *.odb)
        EQUIV_DATABASE=$input EQUIV_NETLIST=$work/$top.v laypnr -exit tools/equiv_netlist.tcl > "$work/netlist.log" 2>&1 \
            || { tail -20 "$work/netlist.log"; echo "equiv: FAIL, no netlist from $input"; exit 1; } ;;
    *.v)
        cp "$input" "$work/$top.v" ;;
    *)
        echo "equiv: FAIL, $input is neither a database nor a netlist"; exit 1 ;;
esac

# The scan outputs are tied low in the RTL and driven by the chains in the netlist, so
# they leave both designs. The copy keeps their nets as wires.
awk -v removed="$removed" '
BEGIN {
    count = split(removed, names, " ")
    for (i = 1; i <= count; i++) gone[names[i]] = 1
}
state == 0 && /^module / { state = 1; header = "" }
state == 1 {
    header = header " " $0
    if ($0 !~ /\);/) next
    state = 2
    sub(/^ *module +/, "", header)
    name = header
    sub(/[ (].*/, "", name)
    sub(/^[^(]*\(/, "", header)
    sub(/\); *$/, "", header)
    count = split(header, ports, ",")
    kept = ""
    for (i = 1; i <= count; i++) {
        port = ports[i]
        gsub(/^ +| +$/, "", port)
        if (port in gone) continue
        kept = kept (kept == "" ? "" : ",\n    ") port
    }
    print "module " name " (" kept ");"
    next
}
state == 2 && $1 == "output" {
    port = $NF
    sub(/;$/, "", port)
    if (port in gone) sub(/output/, "wire")
}
{ print }
' "$work/$top.v" > "$work/in/$top.v"

for port in $removed; do
    if grep -qE "^ *output .*\\b$port;" "$work/in/$top.v"; then
        echo "equiv: FAIL, the output $port is still in the netlist copy"
        exit 1
    fi
done

# REFERENCE
source_flags=()
for folder in ${EMAP_INCLUDES:-}; do
    source_flags+=(-I "$folder")
done
for define in ${EMAP_DEFINES:-}; do
    source_flags+=(-D "$define")
done
removed_flags=()
for port in $removed; do
    removed_flags+=(--remove-port "$port")
done
gatesyn ref --top "$top" "${library_flags[@]}" "${removed_flags[@]}" --findings "$work/in/reference.findings" \
    -o "$work/in/reference.v" "${source_flags[@]}" $EMAP_SOURCES > "$work/reference.log" 2>&1 \
    || { tail -20 "$work/reference.log"; echo "equiv: FAIL, no reference"; exit 1; }

# Findings of x or undriven nets would need golden_x: dont_care, which we do not give.
grep -E '^(x|z|undriven|full_case|parallel_case|latch|stop) ' "$work/in/reference.findings" | head -20

# JOB
clocks=$(python3 -c 'import json; print(", ".join(repr(str(clock["port"])) for clock in json.load(open("design.json"))["clocks"]))')
if [ -z "$clocks" ]; then
    echo "equiv: FAIL, design.json names no clock"
    exit 1
fi
held=${EQUIV_HELD:-scan_en=0}
constants=""
for pair in $held; do
    constants+="${constants:+, }${pair%%=*}: ${pair#*=}"
done
{
    echo "input_paths:"
    echo "  - ['in/reference.v', 'in/reference.v.boxes']"
    echo "  - ['in/$top.v', 'in/reference.v.boxes']"
    echo "verilog_design1_top: '$top'"
    echo "verilog_design2_top: '$top'"
    echo "liberty_files: [$(printf "'%s', " $libraries | sed 's/, $//')]"
    echo "mode: replace"
    echo "golden_x: free"
    echo "coarse_cells: true"
    echo "clock: [$clocks]"
    echo "control_rule: off"
    echo "constants: {$constants}"
    [ -n "$hints" ] && echo "hints: ['$hints']"
    echo "threads: ${EMAP_THREADS:-8}"
    echo "budget_wall_s: ${EQUIV_WALL_S:-600}"
    echo "budget_rss_gb: ${EQUIV_RSS_GB:-16}"
    echo "report_json: 'report.json'"
    echo "log_file: 'eqcheck.log'"
} > "$work/job.yaml"

# PROOF
# Exit 0 is the only pass. A real difference can also end as 2, no answer.
(cd "$work" && eqcheck --config job.yaml) > "$work/run.log" 2>&1
status=$?
verdict=$(grep -o 'Verdict: .*' "$work/run.log" | tail -1)
resources=$(grep -o '"resources":{[^}]*}' "$work/report.json" 2>/dev/null)
wall=$(echo "$resources" | grep -o '"wall_s":[0-9]*' | cut -d: -f2)
memory=$(echo "$resources" | grep -o '"peak_rss_mb":[0-9]*' | cut -d: -f2)
echo "equiv: $(basename "$input"), exit $status, ${wall:-?} s, peak ${memory:-?} MB"
echo "equiv: ${verdict:-$(tail -3 "$work/run.log")}"
if [ $status -ne 0 ]; then
    grep -E 'differ|DIFFERENCE|not equivalent|budget' "$work/run.log" | head -20
    echo "equiv: FAIL (see $work/run.log)"
    exit 1
fi
echo "equiv: PASS"
