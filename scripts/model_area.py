#!/usr/bin/env python3
"""Block footprint as the area of a timing model"""

import argparse
import re
import sys

SIZE = re.compile(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", re.M)
CELL = re.compile(r'^\s*cell\s*\(\s*"?([\w]+)"?\s*\)\s*\{')
AREA = re.compile(r"^(\s*)area\s*:\s*([\d.eE+-]+)\s*;")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", required=True)
    parser.add_argument("--cell", required=True)
    parser.add_argument("models", nargs="+")
    args = parser.parse_args()

    # Take the footprint from the abstract's outline
    with open(args.lef) as lef:
        size = SIZE.search(lef.read())
    if not size:
        sys.exit("model_area: no SIZE in %s" % args.lef)
    width, height = float(size.group(1)), float(size.group(2))
    footprint = width * height

    # Replace the cell's own area in each model, which the model writer gives as the sum of its cells
    for path in args.models:
        with open(path) as model:
            lines = model.readlines()
        depth = 0
        cell_depth = None
        replaced = None
        for number, line in enumerate(lines):
            if cell_depth is None and CELL.match(line) and CELL.match(line).group(1) == args.cell:
                cell_depth = depth + 1
            area = AREA.match(line)
            if area and cell_depth is not None and depth == cell_depth and replaced is None:
                replaced = float(area.group(2))
                lines[number] = "%sarea : %.4f;\n" % (area.group(1), footprint)
            depth += line.count("{") - line.count("}")
        if replaced is None:
            sys.exit("model_area: no area of cell %s in %s" % (args.cell, path))
        note = "/* Area set to the footprint %.3f x %.3f um by scripts/model_area.py; the model writer gave %.4f */\n" % (
            width, height, replaced)
        at = 1 if lines and lines[0].startswith("/*") else 0
        lines.insert(at, note)
        with open(path, "w") as model:
            model.writelines(lines)
        print("model_area: %s area %.1f um2, was %.1f um2" % (path, footprint, replaced))


if __name__ == "__main__":
    main()
