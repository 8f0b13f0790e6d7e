#!/usr/bin/env python3
"""Sequential cell models from Liberty"""

import argparse
import gzip
import re
import sys

GROUP = re.compile(r"^\s*(\w+)\s*\(([^)]*)\)\s*\{")
ATTRIBUTE = re.compile(r"^\s*(\w+)\s*:\s*(.*?)\s*;")
TOKEN = re.compile(r"\s*(?:([A-Za-z_][\w\[\]]*)|([01])|(.))")


def braces(line, quoted):
    count = 0
    for char in line:
        if char == '"':
            quoted = not quoted
        elif not quoted and char == "{":
            count += 1
        elif not quoted and char == "}":
            count -= 1
    return count, quoted


def read_cells(path):
    opener = gzip.open if path.endswith(".gz") else open
    cells = []
    stack = []
    cell = None
    quoted = False
    with opener(path, "rt") as library:
        for line in library:
            # A quoted table can run over several lines, so the quote state carries on
            opening = quoted
            change, quoted = braces(line, quoted)
            group = None if opening else GROUP.match(line)
            if group:
                kind, name = group.group(1), group.group(2).strip().strip('"')
                parent = stack[-1][0] if stack else None
                record = None
                if kind == "cell":
                    cell = {"name": name, "pins": {}, "order": [], "state": [], "attributes": {}}
                    cells.append(cell)
                    record = cell["attributes"]
                elif kind == "pin" and parent == "cell":
                    record = cell["pins"].setdefault(name, {})
                    cell["order"].append(name)
                elif kind in ("ff", "latch", "statetable") and parent == "cell":
                    record = {"kind": kind, "names": [word.strip().strip('"') for word in name.split(",")]}
                    cell["state"].append(record)
                stack.append((kind, record))
                for _ in range(1 - change):
                    if stack:
                        stack.pop()
                continue
            attribute = None if opening else ATTRIBUTE.match(line)
            if attribute and stack and stack[-1][1] is not None:
                stack[-1][1][attribute.group(1)] = attribute.group(2).strip('"')
            for _ in range(-change):
                if stack:
                    stack.pop()
    return cells


def expression(text):
    # Translate a Liberty boolean expression into a fully bracketed Verilog one
    tokens = []
    for name, constant, operator in TOKEN.findall(text):
        if name:
            tokens.append(("name", name))
        elif constant:
            tokens.append(("name", "1'b" + constant))
        elif operator.strip():
            tokens.append(("op", operator))
    position = [0]

    def peek():
        return tokens[position[0]] if position[0] < len(tokens) else (None, None)

    def take():
        position[0] += 1
        return tokens[position[0] - 1]

    def unary():
        kind, value = take()
        if value == "!":
            result = "(~%s)" % unary()
        elif value == "(":
            result = disjunction()
            if take()[1] != ")":
                raise ValueError("unbalanced brackets in %r" % text)
        elif kind == "name":
            result = value
        else:
            raise ValueError("unexpected %r in %r" % (value, text))
        while peek()[1] == "'":
            take()
            result = "(~%s)" % result
        return result

    def exclusive():
        result = unary()
        while peek()[1] == "^":
            take()
            result = "(%s ^ %s)" % (result, unary())
        return result

    def conjunction():
        result = exclusive()
        while peek()[1] in ("*", "&") or peek()[0] == "name" or peek()[1] in ("!", "("):
            if peek()[1] in ("*", "&"):
                take()
            result = "(%s & %s)" % (result, exclusive())
        return result

    def disjunction():
        result = conjunction()
        while peek()[1] in ("+", "|"):
            take()
            result = "(%s | %s)" % (result, conjunction())
        return result

    result = disjunction()
    if position[0] != len(tokens):
        raise ValueError("trailing text in %r" % text)
    return result


def both_value(letter, state):
    return {"L": "1'b0", "H": "1'b1", "N": state, "T": "~" + state, "X": "1'bx"}[letter]


def model(cell):
    pins = cell["pins"]
    ports = [name for name in cell["order"] if pins[name].get("direction") in ("input", "output")]
    lines = ["module %s (%s);" % (cell["name"], ", ".join(ports))]
    for name in ports:
        lines.append("  %s %s;" % (pins[name]["direction"], name))

    for state in cell["state"]:
        names = state["names"]
        if state["kind"] == "statetable":
            # Only the integrated clock gate is read from its attributes; its table is not parsed
            style = cell["attributes"].get("clock_gating_integrated_cell", "")
            clock = [name for name in ports if pins[name].get("clock_gate_clock_pin") == "true"]
            enable = [name for name in ports if pins[name].get("clock_gate_enable_pin") == "true"]
            test = [name for name in ports if pins[name].get("clock_gate_test_pin") == "true"]
            if style not in ("latch_posedge", "latch_posedge_precontrol") or len(clock) != 1 or len(enable) != 1:
                raise ValueError("%s: statetable of kind %r is not supported" % (cell["name"], style))
            open_value = " | ".join(enable + (test if style.endswith("precontrol") else []))
            node = names[-1]
            lines.append("  reg %s;" % node)
            lines.append("  always @(*) if (!%s) %s <= %s;" % (clock[0], node, open_value))
            continue

        first = names[0]
        second = names[1] if len(names) > 1 else None
        lines.append("  reg %s;" % first)
        clear = state.get("clear")
        preset = state.get("preset")
        if clear:
            lines.append("  wire %s_clear = %s;" % (first, expression(clear)))
        if preset:
            lines.append("  wire %s_preset = %s;" % (first, expression(preset)))
        branches = []
        if clear and preset:
            branches.append("if (%s_clear && %s_preset) %s <= %s;" % (
                first, first, first, both_value(state.get("clear_preset_var1", "X"), first)))
        if clear:
            branches.append("if (%s_clear) %s <= 1'b0;" % (first, first))
        if preset:
            branches.append("if (%s_preset) %s <= 1'b1;" % (first, first))

        if state["kind"] == "ff":
            clocked = state["clocked_on"].strip()
            simple = re.fullmatch(r"(!?)\s*([A-Za-z_]\w*)\s*('?)", clocked)
            if simple and bool(simple.group(1)) != bool(simple.group(3)):
                edge = "negedge %s" % simple.group(2)
            elif simple:
                edge = "posedge %s" % simple.group(2)
            else:
                lines.append("  wire %s_clock = %s;" % (first, expression(clocked)))
                edge = "posedge %s_clock" % first
            events = [edge] + ["posedge %s_clear" % first] * bool(clear) + ["posedge %s_preset" % first] * bool(preset)
            branches.append("%s <= %s;" % (first, expression(state["next_state"])))
            lines.append("  always @(%s)" % " or ".join(events))
        else:
            branches.append("if (%s) %s <= %s;" % (expression(state["enable"]), first, expression(state["data_in"])))
            lines.append("  always @(*)")
        lines.append("    " + "\n    else ".join(branches))

        if second:
            complement = "~%s" % first
            if clear and preset:
                complement = "(%s_clear && %s_preset) ? %s : ~%s" % (
                    first, first, both_value(state.get("clear_preset_var2", "X"), "~" + first), first)
            lines.append("  wire %s = %s;" % (second, complement))

    for name in ports:
        function = pins[name].get("function") or pins[name].get("state_function")
        if pins[name]["direction"] == "output":
            if not function:
                raise ValueError("%s: output %s has no function" % (cell["name"], name))
            lines.append("  assign %s = %s;" % (name, expression(function)))
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("output")
    parser.add_argument("libraries", nargs="+")
    args = parser.parse_args()

    written = 0
    with open(args.output, "w") as models:
        models.write("`timescale 1ns/1ps\n\n")
        for path in args.libraries:
            cells = [cell for cell in read_cells(path) if cell["state"]]
            for cell in cells:
                try:
                    models.write(model(cell) + "\n")
                except (KeyError, ValueError) as problem:
                    sys.exit("liberty_models: %s: %s" % (path, problem))
            written += len(cells)
            print("liberty_models: %3d sequential cells from %s" % (len(cells), path))
    if written == 0:
        sys.exit("liberty_models: no sequential cell found")
    print("liberty_models: wrote %d models to %s" % (written, args.output))


if __name__ == "__main__":
    main()
