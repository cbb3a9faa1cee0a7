import argparse
import json
import re
import sys

PS = 1e12
FF = 1e15


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.children = []

    def find(self, kind):
        return [child for child in self.children if child.kind == kind]


# LIBERTY
def tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S).replace("\\\n", " ")
    return re.findall(r'"[^"]*"|[{}();:,]|[^\s{}();:,"]+', text)


def parse(text):
    items = tokens(text)
    root = Group("root", [])
    stack = [root]
    position = 0
    while position < len(items):
        item = items[position]
        if item == "}":
            stack.pop()
            position += 1
        elif items[position + 1] == ":":
            end = items.index(";", position)
            stack[-1].attributes[item] = " ".join(items[position + 2:end]).strip('"')
            position = end + 1
        elif items[position + 1] == "(":
            end = items.index(")", position)
            args = [value.strip('"') for value in items[position + 2:end] if value != ","]
            if end + 1 < len(items) and items[end + 1] == "{":
                group = Group(item, args)
                stack[-1].children.append(group)
                stack.append(group)
                position = end + 2
            else:
                stack[-1].attributes[item] = args
                position = end + 1 + (end + 1 < len(items) and items[end + 1] == ";")
        else:
            raise ValueError(f"unexpected {item!r} near token {position}")
    return root.children[0]


def pins_of(group, found):
    for child in group.children:
        if child.kind == "pin":
            found[child.args[0]] = child
        pins_of(child, found)
    return found


def interpolate(axis, values, point):
    if len(axis) == 1:
        return values[0]
    index = max(0, min(len(axis) - 2, next((i for i in range(len(axis) - 1) if point <= axis[i + 1]), len(axis) - 2)))
    share = (point - axis[index]) / (axis[index + 1] - axis[index])
    return values[index] + share * (values[index + 1] - values[index])


def evaluate(table, templates, point):
    rows = [[float(value) for value in row.split(",")] for row in table.attributes["values"]]
    if table.args[0] == "scalar":
        return rows[0][0]
    template = templates[table.args[0]]
    axes = []
    for number in (1, 2):
        variable = template.attributes.get(f"variable_{number}")
        if variable:
            index = table.attributes.get(f"index_{number}") or template.attributes[f"index_{number}"]
            axes.append((point[variable], [float(value) for value in index[0].split(",")]))
    if len(axes) == 1:
        return interpolate(axes[0][1], rows[0], axes[0][0])
    across = [interpolate(axes[1][1], row, axes[1][0]) for row in rows]
    return interpolate(axes[0][1], across, axes[0][0])


class Model:
    def __init__(self, path):
        with open(path) as file:
            library = parse(file.read())
        self.templates = {group.args[0]: group for group in library.find("lu_table_template")}
        self.pins = pins_of(library.find("cell")[0], {})

    def arcs(self, pin, clock, kinds, early=None):
        found = []
        for timing in self.pins[pin].find("timing"):
            if timing.attributes.get("related_pin") != clock or timing.attributes.get("timing_type") not in kinds:
                continue
            if early is not None and ("sdf_cond" in timing.attributes) != early:
                continue
            found.append(timing)
        return found

    def value(self, pin, clock, check, point):
        if check in ("setup", "hold"):
            kinds, tables, early, pick = (f"{check}_rising",), ("rise_constraint", "fall_constraint"), None, max
        else:
            kinds, tables, early, pick = ("rising_edge",), ("cell_rise", "cell_fall"), check == "early", max if check == "late" else min
        values = [evaluate(table, self.templates, point)
                  for timing in self.arcs(pin, clock, kinds, early) for kind in tables for table in timing.find(kind)]
        return pick(values) if values else None

    def tree(self, clock, point):
        values = {}
        for timing in self.pins[clock].find("timing"):
            kind = timing.attributes.get("timing_type", "")
            if kind.endswith("clock_tree_path"):
                values[kind.split("_")[0]] = evaluate(timing.find("cell_rise")[0], self.templates, point)
        return values


# BLOCK TIMING
def read_path(path):
    with open(path) as file:
        text = file.read()
    checks = json.loads(text[text.index("{"):])["checks"] if "{" in text else []
    return checks[0] if checks else None


def block_figure(check, direction, delay):
    """The path's equivalent of the model's arc, counted from the clock pin, and its slews."""
    if direction == "in":
        port = check["source_path"][0]
        clock = check["target_clock_path"]
        data = check["data_arrival_time"] - port["arrival"]
        latency = clock[-1]["arrival"] - clock[0]["arrival"]
        if delay == "max":
            value = data - latency + check["margin"]
        else:
            value = latency - data + check["margin"]
        return check["startpoint"], check["target_clock"], value * PS, clock[0]["slew"] * PS, port["slew"] * PS
    clock = check["source_clock_path"]
    value = check["source_path"][-1]["arrival"] - clock[0]["arrival"]
    return check["endpoint"], check["source_clock"], value * PS, clock[0]["slew"] * PS, None


def port_loads(sdc):
    loads = {}
    with open(sdc) as file:
        for line in file:
            found = re.match(r"set_load -pin_load (\S+) \[get_ports \{(\S+)\}\]", line)
            if found:
                loads[found[2]] = float(found[1])
    return loads


def data_derates(sdc):
    """The design-wide late and early derates on data cells, as a top applies them to the model's arcs."""
    derates = {}
    with open(sdc) as file:
        for line in file:
            words = line.split()
            if words[:1] != ["set_timing_derate"] or "-net_delay" in words or "-clock" in words or "[get_lib_cells" in words:
                continue
            derates["late" if "-late" in words else "early"] = float(words[-1])
    return derates


def summary(path):
    groups, means = [], {}
    with open(path) as file:
        for line in file:
            words = line.split()
            if words and words[0] == "group":
                groups.append((words[1], words[2], words[3:]))
            elif words and words[0] == "insertion":
                means[words[1]] = float(words[3])
    return groups, means


def matches(patterns, name):
    return any(re.fullmatch(re.escape(pattern).replace(r"\[\*\]", r"\[\d+\]"), name) for pattern in patterns)


# REPORT
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--corner", nargs=5, action="append", metavar=("CORNER", "LIBERTY", "COMMITTED", "VIEWS", "SDC"), required=True)
    options = parser.parse_args()

    rows, trees, missing = [], [], []
    for corner, liberty, committed, views, sdc in options.corner:
        model = Model(liberty)
        loads = port_loads(sdc)
        derates = data_derates(sdc)
        groups, committed_means = summary(f"{committed}.txt")
        _, view_means = summary(f"{views}.txt")
        slews = {}
        for group, direction, patterns in groups:
            for delay in ("max", "min"):
                name = {"in": {"max": "setup", "min": "hold"}, "out": {"max": "late", "min": "early"}}[direction][delay]
                signed_off, path = (read_path(f"{stem}.{group}.{delay}.json") for stem in (committed, views))
                if signed_off is None or path is None:
                    missing.append(f"{corner} {group} {delay}: no path")
                    continue
                block = block_figure(signed_off, direction, delay)[2]
                pin, clock, bare, clock_slew, data_slew = block_figure(path, direction, delay)
                slews[clock] = clock_slew
                point = {"related_pin_transition": clock_slew, "input_net_transition": clock_slew,
                         "constrained_pin_transition": data_slew, "total_output_net_capacitance": loads.get(pin, 0.0)}
                arc = model.value(pin, clock, name, point)
                if arc is None:
                    missing.append(f"{corner} {group} {name}: no arc at {pin}")
                    continue
                worst = max(((model.value(other, clock, name, point), other) for other in model.pins if matches(patterns, other)),
                            key=lambda item: -1e9 if item[0] is None else (item[0] if name != "early" else -item[0]))
                derated = arc * derates[name] if name in derates else arc
                rows.append((corner, name, group, pin, block, bare, arc, derated, worst))
        for clock, mean in committed_means.items():
            tree = model.tree(clock, {"input_net_transition": slews.get(clock, 0.0), "related_pin_transition": slews.get(clock, 0.0)})
            trees.append((corner, clock, mean, view_means.get(clock), tree.get("min"), tree.get("max")))

    print("Timing models against the block's own timing, in ps")
    print()
    print("Block: the worst path of each port group, timed on the handed-off netlist and SPEF, once with")
    print("the committed constraints as sign-off times it, and once with the constraints that the model")
    print("was written from, which leave out the BUFx8 at each clock pin. Setup is data delay - clock")
    print("latency + setup time, hold is clock latency - data delay + hold time, and clock to output")
    print("counts from the clock edge. Neither holds the uncertainty or the reconvergence credit.")
    print()
    print("Model: the arc of the corner's Liberty at the port of the second path, at its clock slew, data")
    print("slew and load. Setup and hold arcs carry the block's derates. Clock-to-output arcs carry none,")
    print("and 'derated' gives them the corner's late or early data cell derate, as a top with the same")
    print("constraints applies it to the model's instance. The difference is 'derated' less the second path.")
    print()
    print(f"{'corner':6}  {'check':17}  {'group':7}  {'port':18}  {'block':>8}  {'no BUFx8':>8}  {'model':>8}  {'derated':>8}  "
          f"{'difference':>10}  group worst in the model")
    for corner, name, group, pin, block, bare, arc, derated, (worst, worst_pin) in rows:
        label = {"late": "clock to out, max", "early": "clock to out, min"}.get(name, name)
        print(f"{corner:6}  {label:17}  {group:7}  {pin:18}  {block:8.1f}  {bare:8.1f}  {arc:8.1f}  {derated:8.1f}  "
              f"{derated - bare:+10.1f}  {worst:.1f} at {worst_pin}")
    print()
    print("Clock insertion delay: the mean arrival at the block's registers, with and without the BUFx8 at")
    print("the clock pin, and the model's shortest and longest clock tree path, not derated")
    print()
    print(f"{'corner':6}  {'clock':8}  {'block mean':>10}  {'no BUFx8':>8}  {'model min':>9}  {'model max':>9}")
    for corner, clock, mean, bare, least, most in trees:
        figures = [float("nan") if value is None else value for value in (bare, least, most)]
        print(f"{corner:6}  {clock:8}  {mean:10.1f}  {figures[0]:8.1f}  {figures[1]:9.1f}  {figures[2]:9.1f}")
    for line in missing:
        print(f"FAIL  {line}")
    sys.exit(1 if missing else 0)


if __name__ == "__main__":
    main()
