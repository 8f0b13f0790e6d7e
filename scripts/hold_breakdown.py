#!/usr/bin/env python3
"""Hold cell breakdown tables"""

import argparse
import re
import statistics
import sys
from collections import Counter, defaultdict
from pathlib import Path

SESSIONS = ["func_fast", "func_slow", "shift_fast", "shift_slow"]
COLUMNS = [
    "chain", "cells", "members", "masters", "driver_kind", "driver", "ends", "end_kinds", "end_slack", "end_pin",
    "cell_delay", "path_slack", "path_start", "path_end", "start_kind", "end_kind", "start_clock", "end_clock", "path_cells",
    "path_delay", "launch_domain", "launch_region", "capture_domain", "capture_region",
]
CLASSES = [
    ("input", "input ports"),
    ("output", "output ports"),
    ("scan", "scan links"),
    ("bank", "bank inputs"),
    ("inside", "register to register, one region"),
    ("between", "register to register, two regions"),
    ("crossing", "clock crossings"),
    ("untimed", "on no hold path"),
]
CLASS_NAMES = dict(CLASSES)
# The typical chain of each large class; the three register to register classes are taken together
TYPICAL_GROUPS = [
    ("input", ["input"]),
    ("output", ["output"]),
    ("scan", ["scan"]),
    ("bank", ["bank"]),
    ("register", ["inside", "between", "crossing"]),
]
MASTERS = ["HB1", "HB2", "HB3", "HB4"]
BUCKETS = [(None, 0.0, "< 0"), (0.0, 5.0, "0-5"), (5.0, 10.0, "5-10"), (10.0, 20.0, "10-20"),
           (20.0, 50.0, "20-50"), (50.0, None, "> 50")]


def say(message):
    print(f"hold_breakdown: {message}", flush=True)


def fail(message):
    print(f"hold_breakdown: FAIL, {message}", flush=True)
    sys.exit(1)


def number(text, what):
    if text == "-":
        return None
    try:
        return float(text)
    except ValueError:
        fail(f"{what}: '{text}' is not a number")


# Read one session's chain table and check it is whole
def read_session(path, session):
    if not path.is_file():
        fail(f"session output {path} is missing")
    lines = path.read_text().splitlines()
    mode, corner = session.split("_")
    if not lines or lines[0] != f"# hold_breakdown {mode} {corner}":
        fail(f"{path} does not start with the {mode} {corner} title line")
    match = re.fullmatch(r"# database (\S+) hold_cells (\d+) placed_cells (\d+)", lines[1] if len(lines) > 1 else "")
    if not match:
        fail(f"{path}: no database line")
    database, database_cells, placed = match.group(1), int(match.group(2)), int(match.group(3))
    if len(lines) < 3 or lines[2].split("\t") != COLUMNS:
        fail(f"{path}: the column header is not the expected one")
    end = re.fullmatch(r"# end chains (\d+) cells (\d+)", lines[-1])
    if not end:
        fail(f"{path} is incomplete: no end line")
    chains = {}
    for number_, line in enumerate(lines[3:-1], start=4):
        fields = line.split("\t")
        if len(fields) != len(COLUMNS):
            fail(f"{path} line {number_} has {len(fields)} fields, not {len(COLUMNS)}")
        row = dict(zip(COLUMNS, fields))
        where = f"{path} line {number_}"
        if not row["cells"].isdigit() or int(row["cells"]) < 1:
            fail(f"{where}: cell count '{row['cells']}'")
        row["cells"] = int(row["cells"])
        row["members"] = row["members"].split(",")
        row["masters"] = [re.sub(r"xp67.*", "", master) for master in row["masters"].split(",")]
        if len(row["members"]) != row["cells"] or len(row["masters"]) != row["cells"] or \
           any(master not in MASTERS for master in row["masters"]):
            fail(f"{where}: cells or masters do not match the cell count")
        for key in ("end_slack", "cell_delay", "path_slack", "path_delay"):
            row[key] = number(row[key], f"{where} {key}")
        if (row["end_slack"] is None) != (row["path_slack"] is None):
            fail(f"{where}: an end slack without a path through the chain, or a path without one")
        if row["path_slack"] is not None and (row["path_delay"] is None or abs(row["end_slack"] - row["path_slack"]) > 0.01):
            fail(f"{where}: the worst path through the chain misses its worst end")
        row["ends"] = row["ends"].split()
        row["end_kinds"] = row["end_kinds"].split()
        if not row["ends"] or len(row["ends"]) != len(row["end_kinds"]):
            fail(f"{where}: chain without loads")
        if row["chain"] in chains:
            fail(f"{where}: chain {row['chain']} twice")
        chains[row["chain"]] = row
    counted = sum(row["cells"] for row in chains.values())
    if len(chains) != int(end.group(1)) or counted != int(end.group(2)):
        fail(f"{path}: {len(chains)} chains and {counted} cells read, the end line says {end.group(1)} and {end.group(2)}")
    if counted != database_cells:
        fail(f"{path}: the chains hold {counted} cells, the database {database} has {database_cells} hold cells")
    return {"database": database, "hold_cells": database_cells, "placed": placed, "chains": chains}


def bucket(value):
    for low, high, label in BUCKETS:
        if (low is None or value >= low) and (high is None or value < high):
            return label
    return BUCKETS[-1][2]


# Merge the four sessions: binding check, class and requirement of every chain
def merge(folder):
    sessions = {session: read_session(folder / "sessions" / f"{session}.tsv", session) for session in SESSIONS}
    first = sessions[SESSIONS[0]]
    for session, data in sessions.items():
        if data["database"] != first["database"] or data["hold_cells"] != first["hold_cells"]:
            fail(f"{session} read another database than {SESSIONS[0]}")
        if {name: row["cells"] for name, row in data["chains"].items()} != \
           {name: row["cells"] for name, row in first["chains"].items()}:
            fail(f"{session} found other chains than {SESSIONS[0]}")
    merged = []
    for name in first["chains"]:
        rows = {session: sessions[session]["chains"][name] for session in SESSIONS}
        timed = [session for session in SESSIONS if rows[session]["end_slack"] is not None]
        chain = dict(rows[SESSIONS[0]])
        chain["slacks"] = {session: rows[session]["end_slack"] for session in SESSIONS}
        if timed:
            binding = min(timed, key=lambda session: (rows[session]["end_slack"], SESSIONS.index(session)))
            row = rows[binding]
            chain.update({key: row[key] for key in ("end_pin", "path_start", "path_end", "start_kind", "end_kind",
                                                    "start_clock", "end_clock",
                                                    "path_delay", "launch_domain", "launch_region", "capture_domain",
                                                    "capture_region")})
            chain["binding"] = binding
            chain["slack"] = row["end_slack"]
            chain["requirement"] = row["path_delay"] - row["end_slack"]
            chain["cell_delay"] = rows[binding.split("_")[0] + "_fast"]["cell_delay"]
            chain["unneeded"] = all(rows[session]["end_slack"] - rows[session]["path_delay"] >= 0 for session in timed)
        else:
            chain.update(binding="-", slack=None, requirement=None, unneeded=False)
        chain["class"] = classify(chain)
        merged.append(chain)
    return first, merged


# Class a chain by its driver and loads, where a load is logic by the ends of its binding path, and a path
# between registers by their clocks and regions
def classify(chain):
    if chain["binding"] == "-":
        return "untimed"
    if chain["driver_kind"] in ("port", "port_buffer") or chain["start_kind"] == "port":
        return "input"
    load_kind = chain["end_kinds"][chain["ends"].index(chain["end_pin"])] if chain["end_pin"] in chain["ends"] else "port"
    end_kind = chain["end_kind"] if load_kind == "logic" else load_kind
    if end_kind in ("port", "port_buffer"):
        return "output"
    if end_kind == "scan_in" and chain["start_kind"] in ("register", "bank"):
        return "scan"
    if end_kind == "bank":
        return "bank"
    if chain["launch_domain"] != chain["capture_domain"]:
        return "crossing"
    if chain["launch_region"] == chain["capture_region"]:
        return "inside"
    return "between"


def table(header, rows, align=None):
    cells = [[str(value) for value in row] for row in [header] + rows]
    widths = [max(len(row[column]) for row in cells) for column in range(len(header))]
    align = align or ["<"] + [">"] * (len(header) - 1)
    rule = "  ".join("=" * width for width in widths)
    lines = [rule]
    for index, row in enumerate(cells):
        lines.append("  ".join(f"{value:{align[column]}{widths[column]}}" for column, value in enumerate(row)).rstrip())
        if index == 0:
            lines.append(rule)
    lines.append(rule)
    return "\n".join(lines)


def ps(value):
    return "-" if value is None else f"{value:.1f}"


def pick_samples(chains):
    ordered = sorted(chains, key=lambda chain: (chain["requirement"], chain["chain"]))
    if len(ordered) <= 3:
        return ordered
    return [ordered[(len(ordered) - 1) * quarter // 4] for quarter in (1, 2, 3)]


def typical(chains):
    ordered = sorted(chains, key=lambda chain: (chain["requirement"], chain["chain"]))
    return ordered[(len(ordered) - 1) // 2] if ordered else None


# Choose the path reports: three chains of each class at the quartiles of requirement, and the median of each group
def selections(merged):
    picked = {}
    for key, _ in CLASSES:
        members = [chain for chain in merged if chain["class"] == key]
        if key == "untimed" or not members:
            continue
        for rank, chain in enumerate(pick_samples(members), start=1):
            picked[f"{key}_{rank}"] = chain
    for group, keys in TYPICAL_GROUPS:
        chain = typical([chain for chain in merged if chain["class"] in keys])
        if chain:
            picked[f"typical_{group}"] = chain
    return picked


def write_chains(folder, merged):
    path = folder / "hold_chains.tsv"
    header = ["chain", "class", "cells", "masters", "driver", "ends", "binding", "slack_func_fast", "slack_func_slow",
              "slack_shift_fast", "slack_shift_slow", "end_pin", "cell_delay_fast", "chain_delay", "requirement",
              "padding_needed", "launch", "capture"]
    with path.open("w") as channel:
        channel.write("# Written by scripts/hold_breakdown.py (make hold-breakdown); times in ps\n")
        channel.write("\t".join(header) + "\n")
        for chain in merged:
            channel.write("\t".join([
                chain["chain"], chain["class"], str(chain["cells"]), ",".join(chain["masters"]), chain["driver"],
                " ".join(chain["ends"]), chain["binding"], *[ps(chain["slacks"][session]) for session in SESSIONS],
                chain["end_pin"], ps(chain["cell_delay"]), ps(chain.get("path_delay")), ps(chain["requirement"]),
                "-" if chain["binding"] == "-" else ("no" if chain["unneeded"] else "yes"),
                f"{chain.get('launch_domain', '-')}/{chain.get('launch_region', '-')}",
                f"{chain.get('capture_domain', '-')}/{chain.get('capture_region', '-')}"]) + "\n")
    return path


def select(folder):
    _, merged = merge(folder)
    picked = selections(merged)
    by_session = defaultdict(list)
    for tag, chain in picked.items():
        by_session[chain["binding"]].append(f"{tag}\t{chain['chain']}")
    (folder / "select").mkdir(exist_ok=True)
    for session in SESSIONS:
        path = folder / "select" / f"{session}.txt"
        path.write_text("".join(line + "\n" for line in by_session[session]))
        say(f"{session}: {len(by_session[session])} path reports to write")
    path = write_chains(folder, merged)
    say(f"{len(merged)} chains, {sum(chain['cells'] for chain in merged)} cells, written to {path}")


# Read one full_clock_expanded hold report
def parse_report(path, chain):
    if not path.is_file():
        fail(f"path report {path} is missing")
    text = path.read_text()
    start = re.search(r"^Startpoint: (\S+)", text, re.M)
    end = re.search(r"^Endpoint: (\S+)", text, re.M)
    if not start or not end:
        fail(f"{path}: no start or end point")
    section = 0
    sections = [[], []]
    for line in text.splitlines():
        tokens = line.split()
        numbers = []
        while tokens and re.fullmatch(r"-?\d+\.\d+", tokens[0]):
            numbers.append(float(tokens.pop(0)))
        if not numbers:
            continue
        edge = tokens.pop(0) if tokens and tokens[0] in ("^", "v") else ""
        description = " ".join(tokens)
        if description == "data arrival time" and section == 0:
            section = 1
            continue
        if description == "data required time":
            break
        if len(numbers) < 2:
            fail(f"{path}: unparsed line '{line.strip()}'")
        sections[section].append({"delay": numbers[-2], "time": numbers[-1], "edge": edge, "text": description,
                                  "pin": description.split(" (")[0] if edge and description.endswith(")") else ""})
    slack = re.search(r"^\s*(-?\d+\.\d+)\s+slack \((MET|VIOLATED)\)", text, re.M)
    if not slack or not sections[0] or not sections[1]:
        fail(f"{path}: no slack line, or no launch or capture section")
    launch, capture = sections
    known = r"clock \S+ \((rise|fall) edge\)|clock source latency|input external delay|output external delay|" \
        r"clock uncertainty|clock reconvergence pessimism|library hold time"
    for entry in launch + capture:
        if not entry["pin"] and not re.fullmatch(known, entry["text"]):
            fail(f"{path}: unparsed line '{entry['text']}'")
    entries = {"start": start.group(1), "end": end.group(1), "slack": float(slack.group(1))}

    # Split the launch section into its clock path and data path
    external = [index for index, entry in enumerate(launch) if entry["text"] == "input external delay"]
    if external:
        clock_end = external[0]
        entries["input_delay"] = launch[clock_end]["delay"]
        data = launch[clock_end + 1:]
    else:
        marks = [index for index, entry in enumerate(launch) if entry["pin"].startswith(entries["start"] + "/")]
        if not marks:
            fail(f"{path}: the launch clock pin of {entries['start']} is not in the report")
        clock_end = marks[0] + 1
        entries["input_delay"] = 0.0
        data = launch[clock_end:]
    launch_clock = [entry for entry in launch[:clock_end] if entry["pin"]]
    capture_clock = [entry for entry in capture if entry["pin"]]
    if not launch_clock or not capture_clock:
        fail(f"{path}: no clock path")
    entries["launch_pin"] = launch_clock[-1]["pin"]
    entries["launch"] = launch_clock[-1]["time"]
    entries["capture_pin"] = capture_clock[-1]["pin"]
    entries["capture"] = capture_clock[-1]["time"]

    # Find the last pin that both clock paths share
    capture_times = {entry["pin"]: entry["time"] for entry in capture_clock}
    shared = [entry for entry in launch_clock if entry["pin"] in capture_times]
    if not shared:
        fail(f"{path}: the clock paths share no pin")
    entries["common_pin"] = shared[-1]["pin"]
    entries["common_early"] = shared[-1]["time"]
    entries["common_late"] = capture_times[shared[-1]["pin"]]
    for key, label in (("uncertainty", "clock uncertainty"), ("crpr", "clock reconvergence pessimism"),
                       ("library_hold", "library hold time"), ("output_delay", "output external delay")):
        found = [entry["delay"] for entry in capture if entry["text"] == label]
        entries[key] = found[0] if found else 0.0

    # Sort the data path into clock to output, wires, other cells and the chain
    # An input pin is followed by an output pin of the same cell, or ends the path; its delay is the wire's.
    members = set(chain["members"])
    entries.update(clock_to_output=0.0, wire=0.0, logic=0.0, chain=0.0, chain_cells=0.0, port=0.0)
    for index, entry in enumerate(data):
        if entry["text"].endswith("(in)"):
            entries["port"] += entry["delay"]
            continue
        if entry["text"].endswith("(out)"):
            entries["wire"] += entry["delay"]
            continue
        if not entry["pin"]:
            fail(f"{path}: unparsed data path line '{entry['text']}'")
        instance = entry["pin"].rsplit("/", 1)[0]
        following = data[index + 1]["pin"].rsplit("/", 1)[0] if index + 1 < len(data) else None
        is_input = following == instance or index + 1 == len(data)
        if instance in members and entry["pin"] != chain["chain"] + "/A":
            entries["chain"] += entry["delay"]
            if not is_input:
                entries["chain_cells"] += entry["delay"]
        elif is_input:
            entries["wire"] += entry["delay"]
        elif index == 0 and not external:
            entries["clock_to_output"] += entry["delay"]
        else:
            entries["logic"] += entry["delay"]
    if not entries["chain_cells"]:
        fail(f"{path}: the path does not pass {chain['chain']}")

    arrival = entries["launch"] + entries["input_delay"] + entries["port"] + entries["clock_to_output"] + \
        entries["wire"] + entries["logic"] + entries["chain"]
    required = entries["capture"] + entries["uncertainty"] + entries["crpr"] + entries["library_hold"] + \
        entries["output_delay"]
    if abs(arrival - required - entries["slack"]) > 0.02:
        fail(f"{path}: the parts add up to {arrival - required:.3f} ps of slack, the report says {entries['slack']:.3f}")
    return entries


def derates(sdc):
    text = Path(sdc).read_text()
    early = set(re.findall(r"^set_timing_derate -early ([\d.]+) -(?:cell|net)_delay\s*$", text, re.M))
    late = set(re.findall(r"^set_timing_derate -late ([\d.]+) -(?:cell|net)_delay\s*$", text, re.M))
    if len(early) != 1 or len(late) != 1:
        fail(f"{sdc}: no single global early and late derate")
    return float(early.pop()), float(late.pop())


def decompose(entries, early, late, margin):
    launch_unshared = entries["launch"] - entries["common_early"]
    capture_unshared = entries["capture"] - entries["common_late"]
    derate = launch_unshared * (1 / early - 1) + capture_unshared * (1 - 1 / late)
    requirement = entries["chain"] - entries["slack"]
    return [
        ("launch clock arrival, early", entries["launch"]),
        ("capture clock arrival, late", entries["capture"]),
        ("common clock pin arrival, early and late",
         f"{entries['common_early']:.1f} / {entries['common_late']:.1f}"),
        ("unshared clock path, launch / capture", f"{launch_unshared:.1f} / {capture_unshared:.1f}"),
        ("skew on the unshared path without derate", capture_unshared / late - launch_unshared / early),
        ("derate on the unshared path", derate),
        ("pessimism on the shared path", entries["common_late"] - entries["common_early"]),
        ("clock reconvergence pessimism credit", entries["crpr"]),
        ("input delay", entries["input_delay"]),
        ("output delay", entries["output_delay"]),
        ("hold uncertainty", entries["uncertainty"]),
        ("library hold time", entries["library_hold"]),
        ("clock to output", entries["clock_to_output"]),
        ("port drive", entries["port"]),
        ("wire outside the chain", entries["wire"]),
        ("other cells", entries["logic"]),
        ("hold cells and their wires", entries["chain"]),
        ("of which hold cells", entries["chain_cells"]),
        ("slack", entries["slack"]),
        ("requirement before repair", requirement),
        ("flow's target with its margin", requirement + margin),
    ]


def tables(folder, sdc, margin):
    first, merged = merge(folder)
    picked = selections(merged)
    early, late = derates(sdc)
    present = [key for key, _ in CLASSES if any(chain["class"] == key for chain in merged)]
    lines = []
    out = lines.append

    out("Hold cell breakdown")
    out("===================")
    out("")
    out(f"The routed layout {first['database']} holds {first['hold_cells']} hold cells (HB1xp67 to HB4xp67) among "
        f"{first['placed']} placed cells. They form {len(merged)} chains. A chain starts at a hold cell whose input "
        "is not driven by another hold cell and takes in every hold cell that it drives, so that each cell is "
        "counted once. Each chain was timed in the functional and the scan shift mode at the fast and the slow "
        "corner, on the sign-off parasitics, and the check with the least hold slack at the chain's ends is the one "
        "that binds it.")
    out("")
    out("A chain driven by an input port, its buffer or a path from an input port is an input port chain. "
        "Otherwise its loads give the class: an output port or its buffer, a scan input fed from a register, or a "
        "bank pin. Where the loads are logic, the endpoint of the binding path stands for them. The rest run "
        "between registers, and the clock and region of the launch and capture registers, traced back from their "
        "clock pins through repeaters to the regional gate or root mux, tell them apart.")
    out("")
    out(f"Generated by scripts/hold_breakdown.py (make hold-breakdown). Times are in ps. The chain table is "
        f"hold_chains.tsv and the path reports are in paths/.")
    out("")

    # Class and master
    out("Chains by class")
    out("---------------")
    out("")
    rows = []
    for key in present:
        group = [chain for chain in merged if chain["class"] == key]
        masters = Counter(master for chain in group for master in chain["masters"])
        cells = sum(chain["cells"] for chain in group)
        rows.append([CLASS_NAMES[key], len(group), cells] + [masters[master] for master in MASTERS] +
                    [f"{cells / len(group):.2f}", max(chain["cells"] for chain in group)])
    masters = Counter(master for chain in merged for master in chain["masters"])
    cells = sum(chain["cells"] for chain in merged)
    rows.append(["all", len(merged), cells] + [masters[master] for master in MASTERS] +
                [f"{cells / len(merged):.2f}", max(chain["cells"] for chain in merged)])
    out(table(["class", "chains", "cells"] + MASTERS + ["cells/chain", "longest"], rows))
    out("")
    lengths = sorted({min(chain["cells"], 5) for chain in merged})
    rows = []
    for key in present:
        group = Counter(min(chain["cells"], 5) for chain in merged if chain["class"] == key)
        rows.append([CLASS_NAMES[key]] + [group[length] for length in lengths])
    out("Chains by number of cells:")
    out("")
    out(table(["class"] + [str(length) if length < 5 else "5+" for length in lengths], rows))
    out("")

    # Binding mode and corner
    out("Binding mode and corner")
    out("-----------------------")
    out("")
    out("Each entry is chains / cells whose least hold slack is in that mode and corner.")
    out("")
    rows = []
    for key in present:
        if key == "untimed":
            continue
        group = [chain for chain in merged if chain["class"] == key]
        rows.append([CLASS_NAMES[key]] + [
            f"{sum(1 for chain in group if chain['binding'] == session)} / "
            f"{sum(chain['cells'] for chain in group if chain['binding'] == session)}" for session in SESSIONS])
    timed = [chain for chain in merged if chain["binding"] != "-"]
    rows.append(["all"] + [f"{sum(1 for chain in timed if chain['binding'] == session)} / "
                           f"{sum(chain['cells'] for chain in timed if chain['binding'] == session)}"
                           for session in SESSIONS])
    out(table(["class"] + [session.replace("_", " ") for session in SESSIONS], rows))
    out("")

    # Slack kept at the ends, and padding that sign-off does not need
    out("Slack at the repaired ends")
    out("--------------------------")
    out("")
    out("End slack is the least hold slack at the chain's loads over the four checks. A chain is not needed on "
        "the sign-off parasitics where every check keeps a slack of at least the chain's own delay on its path.")
    out("")
    rows = []
    for key in present:
        if key == "untimed":
            continue
        group = [chain for chain in merged if chain["class"] == key]
        counts = Counter(bucket(chain["slack"]) for chain in group)
        unneeded = [chain for chain in group if chain["unneeded"]]
        rows.append([CLASS_NAMES[key]] + [counts[label] for _, _, label in BUCKETS] +
                    [f"{statistics.median(chain['slack'] for chain in group):.1f}",
                     f"{len(unneeded)} / {sum(chain['cells'] for chain in unneeded)}"])
    counts = Counter(bucket(chain["slack"]) for chain in timed)
    unneeded = [chain for chain in timed if chain["unneeded"]]
    rows.append(["all"] + [counts[label] for _, _, label in BUCKETS] +
                [f"{statistics.median(chain['slack'] for chain in timed):.1f}",
                 f"{len(unneeded)} / {sum(chain['cells'] for chain in unneeded)}"])
    out(table(["class"] + [label for _, _, label in BUCKETS] + ["median", "not needed"], rows))
    out("")
    untimed = [chain for chain in merged if chain["binding"] == "-"]
    if untimed:
        out(f"{len(untimed)} chains ({sum(chain['cells'] for chain in untimed)} cells) lie on no hold path in either "
            f"mode: {', '.join(chain['chain'] + ' to ' + chain['ends'][0] for chain in untimed)}.")
        out("")

    # Requirement of each class
    out("Requirement by class")
    out("--------------------")
    out("")
    out("The requirement is the delay that the chain had to add at its binding check, its delay on the path "
        "less the slack left. The flow repaired to a slack of HOLD_MARGIN on top of it.")
    out("")
    rows = []
    for key in present:
        if key == "untimed":
            continue
        group = sorted(chain["requirement"] for chain in merged if chain["class"] == key)
        rows.append([CLASS_NAMES[key], len(group), f"{group[0]:.1f}", f"{group[(len(group) - 1) // 4]:.1f}",
                     f"{statistics.median(group):.1f}", f"{group[(len(group) - 1) * 3 // 4]:.1f}", f"{group[-1]:.1f}"])
    out(table(["class", "chains", "min", "lower quartile", "median", "upper quartile", "max"], rows))
    out("")

    # Typical chains
    out("Typical chains")
    out("--------------")
    out("")
    out(f"The typical chain of each large class has the median requirement. Its hold check is taken apart at its "
        f"binding mode and corner. The derate is the constraints' {early:.2f} early and {late:.2f} late on the part "
        f"of the clock paths that launch and capture do not share, and the flow's margin is {margin:g} ps.")
    out("")
    parts = {}
    notes = []
    for group, keys in TYPICAL_GROUPS:
        tag = f"typical_{group}"
        if tag not in picked:
            continue
        chain = picked[tag]
        entries = parse_report(folder / "paths" / f"{tag}.rpt", chain)
        if abs(entries["slack"] - chain["slack"]) > 0.01:
            fail(f"{tag}: the report's slack {entries['slack']:.3f} differs from the session's {chain['slack']:.3f}")
        parts[group] = decompose(entries, early, late, margin)
        reference = entries["launch_pin"] if entries["input_delay"] or chain["class"] == "input" else \
            entries["capture_pin"] if chain["class"] == "output" else ""
        notes.append([group, chain["chain"], CLASS_NAMES[chain["class"]], chain["binding"].replace("_", " "),
                      chain["cells"], entries["start"], entries["end"], entries["common_pin"],
                      reference or "-", f"paths/{tag}.rpt"])
    header = ["part"] + [group for group, _ in TYPICAL_GROUPS if group in parts]
    rows = []
    for index, (label, _) in enumerate(next(iter(parts.values()))):
        row = [label]
        for group in header[1:]:
            value = parts[group][index][1]
            row.append(value if isinstance(value, str) else f"{value:.1f}")
        rows.append(row)
    out(table(header, rows))
    out("")
    out(table(["group", "chain", "class", "binding", "cells", "startpoint", "endpoint", "last shared clock pin",
               "budget reference", "report"], notes, ["<"] * 10))
    out("")

    # Sample of repaired paths
    out("Sample paths")
    out("------------")
    out("")
    out("Three chains of each class, at the lower quartile, the median and the upper quartile of requirement.")
    out("")
    rows = []
    for key in present:
        for rank in (1, 2, 3):
            tag = f"{key}_{rank}"
            if tag not in picked:
                continue
            chain = picked[tag]
            entries = parse_report(folder / "paths" / f"{tag}.rpt", chain)
            rows.append([CLASS_NAMES[key], chain["chain"], chain["cells"], chain["binding"].replace("_", " "),
                         entries["start"], entries["end"], f"{entries['slack']:.1f}", f"{chain['requirement']:.1f}",
                         f"paths/{tag}.rpt"])
    out(table(["class", "chain", "cells", "binding", "startpoint", "endpoint", "slack", "requirement", "report"], rows,
              ["<", "<", ">", "<", "<", "<", ">", ">", "<"]))
    out("")

    path = folder / "hold_breakdown.rst"
    path.write_text("\n".join(lines))
    say(f"wrote {path}")
    print("\n".join(lines))


def main():
    parser = argparse.ArgumentParser(description="Hold cell breakdown tables")
    parser.add_argument("step", choices=["select", "tables"])
    parser.add_argument("--dir", required=True, type=Path)
    parser.add_argument("--sdc", help="constraints that give the derates")
    parser.add_argument("--margin", type=float, help="the flow's hold margin in ps")
    args = parser.parse_args()
    if args.step == "select":
        select(args.dir)
    else:
        if args.sdc is None or args.margin is None:
            fail("tables needs --sdc and --margin")
        tables(args.dir, args.sdc, args.margin)


if __name__ == "__main__":
    main()
