#!/usr/bin/env python3
"""Port edge, layer and bit order against a base layout"""

import argparse
import re
import sys

EDGES = ("north", "east", "south", "west")


class Unreadable(Exception):
    pass


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def port_of(pin):
    bit = re.match(r"(.+)\[(\d+)\]$", pin)
    return bit.group(1) if bit else pin


def point(tokens, at, path, pin):
    # Read ( x y ) starting at tokens[at]
    try:
        if tokens[at] != "(" or tokens[at + 3] != ")":
            raise ValueError
        return int(tokens[at + 1]), int(tokens[at + 2])
    except (IndexError, ValueError):
        raise Unreadable("%s: cannot read a point of pin %s: %s" % (path, pin, " ".join(tokens[at:at + 4])))


def read_pin(tokens, path):
    if len(tokens) < 2 or tokens[0] != "-":
        raise Unreadable("%s: cannot read the pin entry %s" % (path, " ".join(tokens[:8])))
    name = unescape(tokens[1])
    pin = {"layers": set(), "places": [], "supply": False}
    at = 2
    while at < len(tokens):
        if tokens[at] != "+":
            at += 1
            continue
        word = tokens[at + 1] if at + 1 < len(tokens) else ""
        if word == "SPECIAL" or (word == "USE" and at + 2 < len(tokens) and tokens[at + 2] in ("POWER", "GROUND")):
            pin["supply"] = True
        elif word in ("LAYER", "POLYGON"):
            if at + 2 >= len(tokens):
                raise Unreadable("%s: pin %s has a shape with no layer" % (path, name))
            pin["layers"].add(tokens[at + 2])
        elif word in ("PLACED", "FIXED", "COVER"):
            pin["places"].append(point(tokens, at + 2, path, name))
            if at + 6 >= len(tokens) or tokens[at + 6] not in ("N", "S", "E", "W", "FN", "FS", "FE", "FW"):
                raise Unreadable("%s: pin %s has no orientation after %s" % (path, name, word))
        at += 2
    return name, pin


def read_def(path):
    print("port_order: reading %s" % path, flush=True)
    die_text = None
    section = None
    declared = None
    try:
        with open(path) as layout:
            for line in layout:
                if die_text is not None and not die_text.rstrip().endswith(";"):
                    die_text += " " + line
                elif line.startswith("DIEAREA"):
                    die_text = line
                elif section is None:
                    header = re.match(r"PINS\s+(\d+)\s*;", line)
                    if header:
                        declared = int(header.group(1))
                        section = []
                elif line.startswith("END PINS"):
                    break
                else:
                    section.append(line)
            else:
                if section is not None:
                    raise Unreadable("%s: the PINS section has no END PINS" % path)
    except OSError as error:
        raise Unreadable("%s: %s" % (path, error.strerror))

    if die_text is None:
        raise Unreadable("%s: no DIEAREA" % path)
    corners = [(int(x), int(y)) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", die_text)]
    if len(corners) < 2:
        raise Unreadable("%s: cannot read the DIEAREA: %s" % (path, die_text.strip()))
    die = (min(x for x, _ in corners), min(y for _, y in corners),
           max(x for x, _ in corners), max(y for _, y in corners))
    if section is None:
        raise Unreadable("%s: no PINS section" % path)

    # Split the section into entries at each ;
    entries = []
    tokens = []
    for word in " ".join(section).replace("(", " ( ").replace(")", " ) ").split():
        if word == ";":
            entries.append(tokens)
            tokens = []
        else:
            tokens.append(word)
    if tokens:
        raise Unreadable("%s: the PINS section ends inside an entry: %s" % (path, " ".join(tokens[:8])))
    if len(entries) != declared:
        raise Unreadable("%s: PINS declares %d pins and holds %d entries" % (path, declared, len(entries)))

    pins = {}
    supplies = 0
    for tokens in entries:
        name, pin = read_pin(tokens, path)
        if pin["supply"]:
            supplies += 1
            continue
        if name in pins:
            raise Unreadable("%s: pin %s is listed twice" % (path, name))
        if len(pin["places"]) != 1:
            raise Unreadable("%s: pin %s has %d placements, not one" % (path, name, len(pin["places"])))
        if not pin["layers"]:
            raise Unreadable("%s: pin %s has no shape" % (path, name))
        x, y = pin["places"][0]
        distances = {"west": x - die[0], "south": y - die[1], "east": die[2] - x, "north": die[3] - y}
        edge = min(EDGES, key=lambda side: distances[side])
        pins[name] = {"edge": edge, "layer": "+".join(sorted(pin["layers"])),
                      "along": x if edge in ("north", "south") else y}
    if not pins:
        raise Unreadable("%s: the PINS section holds no signal pins" % path)
    print("port_order: %s has %s pins, %d supply pins set aside, die %d %d %d %d"
          % (path, format(len(pins), ","), supplies, *die), flush=True)
    return pins, die


def ports_of(pins):
    ports = {}
    for name in pins:
        ports.setdefault(port_of(name), []).append(name)
    return ports


def along(pins, names, edge):
    # Order the named pins on one edge, west to east or south to north
    return [name for _, name in sorted((pins[name]["along"], name) for name in names if pins[name]["edge"] == edge)]


def edges_text(edges):
    return " and ".join(sorted(edges)) + (" edges" if len(edges) > 1 else " edge")


def compare_port(base, layout, base_names, layout_names):
    reasons = []
    common = sorted(set(base_names) & set(layout_names))
    missing = sorted(set(base_names) - set(layout_names))
    extra = sorted(set(layout_names) - set(base_names))
    if missing or extra:
        reasons.append("%d bits where the base has %d (%s)" % (len(layout_names), len(base_names), ", ".join(
            ["%s missing" % name for name in missing[:3]] + ["%s not in the base" % name for name in extra[:3]])))

    base_edges = {base[name]["edge"] for name in base_names}
    layout_edges = {layout[name]["edge"] for name in layout_names}
    moved = [name for name in common if layout[name]["edge"] != base[name]["edge"]]
    if layout_edges != base_edges:
        reasons.append("on the %s where the base has the %s" % (edges_text(layout_edges), edges_text(base_edges)))
    elif moved:
        reasons.append("%d bits on another edge (%s on %s where the base has %s)"
                       % (len(moved), moved[0], layout[moved[0]]["edge"], base[moved[0]]["edge"]))

    base_layers = {base[name]["layer"] for name in base_names}
    layout_layers = {layout[name]["layer"] for name in layout_names}
    relayered = [name for name in common if layout[name]["layer"] != base[name]["layer"]]
    if layout_layers != base_layers:
        reasons.append("on %s where the base has %s" % (" and ".join(sorted(layout_layers)), " and ".join(sorted(base_layers))))
    elif relayered:
        reasons.append("%d bits on another layer (%s on %s where the base has %s)"
                       % (len(relayered), relayered[0], layout[relayered[0]]["layer"], base[relayered[0]]["layer"]))

    # Compare the bits that both layouts put on the same edge
    for edge in EDGES:
        shared = [name for name in common if layout[name]["edge"] == edge and base[name]["edge"] == edge]
        was, now = along(base, shared, edge), along(layout, shared, edge)
        places = [index for index, (old, new) in enumerate(zip(was, now)) if old != new]
        if places:
            first = places[0]
            reasons.append("order on the %s edge differs at %d of %d bits from %s where the base has %s"
                           % (edge, len(places), len(now), now[first], was[first]))

    # Two bits at one place have no order to compare
    for pins, side in ((base, "base"), (layout, "layout")):
        spots = [(pins[name]["edge"], pins[name]["along"]) for name in common]
        if len(set(spots)) != len(spots):
            reasons.append("two bits share a place on an edge in the %s" % side)
    return reasons


def merged_order(base, layout, by_layer):
    # Count the pins that follow another pin along their edge than in the base, on each edge or each edge and layer
    changes = {}
    for edge in EDGES:
        groups = sorted({base[name]["layer"] for name in base if base[name]["edge"] == edge}) if by_layer else [None]
        for layer in groups:
            orders = []
            for pins in (base, layout):
                names = along(pins, [name for name in pins if layer is None or pins[name]["layer"] == layer], edge)
                orders.append(dict(zip(names, ["corner"] + names)))
            was, now = orders
            moved = [name for name in now.keys() | was.keys() if was.get(name) != now.get(name)]
            changes[(edge, layer)] = (len(moved), len(now), sorted({port_of(name) for name in moved}))
    return changes


def middle(pins, die, name):
    # Offset of a pin from the middle of its edge, in um
    pin = pins[name]
    low, high = (die[0], die[2]) if pin["edge"] in ("north", "south") else (die[1], die[3])
    return (pin["along"] - (low + high) / 2) / 1000.0


def main():
    parser = argparse.ArgumentParser(description="Port edge, layer and bit order against a base layout")
    parser.add_argument("--base", required=True, help="the base layout's DEF")
    parser.add_argument("--layout", required=True, help="the DEF to check")
    parser.add_argument("--middle", action="append", default=[], metavar="PIN=UM",
                        help="a pin that must stand within UM of the middle of its edge")
    arguments = parser.parse_args()

    try:
        base, base_die = read_def(arguments.base)
        layout, layout_die = read_def(arguments.layout)
        middles = []
        for text in arguments.middle:
            name, _, limit = text.partition("=")
            if name not in layout or name not in base:
                raise Unreadable("--middle %s: no pin %s in both layouts" % (text, name))
            middles.append((name, float(limit)))
    except (Unreadable, ValueError) as error:
        print("port_order: CANNOT RUN %s" % error)
        return 2

    base_ports, layout_ports = ports_of(base), ports_of(layout)
    print("port_order: comparing %d ports of the layout with %d of the base" % (len(layout_ports), len(base_ports)), flush=True)
    failed = []
    for port in sorted(base_ports.keys() | layout_ports.keys()):
        if port not in layout_ports:
            reasons = ["missing from the layout"]
        elif port not in base_ports:
            reasons = ["not in the base"]
        else:
            reasons = compare_port(base, layout, base_ports[port], layout_ports[port])
        if reasons:
            failed.append(port)
            print("MISS  %-14s %s" % (port, " and ".join(reasons)))

    # Ports on one layer of an edge keep their interleaving; ports on different layers of one edge may change theirs
    for (edge, layer), (moved, count, ports) in merged_order(base, layout, True).items():
        text = "merged order on the %s edge, %s: %s of %s pins follow another pin than in the base%s" % (
            edge, layer, format(moved, ","), format(count, ","), " (%s)" % ", ".join(ports) if ports else "")
        if moved:
            failed.append("%s edge %s" % (edge, layer))
            print("MISS  " + text)
        else:
            print("pass  " + text)
    for (edge, _), (moved, count, ports) in merged_order(base, layout, False).items():
        print("INFO  merged order on the %s edge over all layers: %s of %s pins follow another pin than in the base%s"
              % (edge, format(moved, ","), format(count, ","), " (%s)" % ", ".join(ports) if ports else ""))

    # Pins held at the middle of their edge
    for name, limit in middles:
        offset, base_offset = middle(layout, layout_die, name), middle(base, base_die, name)
        text = "%s %.3f um from the middle of the %s edge (base %.3f um, limit %.3f um)" % (
            name, offset, layout[name]["edge"], base_offset, limit)
        if abs(offset) > limit:
            failed.append(name + " position")
            print("MISS  " + text)
        else:
            print("pass  " + text)

    if failed:
        print("port_order: FAIL %d differences from the base in edge, layer, bit order, interleaving or position: %s"
              % (len(failed), ", ".join(failed)))
        return 1
    print("port_order: PASS %d ports, %s pins, each on its base edge and layer in its base order, "
          "with the base's interleaving on each layer of each edge" % (len(layout_ports), format(len(layout), ",")))
    return 0


if __name__ == "__main__":
    sys.exit(main())
