import re
import sys

EDGES = ("west", "north", "east", "south")
GAP_UM = 10.0

with open(sys.argv[1]) as file:
    text = file.read()
width, height = (float(value) for value in re.search(r"SIZE (\S+) BY (\S+) ;", text).groups())

# PINS BY EDGE
# A pin's place is the middle of its first shape, along the edge that the shape touches.
pins = []
for name, body in re.findall(r"\n  PIN (\S+)\n(.*?)\n  END \1", text, re.S):
    if re.search(r"USE (POWER|GROUND)", body):
        continue
    layer, left, bottom, right, top = re.search(r"LAYER (\S+) ;\s*RECT\s+(\S+) (\S+) (\S+) (\S+) ;", body).groups()
    left, bottom, right, top = float(left), float(bottom), float(right), float(top)
    if left == 0.0:
        edge, place = "west", (bottom + top) / 2
    elif right == width:
        edge, place = "east", (bottom + top) / 2
    elif bottom == 0.0:
        edge, place = "south", (left + right) / 2
    else:
        edge, place = "north", (left + right) / 2
    base, index = re.fullmatch(r"(.*?)(?:\[(\d+)\])?", name).groups()
    pins.append((base, None if index is None else int(index), edge, layer, place))

# GROUPS
# The bits of a bus on one edge form a group until the next bit lies more than GAP_UM away.
groups = []
for base in dict.fromkeys(pin[0] for pin in pins):
    for edge in EDGES:
        bits = sorted((pin for pin in pins if pin[0] == base and pin[2] == edge), key=lambda pin: pin[4])
        run = []
        for pin in bits:
            if run and pin[4] - run[-1][4] > GAP_UM:
                groups.append(run)
                run = []
            run.append(pin)
        if run:
            groups.append(run)


def label(run):
    base = run[0][0]
    indices = sorted(pin[1] for pin in run if pin[1] is not None)
    if not indices:
        return f"``{base}``"
    if indices == list(range(indices[0], indices[-1] + 1)):
        return f"``{base}[{indices[-1]}:{indices[0]}]``" if len(indices) > 1 else f"``{base}[{indices[0]}]``"
    return f"``{base}``, {len(indices)} bits from {indices[0]} to {indices[-1]}"


groups.sort(key=lambda run: (EDGES.index(run[0][2]), -min(pin[4] for pin in run) if run[0][2] in ("west", "east") else min(pin[4] for pin in run)))

print(".. list-table::")
print("   :header-rows: 1")
print()
print("   * - Ports")
print("     - Edge")
print("     - Layers")
print("     - Count")
print("     - From (um)")
print("     - To (um)")
for run in groups:
    places = [pin[4] for pin in run]
    print(f"   * - {label(run)}")
    print(f"     - {run[0][2]}")
    print(f"     - {', '.join(sorted(set(pin[3] for pin in run)))}")
    print(f"     - {len(run)}")
    print(f"     - {min(places):.3f}")
    print(f"     - {max(places):.3f}")
