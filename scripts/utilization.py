#!/usr/bin/env python3
"""Utilization and outline of the layout"""

import argparse
import re
import sys

TARGET_PCT = 56.0
TOLERANCE_PCT = 4.0
ASPECT = 1.6
ASPECT_TOLERANCE = 0.01


class Unreadable(Exception):
    pass


def read_lefs(paths):
    sizes = {}
    classes = {}
    for path in paths:
        name = None
        for line in open(path):
            words = line.split()
            if len(words) == 2 and words[0] in ("MACRO", "SITE") and name is None:
                name = words[1] if words[0] == "MACRO" else "SITE:" + words[1]
            elif name and words and words[0] == "CLASS":
                classes[name] = " ".join(words[1:]).rstrip(" ;").strip()
            elif name and len(words) >= 4 and words[0] == "SIZE":
                sizes[name] = (float(words[1]), float(words[3]))
            elif name and words == ["END", name.replace("SITE:", "")]:
                name = None
    return sizes, classes


def read_def(path):
    design = {"rows": [], "components": []}
    declared = None
    section = None
    entry = ""
    with open(path) as handle:
        for line in handle:
            if section is None:
                if line.startswith("UNITS DISTANCE MICRONS"):
                    design["units"] = int(line.split()[3])
                elif line.startswith("DIEAREA"):
                    points = [int(v) for v in re.findall(r"-?\d+", line)]
                    if len(points) != 4:
                        raise Unreadable(f"the die is not a rectangle: {line.strip()}")
                    design["die"] = points
                elif line.startswith("ROW "):
                    match = re.match(r"ROW \S+ (\S+) (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", line)
                    if not match:
                        raise Unreadable(f"unparsed row: {line.strip()}")
                    design["rows"].append(match.groups())
                elif line.startswith("COMPONENTS"):
                    declared = int(line.split()[1])
                    section = "components"
                continue
            if line.startswith("END COMPONENTS"):
                break
            entry += line
            if not entry.rstrip().endswith(";"):
                continue
            match = re.match(r"\s*-\s+(\S+)\s+(\S+)\s.*\+\s+(PLACED|FIXED|COVER|UNPLACED)\b", entry, re.S)
            if not match:
                raise Unreadable(f"unparsed component: {entry.strip()[:80]}")
            design["components"].append(match.groups())
            entry = ""
        else:
            raise Unreadable("no COMPONENTS section, or no END COMPONENTS")
    for key in ("units", "die"):
        if key not in design:
            raise Unreadable(f"no {key.upper()} in the DEF")
    if not design["rows"]:
        raise Unreadable("no rows in the DEF")
    if len(design["components"]) != declared:
        raise Unreadable(f"COMPONENTS declares {declared} entries, {len(design['components'])} read")
    return design


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--target", type=float, default=TARGET_PCT, help="planned utilization in percent")
    parser.add_argument("--tolerance", type=float, default=TOLERANCE_PCT,
                        help="allowed distance from the target in points, at most 4")
    args = parser.parse_args()

    if args.tolerance > TOLERANCE_PCT:
        print(f"utilization: FAIL, a tolerance of {args.tolerance} points is looser than {TOLERANCE_PCT:g}")
        return 2

    # Read the cell sizes and the layout
    try:
        print(f"utilization: reading {len(args.lef)} LEF files")
        sizes, classes = read_lefs(args.lef)
        print(f"utilization: reading {args.def_file}")
        design = read_def(args.def_file)
    except (OSError, ValueError, Unreadable) as error:
        print(f"utilization: FAIL, cannot read the layout: {error}")
        return 2
    units = design["units"]

    # Take the core from the rows
    row_boxes = []
    for site, x, y, count_x, count_y, step_x, step_y in design["rows"]:
        if "SITE:" + site not in sizes:
            print(f"utilization: FAIL, site {site} has no LEF")
            return 2
        width, height = sizes["SITE:" + site]
        x0, y0 = int(x) / units, int(y) / units
        row_boxes.append((x0, y0, x0 + int(count_x) * width, y0 + int(count_y) * height))
    core = (min(b[0] for b in row_boxes), min(b[1] for b in row_boxes),
            max(b[2] for b in row_boxes), max(b[3] for b in row_boxes))
    die = [v / units for v in design["die"]]

    # Sum the area of cells, taps and banks, leaving out fill and decap
    area = {"standard cells": 0.0, "taps": 0.0, "banks": 0.0}
    count = {key: 0 for key in area}
    spacers = 0
    problems = []
    for name, master, status in design["components"]:
        if master not in sizes or master not in classes:
            problems.append(f"{master} has no LEF size")
            continue
        if status == "UNPLACED":
            problems.append(f"{name} is not placed")
            continue
        kind = classes[master]
        if kind == "CORE SPACER":
            spacers += 1
            continue
        key = "banks" if kind.startswith("BLOCK") else "taps" if kind == "CORE WELLTAP" else "standard cells"
        area[key] += sizes[master][0] * sizes[master][1]
        count[key] += 1
    if problems:
        print(f"utilization: FAIL, {len(problems)} components not counted: {'; '.join(sorted(set(problems))[:4])}")
        return 2

    # Report the outline
    print()
    print(f"{'outline':<8} {'width um':>9} {'height um':>10} {'area um2':>10} {'aspect':>7}")
    outline = {}
    for label, box in (("die", die), ("core", core)):
        width, height = box[2] - box[0], box[3] - box[1]
        outline[label] = (width, height)
        print(f"{label:<8} {width:>9.3f} {height:>10.3f} {width * height:>10.1f} {width / height:>7.3f}")
    core_area = outline["core"][0] * outline["core"][1]

    # Report the area
    print()
    print(f"{'area':<16} {'count':>7} {'um2':>10} {'of core':>8}")
    for key in area:
        print(f"{key:<16} {count[key]:>7} {area[key]:>10.1f} {100.0 * area[key] / core_area:>7.1f}%")
    total = sum(area.values())
    utilization = 100.0 * total / core_area
    print(f"{'total':<16} {sum(count.values()):>7} {total:>10.1f} {utilization:>7.1f}%")
    print(f"{spacers} fill and decap cells are left out.")

    # Check the targets
    results = [
        ("utilization", f"{utilization:.1f}%", f"{args.target:g} +- {args.tolerance:g}%",
         abs(utilization - args.target) <= args.tolerance),
    ]
    for label in ("core", "die"):
        aspect = outline[label][0] / outline[label][1]
        results.append((f"{label} aspect", f"{aspect:.3f}", f"{ASPECT:g} +- {100 * ASPECT_TOLERANCE:g}%",
                        abs(aspect / ASPECT - 1) <= ASPECT_TOLERANCE))
    print()
    print(f"{'target':<12} {'figure':>8} {'limit':>12}  result")
    for label, figure, limit, passed in results:
        print(f"{label:<12} {figure:>8} {limit:>12}  {'pass' if passed else 'MISS'}")
    misses = [label for label, figure, limit, passed in results if not passed]
    if misses:
        print(f"utilization: FAIL, missed: {', '.join(misses)}")
        return 1
    print("utilization: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
