#!/usr/bin/env python3
import argparse
import gzip
import re
import sys


def read_text(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        return handle.read()


# LIBERTY
# Only what a zero-delay model needs is kept: pin directions and functions, flop and
# latch groups and the clock-gating attributes.
GROUP = re.compile(r"^\s*(\w+)\s*\(([^)]*)\)\s*\{")
ATTRIBUTE = re.compile(r'^\s*(\w+)\s*:\s*"?([^";]*)"?\s*;')


def read_cells(path):
    cells = {}
    stack = []
    for line in read_text(path).splitlines():
        opened = GROUP.match(line)
        if opened:
            kind, name = opened.group(1), opened.group(2).strip().strip('"')
            entry = {"kind": kind, "name": name, "attributes": {}, "children": []}
            if stack:
                stack[-1]["children"].append(entry)
            stack.append(entry)
            if kind == "cell":
                cells[name] = entry
            closes = line.count("}") - line.count("{") + 1
        else:
            attribute = ATTRIBUTE.match(line)
            if attribute and stack:
                stack[-1]["attributes"][attribute.group(1)] = attribute.group(2).strip()
            closes = line.count("}") - line.count("{")
        for _ in range(max(closes, 0)):
            if stack:
                stack.pop()
    return cells


# FUNCTIONS
# Liberty binds ! tightest, then ^, then * and &, then + and |. The Verilog is written
# with every group in parentheses, so the two precedences never meet.
TOKEN = re.compile(r"\s*(?:(\w+)|(.))")


class Expression:
    def __init__(self, text):
        self.tokens = [(word or symbol) for word, symbol in TOKEN.findall(text) if (word or symbol).strip()]
        self.at = 0

    def peek(self):
        return self.tokens[self.at] if self.at < len(self.tokens) else None

    def take(self):
        token = self.peek()
        self.at += 1
        return token

    def parse(self):
        result = self.disjunction()
        if self.peek() is not None:
            raise ValueError(f"unexpected {self.peek()!r}")
        return result

    def disjunction(self):
        terms = [self.conjunction()]
        while self.peek() in ("+", "|"):
            self.take()
            terms.append(self.conjunction())
        return terms[0] if len(terms) == 1 else "(" + " | ".join(terms) + ")"

    def conjunction(self):
        factors = [self.exclusive()]
        while self.peek() in ("*", "&"):
            self.take()
            factors.append(self.exclusive())
        return factors[0] if len(factors) == 1 else "(" + " & ".join(factors) + ")"

    def exclusive(self):
        parts = [self.unary()]
        while self.peek() == "^":
            self.take()
            parts.append(self.unary())
        return parts[0] if len(parts) == 1 else "(" + " ^ ".join(parts) + ")"

    def unary(self):
        token = self.take()
        if token == "!":
            return "(~" + self.unary() + ")"
        if token == "(":
            inner = self.disjunction()
            if self.take() != ")":
                raise ValueError("unbalanced parentheses")
            return inner
        if token in ("0", "1"):
            return "1'b" + token
        if token is None or not re.fullmatch(r"[A-Za-z_]\w*", token):
            raise ValueError(f"unexpected {token!r}")
        return token


def verilog(function, cell):
    try:
        return Expression(function).parse()
    except ValueError as error:
        sys.exit(f"cell_models: {cell}: cannot read the function {function!r}: {error}")


# MODELS
def model(name, cell):
    pins = [child for child in cell["children"] if child["kind"] == "pin"]
    inputs = [pin["name"] for pin in pins if pin["attributes"].get("direction") == "input"]
    outputs = [pin for pin in pins if pin["attributes"].get("direction") == "output"]
    states = [child for child in cell["children"] if child["kind"] in ("ff", "latch")]
    lines = [f"module {name} ({', '.join(inputs + [pin['name'] for pin in outputs])});"]
    lines += [f"  input {pin};" for pin in inputs]
    lines += [f"  output {pin['name']};" for pin in outputs]

    gating = cell["attributes"].get("clock_gating_integrated_cell", "")
    if gating:
        # The enable is taken while the clock is low and the test enable opens the gate alike,
        # so scan shift clocks every register behind it.
        if not gating.startswith("latch_posedge"):
            sys.exit(f"cell_models: {name}: clock gate of kind {gating} has no model")
        role = {}
        for pin in pins:
            for flag in ("clock_pin", "enable_pin", "test_pin", "out_pin"):
                if pin["attributes"].get(f"clock_gate_{flag}") == "true":
                    role[flag] = pin["name"]
        if not {"clock_pin", "enable_pin", "out_pin"} <= role.keys():
            sys.exit(f"cell_models: {name}: clock gate pins not named in Liberty")
        enable = role["enable_pin"] + (f" | {role['test_pin']}" if "test_pin" in role else "")
        sensitive = " or ".join(role[flag] for flag in ("clock_pin", "enable_pin", "test_pin") if flag in role)
        lines += ["  reg open_gate;",
                  f"  always @({sensitive})",
                  f"    if (!{role['clock_pin']})",
                  f"      open_gate <= {enable};",
                  f"  assign {role['out_pin']} = {role['clock_pin']} & open_gate;",
                  "endmodule"]
        return "\n".join(lines)

    for state in states:
        if state["kind"] == "latch":
            sys.exit(f"cell_models: {name}: latches have no model")
        attributes = state["attributes"]
        if "clear" in attributes or "preset" in attributes:
            sys.exit(f"cell_models: {name}: flops with clear or preset have no model")
        variable, complement = [part.strip() for part in state["name"].split(",")]
        clock = attributes["clocked_on"].strip()
        edge = "negedge" if clock.startswith("!") else "posedge"
        lines += [f"  reg {variable};",
                  f"  wire {complement} = ~{variable};",
                  f"  always @({edge} {clock.lstrip('!').strip('()')})",
                  f"    {variable} <= {verilog(attributes['next_state'], name)};"]
    for pin in outputs:
        function = pin["attributes"].get("function")
        if function is None:
            sys.exit(f"cell_models: {name}: output {pin['name']} has no function")
        lines.append(f"  assign {pin['name']} = {verilog(function, name)};")
    lines.append("endmodule")
    return "\n".join(lines)


# CELLS OF THE NETLIST
INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_]\w*)\s*\(", re.M)
KEYWORDS = {"module", "input", "output", "inout", "wire", "reg", "assign", "endmodule"}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--model", action="append", default=[], help="Verilog that models some cells already")
    parser.add_argument("liberty", nargs="+")
    arguments = parser.parse_args()

    text = read_text(arguments.netlist)
    top = set(re.findall(r"^\s*module\s+(\w+)", text, re.M))
    used = {cell for cell, _ in INSTANCE.findall(text)} - KEYWORDS - top
    modelled = set()
    for path in arguments.model:
        modelled |= set(re.findall(r"^\s*module\s+(\w+)", read_text(path), re.M))

    cells = {}
    for path in arguments.liberty:
        cells.update(read_cells(path))

    missing = sorted(used - modelled - cells.keys())
    if missing:
        sys.exit(f"cell_models: no Liberty view for {len(missing)} cells, such as {', '.join(missing[:5])}")
    needed = sorted(used - modelled)
    with open(arguments.output, "w") as handle:
        handle.write("`timescale 1ns/1ps\n\n")
        for name in needed:
            handle.write(model(name, cells[name]) + "\n\n")
    print(f"cell models: {len(needed)} cells from Liberty, {len(used & modelled)} from the given models")


if __name__ == "__main__":
    main()
