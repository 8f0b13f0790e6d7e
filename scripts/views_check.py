#!/usr/bin/env python3
"""Read-back of the hand-off views"""

import argparse
import fnmatch
import os
import re
import sys

faults = []


def fault(message):
    faults.append(message)
    print("FAIL  " + message)


def passed(message):
    print("ok    " + message)


def interface_ports(path):
    # Read name, width and edge from the Ports table of the interface document
    with open(path) as document:
        lines = document.read().split("\n")
    start = next((i for i, line in enumerate(lines) if re.match(r"\.\. list-table:: Ports\s*$", line)), None)
    if start is None:
        sys.exit("views_check: no Ports table in %s" % path)
    rows = []
    for line in lines[start + 1:]:
        if line and not line.startswith(" "):
            break
        row = re.match(r"\s*\* - (.*)", line)
        cell = re.match(r"\s+-(?:\s+(.*))?$", line)
        if row:
            rows.append([row.group(1).strip()])
        elif cell and rows:
            rows[-1].append((cell.group(1) or "").strip())
    ports = {}
    for row in rows[1:]:
        name = row[0].strip("`")
        width, edge = int(row[2]), row[4].lower()
        if width == 1:
            ports[name] = edge
        else:
            for bit in range(width):
                ports["%s[%d]" % (name, bit)] = edge
    if not ports:
        sys.exit("views_check: the Ports table of %s has no rows" % path)
    return ports


def die_size(path):
    # Read the die from the DEF header
    units = None
    with open(path) as definition:
        for line in definition:
            found = re.match(r"\s*UNITS DISTANCE MICRONS (\d+)", line)
            if found:
                units = int(found.group(1))
            found = re.match(r"\s*DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)
            if found and units:
                x1, y1, x2, y2 = (int(value) / units for value in found.groups())
                return x2 - x1, y2 - y1
            if line.startswith("COMPONENTS"):
                break
    sys.exit("views_check: no DIEAREA in %s" % path)


def sram_count(path, sram):
    # Count the placed SRAMs of one cell in the DEF's components
    count = 0
    with open(path) as definition:
        for line in definition:
            fields = line.split()
            if len(fields) > 2 and fields[0] == "-" and fields[2] == sram:
                count += 1
    return count


def read_lef(path, name):
    with open(path) as lef:
        text = lef.read()
    macro = re.search(r"^MACRO %s\n(.*?)^END %s" % (re.escape(name), re.escape(name)), text, re.S | re.M)
    if not macro:
        return None
    body = macro.group(1)
    size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
    pins = {}
    for pin, pin_body in re.findall(r"^\s*PIN (\S+)\n(.*?)^\s*END \1\s*$", body, re.S | re.M):
        use = re.search(r"USE (\w+)", pin_body)
        shapes = []
        layer = None
        for line in pin_body.split("\n"):
            found = re.match(r"\s*LAYER (\S+)", line)
            if found:
                layer = found.group(1)
            found = re.match(r"\s*RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)", line)
            if found:
                shapes.append((layer, tuple(float(value) for value in found.groups())))
        pins[pin] = {"use": use.group(1) if use else "SIGNAL", "shapes": shapes}
    obstruction = re.search(r"^\s*OBS\n(.*?)^\s*END\s*$", body, re.S | re.M)
    obstruction_layers = set(re.findall(r"LAYER (\S+)", obstruction.group(1))) if obstruction else set()
    width, height = (float(size.group(1)), float(size.group(2))) if size else (0.0, 0.0)
    return {"width": width, "height": height, "pins": pins, "obstructions": obstruction_layers}


def edges_of(box, width, height, tolerance=0.001):
    x1, y1, x2, y2 = box
    edges = set()
    if abs(x1) <= tolerance:
        edges.add("west")
    if abs(x2 - width) <= tolerance:
        edges.add("east")
    if abs(y1) <= tolerance:
        edges.add("south")
    if abs(y2 - height) <= tolerance:
        edges.add("north")
    return edges


def read_liberty(path, name):
    # Read the cell's area, the templates and the clock tree path tables of each pin
    templates = {}
    area = None
    latencies = {}
    stack = []
    template = None
    pin = None
    kind = None
    with open(path) as library:
        for line in library:
            group = re.match(r'\s*(\w+)\s*\(\s*"?([^")]*)"?\s*\)\s*\{', line)
            if group:
                stack.append(group.group(1))
                if group.group(1) == "lu_table_template":
                    template = group.group(2)
                elif group.group(1) == "pin" and stack[:-1] and stack[-2] == "cell":
                    pin = group.group(2)
                elif group.group(1) == "timing":
                    kind = None
            index = re.match(r'\s*index_1\s*\("([^"]*)"\)', line)
            if index and stack and stack[-1] == "lu_table_template":
                templates[template] = [float(value) for value in index.group(1).split(",")]
            found = re.match(r"\s*area\s*:\s*([\d.eE+-]+)\s*;", line)
            if found and stack == ["library", "cell"]:
                area = float(found.group(1))
            found = re.match(r"\s*timing_type\s*:\s*(\w+)\s*;", line)
            if found and stack[-1:] == ["timing"]:
                kind = found.group(1)
            if group and group.group(1) == "cell_rise" and kind in ("min_clock_tree_path", "max_clock_tree_path"):
                table = group.group(2)
            values = re.match(r'\s*values\s*\("([^"]*)"\)', line)
            if values and stack[-1:] == ["cell_rise"] and kind in ("min_clock_tree_path", "max_clock_tree_path"):
                latencies.setdefault(pin, {})[kind] = (table, [float(value) for value in values.group(1).split(",")])
            if not group:
                stack.extend(["-"] * line.count("{"))
            for _ in range(line.count("}")):
                if stack:
                    stack.pop()
    return area, templates, latencies


def interpolate(indices, values, at):
    for number in range(len(indices) - 1):
        if indices[number] <= at <= indices[number + 1]:
            share = (at - indices[number]) / (indices[number + 1] - indices[number])
            return values[number] + share * (values[number + 1] - values[number])
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--views", required=True)
    parser.add_argument("--name", required=True)
    parser.add_argument("--interface", required=True)
    parser.add_argument("--def", dest="definition", required=True)
    parser.add_argument("--layer", action="append", default=[], help="EDGE=LAYER or PORT_PATTERN=LAYER")
    parser.add_argument("--obstruction-layers", nargs="+", required=True)
    parser.add_argument("--supply-layers", nargs="+", required=True)
    parser.add_argument("--models", nargs="+", required=True)
    parser.add_argument("--spefs", nargs="+", required=True)
    parser.add_argument("--sdcs", nargs="+", required=True)
    parser.add_argument("--regions", required=True)
    parser.add_argument("--notes", required=True)
    parser.add_argument("--sram", required=True, help="the SRAM cell that the layout holds")
    parser.add_argument("--latency-slew", type=float, default=20.0)
    args = parser.parse_args()

    name = args.name
    folder = args.views
    args.regions = os.path.join(folder, args.regions)
    args.notes = os.path.join(folder, args.notes)
    lef_file = os.path.join(folder, name + ".lef")
    files = [lef_file, os.path.join(folder, name + ".v"), os.path.join(folder, name + ".gds"), args.regions, args.notes]
    files += [os.path.join(folder, model) for model in args.models + args.spefs + args.sdcs]
    print("View check of %s" % folder)

    # Check that every view is there and not empty
    present = set()
    for path in files:
        if not os.path.isfile(path):
            fault("%s is missing" % os.path.basename(path))
        elif os.path.getsize(path) == 0:
            fault("%s is empty" % os.path.basename(path))
        else:
            present.add(path)
    if len(present) == len(files):
        passed("%d views present and not empty" % len(files))

    die_width, die_height = die_size(args.definition)
    footprint = die_width * die_height

    # Check the abstract: outline, signal pins by edge and layer, supplies and obstructions
    lef = read_lef(lef_file, name) if lef_file in present else None
    if lef_file in present and lef is None:
        fault("%s has no macro %s" % (os.path.basename(lef_file), name))
    if lef:
        if abs(lef["width"] - die_width) > 0.001 or abs(lef["height"] - die_height) > 0.001:
            fault("abstract outline %.3f x %.3f um is not the die %.3f x %.3f um" % (
                lef["width"], lef["height"], die_width, die_height))
        else:
            passed("abstract outline %.3f x %.3f um, the die" % (lef["width"], lef["height"]))
        ports = interface_ports(args.interface)
        rules = dict(rule.split("=", 1) for rule in args.layer)
        signal = {pin: data for pin, data in lef["pins"].items() if data["use"] not in ("POWER", "GROUND")}
        for port in sorted(set(ports) - set(signal)):
            fault("port %s of the interface has no pin in the abstract" % port)
        for pin in sorted(set(signal) - set(ports)):
            fault("pin %s of the abstract is not in the interface" % pin)
        wrong = 0
        for pin in sorted(set(signal) & set(ports)):
            edge = ports[pin]
            layer = next((layer for pattern, layer in rules.items() if fnmatch.fnmatchcase(pin, pattern)), rules.get(edge))
            shapes = signal[pin]["shapes"]
            edges = set().union(*[edges_of(box, lef["width"], lef["height"]) for _, box in shapes]) if shapes else set()
            layers = {shape_layer for shape_layer, _ in shapes}
            if not shapes:
                fault("pin %s has no shape" % pin)
                wrong += 1
            elif edges != {edge}:
                fault("pin %s is on the %s edge, not the %s" % (pin, " and ".join(sorted(edges)) or "no", edge))
                wrong += 1
            elif layers != {layer}:
                fault("pin %s is on %s, not %s" % (pin, " and ".join(sorted(layers)), layer))
                wrong += 1
        if not wrong and set(signal) == set(ports):
            passed("%d signal pins, each on its edge and layer (%s)" % (
                len(signal), ", ".join("%s %s" % (key, value) for key, value in rules.items())))
        supplies = {pin: data for pin, data in lef["pins"].items() if data["use"] in ("POWER", "GROUND")}
        for use in ("POWER", "GROUND"):
            pins = [pin for pin, data in supplies.items() if data["use"] == use]
            if not pins:
                fault("no %s pin in the abstract" % use.lower())
            for pin in pins:
                layers = {layer for layer, _ in supplies[pin]["shapes"]}
                missing = [layer for layer in args.supply_layers if layer not in layers]
                if missing:
                    fault("supply pin %s has no shape on %s" % (pin, ", ".join(missing)))
                else:
                    passed("supply pin %s (%s) with %d shapes on %s" % (
                        pin, use.lower(), len(supplies[pin]["shapes"]), ", ".join(sorted(layers))))
        missing = [layer for layer in args.obstruction_layers if layer not in lef["obstructions"]]
        if missing:
            fault("no obstruction on %s" % ", ".join(missing))
        else:
            passed("obstructions on %s" % ", ".join(args.obstruction_layers))

    # Check each model's area and read its clock latency
    latency_rows = []
    for model in args.models:
        path = os.path.join(folder, model)
        if path not in present:
            continue
        area, templates, latencies = read_liberty(path, name)
        if area is None:
            fault("%s gives no area for %s" % (model, name))
        elif abs(area - footprint) > 0.05:
            fault("%s area %.1f um2 is not the footprint %.1f um2" % (model, area, footprint))
        else:
            passed("%s area %.1f um2, the footprint" % (model, area))
        if not latencies:
            fault("%s has no clock tree path" % model)
        for pin, tables in sorted(latencies.items()):
            figures = []
            for kind in ("min_clock_tree_path", "max_clock_tree_path"):
                table, values = tables.get(kind, (None, None))
                value = interpolate(templates.get(table, []), values, args.latency_slew) if values else None
                figures.append(value)
            if None in figures:
                fault("%s: no clock tree path table for %s at %.0f ps" % (model, pin, args.latency_slew))
                continue
            latency_rows.append((model, pin, figures[0], figures[1]))

    # Check the netlist, the routes and the layout by their contents
    netlist = os.path.join(folder, name + ".v")
    if netlist in present:
        with open(netlist) as text:
            content = text.read()
        if not re.search(r"^module %s\b" % re.escape(name), content, re.M) or "endmodule" not in content:
            fault("%s has no module %s" % (os.path.basename(netlist), name))
        else:
            passed("%s holds module %s with %d instances" % (
                os.path.basename(netlist), name, len(re.findall(r"^\s+\w+\s+\S+\s*\(", content, re.M))))
    for spef in args.spefs:
        path = os.path.join(folder, spef)
        if path not in present:
            continue
        design = None
        nets = 0
        with open(path) as text:
            for line in text:
                if line.startswith("*DESIGN "):
                    design = line.split()[1].strip('"')
                elif line.startswith("*D_NET "):
                    nets += 1
        if design != name or nets == 0:
            fault("%s is not a SPEF of %s with nets (design %s, %d nets)" % (spef, name, design, nets))
        else:
            passed("%s of %s with %d nets" % (spef, design, nets))
    gds = os.path.join(folder, name + ".gds")
    if gds in present:
        import klayout.db as db
        layout = db.Layout()
        try:
            layout.read(gds)
        except RuntimeError as problem:
            fault("%s cannot be read: %s" % (os.path.basename(gds), problem))
            layout = None
        if layout is not None:
            tops = [cell.name for cell in layout.top_cells()]
            if name not in tops:
                fault("%s has no top cell %s (tops %s)" % (os.path.basename(gds), name, ", ".join(tops)))
            else:
                box = layout.cell(name).dbbox()
                empty = [cell.name for cell in layout.each_cell() if cell.is_empty() and cell.name != name]
                if box.left < -0.001 or box.bottom < -0.001 or box.right > die_width + 0.001 or box.top > die_height + 0.001:
                    fault("%s extends to %s, beyond the die" % (os.path.basename(gds), box))
                else:
                    passed("%s top cell %s within the die, empty cells: %s" % (
                        os.path.basename(gds), name, ", ".join(empty) or "none"))

    # Check that each hand-off constraint file stands alone
    for sdc in args.sdcs:
        path = os.path.join(folder, sdc)
        if path not in present:
            continue
        with open(path) as text:
            content = text.read()
        reach = re.search(r"^\s*source\b.*$|^.*(at_mean_arrival|mean_clock_arrival|/opt/signoff|-reference_pin).*$",
                          content, re.M)
        delays = re.findall(r"^set_(?:input|output)_delay -clock \S+ -(?:max|min) -?[\d.]+ ", content, re.M)
        period = re.search(r"^.*(period_setting|\$line_period|\$client_period|::env).*$", content, re.M)
        if reach:
            fault("%s does not stand alone: %s" % (sdc, reach.group(0).strip()))
        elif period:
            fault("%s leaves a period to a variable: %s" % (sdc, period.group(0).strip()))
        elif "create_clock" not in content or not delays or "Generated by" not in content:
            fault("%s lacks clocks, numeric port delays or its generator's name" % sdc)
        else:
            passed("%s stands alone, %d numeric port delays" % (sdc, len(delays)))

    # Check the region report and the notes
    if args.regions in present:
        with open(args.regions) as text:
            content = text.read()
        if "Clock regions of %s" % name not in content or not re.search(r"^target\s", content, re.M):
            fault("%s is not a region report of %s" % (os.path.basename(args.regions), name))
        else:
            passed("%s is the region report of %s" % (os.path.basename(args.regions), name))
    if args.notes in present:
        with open(args.notes) as text:
            notes = text.read()
        if "black box" not in notes:
            fault("%s does not say that the banks are black boxes" % os.path.basename(args.notes))
        else:
            passed("%s says how the banks stand in the GDS" % os.path.basename(args.notes))

        # The notes name the layout and give its die, since every layout's views are named alike
        layout = re.search(r"^Layout: (.+)$", notes, re.M)
        stated = re.search(r"^Die: ([\d.]+) x ([\d.]+) um", notes, re.M)
        sizes = [(float(width), float(height)) for width, height in re.findall(r"([\d]+\.\d+) x ([\d]+\.\d+) um", notes)]
        wrong = [size for size in sizes if abs(size[0] - die_width) > 0.001 or abs(size[1] - die_height) > 0.001]
        if not layout or not stated:
            fault("%s does not name its layout and die" % os.path.basename(args.notes))
        elif wrong:
            fault("%s gives a die of %.3f x %.3f um where the layout's is %.3f x %.3f um" % (
                os.path.basename(args.notes), wrong[0][0], wrong[0][1], die_width, die_height))
        else:
            passed("%s names the layout (%s) and its die, %.3f x %.3f um" % (
                os.path.basename(args.notes), layout.group(1).rstrip("."), die_width, die_height))

        # The notes name the SRAM that the top level must supply, and how many the layout holds
        placed = sram_count(args.definition, args.sram)
        named = re.search(r"^SRAMs: (\d+) (\S+)\.$", notes, re.M)
        if placed == 0:
            fault("the layout holds no %s" % args.sram)
        elif not named:
            fault("%s does not name the layout's SRAMs" % os.path.basename(args.notes))
        elif int(named.group(1)) != placed or named.group(2) != args.sram:
            fault("%s names %s %s where the layout holds %d %s" % (
                os.path.basename(args.notes), named.group(1), named.group(2), placed, args.sram))
        else:
            passed("%s names the layout's %d %s" % (os.path.basename(args.notes), placed, args.sram))

    # Report the clock latency that the models give
    if latency_rows:
        print("Clock latency in the models, rising, at %.0f ps input transition, ps" % args.latency_slew)
        print("  %-30s %-10s %8s %8s" % ("model", "pin", "min", "max"))
        for model, pin, low, high in latency_rows:
            print("  %-30s %-10s %8.1f %8.1f" % (model, pin, low, high))

    if faults:
        print("View check: %d faults" % len(faults))
        sys.exit(1)
    print("View check: every view read back, no faults")


if __name__ == "__main__":
    main()
