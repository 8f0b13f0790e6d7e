#!/usr/bin/env python3
"""Netlist copies for simulation and the equivalence check"""

import argparse
import re
import sys


def split_top(text, top):
    start = re.search(r"^module\s+%s\s*\(" % re.escape(top), text, re.M)
    if not start:
        sys.exit("netlist_copy: module %s not found" % top)
    end = text.find("\nendmodule", start.end())
    if end < 0:
        sys.exit("netlist_copy: module %s has no end" % top)
    return text[: start.start()], text[start.start() : end], text[end:]


def drop_output(body, top, port):
    name = re.escape(port)

    # Take the port out of the header list
    header_end = body.find(");")
    header = body[:header_end]
    opening = header.find("(") + 1
    names = [word.strip() for word in header[opening:].split(",")]
    if port not in names:
        sys.exit("netlist_copy: %s is not a port of %s" % (port, top))
    names.remove(port)
    body = header[:opening] + ",\n    ".join(names) + body[header_end:]

    # Drop its declaration, which must be an output
    declaration = re.compile(r"^\s*output\s+(\[[^\]]+\]\s*)?%s\s*;[ \t]*\n" % name, re.M)
    body, found = declaration.subn("", body, count=1)
    if found != 1:
        sys.exit("netlist_copy: %s is not declared as an output" % port)

    # Leave the pins that drove it open
    body, pins = re.subn(r"\.(\w+)\(\s*%s(\s*\[\d+\])?\s*\)" % name, r".\1()", body)
    if re.search(r"[^\w$\\.]%s\b" % name, body):
        sys.exit("netlist_copy: %s is still named after its removal" % port)
    print("netlist_copy: output %s removed, %d pins left open" % (port, pins))
    return body


def rename_clashes(body):
    # Rename instances that share a name with a net, which some simulators refuse
    nets = set(re.findall(r"^\s*wire\s+(?:\[[^\]]+\]\s*)?([A-Za-z_]\w*)\s*;", body, re.M))
    instance = re.compile(r"^(\s*\w+\s+)([A-Za-z_]\w*)(\s*\()", re.M)
    renamed = []

    def rename(match):
        if match.group(2) in nets:
            renamed.append(match.group(2))
            return match.group(1) + match.group(2) + "_cell" + match.group(3)
        return match.group(0)

    body = instance.sub(rename, body)
    print("netlist_copy: %d instances renamed apart from their nets%s" % (
        len(renamed), ": " + " ".join(renamed[:8]) if renamed else ""))
    return body


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--top", required=True)
    parser.add_argument("--drop-output", action="append", default=[])
    parser.add_argument("--rename-clashes", action="store_true")
    args = parser.parse_args()

    head, body, tail = split_top(open(args.netlist).read(), args.top)
    for port in args.drop_output:
        body = drop_output(body, args.top, port)
    if args.rename_clashes:
        body = rename_clashes(body)
    open(args.output, "w").write(head + body + tail)
    print("netlist_copy: wrote %s" % args.output)


if __name__ == "__main__":
    main()
