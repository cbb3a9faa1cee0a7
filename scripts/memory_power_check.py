#!/usr/bin/env python3
import argparse
import glob
import os
import sys

MEMORY = "fakeram_256x128"
LIMIT_MW = 2.5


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

over = {name: milliwatts for name, milliwatts in power.items() if milliwatts > LIMIT_MW}
least = min(power, key=power.get)
most = max(power, key=power.get)
print(f"INFO  {report}, {len(power)} memories in the workload")
print(f"INFO  least {power[least]:.3f} mW at {least}")
for name, milliwatts in sorted(over.items(), key=lambda item: -item[1])[:5]:
    print(f"INFO  over the limit: {milliwatts:.3f} mW at {name}")
verdict = "FAIL" if over else "PASS"
print(f"{verdict}  memory power at most {power[most]:.3f} mW ({most}), {len(over)} of {len(power)} above {LIMIT_MW} mW")
sys.exit(1 if over else 0)
