#!/usr/bin/env python3
"""Scan chain expectations, trace and a broken-link netlist"""

import argparse
import re
import sys


SCAN_FLOP = re.compile(r"SDF[HL]")
PASSING_CELL = re.compile(r"(BUF|HB|INV|CKINV)")
INVERTING_CELL = re.compile(r"(INV|CKINV)")
DECLARATION = re.compile(r"\s*(module|endmodule|input|output|inout|wire|supply0|supply1|tri)\b")
INSTANCE = re.compile(r"\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)\s*$", re.S)
CONNECTION = re.compile(r"\.(\w+)\(\s*(\{[^{}]*\}|\\\S+|[^()\s]*)\s*\)")
ASSIGNMENT = re.compile(r"\s*assign\s+(\\\S+|[A-Za-z_][\w$]*(?:\[\d+\])?)\s*=\s*(\\\S+|[A-Za-z_][\w$]*(?:\[\d+\])?)\s*$")
BUS = re.compile(r"\s*(?:input|output)\s*\[(\d+):(\d+)\]\s*(\w+)\s*$")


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


def plain_name(name):
    return name.replace("\\", "").strip()


def read_netlist(path):
    try:
        text = open(path).read()
    except OSError as error:
        sys.exit("scan_chains: cannot read the netlist %s: %s" % (path, error.strerror))
    text = re.sub(r"/\*.*?\*/|//[^\n]*", "", text, flags=re.S)

    # Parse every statement into cells, pins and the loads of each net
    cells = {}
    pins = {}
    loads = {}
    widths = {}
    modules = 0
    for statement in text.split(";"):
        if not statement.strip():
            continue
        if DECLARATION.match(statement):
            modules += statement.split()[0] == "module"
            bus = BUS.match(statement)
            if bus:
                widths[bus.group(3)] = abs(int(bus.group(1)) - int(bus.group(2))) + 1
            continue
        assignment = ASSIGNMENT.match(statement)
        if assignment:
            # Take an assignment as a buffer named after the net it drives
            name = "assign " + assignment.group(1)
            cells[name] = "BUF_ASSIGN"
            pins[name] = {"A": assignment.group(2), "Y": assignment.group(1)}
            loads.setdefault(assignment.group(2), []).append((name, "A"))
            continue
        match = INSTANCE.match(statement)
        if not match:
            sys.exit("scan_chains: %s has a statement that is not understood: %s" % (path, " ".join(statement.split())[:120]))
        cell, name, body = match.groups()
        connections = CONNECTION.findall(body)
        if CONNECTION.sub("", body).replace(",", "").strip():
            sys.exit("scan_chains: %s has connections that are not understood on %s" % (path, name))
        name = plain_name(name)
        if name in cells:
            sys.exit("scan_chains: %s has the instance %s twice" % (path, name))
        cells[name] = cell
        pins[name] = {pin: net.strip() for pin, net in connections}
        for pin, net in connections:
            for bit in net.strip("{}").split(","):
                if bit.strip():
                    loads.setdefault(bit.strip(), []).append((name, pin))
    if modules != 1:
        sys.exit("scan_chains: %s holds %d modules, and a flat netlist has one" % (path, modules))
    return cells, pins, loads, widths


def next_scan_load(net, cells, pins, loads, chain, flop):
    # Walk the buffer tree from a net to every scan input and scan output that it reaches
    found = []
    stack = [(net, 0)]
    seen = set()
    while stack:
        net, inversions = stack.pop()
        if net in seen:
            sys.exit("scan_chains: chain %d loops through net %s after %s" % (chain, net, flop))
        seen.add(net)
        if re.fullmatch(r"scan_out\[\d+\]", net):
            found.append((net, inversions))
        for load, pin in loads.get(net, []):
            cell = cells[load]
            if SCAN_FLOP.match(cell) and pin == "SI":
                found.append((load, inversions))
            elif PASSING_CELL.match(cell) and pin == "A" and pins[load].get("Y"):
                stack.append((pins[load]["Y"], inversions + bool(INVERTING_CELL.match(cell))))
    if not found:
        sys.exit("scan_chains: chain %d comes to a dead end after %s, with no scan input or scan_out behind it" % (chain, flop))
    if len(found) > 1:
        sys.exit("scan_chains: chain %d forks after %s, to %s" % (chain, flop, ", ".join(sorted(load for load, _ in found))))
    return found[0]


def enable_inversions(net, cells, pins, drivers, memo):
    # Follow a scan enable net back through buffers and inverters to the port
    path = []
    while net not in memo and net != "scan_en":
        driver = drivers.get(net)
        if driver is None or net in path:
            memo[net] = None
            break
        path.append(net)
        net = pins[driver]["A"]
    inversions = 0 if net == "scan_en" else memo[net]
    for step in reversed(path):
        if inversions is not None:
            inversions += bool(INVERTING_CELL.match(cells[drivers[step]]))
        memo[step] = inversions
    return inversions


def trace_chains(args):
    try:
        chains = read_chains(args.chains)
    except OSError as error:
        sys.exit("scan_chains: cannot read the chain table %s: %s" % (args.chains, error.strerror))
    cells, pins, loads, widths = read_netlist(args.netlist)
    flops = [name for name, cell in cells.items() if SCAN_FLOP.match(cell)]
    print("scan_chains: %s has %d cells, %d of them scan flops" % (args.netlist, len(cells), len(flops)))

    # Compare the chain count of the ports and the table
    count = widths.get("scan_in")
    if count is None or widths.get("scan_out") != count:
        sys.exit("scan_chains: %s has no scan_in and scan_out buses of one width" % args.netlist)
    if sorted(chains) != list(range(count)):
        sys.exit("scan_chains: the netlist has %d chains and the table %s has chains %s" % (count, args.chains, sorted(chains)))

    # Index the table's flops, each of which must be on exactly one chain
    table = {}
    for chain in range(count):
        for position, instance, _, _ in chains[chain]:
            instance = plain_name(instance)
            if instance in table:
                sys.exit("scan_chains: the table puts %s on chain %d position %d and on chain %d position %d"
                         % ((instance,) + table[instance] + (chain, position)))
            table[instance] = (chain, position)

    # Trace each chain from its scan_in port to its scan_out port
    traced = {}
    for chain in range(count):
        order = []
        inversions = 0
        load, step = next_scan_load("scan_in[%d]" % chain, cells, pins, loads, chain, "scan_in[%d]" % chain)
        while not load.startswith("scan_out["):
            if load in traced:
                if traced[load][0] == chain:
                    sys.exit("scan_chains: chain %d loops back to %s at position %d" % (chain, load, traced[load][1]))
                sys.exit("scan_chains: %s is on chain %d position %d and on chain %d" % ((load,) + traced[load] + (chain,)))
            traced[load] = (chain, len(order))
            order.append(load)
            inversions += step + 1
            output = pins[load].get("QN")
            if not output:
                sys.exit("scan_chains: chain %d ends at %s, whose QN is not connected" % (chain, load))
            load, step = next_scan_load(output, cells, pins, loads, chain, load)
        inversions += step
        if load != "scan_out[%d]" % chain:
            sys.exit("scan_chains: chain %d ends at %s" % (chain, load))

        # Compare the order with the table row by row
        rows = chains[chain]
        for position in range(max(len(order), len(rows))):
            found = order[position] if position < len(order) else "scan_out[%d]" % chain
            expected = plain_name(rows[position][1]) if position < len(rows) else "scan_out[%d]" % chain
            if found != expected:
                where = ""
                if found in table:
                    where = " (the table has %s on chain %d position %d)" % ((found,) + table[found])
                sys.exit("scan_chains: chain %d position %d is %s in the netlist and %s in the table%s"
                         % (chain, position, found, expected, where))
        expected = sum(row[3] for row in rows) % 2
        if inversions % 2 != expected:
            sys.exit("scan_chains: chain %d inverts %d times, and the table expects it %s"
                     % (chain, inversions, "inverted" if expected else "not inverted"))
        print("scan_chains: chain %2d  %-9s %5d flops  %5d inversions from scan_in to scan_out"
              % (chain, rows[0][2], len(order), inversions))

    # Check that no scan flop was left off the chains
    missing = sorted(set(flops) - set(traced))
    if missing:
        sys.exit("scan_chains: %d scan flops are on no chain, the first %s" % (len(missing), missing[0]))

    # Check every scan enable back to the port
    drivers = {}
    for name, cell in cells.items():
        if PASSING_CELL.match(cell) and pins[name].get("Y"):
            drivers[pins[name]["Y"]] = name
    memo = {}
    for flop in flops:
        inversions = enable_inversions(pins[flop].get("SE", ""), cells, pins, drivers, memo)
        if inversions is None:
            sys.exit("scan_chains: the scan enable of %s does not come from scan_en through buffers" % flop)
        if inversions % 2:
            sys.exit("scan_chains: the scan enable of %s passes an odd number of inverters (%d) from scan_en" % (flop, inversions))
    print("scan_chains: every scan enable comes from scan_en through buffers and an even number of inverters")
    print("scan_chains: trace PASS, %d chains, %d flops" % (count, len(traced)))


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

    trace = commands.add_parser("trace")
    trace.add_argument("chains")
    trace.add_argument("netlist")
    trace.set_defaults(run=trace_chains)

    args = parser.parse_args()
    args.run(args)


if __name__ == "__main__":
    main()
