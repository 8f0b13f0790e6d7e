#!/usr/bin/env python3
"""Abstract comparison against a reference layout"""

import argparse
import collections
import re
import sys
from decimal import Decimal, InvalidOperation

FAIL_LINES_PER_KIND = 20
TOKEN = re.compile(r'"[^"\n]*"|#.*|;|[^\s;]+')
SIMPLE_STATEMENTS = {"VERSION", "BUSBITCHARS", "DIVIDERCHAR", "NAMESCASESENSITIVE", "NOWIREEXTENSIONATPIN",
                     "MANUFACTURINGGRID", "USEMINSPACING", "CLEARANCEMEASURE", "FIXEDMASK", "MAXVIASTACK"}
NAMED_BLOCKS = {"SITE", "LAYER", "VIA", "VIARULE", "NONDEFAULTRULE", "ARRAY"}
KEYWORD_BLOCKS = {"UNITS", "PROPERTYDEFINITIONS", "SPACING"}
OBSTRUCTION_STATEMENTS = {"LAYER", "RECT", "POLYGON", "PATH", "VIA", "WIDTH"}


class LefError(Exception):
    pass


class Reader:
    def __init__(self, path):
        self.tokens = []
        with open(path) as lef:
            for number, line in enumerate(lef, 1):
                self.tokens += [(word, number) for word in TOKEN.findall(line) if not word.startswith("#")]
        self.position = 0
        self.line = 0

    def done(self):
        return self.position >= len(self.tokens)

    def next(self, what):
        if self.done():
            raise LefError("file ends inside %s" % what)
        word, self.line = self.tokens[self.position]
        self.position += 1
        return word

    def statement(self, keyword):
        start = self.line
        words = []
        while True:
            word = self.next("%s of line %d" % (keyword, start))
            if word == ";":
                return words
            words.append(word)

    def skip_block(self, name, keyword):
        start = self.line
        while True:
            if self.next("%s %s of line %d" % (keyword, name, start)) == "END" and self.peek() == name:
                self.next("END")
                return

    def peek(self):
        return None if self.done() else self.tokens[self.position][0]


def number(word, line):
    try:
        value = Decimal(word)
    except InvalidOperation:
        raise LefError("line %d: %s is not a number" % (line, word))
    if not value.is_finite():
        raise LefError("line %d: %s is not a number" % (line, word))
    return format((value + 0).normalize(), "f")


def shape(keyword, words, line):
    # Keep a mask prefix as text and order the corners of a rectangle
    prefix = []
    if words[:1] and words[0].upper() == "MASK":
        prefix, words = ["mask", words[1] if len(words) > 1 else ""], words[2:]
    values = [number(word, line) for word in words]
    if keyword == "RECT":
        if len(values) != 4:
            raise LefError("line %d: RECT needs 4 numbers, not %d" % (line, len(values)))
        xs = sorted(values[0::2], key=Decimal)
        ys = sorted(values[1::2], key=Decimal)
        values = [xs[0], ys[0], xs[1], ys[1]]
    elif len(values) < 6 or len(values) % 2:
        raise LefError("line %d: POLYGON needs at least 3 points, not %d numbers" % (line, len(values)))
    return " ".join(prefix + [keyword.lower()] + values)


def read_port(reader, pin):
    shapes = []
    layer = None
    while True:
        word = reader.next("PORT of pin %s" % pin)
        key = word.upper()
        if key == "END":
            if not shapes:
                raise LefError("line %d: a PORT of pin %s has no shapes" % (reader.line, pin))
            return tuple(shapes)
        words = reader.statement(key)
        if key == "LAYER":
            if not words:
                raise LefError("line %d: LAYER without a name in pin %s" % (reader.line, pin))
            layer = " ".join(words)
        elif key in ("RECT", "POLYGON"):
            if layer is None:
                raise LefError("line %d: %s before any LAYER in pin %s" % (reader.line, key, pin))
            shapes.append((layer, shape(key, words, reader.line)))
        else:
            raise LefError("line %d: %s in a PORT of pin %s is not compared" % (reader.line, word, pin))


def read_pin(reader, name):
    pin = {"name": name, "line": reader.line, "DIRECTION": None, "USE": None, "ports": []}
    while True:
        word = reader.next("pin %s" % name)
        key = word.upper()
        if key == "END":
            end = reader.next("END of pin %s" % name)
            if end != name:
                raise LefError("line %d: pin %s ends with END %s" % (reader.line, name, end))
            return pin
        if key == "PORT":
            pin["ports"].append(read_port(reader, name))
        elif key in ("DIRECTION", "USE"):
            if pin[key] is not None:
                raise LefError("line %d: pin %s has a second %s" % (reader.line, name, key))
            pin[key] = " ".join(reader.statement(key)).upper()
        else:
            raise LefError("line %d: %s in pin %s is not compared" % (reader.line, word, name))


def read_obstructions(reader, macro):
    # Keep each statement as written, shapes being normalized only when they are compared
    layers = macro["obstructions"]
    layer = "(no layer)"
    while True:
        word = reader.next("OBS")
        key = word.upper()
        if key == "END":
            return
        if key not in OBSTRUCTION_STATEMENTS:
            raise LefError("line %d: %s in OBS is not known" % (reader.line, word))
        words = reader.statement(key)
        macro["obstruction_statements"].append((key, words, reader.line))
        if key == "LAYER":
            layer = words[0] if words else layer
            layers.setdefault(layer, 0)
        elif key != "WIDTH":
            layers[layer] = layers.get(layer, 0) + 1


def first_on_line(reader, index):
    return index == 0 or reader.tokens[index - 1][1] != reader.tokens[index][1]


def last_on_line(reader, index):
    return index + 1 >= len(reader.tokens) or reader.tokens[index + 1][1] != reader.tokens[index][1]


def obstruction_shapes(macro):
    # Collect RECT and POLYGON per layer in first-seen order, refusing what a shape list cannot hold
    layers = {}
    layer = None
    for key, words, line in macro["obstruction_statements"]:
        if key == "LAYER":
            if len(words) != 1:
                raise LefError("line %d: LAYER %s in OBS is not a plain layer" % (line, " ".join(words)))
            layer = words[0]
            layers.setdefault(layer, {})
        elif key in ("RECT", "POLYGON"):
            if layer is None:
                raise LefError("line %d: %s before any LAYER in OBS" % (line, key))
            layers[layer][shape(key, words, line)] = None
        else:
            raise LefError("line %d: %s in OBS cannot be compared shape by shape" % (line, key))
    return {layer: list(shapes) for layer, shapes in layers.items()}


def read_macro(reader, name):
    macro = {"CLASS": None, "ORIGIN": None, "SIZE": None, "SYMMETRY": None, "FOREIGN": [], "SITE": [],
             "pins": [], "obstructions": {}, "obstruction_statements": [], "obstruction_sections": []}
    while True:
        word = reader.next("MACRO %s" % name)
        key = word.upper()
        line = reader.line
        if key == "END":
            end = reader.next("END of MACRO %s" % name)
            if end != name:
                raise LefError("line %d: MACRO %s ends with END %s" % (line, name, end))
            macro["end"] = (line, first_on_line(reader, reader.position - 2))
            return macro
        if key == "PIN":
            macro["pins"].append(read_pin(reader, reader.next("PIN")))
            continue
        if key == "OBS":
            alone = first_on_line(reader, reader.position - 1)
            read_obstructions(reader, macro)
            alone = alone and last_on_line(reader, reader.position - 1)
            macro["obstruction_sections"].append((line, reader.line, alone))
            continue
        if key not in ("CLASS", "ORIGIN", "SIZE", "SYMMETRY", "FOREIGN", "SITE"):
            raise LefError("line %d: %s in MACRO %s is not compared" % (line, word, name))
        words = reader.statement(key)
        if key in ("CLASS", "ORIGIN", "SIZE", "SYMMETRY") and macro[key] is not None:
            raise LefError("line %d: MACRO %s has a second %s" % (line, name, key))
        if key == "CLASS":
            macro[key] = " ".join(words).upper()
        elif key == "ORIGIN":
            if len(words) != 2:
                raise LefError("line %d: ORIGIN needs 2 numbers" % line)
            macro[key] = " ".join(number(word, line) for word in words)
        elif key == "SIZE":
            if len(words) != 3 or words[1].upper() != "BY":
                raise LefError("line %d: SIZE is not of the form W BY H" % line)
            macro[key] = "%s x %s" % (number(words[0], line), number(words[2], line))
        elif key == "SYMMETRY":
            macro[key] = " ".join(sorted(word.upper() for word in words))
        elif key == "FOREIGN":
            if not words:
                raise LefError("line %d: FOREIGN without a name" % line)
            numbers = [number(word, line) for word in words[1:3]]
            macro[key].append(" ".join([words[0]] + numbers + [word.upper() for word in words[3:]]))
        else:
            macro[key].append(" ".join(words))


def read_abstract(path, cell):
    # Walk the library's statements and read only the named MACRO in full
    reader = Reader(path)
    macro = None
    while not reader.done():
        word = reader.next("the library")
        key = word.upper()
        if key == "END":
            if reader.next("END").upper() != "LIBRARY":
                raise LefError("line %d: END outside any block" % reader.line)
            if not reader.done():
                raise LefError("line %d: statements after END LIBRARY" % reader.tokens[reader.position][1])
            break
        if key == "MACRO":
            name = reader.next("MACRO")
            if name != cell:
                reader.skip_block(name, "MACRO")
            elif macro is not None:
                raise LefError("line %d: a second MACRO %s" % (reader.line, cell))
            else:
                macro = read_macro(reader, name)
        elif key in NAMED_BLOCKS:
            reader.skip_block(reader.next(key), key)
        elif key in KEYWORD_BLOCKS:
            reader.skip_block(key, key)
        elif key == "BEGINEXT":
            while reader.next("BEGINEXT").upper() != "ENDEXT":
                pass
        elif key in SIMPLE_STATEMENTS:
            reader.statement(key)
        else:
            raise LefError("line %d: unknown statement %s" % (reader.line, word))
    if macro is None:
        raise LefError("no MACRO %s" % cell)
    if not macro["pins"]:
        raise LefError("MACRO %s has no pins" % cell)
    names = collections.Counter(pin["name"] for pin in macro["pins"])
    twice = sorted(name for name, count in names.items() if count > 1)
    if twice:
        raise LefError("MACRO %s has pin %s more than once" % (cell, twice[0]))
    return macro


def pin_shapes(pin):
    return [item for port in pin["ports"] for item in port]


def text(item):
    return "%s %s" % item


def compare_pins(reference, candidate):
    # Compare names and order
    items = []
    reference_pins = {pin["name"]: pin for pin in reference["pins"]}
    candidate_pins = {pin["name"]: pin for pin in candidate["pins"]}

    failures = [("missing", "pin %s missing from the candidate" % pin["name"]) for pin in reference["pins"]
                if pin["name"] not in candidate_pins]
    failures += [("added", "pin %s only in the candidate" % pin["name"]) for pin in candidate["pins"]
                 if pin["name"] not in reference_pins]
    uses = collections.Counter((pin["USE"] or "unwritten").lower() for pin in reference["pins"])
    detail = "%d pins (%s)" % (len(reference["pins"]), ", ".join("%d %s" % (count, use) for use, count in sorted(uses.items())))
    items.append(("pin names", detail, failures))

    common = [pin["name"] for pin in reference["pins"] if pin["name"] in candidate_pins]
    candidate_order = [pin["name"] for pin in candidate["pins"] if pin["name"] in reference_pins]
    failures = [("moved", "pin order  position %d: %s vs %s" % (position, first, second))
                for position, (first, second) in enumerate(zip(common, candidate_order), 1) if first != second]
    items.append(("pin order", "%d pins in the same order" % len(common), failures))

    # Compare type and geometry pin by pin
    for key in ("DIRECTION", "USE"):
        failures = []
        for name in common:
            first, second = reference_pins[name][key], candidate_pins[name][key]
            if first != second:
                failures.append(("changed", "pin %s %s %s vs %s" % (name, key.lower(), first or "unwritten", second or "unwritten")))
        items.append(("pin " + key.lower(), "%d pins" % len(common), failures))

    failures = []
    layers = set()
    shape_count = 0
    for name in common:
        first, second = reference_pins[name], candidate_pins[name]
        first_shapes, second_shapes = pin_shapes(first), pin_shapes(second)
        layers.update(layer for layer, _ in first_shapes)
        shape_count += len(first_shapes)
        if sorted(map(sorted, first["ports"])) == sorted(map(sorted, second["ports"])):
            continue
        only_first = list((collections.Counter(first_shapes) - collections.Counter(second_shapes)).elements())
        only_second = list((collections.Counter(second_shapes) - collections.Counter(first_shapes)).elements())
        if not only_first and not only_second:
            failures.append(("regrouped", "pin %s ports grouped differently: %d ports vs %d" % (
                name, len(first["ports"]), len(second["ports"]))))
        elif len(only_first) == 1 and len(only_second) == 1 and only_first[0][0] == only_second[0][0] \
                and only_first[0][1].split()[0] == only_second[0][1].split()[0]:
            failures.append(("moved", "pin %s moved: %s vs %s" % (name, text(only_first[0]), only_second[0][1].split(" ", 1)[1])))
        elif len(only_first) == 1 and len(only_second) == 1:
            failures.append(("moved", "pin %s moved: %s vs %s" % (name, text(only_first[0]), text(only_second[0]))))
        else:
            failures.append(("reshaped", "pin %s shapes differ: %d only in the reference (%s), %d only in the candidate (%s)" % (
                name, len(only_first), "; ".join(map(text, only_first[:3])) + ("; ..." if len(only_first) > 3 else ""),
                len(only_second), "; ".join(map(text, only_second[:3])) + ("; ..." if len(only_second) > 3 else ""))))
    detail = "%d pins, %d shapes on %s" % (len(common), shape_count, " ".join(sorted(layers)))
    items.append(("pin geometry", detail, failures))
    return items


def compare_macros(reference, candidate):
    items = []

    # Compare the outline statements, an unwritten ORIGIN being 0 0
    for key in ("CLASS", "FOREIGN", "ORIGIN", "SIZE", "SYMMETRY", "SITE"):
        first, second = reference[key], candidate[key]
        if key in ("FOREIGN", "SITE"):
            first, second = "; ".join(first) or None, "; ".join(second) or None
        if key == "ORIGIN":
            first, second = first or "0 0 (not written)", second or "0 0 (not written)"
            same = first.split(" (")[0] == second.split(" (")[0]
        else:
            same = first == second
        first, second = first or "not written", second or "not written"
        items.append((key.lower(), first, [] if same else [("changed", "%s  %s vs %s" % (key.lower(), first, second))]))

    return items + compare_pins(reference, candidate)


def compare_obstructions(reference, candidate):
    # Every candidate shape must be one of the reference's on the same layer
    failures = []
    summary = []
    for layer, shapes in candidate["obstruction_shapes"].items():
        known = set(reference["obstruction_shapes"].get(layer, ()))
        missing = [item for item in shapes if item not in known]
        failures += [("%s shapes" % layer, "obstruction %s %s not in the reference" % (layer, item)) for item in missing]
        summary.append((layer, len(shapes), len(known), len(missing)))
    for layer, shapes in reference["obstruction_shapes"].items():
        if layer not in candidate["obstruction_shapes"]:
            summary.append((layer, 0, len(shapes), 0))
    count = sum(row[1] for row in summary)
    detail = "%d candidate shapes on %d layers, every one among the reference's" % (count, len(candidate["obstruction_shapes"]))
    return ("obstructions within", detail, failures), summary


def report(items):
    failed = 0
    for item, detail, failures in items:
        if not failures:
            print("PASS  %s  %s" % (item, detail))
            continue
        failed += 1
        kinds = collections.Counter()
        for kind, failure in failures:
            kinds[kind] += 1
            if kinds[kind] <= FAIL_LINES_PER_KIND:
                print("FAIL  " + failure)
        for kind, count in kinds.items():
            if count > FAIL_LINES_PER_KIND:
                print("FAIL  %s  %d more %s not shown" % (item, count - FAIL_LINES_PER_KIND, kind))
    return failed


def describe_obstructions(macro):
    layers = macro["obstructions"]
    if not layers:
        return "none"
    return "%s (%d shapes)" % (" ".join(layers), sum(layers.values()))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--cell", required=True)
    parser.add_argument("--obstructions-within", action="store_true",
                        help="also require every OBS shape of the candidate among the reference's on its layer")
    parser.add_argument("reference")
    parser.add_argument("candidate")
    arguments = parser.parse_args()

    # Read both abstracts
    macros = {}
    for role, path in (("reference", arguments.reference), ("candidate", arguments.candidate)):
        try:
            macro = read_abstract(path, arguments.cell)
            if arguments.obstructions_within:
                macro["obstruction_shapes"] = obstruction_shapes(macro)
        except (OSError, UnicodeDecodeError, LefError) as error:
            print("FAIL  read  %s %s: %s" % (role, path, error))
            continue
        macros[role] = macro
        print("abstract_compare: %s %s, MACRO %s, %d pins, obstructions on %d layers" % (
            role, path, arguments.cell, len(macro["pins"]), len(macro["obstructions"])))
    if len(macros) != 2:
        print("abstract_compare: FAIL, the abstracts could not be compared")
        sys.exit(1)

    # Compare and report, values reading reference vs candidate
    print("abstract_compare: values read reference vs candidate")
    items = compare_macros(macros["reference"], macros["candidate"])
    if arguments.obstructions_within:
        item, summary = compare_obstructions(macros["reference"], macros["candidate"])
        items.append(item)
    failed = report(items)
    reference_layers, candidate_layers = macros["reference"]["obstructions"], macros["candidate"]["obstructions"]
    if arguments.obstructions_within:
        for layer, count, known, missing in summary:
            print("INFO  obstructions  %-6s candidate %4d, reference %4d, %d not in the reference" % (layer, count, known, missing))
    else:
        print("INFO  obstructions  not compared: reference %s, candidate %s" % (
            describe_obstructions(macros["reference"]), describe_obstructions(macros["candidate"])))
    for role, first, second in (("reference", reference_layers, candidate_layers), ("candidate", candidate_layers, reference_layers)):
        only = [layer for layer in first if layer not in second]
        if only:
            print("INFO  obstructions  only in the %s: %s" % (role, " ".join(only)))

    if failed:
        print("abstract_compare: FAIL, %d of %d items differ" % (failed, len(items)))
        sys.exit(1)
    print("abstract_compare: PASS, %d of %d items match" % (len(items), len(items)))


if __name__ == "__main__":
    main()
