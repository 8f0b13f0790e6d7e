#!/usr/bin/env python3
"""SLVT share of placed cells"""

import argparse
import re
import sys

SLVT_MAX_PCT = 35.0
VT_SUFFIXES = {"L": "LVT", "R": "RVT", "SL": "SLVT"}
LEFT_OUT = ("CORE SPACER", "ENDCAP")


class Unreadable(Exception):
    pass


def read_classes(paths):
    classes = {}
    for path in paths:
        macro = None
        for line in open(path):
            words = line.split()
            if len(words) == 2 and words[0] == "MACRO":
                macro = words[1]
            elif macro and words and words[0] == "CLASS":
                classes[macro] = " ".join(words[1:]).rstrip(" ;").strip()
            elif macro and words == ["END", macro]:
                macro = None
    return classes


def read_components(path):
    components = []
    declared = None
    entry = ""
    with open(path) as handle:
        for line in handle:
            if declared is None:
                match = re.match(r"^COMPONENTS (\d+) ;", line)
                if match:
                    declared = int(match.group(1))
                continue
            if line.startswith("END COMPONENTS"):
                break
            entry += line
            if not entry.rstrip().endswith(";"):
                continue
            match = re.match(r"\s*-\s+(\S+)\s+(\S+)\s.*\+\s+(PLACED|FIXED|COVER|UNPLACED)\b", entry, re.S)
            if not match:
                raise Unreadable(f"unparsed component: {entry.strip()[:80]}")
            components.append(match.groups())
            entry = ""
        else:
            raise Unreadable("no COMPONENTS section, or no END COMPONENTS")
    if len(components) != declared:
        raise Unreadable(f"COMPONENTS declares {declared} entries, {len(components)} read")
    return components


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--max", type=float, default=SLVT_MAX_PCT, help="SLVT share limit in percent, at most 35")
    args = parser.parse_args()

    if args.max > SLVT_MAX_PCT:
        print(f"vt_share: FAIL, a limit of {args.max}% is looser than the specification's {SLVT_MAX_PCT:.0f}%")
        return 2

    # Read the cell classes and the placed components
    try:
        print(f"vt_share: reading {len(args.lef)} LEF files")
        classes = read_classes(args.lef)
        print(f"vt_share: reading {args.def_file}")
        components = read_components(args.def_file)
    except (OSError, Unreadable) as error:
        print(f"vt_share: FAIL, cannot read the layout: {error}")
        return 2

    # Count cells by threshold voltage, leaving out taps, fill, decap and macros
    counts = {name: 0 for name in VT_SUFFIXES.values()}
    left_out = {"taps": 0, "fill and decap cells": 0, "macros": 0}
    problems = []
    for name, master, status in components:
        kind = classes.get(master)
        if kind is None:
            problems.append(f"{master} has no LEF")
            continue
        if status == "UNPLACED":
            problems.append(f"{name} is not placed")
            continue
        if kind.startswith("BLOCK"):
            left_out["macros"] += 1
            continue
        if kind == "CORE WELLTAP":
            left_out["taps"] += 1
            continue
        if kind.startswith(LEFT_OUT):
            left_out["fill and decap cells"] += 1
            continue
        match = re.search(r"_ASAP7_75t_(L|R|SL)$", master)
        if not match:
            problems.append(f"{master} has no threshold voltage suffix")
            continue
        counts[VT_SUFFIXES[match.group(1)]] += 1
    if problems:
        print(f"vt_share: FAIL, {len(problems)} components not counted: {'; '.join(sorted(set(problems))[:4])}")
        return 2
    total = sum(counts.values())
    if total == 0:
        print("vt_share: FAIL, no standard cells found")
        return 2

    print()
    print(f"{'Vt':<8} {'cells':>8} {'share':>8}")
    for vt, count in counts.items():
        print(f"{vt:<8} {count:>8} {100.0 * count / total:>7.1f}%")
    print(f"{'total':<8} {total:>8} {100.0:>7.1f}%")
    print("Left out: " + ", ".join(f"{count} {what}" for what, count in left_out.items()) + ".")

    share = 100.0 * counts["SLVT"] / total
    passed = share <= args.max
    print()
    print(f"{'target':<12} {'figure':>8} {'limit':>9}  result")
    print(f"{'SLVT share':<12} {share:>7.1f}% {'<= ' + format(args.max, 'g') + '%':>9}  {'pass' if passed else 'MISS'}")
    if not passed:
        print(f"vt_share: FAIL, SLVT share {share:.1f}% over {args.max:g}%")
        return 1
    print("vt_share: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
