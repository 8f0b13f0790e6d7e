#!/usr/bin/env python3
"""Liberty copies with unconditional clock gate arcs"""

import argparse
import gzip
import itertools
import os
import re
import sys

GROUP = re.compile(r"^\s*(\w+)\s*\(([^)]*)\)\s*\{")
GATE_OUTPUT = re.compile(r"^\s*clock_gate_out_pin\s*:\s*true\s*;")
GATE_ENABLE = re.compile(r"^\s*clock_gate_enable_pin\s*:\s*true\s*;")
CONDITION = re.compile(r'^\s*when\s*:\s*"([^"]*)"')
NAME = re.compile(r"[A-Za-z_]\w*")


def open_condition(text, enables):
    # Tell whether a condition holds whenever an enable is high, whatever the other pins are
    python = text.replace("!", " not ").replace("*", " and ").replace("&", " and ").replace("+", " or ").replace("|", " or ")
    names = sorted(set(NAME.findall(text)) - {"not", "and", "or"})
    others = [name for name in names if name not in enables]
    if not any(name in enables for name in names):
        return False
    for values in itertools.product((False, True), repeat=len(others)):
        state = dict(zip(others, values))
        state.update((name, True) for name in enables)
        if not eval(python, {}, state):
            return False
    return True


def groups(lines):
    # Yield each line with the groups that enclose it, innermost last
    stack = []
    for line in lines:
        group = GROUP.match(line)
        if group:
            stack.append((group.group(1), group.group(2).strip().strip('"')))
        yield line, stack
        for _ in range(line.count("{") - bool(group)):
            stack.append(("", ""))
        for _ in range(line.count("}")):
            if stack:
                stack.pop()


def enclosing(stack, kind):
    return next((name for group, name in reversed(stack) if group == kind), None)


def copy(source, target):
    # The timer drops a clock gate's clock arc when an enable or test enable is tied high, and every
    # register behind the gate goes untimed. Remove the condition from the output's arcs of the open gate
    # only, so that the closed gate's arcs and the power tables stay conditional.
    opener = gzip.open if source.endswith(".gz") else open
    with opener(source, "rt") as library:
        lines = library.readlines()

    # Find the output and enable pins of every clock gate
    gates = set()
    enables = {}
    for line, stack in groups(lines):
        if stack and stack[-1][0] == "pin":
            if GATE_OUTPUT.match(line):
                gates.add((enclosing(stack, "cell"), stack[-1][1]))
            elif GATE_ENABLE.match(line):
                enables.setdefault(enclosing(stack, "cell"), set()).add(stack[-1][1])

    # Write the copy without the open gate's conditions
    removed = 0
    with open(target, "w") as output:
        for line, stack in groups(lines):
            condition = CONDITION.match(line)
            if condition and stack and stack[-1][0] == "timing":
                gate = (enclosing(stack, "cell"), enclosing(stack, "pin"))
                if gate in gates and gate[0] not in enables:
                    raise ValueError("%s: clock gate %s has no enable pin" % (source, gate[0]))
                if gate in gates and open_condition(condition.group(1), enables[gate[0]]):
                    output.write("\n")
                    removed += 1
                    continue
            output.write(line)
    return len({cell for cell, _ in gates}), removed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder")
    parser.add_argument("libraries", nargs="+")
    args = parser.parse_args()

    os.makedirs(args.folder, exist_ok=True)
    for path in args.libraries:
        name = os.path.basename(path)
        if name.endswith(".gz"):
            name = name[:-3]
        target = os.path.join(args.folder, name)
        try:
            cells, removed = copy(path, target)
        except ValueError as problem:
            sys.exit("clock_gate_arcs: %s" % problem)
        print("clock_gate_arcs: %-44s %2d clock gates, %3d conditions removed" % (name, cells, removed))
        if cells and not removed:
            sys.exit("clock_gate_arcs: %s has clock gates but no conditional clock arc" % path)


if __name__ == "__main__":
    main()
