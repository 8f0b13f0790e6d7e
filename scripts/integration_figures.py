#!/usr/bin/env python3
# Integration figures from a build

import argparse
import csv
import os
import re
import statistics
import sys


def fail(message):
    print(f"integration_figures: FAIL, {message}", flush=True)
    sys.exit(1)


def say(message):
    print(f"integration_figures: {message}", flush=True)


def need(path):
    if not os.path.isfile(path):
        fail(f"missing input {path}")
    return path


def number(text, what):
    try:
        return float(text)
    except ValueError:
        fail(f"cannot read {what} from {text!r}")


def um(value):
    return f"{value:.3f}"


# Read the die, the rows and the pins of the final DEF
def read_def(path):
    die = None
    dbu = None
    rows = []
    pins = {}
    supply = {}
    section = None
    name = None
    layer = None
    shape = None
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] == "UNITS":
                    dbu = int(words[3])
                elif words[0] == "DIEAREA":
                    die = [int(words[i]) for i in (2, 3, 6, 7)]
                elif words[0] == "ROW":
                    rows.append((int(words[3]), int(words[4]), int(words[7]), int(words[11])))
                elif words[0] == "PINS":
                    section = "PINS"
                continue
            if words[0] == "END":
                break
            if words[0] == "-":
                name = words[1]
                shape = None
                if "SPECIAL" in words:
                    supply[name] = {}
            elif words[:2] == ["+", "LAYER"]:
                layer = words[2]
                shape = [int(words[i]) for i in (4, 5, 8, 9)]
                if name in supply:
                    supply[name].setdefault(layer, []).append(shape)
            elif words[0] == "+" and words[1] in ("FIXED", "PLACED") and name not in supply:
                if shape is None:
                    fail(f"pin {name} has no shape in {path}")
                pins[name] = (int(words[3]), int(words[4]), layer)
    if die is None or dbu is None or not rows or not pins:
        fail(f"{path} has no units, die area, rows or pins")
    for net in ("VDD", "VSS"):
        if not supply.get(net):
            fail(f"{path} has no {net} pin shapes")
    return dbu, die, rows, pins, supply


def outline(dbu, die, rows):
    pitch = min(b - a for a, b in zip(sorted({y for _, y, _, _ in rows}), sorted({y for _, y, _, _ in rows})[1:]))
    core = (min(x for x, _, _, _ in rows), min(y for _, y, _, _ in rows),
            max(x + count * step for x, _, count, step in rows), max(y for _, y, _, _ in rows) + pitch)
    table = []
    for label, (x1, y1, x2, y2) in (("Die", die), ("Core", core)):
        width, height = (x2 - x1) / dbu, (y2 - y1) / dbu
        table.append([label, f"{um(width)} x {um(height)}", f"{width * height:,.0f}", f"{width / height:.3f}:1",
                      f"({um(x1 / dbu)}, {um(y1 / dbu)})"])
    return table


# Group the pins by port and edge, ordered along each edge
def pin_order(dbu, die, pins):
    x1, y1, x2, y2 = die
    ports = {}
    for name, (x, y, layer) in pins.items():
        if x == x1 or x <= x1 + dbu:
            edge, along = "West", y
        elif x >= x2 - dbu:
            edge, along = "East", y
        elif y <= y1 + dbu:
            edge, along = "South", x
        elif y >= y2 - dbu:
            edge, along = "North", x
        else:
            fail(f"pin {name} at ({x / dbu}, {y / dbu}) is on no edge")
        match = re.fullmatch(r"(\w+)(?:\[(\d+)\])?", name)
        if not match:
            fail(f"cannot read pin name {name}")
        port, bit = match.group(1), int(match.group(2)) if match.group(2) else None
        entry = ports.setdefault(port, {"edge": edge, "layers": set(), "bits": []})
        if entry["edge"] != edge:
            fail(f"port {port} has pins on the {entry['edge']} and {edge} edges")
        entry["layers"].add(layer)
        entry["bits"].append((along, bit))

    rising = {"West": "north", "East": "north", "South": "east", "North": "east"}
    low_end = {"West": "south", "East": "south", "South": "west", "North": "west"}
    spans = {port: (min(a for a, _ in entry["bits"]), max(a for a, _ in entry["bits"])) for port, entry in ports.items()}
    table = []
    for edge in ("West", "North", "East", "South"):
        names = sorted((port for port in ports if ports[port]["edge"] == edge), key=lambda port: spans[port])
        for port in names:
            entry = ports[port]
            low, high = spans[port]
            bits = sorted(entry["bits"])
            if len(bits) == 1:
                order = "single pin"
            else:
                indices = [bit for _, bit in bits]
                if indices == sorted(indices):
                    order = f"bit 0 at the {low_end[edge]} end, rising {rising[edge]}"
                elif indices == sorted(indices, reverse=True):
                    order = f"bit 0 at the other end, falling {rising[edge]}"
                else:
                    runs = [[indices[0], indices[0]]]
                    for bit in indices[1:]:
                        if bit == runs[-1][1] + 1:
                            runs[-1][1] = bit
                        else:
                            runs.append([bit, bit])
                    if len(runs) > 8:
                        order = "not in bit order"
                    else:
                        order = f"from the {low_end[edge]} end bits " + ", ".join(f"{a} to {b}" for a, b in runs) + \
                            f", each rising {rising[edge]}"
            shared = [other for other in names if other != port and len(ports[other]["bits"]) > 1 and len(bits) > 1
                      and spans[other][0] < high and low < spans[other][1]]
            if shared:
                order += ", among " + ", ".join(f"``{other}``" for other in shared)
            table.append([edge, f"``{port}``", str(len(bits)), ", ".join(sorted(entry["layers"])),
                          um(low / dbu), um(high / dbu), order])
    return table


def supply_pins(dbu, supply):
    table = []
    for net in ("VDD", "VSS"):
        for layer in sorted(supply[net]):
            shapes = supply[net][layer]
            widths = {min(x2 - x1, y2 - y1) for x1, y1, x2, y2 in shapes}
            vertical = all(y2 - y1 > x2 - x1 for x1, y1, x2, y2 in shapes)
            centres = sorted(((x1 + x2) / 2 if vertical else (y1 + y2) / 2) for x1, y1, x2, y2 in shapes)
            steps = {round(b - a) for a, b in zip(centres, centres[1:])}
            if len(widths) != 1:
                fail(f"{net} straps on {layer} have several widths: {sorted(widths)}")
            pitch = um(min(steps) / dbu) if steps else "single strap"
            table.append([net, layer, "vertical" if vertical else "horizontal", str(len(shapes)),
                          um(widths.pop() / dbu), pitch])
    return table


def scan_chains(path):
    chains = {}
    with open(path) as stream:
        reader = csv.DictReader(stream, delimiter="\t")
        for field in ("chain", "position", "instance", "domain", "inverting"):
            if field not in (reader.fieldnames or []):
                fail(f"{path} has no column {field}")
        for row in reader:
            if not row["chain"].isdigit() or row["inverting"] not in ("yes", "no"):
                fail(f"cannot read chain row {row}")
            chain = chains.setdefault(int(row["chain"]), {"domains": set(), "flops": 0, "inverting": 0})
            chain["domains"].add(row["domain"])
            chain["flops"] += 1
            chain["inverting"] += row["inverting"] == "yes"
    if not chains:
        fail(f"{path} lists no chain")
    table = []
    for index in sorted(chains):
        chain = chains[index]
        if len(chain["domains"]) != 1:
            fail(f"chain {index} spans the domains {sorted(chain['domains'])}")
        polarity = "inverted" if chain["inverting"] % 2 else "true"
        table.append([str(index), f"``{chain['domains'].pop()}``", f"{chain['flops']:,}", polarity])
    return table


# Read the worst static drop of one rail from the sign-off's IR log
def ir_rail(path):
    fields = {}
    with open(path) as stream:
        for line in stream:
            match = re.match(r"^(Net|Total power|Supply voltage|Worstcase IR drop|Percentage drop)\s*:\s*(\S+)", line)
            if match:
                fields[match.group(1)] = match.group(2)
    for field in ("Net", "Total power", "Supply voltage", "Worstcase IR drop", "Percentage drop"):
        if field not in fields:
            fail(f"{path} gives no '{field}'")
    return {
        "net": fields["Net"],
        "power": number(fields["Total power"], f"total power in {path}"),
        "supply": number(fields["Supply voltage"], f"supply voltage in {path}"),
        "drop": number(fields["Worstcase IR drop"], f"worst drop in {path}"),
        "percent": number(fields["Percentage drop"], f"percentage drop in {path}"),
    }


def power_and_ir(signoff, limit):
    rails = [ir_rail(need(os.path.join(signoff, "ir", f"{net}.log"))) for net in ("VDD", "VSS")]
    if rails[0]["net"] != "VDD" or rails[1]["net"] != "VSS":
        fail(f"the IR logs name the nets {rails[0]['net']} and {rails[1]['net']}")
    if rails[0]["power"] != rails[1]["power"]:
        fail(f"the IR logs give different total powers: {rails[0]['power']} and {rails[1]['power']} W")
    supply = rails[0]["supply"]
    if supply <= 0:
        fail(f"supply voltage {supply} V")
    power = rails[0]["power"]
    table = [["Supply", f"{supply:.2f} V", ""], ["Total power on the sign-off workload", f"{power * 1e3:.1f} mW", ""],
             ["Mean supply current", f"{power / supply * 1e3:.0f} mA", "total power over the supply"]]
    for rail in rails:
        left = limit - rail["percent"]
        table.append([f"Worst static drop, {rail['net']}", f"{rail['drop'] * 1e3:.1f} mV ({rail['percent']:.2f}%)",
                      f"against {limit:g}% in all"])
        table.append([f"Left to the top level, {rail['net']}", f"{left:.2f}% ({left / 100 * supply * 1e3:.1f} mV)",
                      "at the block's M9 pins"])
    return table


# Read the slow-corner insertion of clk_line and clk_cli from the region report
def insertion(path, database):
    rows = {}
    reported = None
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if words[:1] == ["database"]:
                reported = words[1]
            if len(words) == 10 and words[0] in ("clk_line", "clk_cli") and words[1] == "all":
                rows[words[0]] = [number(words[i], f"{words[0]} in {path}") for i in (6, 7, 8)]
    if reported is None:
        fail(f"{path} names no database")
    if os.path.realpath(reported) != os.path.realpath(database):
        fail(f"{path} reports {reported}, not {database}")
    if os.path.getmtime(path) < os.path.getmtime(database):
        fail(f"{path} is older than {database}")
    table = []
    for clock in ("clk_line", "clk_cli"):
        if clock not in rows:
            fail(f"{path} has no row for {clock} over all sinks")
        high, mean, skew = rows[clock]
        table.append([f"``{clock}``", f"{high - skew:.1f}", f"{mean:.1f}", f"{high:.1f}", f"{skew:.1f}"])
    return table


def list_table(title, header, rows, widths):
    lines = [f".. list-table:: {title}", "   :header-rows: 1", f"   :widths: {' '.join(str(w) for w in widths)}", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines.extend(f"     - {cell}" if cell else "     -" for cell in row[1:])
    return lines


def part(name, lines):
    return [f".. {name} start", ""] + lines + ["", f".. {name} end", ""]


def main():
    parser = argparse.ArgumentParser(description="Write the tabular figures of the integration notes")
    parser.add_argument("--build", default="build/flow", help="flow build folder with final/, scan/ and checks/")
    parser.add_argument("--signoff", default="build/signoff/full", help="folder of a whole sign-off run")
    parser.add_argument("--design", default="snowbell_rfa")
    parser.add_argument("--ir-limit", type=float, default=3.0, help="static drop allowed per rail, in percent")
    parser.add_argument("--out", default="doc/integration_figures.rst")
    args = parser.parse_args()

    def_path = need(os.path.join(args.build, "final", f"{args.design}.def"))
    database = need(os.path.join(args.build, "final", f"{args.design}.odb"))
    chains_path = need(os.path.join(args.build, "scan", "chains.tsv"))
    region_path = need(os.path.join(args.build, "checks", "region", "region_report.rpt"))
    signoff_def = need(os.path.join(args.signoff, "layout", "final.def"))

    # Refuse a sign-off run of another layout
    say(f"comparing {signoff_def} with {def_path}")
    with open(def_path, "rb") as ours, open(signoff_def, "rb") as theirs:
        while True:
            block = ours.read(1 << 20)
            if block != theirs.read(1 << 20):
                fail(f"{signoff_def} differs from {def_path}, so the sign-off run is of another layout")
            if not block:
                break

    say(f"reading {def_path}")
    dbu, die, rows, pins, supply = read_def(def_path)
    say(f"reading {chains_path}, {region_path} and the IR logs in {args.signoff}")
    chains = scan_chains(chains_path)
    clocks = insertion(region_path, database)
    power = power_and_ir(args.signoff, args.ir_limit)

    lines = [f".. Generated by scripts/integration_figures.py from {args.build} (final DEF, scan chains, region report)",
             f"   and the sign-off run in {args.signoff} (IR logs). Edit the script, not this file.", ""]
    lines += part("outline", list_table("Outline (generated)", ["Area", "Width x height (um)", "Area (um2)", "Aspect", "Origin (um)"],
                                        outline(dbu, die, rows), [12, 28, 18, 14, 28]))
    lines += part("pins", list_table("Signal pins by edge, in order along the edge (generated)",
                                     ["Edge", "Port", "Pins", "Layer", "From (um)", "To (um)", "Order"],
                                     pin_order(dbu, die, pins), [9, 20, 7, 8, 10, 10, 36]))
    lines += part("supply", list_table("Supply pins (generated)", ["Net", "Layer", "Direction", "Straps", "Width (um)", "Pitch (um)"],
                                       supply_pins(dbu, supply), [12, 12, 18, 14, 20, 24]))
    lines += part("clocks", list_table("Clock insertion at the slow corner, over all register and bank clock pins (generated)",
                                       ["Clock", "Min (ps)", "Mean (ps)", "Max (ps)", "Skew (ps)"], clocks,
                                       [24, 19, 19, 19, 19]))
    lines += part("chains", list_table("Scan chains (generated)", ["Chain", "Domain", "Flops", "Data at scan_out"], chains,
                                       [16, 28, 24, 32]))
    lines += part("power", list_table("Supply, power and static IR drop (generated)", ["Quantity", "Figure", "Note"], power,
                                      [44, 28, 28]))
    with open(args.out, "w") as stream:
        stream.write("\n".join(lines))
    say(f"wrote {args.out}: {len(pins)} signal pins, {len(chains)} chains, {len(power)} power rows")


main()
