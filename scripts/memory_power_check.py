#!/usr/bin/env python3
import argparse
import glob
import os
import sys

MEMORY = "fakeram_256x128"
# The IR target is set with 2.5 mW a memory. A memory that draws less in the workload
# would make sign-off's drop optimistic, and the difference would go in as macro_mw.
FLOOR_MW = 2.5


def fail(text):
    print(f"FAIL  {text}")
    sys.exit(1)


parser = argparse.ArgumentParser()
parser.add_argument("report", nargs="?", help="power/instances.tsv of a sign-off run; default the newest under build/")
arguments = parser.parse_args()

# REPORT
if arguments.report:
    report = arguments.report
else:
    found = glob.glob("build/signoff/*/power/instances.tsv") + glob.glob("build/signoff-*/power/instances.tsv")
    if not found:
        fail("no sign-off power report (build/signoff*/power/instances.tsv) was found")
    report = max(found, key=os.path.getmtime)
if not os.path.isfile(report):
    fail(f"no power report at {report}")

with open(report) as handle:
    lines = handle.read().splitlines()
if not lines or lines[0].split("\t")[:2] != ["instance", "cell"] or "total_w" not in lines[0].split("\t"):
    fail(f"{report} does not start with the header of a sign-off power table")
total = lines[0].split("\t").index("total_w")

# MEMORIES
power = {}
for number, line in enumerate(lines[1:], 2):
    fields = line.split("\t")
    if len(fields) <= total:
        fail(f"{report} line {number} cannot be read: {line!r}")
    if fields[1] != MEMORY:
        continue
    try:
        power[fields[0]] = float(fields[total]) * 1e3
    except ValueError:
        fail(f"{report} line {number} has no power: {line!r}")
if not power:
    fail(f"{report} has no {MEMORY}")

under = {name: milliwatts for name, milliwatts in power.items() if milliwatts < FLOOR_MW}
least = min(power, key=power.get)
most = max(power, key=power.get)
print(f"INFO  {report}, {len(power)} memories in the workload")
print(f"INFO  most {power[most]:.3f} mW at {most}")
for name, milliwatts in sorted(under.items(), key=lambda item: item[1])[:5]:
    print(f"INFO  under the floor: {milliwatts:.3f} mW at {name}")
verdict = "FAIL" if under else "PASS"
print(f"{verdict}  memory power at least {power[least]:.3f} mW ({least}), {len(under)} of {len(power)} below {FLOOR_MW} mW")
sys.exit(1 if under else 0)
