#!/usr/bin/env python3
"""Signal wiring changed by a metal-only change, by layer, from the DEF before and after"""

import argparse
import collections
import re
import sys


def fail(message):
    print(f"eco-layers: FAIL: {message}")
    sys.exit(1)


def read_routes(path):
    """Wire and via pieces of every regular net, by net and layer"""
    routes = {}
    in_nets = False
    net = None
    text = []
    with open(path) as stream:
        for line in stream:
            if not in_nets:
                if re.match(r"^NETS \d+ ;", line):
                    in_nets = True
                continue
            if line.startswith("END NETS"):
                break
            text.append(line)
            if line.rstrip().endswith(";"):
                statement = " ".join(text)
                text = []
                match = re.match(r"\s*-\s+(\S+)", statement)
                if not match:
                    continue
                net = match.group(1)
                pieces = collections.Counter()
                for part in re.split(r"\+ ROUTED|\+ FIXED|\+ COVER|\bNEW\b", statement)[1:]:
                    words = part.split()
                    if not words:
                        continue
                    layer = words[0]
                    body = " ".join(words[1:]).split("+")[0].strip(" ;")
                    pieces[(layer, body)] += 1
                routes[net] = pieces
    if not in_nets:
        fail(f"{path} has no NETS section")
    if not routes:
        fail(f"{path} has no routed nets")
    return routes


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("before")
    parser.add_argument("after")
    args = parser.parse_args()

    print(f"eco-layers: reading {args.before}")
    before = read_routes(args.before)
    print(f"eco-layers: reading {args.after}")
    after = read_routes(args.after)

    changed = collections.defaultdict(set)
    removed = collections.Counter()
    added = collections.Counter()
    for net in sorted(set(before) | set(after)):
        old = before.get(net, collections.Counter())
        new = after.get(net, collections.Counter())
        if old == new:
            continue
        for (layer, body), count in (old - new).items():
            changed[layer].add(net)
            removed[layer] += count
        for (layer, body), count in (new - old).items():
            changed[layer].add(net)
            added[layer] += count
    nets = set().union(*changed.values()) if changed else set()
    print(f"Signal wiring changed on {len(nets)} nets")
    print(f"  {'layer':8} {'nets':>5} {'pieces removed':>15} {'pieces added':>13}")
    for layer in sorted(changed):
        print(f"  {layer:8} {len(changed[layer]):5d} {removed[layer]:15d} {added[layer]:13d}")
    print("  nets: " + " ".join(sorted(nets)))


main()
