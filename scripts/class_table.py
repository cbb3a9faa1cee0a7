"""Cells, cell area and power by class, from a sign-off power table.

Usage: python3 scripts/class_table.py INSTANCES_TSV [INSTANCES_TSV ...]

INSTANCES_TSV is the per-instance table of the sign-off power check (instance, cell, internal,
switching, leakage and total power in watts). Cell areas come from the kit's cell LEFs under
$FLOW_HOME and the memory's LEF. Taps, fillers and decaps are left out. With several tables,
one column group each, in the order given. The run records' tables by class are written by
this script.
"""
import collections
import os
import re
import sys

# Classes in the order of the tables, each with its rule on the instance and cell names.
CLASSES = [
    ("Memories", lambda inst, cell: cell.startswith("fakeram")),
    ("Scan flops (SDFH*)", lambda inst, cell: cell.startswith("SDFH")),
    ("Clock gates (ICG*)", lambda inst, cell: cell.startswith("ICG")),
    ("Clock tree buffers", lambda inst, cell: inst.startswith(("clkbuf_", "clk_core_", "clk_ahb_"))),
    ("Electrical repair (load_slew*)", lambda inst, cell: inst.startswith("load_slew")),
    ("Setup repair (rebuffer*)", lambda inst, cell: inst.startswith("rebuffer")),
    ("Hold cells (hold*)", lambda inst, cell: inst.startswith("hold")),
    ("Port buffers (input*, output*)", lambda inst, cell: re.match(r"(input|output)\d", inst) is not None),
    ("Scan-enable tree", lambda inst, cell: inst.startswith("scan_enable")),
    ("Synthesized inverters", lambda inst, cell: cell.startswith("INV")),
    ("All other logic", lambda inst, cell: True),
]
LEFT_OUT = ("FILLER", "TAPCELL", "DECAP")


def cell_areas():
    platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lef")
    files = [os.path.join(platform, f"asap7sc7p5t_28_{vt}_1x_220121a.lef") for vt in ("L", "R", "SL")]
    files.append(os.path.join(platform, "fakeram_256x128.lef"))
    areas = {}
    for name in files:
        macro = None
        with open(name) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and len(words) >= 4 and words[0] == "SIZE" and words[2] == "BY":
                    areas[macro] = float(words[1]) * float(words[3])
    if not areas:
        sys.exit("class_table: no cell sizes read from the kit's LEFs")
    return areas


def read_table(name, areas):
    counts = collections.Counter()
    area = collections.Counter()
    power = collections.Counter()
    with open(name) as table:
        header = table.readline().split("\t")
        if header[:2] != ["instance", "cell"]:
            sys.exit(f"class_table: {name} is not a power table by instance")
        for line in table:
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                sys.exit(f"class_table: unread line in {name}: {line.strip()}")
            inst, cell, total = fields[0], fields[1], float(fields[5])
            if cell.startswith(LEFT_OUT):
                continue
            if cell not in areas:
                sys.exit(f"class_table: no size for cell {cell}")
            kind = next(label for label, rule in CLASSES if rule(inst, cell))
            counts[kind] += 1
            area[kind] += areas[cell]
            power[kind] += 1000.0 * total
    return counts, area, power


def main():
    if len(sys.argv) < 2:
        sys.exit(__doc__)
    areas = cell_areas()
    tables = [read_table(name, areas) for name in sys.argv[1:]]
    header = ["Class"] + [f"{what} {index + 1}" for index in range(len(tables)) for what in ("cells", "um2", "mW")]
    rows = []
    for label, _ in CLASSES:
        row = [label]
        for counts, area, power in tables:
            row += [f"{counts[label]:,}", f"{area[label]:,.0f}", f"{power[label]:.2f}"]
        rows.append(row)
    for title, memories in (("Standard cells", False), ("All", True)):
        row = [title]
        for counts, area, power in tables:
            keys = [label for label, _ in CLASSES if memories or label != "Memories"]
            row += [f"{sum(counts[k] for k in keys):,}", f"{sum(area[k] for k in keys):,.0f}",
                    f"{sum(power[k] for k in keys):.2f}"]
        rows.append(row)
    widths = [max(len(row[i]) for row in rows + [header]) for i in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    print(rule)
    print("  ".join(text.ljust(width) for text, width in zip(header, widths)))
    print(rule)
    for row in rows:
        print("  ".join(text.ljust(width) for text, width in zip(row, widths)))
    print(rule)


if __name__ == "__main__":
    main()
