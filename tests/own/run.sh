#!/bin/sh
root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root" || exit 1
work=${SELFTEST_WORK:-build/own/selftest}
database=${SELFTEST_DB:-build/emap/final/emap.odb}
start_database=${SELFTEST_START_DB:-build/emap/6_1_scan_swap.odb}
def=${SELFTEST_DEF:-build/emap/final/emap.def}
power=${SELFTEST_POWER:-$(ls -t build/signoff/*/power/instances.tsv build/signoff-*/power/instances.tsv 2>/dev/null | head -1)}
checks=${SELFTEST_CHECKS:-utilization-check vt-check hold-area-check clock-check memory-power-check scan-check clock-wire-check clock-slew-check}
threads=${SELFTEST_THREADS:-4}
export EMAP_THREADS=$threads
mkdir -p "$work"
failed=""

# break_copy CHECK SCRIPT INPUT OUTPUT writes a broken copy of INPUT with a layout script
# and prints what it broke, or why it could not.
break_copy() {
  [ -f "$3" ] || { echo "no input at $3"; return 1; }
  rm -f "$4"
  EMAP_IN=$3 EMAP_DEF=$def EMAP_OUT=$4 sh tools/layout_check.sh "tests/cases/own/$2" > "$work/$1.input.log" 2>&1 \
    || { echo "$2 failed (see $work/$1.input.log)"; return 1; }
  [ -s "$4" ] || { echo "$2 wrote no $4"; return 1; }
  grep '^BROKEN' "$work/$1.input.log" || { echo "$2 did not say what it broke"; return 1; }
}

# low_power_copy TABLE OUTPUT gives the first memory of a power table 1.2 mW.
low_power_copy() {
  [ -f "$1" ] || { echo "no sign-off power table at '$1'"; return 1; }
  awk -F '\t' -v OFS='\t' '
    NR == 1 { for (i = 1; i <= NF; i++) if ($i == "total_w") column = i }
    NR > 1 && column && !done && $2 == "fakeram_256x128" { $column = "0.0012"; done = 1; print "BROKEN  " $1 " at 1.2 mW" > "/dev/stderr" }
    { print }
    END { exit !done }' "$1" > "$2" 2> "$work/memory-power-check.input.log" \
    || { echo "no memory row to lower in $1"; return 1; }
  cat "$work/memory-power-check.input.log"
}

for check in $checks; do
  expected=""
  case $check in
    utilization-check)
      bad=$work/start.odb
      broken=$(break_copy $check extra_memory.tcl "$start_database" "$bad") && input=OWN_START_DB=$bad ;;
    vt-check)
      bad=$work/vt.odb
      broken=$(break_copy $check slvt_swap.tcl "$database" "$bad") && input=OWN_DB=$bad ;;
    hold-area-check)
      bad=$work/hold.odb
      broken=$(break_copy $check hold_upsize.tcl "$database" "$bad") && input=OWN_DB=$bad ;;
    clock-check)
      # The FAIL line must name the memory whose clock was delayed as the one with the least
      # input hold slack.
      bad=$work/clock.odb
      broken=$(break_copy $check late_memory_clock.tcl "$database" "$bad") && input=OWN_DB=$bad \
        && expected=$(echo "$broken" | sed -n 's/^BROKEN  clock of \([^ ]*\) .*/at \1 (lead/p') \
        && { [ -n "$expected" ] || { broken="no memory name in: $broken"; false; }; } ;;
    memory-power-check)
      bad=$work/instances.tsv
      broken=$(low_power_copy "$power" "$bad") && input=OWN_POWER=$bad ;;
    scan-check)
      bad=$work/scan.odb
      broken=$(break_copy $check scan_enable_cut.tcl "$database" "$bad") && input=OWN_DB=$bad ;;
    clock-wire-check)
      bad=$work/clock_wires.def
      broken=$(break_copy $check low_trunk.tcl "$database" "$bad") && input=OWN_DEF=$bad ;;
    clock-slew-check)
      bad=$work/clock_slew.odb
      broken=$(break_copy $check weak_clock_driver.tcl "$database" "$bad") && input=OWN_DB=$bad ;;
    *)
      broken="no bad input is made for this check"
      false ;;
  esac
  if [ $? -ne 0 ]; then
    echo "selftest  $check  ERROR, no bad input: $broken"
    failed="$failed $check"
    continue
  fi

  # RUN THE CHECK
  log=$work/$check.log
  make --no-print-directory THREADS=$threads OWN_WORK="$work/$check" "$input" $check > "$log" 2>&1
  status=$?
  line=$(grep -m1 '^FAIL  ' "$log")
  if [ $status -eq 0 ]; then
    echo "selftest  $check  PASSED on its bad input ($(echo "$broken" | head -1 | sed 's/^BROKEN  //')): $(grep -m1 '^PASS  ' "$log")"
    failed="$failed $check"
  elif [ -z "$line" ]; then
    echo "selftest  $check  ERROR, ended with status $status and no FAIL line (see $log)"
    failed="$failed $check"
  elif [ -n "$expected" ] && ! echo "$line" | grep -qF "$expected"; then
    echo "selftest  $check  ERROR, failed without naming the broken input ($expected): $line"
    failed="$failed $check"
  else
    echo "selftest  $check  FAIL as expected: ${line#FAIL  }"
    # Bad copies are large, so each goes once its check has failed on it.
    rm -f "$bad"
  fi
done

if [ -n "$failed" ]; then
  echo "SELFTEST FAIL:$failed"
  exit 1
fi
echo "SELFTEST PASS: $(echo $checks | wc -w) checks failed on their bad inputs"
