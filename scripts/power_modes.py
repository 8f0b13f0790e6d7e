#!/usr/bin/env python3
"""Power by mode: register start values, pin records and tables."""

import argparse
import json
import re
import sys
import tomllib
from pathlib import Path

INSTANCE = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\((.*)\);\s*$", re.S)
CONNECTION = re.compile(r"\.([A-Za-z_][A-Za-z0-9_]*)\s*\(\s*(\{[^}]*\}|[^()]*?)\s*\)")
MODULE = re.compile(r"^module\s+(\w+)")
REGISTER = re.compile(r"^\s*reg\s+(\w+)\s*;")


class CheckError(Exception):
    pass


def say(message):
    print(f"power_modes: {message}", flush=True)


def plain(name):
    """Verilog name without its escape."""
    return name[1:] if name.startswith("\\") else name


def netlist_instances(path):
    """Instances of a flat netlist as (cell, name, {pin: net}), bus pins split into bits."""
    text = Path(path).read_text()
    body = text.split(");", 1)[1] if text.lstrip().startswith("module") else text
    instances = []
    for statement in body.split(";\n"):
        statement = statement.strip()
        if not statement or statement.startswith(("wire", "input", "output", "assign", "endmodule", "module")):
            continue
        match = INSTANCE.match(statement + ";")
        if not match:
            raise CheckError(f"netlist line not parsed: {statement[:120]}")
        cell, name, connections = match.groups()
        pins = {}
        for pin, net in CONNECTION.findall(connections):
            if net.startswith("{"):
                bits = [bit.strip() for bit in net[1:-1].split(",")]
                for index, bit in enumerate(reversed(bits)):
                    if bit:
                        pins[f"{pin}[{index}]"] = plain(bit)
            elif net:
                pins[pin] = plain(net)
        instances.append((cell, plain(name.strip()), pins))
    if not instances:
        raise CheckError(f"no instances in {path}")
    return instances


def model_registers(path):
    """State variables of each sequential cell model."""
    registers = {}
    module = None
    for line in Path(path).read_text().splitlines():
        match = MODULE.match(line)
        if match:
            module = match.group(1)
            continue
        match = REGISTER.match(line)
        if match and module:
            registers.setdefault(module, []).append(match.group(1))
    if not registers:
        raise CheckError(f"no registers in the cell models {path}")
    return registers


def escaped(name):
    """Name as a Verilog identifier, escaped where it needs it."""
    return name if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name) else f"\\{name} "


def write_start(arguments):
    """Module that gives every register and bank word a random start value, as a two-state run has."""
    registers = model_registers(arguments.models)
    instances = netlist_instances(arguments.netlist)
    lines = [f"// Register start values for {arguments.scope}, written by scripts/power_modes.py", "",
             f"module {arguments.module};", "", "  initial begin", f"    void'($urandom({arguments.seed}));"]
    flops = 0
    banks = 0
    for cell, name, _ in instances:
        for register in registers.get(cell, []):
            lines.append(f"    {arguments.scope}.{escaped(name)}.{register} = 1'($urandom);")
            flops += 1
        if cell == arguments.bank:
            lines.append(f"    foreach ({arguments.scope}.{escaped(name)}.mem[word]) "
                         f"{arguments.scope}.{escaped(name)}.mem[word] = {{$urandom, $urandom, $urandom, $urandom}};")
            banks += 1
    lines += [f'    $display("{arguments.module}: {flops} cell states and {banks} banks start at random");',
              "  end", "", "endmodule", ""]
    Path(arguments.output).write_text("\n".join(lines))
    say(f"{arguments.output}: {flops} cell states and {banks} banks from {len(instances)} instances")


def scope_name(name):
    """Instance name as OpenROAD looks it up, with the brackets of a register's bit escaped."""
    return name.replace("[", "\\[").replace("]", "\\]")


def write_pins(arguments):
    """Copy of a record of the block's nets in which every instance pin shares its net's code."""
    instances = netlist_instances(arguments.netlist)
    source = Path(arguments.vcd)
    if not source.is_file() or source.stat().st_size == 0:
        raise CheckError(f"activity record {source} is missing or empty")
    codes = {}
    header = []
    with source.open("rb") as stream:
        for raw in stream:
            line = raw.decode()
            header.append(line)
            words = line.split()
            if words[:1] == ["$var"] and words[2] == "1":
                codes[plain(words[4])] = words[3]
            elif words[:1] == ["$enddefinitions"]:
                break
        else:
            raise CheckError(f"{source} has no $enddefinitions")
        if not codes:
            raise CheckError(f"{source} declares no single-bit nets")
        scoped = [index for index, line in enumerate(header) if line.split()[:1] == ["$upscope"]]
        if not scoped:
            raise CheckError(f"{source} has no scope")
        chunk = stream.read(1 << 24)
        if not chunk.strip():
            raise CheckError(f"activity record {source} has no value changes")
        aliases = []
        aliased = 0
        unmatched = 0
        for _, name, pins in instances:
            entries = []
            for pin, net in pins.items():
                code = codes.get(net)
                if code is None:
                    unmatched += 1
                    continue
                entries.append(f"$var wire 1 {code} {pin} $end\n")
            if entries:
                aliases.append(f"$scope module {scope_name(name)} $end\n")
                aliases += entries
                aliases.append("$upscope $end\n")
                aliased += len(entries)
        # Put the instance scopes inside the innermost scope, which is the block
        first_upscope = scoped[0]
        output = Path(arguments.output)
        with output.open("wb") as target:
            target.write("".join(header[:first_upscope] + aliases + header[first_upscope:]).encode())
            while chunk:
                target.write(chunk)
                chunk = stream.read(1 << 24)
    say(f"{output}: {aliased} instance pins share the codes of {len(codes)} nets, "
        f"{unmatched} pins on bus ports or unrecorded nets")

GROUPS = [("clock", "Clock tree (buffers, gates, delay cells, root muxes)"), ("registers", "Registers"),
          ("logic", "Logic"), ("banks", "Banks ({macro})")]
REGIONS = ["ingress", "banks", "decport", "deframer", "ungated", "clk_cli", "pclk"]
GATED = ["ingress", "banks", "decport", "deframer"]
RUNS = ["hunt", "workload"]
REPORT_TOTAL = re.compile(r"^Total\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s+100\.0%$")
ANNOTATED = re.compile(r"^power_modes: \w+: annotated (\d+) of (\d+) pins")
ORIGINS = re.compile(r"^power_modes: \w+: activity origins: (.*)$")


def read_table(path, run):
    """Instance power of one run, summed by group and by region and group."""
    if not path.is_file():
        raise CheckError(f"power table {path} is missing")
    lines = path.read_text().splitlines()
    if not lines or lines[0].split("\t") != ["instance", "cell", "group", "region", "internal_w", "switching_w",
                                            "leakage_w"]:
        raise CheckError(f"power table {path} has no header")
    groups = {}
    regions = {}
    counts = {}
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        try:
            if len(fields) != 7:
                raise ValueError
            _, _, group, region, *figures = fields
            internal, switching, leakage = (float(value) for value in figures)
        except ValueError:
            raise CheckError(f"line {number} of {path} not parsed: {line[:100]}") from None
        if group not in dict(GROUPS):
            raise CheckError(f"line {number} of {path} has an unknown group {group}")
        counts[group] = counts.get(group, 0) + 1
        total = groups.setdefault(group, [0.0, 0.0, 0.0])
        for index, value in enumerate((internal, switching, leakage)):
            total[index] += value
        if group in ("clock", "registers"):
            share = regions.setdefault((region, group), [0.0, 0.0, 0.0])
            for index, value in enumerate((internal, switching, leakage)):
                share[index] += value
    for group, _ in GROUPS:
        if group not in groups:
            raise CheckError(f"{run} has no power in group {group}")
    for region in REGIONS:
        if (region, "clock") not in regions or (region, "registers") not in regions:
            raise CheckError(f"{run} has no clock tree or no registers in region {region}")
    return groups, regions, counts


def read_log(path):
    """Design total of report_power and the annotated pins of one session."""
    if not path.is_file():
        raise CheckError(f"power log {path} is missing")
    total = None
    annotated = None
    origins = None
    for line in path.read_text().splitlines():
        match = REPORT_TOTAL.match(line)
        if match:
            total = [float(value) for value in match.groups()]
        match = ANNOTATED.match(line)
        if match:
            annotated = (int(match.group(1)), int(match.group(2)))
        match = ORIGINS.match(line)
        if match:
            words = match.group(1).split()
            try:
                origins = {words[index]: int(words[index + 1]) for index in range(0, len(words), 2)}
            except (ValueError, IndexError):
                raise CheckError(f"line not parsed in {path}: {line}") from None
    if total is None:
        raise CheckError(f"no power report in {path}")
    if annotated is None or origins is None:
        raise CheckError(f"no annotation count in {path}")
    return total, annotated, origins


def mw(watts):
    return f"{round(watts * 1e3, 2) + 0.0:.2f}"


def rst_table(title, header, rows, widths):
    lines = [f".. list-table:: {title}", "   :header-rows: 1", f"   :widths: {' '.join(str(w) for w in widths)}", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines += [f"     - {cell}" for cell in row[1:]]
    return lines + [""]


def signoff_figures(arguments):
    """Sign-off's workload power and the limits' estimate for each bank."""
    try:
        with open(arguments.signoff_report) as handle:
            signoff_mw = float(json.load(handle)["checks"]["power"]["figures"]["power_mw"]["value"])
    except (OSError, ValueError, KeyError, TypeError) as error:
        raise CheckError(f"sign-off's power figure is not in {arguments.signoff_report}: {error}")
    try:
        with open(arguments.limits, "rb") as handle:
            bank_estimate_mw = float(tomllib.load(handle)["power"]["macro_mw"][arguments.macro])
    except (OSError, ValueError, KeyError, TypeError) as error:
        raise CheckError(f"the estimate for {arguments.macro} is not in {arguments.limits}: {error}")
    return signoff_mw, bank_estimate_mw


def write_tables(arguments):
    """Report of both runs by group and by region."""
    folder = Path(arguments.dir)
    figures = {}
    for run in RUNS:
        groups, regions, counts = read_table(folder / f"{run}.tsv", run)
        reported, annotated, origins = read_log(folder / f"{run}_power.log")
        total = [sum(values[index] for values in groups.values()) for index in range(3)]
        total.append(sum(total))
        if abs(total[3] - reported[3]) > 0.01 * reported[3]:
            raise CheckError(f"{run}: the instances add up to {mw(total[3])} mW and report_power gives "
                             f"{mw(reported[3])} mW")
        figures[run] = (groups, regions, total, annotated, origins, counts)
        say(f"{run}: {mw(total[3])} mW, {annotated[0]} of {annotated[1]} pins annotated")

    hunt, workload = figures["hunt"], figures["workload"]
    lines = ["Power while the line hunts", "==========================", "",
             "This report compares the block's power in two gate-level runs of the final netlist. In the hunt run the line "
             "carries random words with no frame alignment word, so the framer never locks and only the ingress "
             "gate is open. In the workload run the main testbench locks and carries traffic through every region.",
             "", "Generated by ``make power-modes`` (scripts/power_modes.py and scripts/power_modes.tcl).", ""]

    lines += ["Runs", "----", ""]
    lines += rst_table("Runs", ["Run", "Bench and arguments", "Recorded window", "Gates"], [
        ["hunt", f"``tests/hunt_tb.sv``, ``+seed={arguments.hunt_seed} +cycles={arguments.hunt_cycles}``, "
                 "random line words at full rate with every slot kept, no return rows, APB idle",
         f"{arguments.hunt_cycles} line cycles and a closing STATUS read, from about 230 cycles after the line reset",
         "ingress open, banks, decport and deframer closed"],
        ["workload", f"``tb/rfa_tb.sv``, ``+test=workload +seed={arguments.workload_seed} +period_ns={arguments.period_ns:g}``",
         f"from {arguments.workload_from_ns:g} ns (after the resets) to the end of the run",
         "all four open after the lock"]], [12, 48, 24, 16])
    lines += [
        "Both runs simulate the final netlist with the kit's cell models and no cell delays, and every register and "
        "bank word starts at a random value, as in a two-state run. The simulator records the block's nets, and each "
        "instance pin takes its net's record before OpenROAD reads it with ``read_vcd``. "
        f"{hunt[3][0]} of {hunt[3][1]} pins are annotated in the hunt run and {workload[3][0]} in the workload run. "
        f"Of the rest, {workload[4].get('propagated', 0)} are on the bus ports, whose activity OpenROAD carries over "
        f"from the port, and {workload[3][1] - workload[3][0] - workload[4].get('propagated', 0)} take it from the "
        "clock definitions or have none.", "",
        f"Power is computed at the typical corner, with the kit's {sum('_TT_' in lib for lib in arguments.libs)} TT "
        "libraries and the banks' own typical view (read as a copy whose read arc is combinational, so that "
        "OpenROAD keeps the activity of the read data), on the routes in "
        f"``{Path(arguments.spef).name}``, with the functional constraints of the hand-off views and propagated "
        "clocks. The routes are extracted from the final DEF as sign-off extracts them, in a single RC corner.", ""]

    lines += ["By group", "--------", ""]
    rows = []
    for group, title in GROUPS:
        title = title.format(macro=arguments.macro)
        hunt_mw = hunt[0][group][0] + hunt[0][group][1]
        work_mw = workload[0][group][0] + workload[0][group][1]
        rows.append([title + ", dynamic", mw(hunt_mw), mw(work_mw), mw(work_mw - hunt_mw)])
    hunt_leak = sum(values[2] for values in hunt[0].values())
    work_leak = sum(values[2] for values in workload[0].values())
    rows.append(["Leakage, every group", mw(hunt_leak), mw(work_leak), mw(work_leak - hunt_leak)])
    rows.append(["**Total**", f"**{mw(hunt[2][3])}**", f"**{mw(workload[2][3])}**",
                 f"**{mw(workload[2][3] - hunt[2][3])}**"])
    lines += rst_table("Power by group (mW)", ["Group", "Hunt", "Workload", "Saved while hunting"], rows,
                       [46, 18, 18, 18])
    lines += [f"While the line hunts, the block takes {mw(hunt[2][3])} mW, "
              f"{100 * hunt[2][3] / workload[2][3]:.0f}% of the {mw(workload[2][3])} mW of the workload run.", ""]
    rows = []
    for index, name in enumerate(["Internal", "Switching", "Leakage"]):
        rows.append([name, mw(hunt[2][index]), mw(workload[2][index])])
    lines += rst_table("Power by kind (mW)", ["Kind", "Hunt", "Workload"], rows, [40, 30, 30])

    lines += ["By clock region", "---------------", "",
              "A cell belongs to the region whose regional gate (``u_gate_<region>.u_cell``) or root mux feeds its "
              "clock, through the spine tap ``clock_tap_<region>`` where there is one. The gate itself and the "
              "buffers, delay cells and spine below it count in the region's clock tree. The trunk from the "
              "``clk_line`` root mux to the gates is ungated.", ""]
    rows = []
    gated_power = {run: 0.0 for run in RUNS}
    for region in REGIONS + [region for region, group in hunt[1] if region not in REGIONS + ["none"] and group == "clock"]:
        row = [region, "closed" if region in ("banks", "decport", "deframer") else
               ("open" if region == "ingress" else "no gate")]
        for group in ("clock", "registers"):
            for run in RUNS:
                values = figures[run][1].get((region, group), [0.0, 0.0, 0.0])
                row.append(mw(sum(values)))
                if region in GATED:
                    gated_power[run] += sum(values)
        rows.append(row)
    lines += rst_table("Clock tree and register power by region, leakage included (mW)",
                       ["Region", "Gate while hunting", "Clock tree, hunt", "Clock tree, workload",
                        "Registers, hunt", "Registers, workload"], rows, [14, 14, 18, 18, 18, 18])
    closed = {run: sum(sum(figures[run][1][(region, group)]) for region in ("banks", "decport", "deframer")
                       for group in ("clock", "registers")) for run in RUNS}
    lines += [
        f"Behind the four regional gates, clock trees and registers take {mw(gated_power['workload'])} mW of "
        f"{mw(workload[2][3])} mW ({100 * gated_power['workload'] / workload[2][3]:.1f}%) in the workload run and "
        f"{mw(gated_power['hunt'])} mW of {mw(hunt[2][3])} mW ({100 * gated_power['hunt'] / hunt[2][3]:.1f}%) "
        f"while the line hunts. The three gates that close during the hunt cut their regions from "
        f"{mw(closed['workload'])} mW to {mw(closed['hunt'])} mW. What remains is leakage and the data inputs of "
        "registers behind a stopped clock, which still toggle.", ""]

    signoff_mw, bank_estimate_mw = signoff_figures(arguments)
    banks = workload[5]["banks"]
    estimate = banks * bank_estimate_mw
    signoff_liberty = signoff_mw - estimate
    work_mw = workload[2][3] * 1e3
    lines += ["Against sign-off", "----------------", "",
              f"Sign-off's power check gave {signoff_mw:g} mW on the workload run. That figure adds "
              f"{bank_estimate_mw:g} mW for each of the {banks} banks ({estimate:g} mW), the estimate that the "
              f"IR analysis assumes, to the {signoff_liberty:.1f} mW that the Liberty views give. The tables above "
              "hold the Liberty views' power alone, because the estimate is for a bank whose clock runs, and the "
              "banks' clock is stopped while the line hunts.", ""]
    lines += rst_table("Workload power against sign-off (mW)", ["Figure", "Sign-off", "This report", "Difference"], [
        ["From the Liberty views", f"{signoff_liberty:.2f}", f"{work_mw:.2f}",
         f"{100 * (work_mw - signoff_liberty) / signoff_liberty:+.1f}%"],
        [f"With {bank_estimate_mw:g} mW for each bank", f"{signoff_mw:.2f}", f"{work_mw + estimate:.2f}",
         f"{100 * (work_mw + estimate - signoff_mw) / signoff_mw:+.1f}%"]], [40, 20, 20, 20])
    lines += ["Sign-off records the whole run, resets included, where this report starts after the resets. Its "
              "simulation is two-state from its own random start, and its constraints hold the input ports at zero "
              "transition.", ""]
    lines += [
              "What the figures leave out", "--------------------------", "",
              "- Glitches, because the runs have no cell delays.",
              "- The banks' real power. Their Liberty view is typical-only and an estimate, so the bank rows are "
              "estimates too.",
              f"- The {bank_estimate_mw:g} mW estimate for each running bank, which the comparison above adds.",
              "- Other line data. The hunt run keeps every slot and sends random words, and a line with flagged slots "
              "or gaps toggles less.",
              "- Any corner but the typical one.", ""]
    Path(arguments.output).write_text("\n".join(lines))
    say(f"{arguments.output} written")

    # Write the figures that the integration notes take, beside the report
    summary = {"groups": {title.format(macro=arguments.macro):
                          {run: figures[run][0][group][0] + figures[run][0][group][1] for run in RUNS}
                          for group, title in GROUPS},
               "leakage": {run: sum(values[2] for values in figures[run][0].values()) for run in RUNS},
               "total": {run: figures[run][2][3] for run in RUNS},
               "gated": gated_power, "closed": closed, "hunt_cycles": arguments.hunt_cycles,
               "signoff_mw": signoff_mw, "bank_estimate_mw": bank_estimate_mw, "banks": banks}
    summary_path = Path(arguments.summary)
    summary_path.write_text(json.dumps(summary, indent=1) + "\n")
    say(f"{summary_path} written")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    start = commands.add_parser("start")
    start.add_argument("--netlist", required=True)
    start.add_argument("--models", required=True)
    start.add_argument("--scope", required=True)
    start.add_argument("--module", required=True)
    start.add_argument("--bank", required=True)
    start.add_argument("--seed", type=int, default=1)
    start.add_argument("output")
    pins = commands.add_parser("pins")
    pins.add_argument("--netlist", required=True)
    pins.add_argument("vcd")
    pins.add_argument("output")
    tables = commands.add_parser("tables")
    tables.add_argument("--dir", required=True)
    tables.add_argument("--hunt-cycles", type=int, required=True)
    tables.add_argument("--hunt-seed", type=int, required=True)
    tables.add_argument("--workload-seed", type=int, required=True)
    tables.add_argument("--period-ns", type=float, default=1.0)
    tables.add_argument("--workload-from-ns", type=float, required=True)
    tables.add_argument("--signoff-report", required=True)
    tables.add_argument("--limits", required=True)
    tables.add_argument("--macro", required=True)
    tables.add_argument("--libs", nargs="+", required=True)
    tables.add_argument("--spef", required=True)
    tables.add_argument("--output", required=True)
    tables.add_argument("--summary", required=True)
    arguments = parser.parse_args()
    try:
        {"start": write_start, "pins": write_pins, "tables": write_tables}[arguments.command](arguments)
    except CheckError as error:
        print(f"power_modes: FAIL: {error}", file=sys.stderr, flush=True)
        sys.exit(1)


if __name__ == "__main__":
    main()
