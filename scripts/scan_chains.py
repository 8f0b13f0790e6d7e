#!/usr/bin/env python3
"""Scan chain expectations and a broken-link netlist"""

import argparse
import re
import sys


def read_chains(path):
    chains = {}
    with open(path) as table:
        header = table.readline().rstrip("\n").split("\t")
        if header != ["chain", "position", "instance", "domain", "inverting"]:
            sys.exit("scan_chains: unexpected header in %s: %s" % (path, header))
        for number, line in enumerate(table, start=2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 5 or fields[4] not in ("yes", "no"):
                sys.exit("scan_chains: %s line %d is not a chain row" % (path, number))
            chain, position = int(fields[0]), int(fields[1])
            chains.setdefault(chain, []).append((position, fields[2], fields[3], fields[4] == "yes"))
    for chain, rows in chains.items():
        rows.sort()
        if [row[0] for row in rows] != list(range(len(rows))):
            sys.exit("scan_chains: chain %d has gaps or repeats in its positions" % chain)
        if len({row[2] for row in rows}) != 1:
            sys.exit("scan_chains: chain %d spans several domains" % chain)
    return chains


def write_expectations(args):
    chains = read_chains(args.chains)
    if sorted(chains) != list(range(args.count)):
        sys.exit("scan_chains: expected chains 0 to %d, found %s" % (args.count - 1, sorted(chains)))

    lengths = [len(chains[chain]) for chain in range(args.count)]

    # Check that every scan flop of the netlist is on a chain
    if args.netlist:
        scan_flops = len(re.findall(r"\.SI\(", open(args.netlist).read()))
        if scan_flops != sum(lengths):
            sys.exit("scan_chains: the netlist has %d scan flops and the chains hold %d" % (scan_flops, sum(lengths)))
        print("scan_chains: all %d scan flops of %s are on a chain" % (scan_flops, args.netlist))

    inverted = [sum(row[3] for row in chains[chain]) % 2 for chain in range(args.count)]
    with open(args.output, "w") as header:
        header.write("localparam int CHAINS = %d;\n" % args.count)
        header.write("localparam int CHAIN_LENGTH [CHAINS] = '{%s};\n" % ", ".join(map(str, lengths)))
        header.write("localparam bit CHAIN_INVERTED [CHAINS] = '{%s};\n"
                     % ", ".join("1'b%d" % bit for bit in inverted))

    for chain in range(args.count):
        print("scan_chains: chain %2d  %-9s %5d flops  %s" % (
            chain, chains[chain][0][2], lengths[chain], "inverted" if inverted[chain] else "not inverted"))
    print("scan_chains: wrote %s" % args.output)


def scan_input(text, instance):
    # Find the instance's statement by its escaped or plain name, after its cell name; the chain file
    # keeps the database's backslashes before brackets, which the netlist does not have
    name = re.escape(instance.replace("\\", ""))
    match = re.search(r"^\s*\w+\s+(?:\\%s\s|%s\s*\()" % (name, name), text, re.M)
    if not match:
        sys.exit("scan_chains: instance %s not found in the netlist" % instance)
    start = match.start()
    end = text.find(";", start)
    match = re.compile(r"\.SI\(\s*([^()]*?)\s*\)").search(text, start, end)
    if not match:
        sys.exit("scan_chains: instance %s has no SI connection" % instance)
    return match


def swap_links(args):
    chains = read_chains(args.chains)
    rows = chains.get(args.chain)
    if rows is None or max(args.positions) >= len(rows):
        sys.exit("scan_chains: chain %d has no positions %s" % (args.chain, args.positions))
    first, second = (rows[position][1] for position in sorted(args.positions))

    # Swap the nets on the two scan inputs, the later one first so that offsets stay valid
    text = open(args.netlist).read()
    links = sorted([scan_input(text, first), scan_input(text, second)], key=lambda match: match.start(1))
    if links[0].group(1) == links[1].group(1):
        sys.exit("scan_chains: %s and %s share one scan input net" % (first, second))
    for match, net in ((links[1], links[0].group(1)), (links[0], links[1].group(1))):
        text = text[: match.start(1)] + net + text[match.end(1) :]
    open(args.output, "w").write(text)
    print("scan_chains: chain %d, swapped the scan inputs of %s and %s" % (args.chain, first, second))


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)

    expect = commands.add_parser("expect")
    expect.add_argument("chains")
    expect.add_argument("output")
    expect.add_argument("--count", type=int, default=16)
    expect.add_argument("--netlist")
    expect.set_defaults(run=write_expectations)

    swap = commands.add_parser("swap")
    swap.add_argument("chains")
    swap.add_argument("netlist")
    swap.add_argument("output")
    swap.add_argument("--chain", type=int, required=True)
    swap.add_argument("--positions", type=int, nargs=2, required=True)
    swap.set_defaults(run=swap_links)

    args = parser.parse_args()
    args.run(args)


if __name__ == "__main__":
    main()
