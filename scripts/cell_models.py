#!/usr/bin/env python3
"""Zero-delay SystemVerilog models of the kit's standard cells, written from their Liberty files."""

import gzip
import re
import sys

KEEP_GROUPS = {"cell", "pin", "ff", "latch", "statetable"}
GROUP_START = re.compile(r"^\s*(\w+)\s*\(([^)]*)\)\s*\{")
SIMPLE_ATTRIBUTE = re.compile(r'^\s*(\w+)\s*:\s*"?([^";]*)"?\s*;')
# A construct that the models cannot express stops the script, so that no build runs on a partial model.
UNSUPPORTED = {"ff_bank", "latch_bank", "test_cell"}


def read_lines(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        yield from handle


def parse(path):
    """Cells of one Liberty file, as dictionaries of their pins and state groups."""
    cells = []
    stack = []
    pending = ""
    for line in read_lines(path):
        if pending:
            pending += line.strip()
            if pending.endswith("\\"):
                pending = pending[:-1]
                continue
            line, pending = pending, ""
        elif stack and stack[-1][0] == "statetable" and line.rstrip().endswith("\\"):
            pending = line.strip()[:-1]
            continue

        opened = GROUP_START.match(line)
        if opened:
            kind, name = opened.group(1), opened.group(2).strip().strip('"')
            if kind in UNSUPPORTED and any(group[0] == "cell" for group in stack):
                raise SystemExit(f"{path}: group {kind} in cell {cell_name(stack)} is not modelled")
            group = {"kind": kind, "name": name, "attributes": {}}
            if kind == "cell":
                group.update(pins={}, state=[])
                cells.append(group)
            elif kind == "pin" and stack and stack[-1][0] == "cell":
                stack[-1][1]["pins"][name] = group
            elif kind in ("ff", "latch", "statetable") and stack and stack[-1][0] == "cell":
                stack[-1][1]["state"].append(group)
            stack.append((kind, group))
            rest = line[opened.end():]
            for piece in rest.split("}")[0].split(";"):
                attribute = SIMPLE_ATTRIBUTE.match(piece + ";")
                if attribute:
                    group["attributes"][attribute.group(1)] = attribute.group(2).strip()
            if "}" in rest:
                stack.pop()
            continue

        if stack and stack[-1][0] in KEEP_GROUPS:
            attribute = SIMPLE_ATTRIBUTE.match(line)
            if attribute:
                stack[-1][1]["attributes"][attribute.group(1)] = attribute.group(2).strip()
        for _ in range(line.count("}")):
            if stack:
                stack.pop()
    return cells


def cell_name(stack):
    return next(group[1]["name"] for group in stack if group[0] == "cell")


TOKEN = re.compile(r"\s*(?:(!)|(')|([&*])|([|+])|(\^)|(\()|(\))|([A-Za-z_][A-Za-z0-9_]*)|([01]))")


def expression(text, cell):
    """A Liberty function as a SystemVerilog expression (!, ', & or *, | or +, ^ and juxtaposition)."""
    tokens = []
    position = 0
    text = text.strip()
    while position < len(text):
        found = TOKEN.match(text, position)
        if not found or found.end() == position:
            raise SystemExit(f"{cell}: cannot read function {text!r}")
        tokens.append(next((index, value) for index, value in enumerate(found.groups()) if value is not None))
        position = found.end()
    tokens = [token for token in tokens if token[1].strip()]

    def parse_or(index):
        left, index = parse_xor(index)
        while index < len(tokens) and tokens[index][0] == 3:
            right, index = parse_xor(index + 1)
            left = f"({left} | {right})"
        return left, index

    def parse_xor(index):
        left, index = parse_and(index)
        while index < len(tokens) and tokens[index][0] == 4:
            right, index = parse_and(index + 1)
            left = f"({left} ^ {right})"
        return left, index

    def parse_and(index):
        left, index = parse_unary(index)
        while index < len(tokens) and (tokens[index][0] == 2 or tokens[index][0] in (0, 5, 7, 8)):
            if tokens[index][0] == 2:
                index += 1
            right, index = parse_unary(index)
            left = f"({left} & {right})"
        return left, index

    def parse_unary(index):
        if index >= len(tokens):
            raise SystemExit(f"{cell}: function {text!r} ends early")
        kind, value = tokens[index]
        if kind == 0:
            operand, index = parse_unary(index + 1)
            result = f"~{operand}"
        elif kind == 5:
            result, index = parse_or(index + 1)
            if index >= len(tokens) or tokens[index][0] != 6:
                raise SystemExit(f"{cell}: unbalanced function {text!r}")
            index += 1
            result = f"({result})"
        elif kind == 7:
            result, index = value, index + 1
        elif kind == 8:
            result, index = f"1'b{value}", index + 1
        else:
            raise SystemExit(f"{cell}: cannot read function {text!r}")
        while index < len(tokens) and tokens[index][0] == 1:
            result, index = f"~{result}", index + 1
        return result, index

    result, index = parse_or(0)
    if index != len(tokens):
        raise SystemExit(f"{cell}: cannot read function {text!r}")
    return result


def edge(clock_text, cell):
    """posedge or negedge of a single pin, the only clocks that the kit's flops use."""
    clock = clock_text.replace(" ", "")
    if re.fullmatch(r"[A-Za-z_]\w*", clock):
        return f"posedge {clock}"
    if re.fullmatch(r"!\w+|\w+'", clock):
        return f"negedge {clock.strip('!').strip(chr(39))}"
    raise SystemExit(f"{cell}: clock {clock_text!r} is not a single pin")


def flip_flop(group, cell):
    state, inverse = [name.strip() for name in group["name"].split(",")]
    attributes = group["attributes"]
    next_state = expression(attributes["next_state"], cell)
    lines = [f"  logic {state};", f"  wire {inverse} = ~{state};"]
    triggers = [edge(attributes["clocked_on"], cell)]
    branches = []
    clear = attributes.get("clear")
    preset = attributes.get("preset")
    if clear:
        lines.append(f"  wire clear_level = {expression(clear, cell)};")
        triggers.append("posedge clear_level")
    if preset:
        lines.append(f"  wire preset_level = {expression(preset, cell)};")
        triggers.append("posedge preset_level")
    if clear and preset:
        both = attributes.get("clear_preset_var1", "X")
        if both not in ("L", "H"):
            raise SystemExit(f"{cell}: clear and preset together give {both}")
        branches.append(f"if (clear_level && preset_level) {state} <= 1'b{1 if both == 'H' else 0};")
    if clear:
        branches.append(f"if (clear_level) {state} <= 1'b0;")
    if preset:
        branches.append(f"if (preset_level) {state} <= 1'b1;")
    branches.append(f"{state} <= {next_state};")
    lines.append(f"  always @({' or '.join(triggers)})")
    lines.append("    " + "\n    else ".join(branches))
    return lines


def latch(group, cell):
    state, inverse = [name.strip() for name in group["name"].split(",")]
    attributes = group["attributes"]
    if "clear" in attributes or "preset" in attributes:
        raise SystemExit(f"{cell}: a latch with clear or preset is not modelled")
    enable = expression(attributes["enable"], cell)
    data = expression(attributes["data_in"], cell)
    # A flop that samples this latch on the edge that opens it must take the old value, so the latch
    # updates as a nonblocking assignment.
    return [f"  logic {state};", f"  wire {inverse} = ~{state};",
            f"  always_latch if ({enable}) {state} <= {data};"]


def state_table(group, cell, inputs):
    columns = [name for name in group["name"].replace('"', "").split(",")]
    if len(columns) != 2 or len(columns[1].split()) != 1:
        raise SystemExit(f"{cell}: state table {group['name']!r} is not a single latch")
    names = columns[0].split()
    state = columns[1].strip()
    if any(name not in inputs for name in names):
        raise SystemExit(f"{cell}: state table reads a pin that is not an input")
    branches = []
    for row in group["attributes"]["table"].split(","):
        fields = [field.split() for field in row.split(":")]
        if len(fields) != 3 or len(fields[0]) != len(names) or fields[1] != ["-"] or len(fields[2]) != 1:
            raise SystemExit(f"{cell}: state table row {row.strip()!r} is not modelled")
        terms = []
        for name, value in zip(names, fields[0]):
            if value == "H":
                terms.append(name)
            elif value == "L":
                terms.append(f"~{name}")
            elif value != "-":
                raise SystemExit(f"{cell}: state table value {value!r} is not modelled")
        condition = " & ".join(terms) if terms else "1'b1"
        result = fields[2][0]
        if result == "N":
            branches.append(f"if ({condition}) ;")
        elif result in ("L", "H"):
            branches.append(f"if ({condition}) {state} <= 1'b{1 if result == 'H' else 0};")
        else:
            raise SystemExit(f"{cell}: state table result {result!r} is not modelled")
    return [f"  logic {state};", "  always_latch", "    " + "\n    else ".join(branches)]


def module(cell):
    name = cell["name"]
    inputs = sorted(pin for pin, group in cell["pins"].items() if group["attributes"].get("direction") == "input")
    outputs = sorted(pin for pin, group in cell["pins"].items() if group["attributes"].get("direction") == "output")
    if not outputs:
        return None
    for pin in outputs:
        attributes = cell["pins"][pin]["attributes"]
        if "three_state" in attributes:
            raise SystemExit(f"{name}: three-state output {pin} is not modelled")
        if "function" not in attributes and "state_function" not in attributes:
            return None

    body = []
    for group in cell["state"]:
        if group["kind"] == "ff":
            body += flip_flop(group, name)
        elif group["kind"] == "latch":
            body += latch(group, name)
        else:
            body += state_table(group, name, inputs)
    for pin in outputs:
        attributes = cell["pins"][pin]["attributes"]
        body.append(f"  assign {pin} = {expression(attributes.get('function') or attributes['state_function'], name)};")

    ports = [f"input wire {pin}" for pin in inputs] + [f"output wire {pin}" for pin in outputs]
    return "\n".join([f"module {name} ({', '.join(ports)});"] + body + ["endmodule", ""])


def main():
    if len(sys.argv) < 3:
        raise SystemExit("usage: cell_models.py OUT.sv LIBERTY...")
    output, libraries = sys.argv[1], sys.argv[2:]
    modules = {}
    skipped = []
    for library in libraries:
        for cell in parse(library):
            text = module(cell)
            if text is None:
                skipped.append(cell["name"])
            elif cell["name"] not in modules:
                modules[cell["name"]] = text
    if not modules:
        raise SystemExit("no cell could be modelled")
    with open(output, "w") as handle:
        handle.write("// generated by scripts/cell_models.py from " + " ".join(libraries) + "\n")
        handle.write("`timescale 1ns/1ps\n\n")
        for name in sorted(modules):
            handle.write(modules[name] + "\n")
    print(f"cell models: {len(modules)} cells written to {output}, {len(skipped)} without outputs to model"
          + (f" ({', '.join(sorted(skipped))})" if skipped else ""))


if __name__ == "__main__":
    main()
