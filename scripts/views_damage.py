#!/usr/bin/env python3
"""Damaged copies of the hand-off views"""

import argparse
import os
import re
import shutil
import sys


def link_views(good, bad):
    # Link every good view into the damaged folder, so that only the damaged file differs
    if os.path.isdir(bad):
        shutil.rmtree(bad)
    os.makedirs(bad)
    for name in os.listdir(good):
        path = os.path.join(good, name)
        if os.path.isfile(path):
            os.symlink(os.path.abspath(path), os.path.join(bad, name))


def rewrite(bad, name, change):
    path = os.path.join(bad, name)
    with open(path) as original:
        text = original.read()
    os.remove(path)
    changed = change(text)
    if changed == text:
        sys.exit("views_damage: %s was not changed" % name)
    with open(path, "w") as damaged:
        damaged.write(changed)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("case", choices=["edge", "layer", "obstruction", "supply", "area", "empty", "helper", "period", "budget", "die", "sram"])
    parser.add_argument("good")
    parser.add_argument("bad")
    parser.add_argument("--name", required=True)
    args = parser.parse_args()
    name = args.name
    link_views(args.good, args.bad)
    lef = name + ".lef"

    if args.case == "edge":
        # Move clk_line from the west edge to the east edge
        def move(text):
            width = float(re.search(r"SIZE\s+([\d.]+)\s+BY", text).group(1))

            def to_east(pin):
                return re.sub(r"RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)",
                              lambda box: "RECT %.3f %s %.3f %s" % (
                                  width - float(box.group(3)) + float(box.group(1)), box.group(2), width, box.group(4)),
                              pin.group(0))
            return re.sub(r"PIN clk_line\n.*?END clk_line", to_east, text, flags=re.S)
        rewrite(args.bad, lef, move)
    elif args.case == "layer":
        # Put clk_cli on M5
        rewrite(args.bad, lef, lambda text: re.sub(r"(PIN clk_cli\n.*?LAYER )M4", r"\1M5", text, flags=re.S))
    elif args.case == "obstruction":
        # Drop the M3 obstruction
        rewrite(args.bad, lef, lambda text: re.sub(r"(\n\s*OBS\n.*?)\n\s*LAYER M3 ;\n(\s*RECT[^\n]*\n)*", r"\1\n", text,
                                                   flags=re.S))
    elif args.case == "supply":
        # Drop the VSS pin
        rewrite(args.bad, lef, lambda text: re.sub(r"\n\s*PIN VSS\n.*?END VSS", "", text, flags=re.S))
    elif args.case == "area":
        # Give the slow model the cell area that the model writer wrote
        def cell_area(text):
            written = re.search(r"the model writer gave ([\d.]+)", text).group(1)
            return re.sub(r"(cell \(\"?%s\"?\) \{\s*area\s*:\s*)[\d.]+" % name, r"\g<1>" + written, text, count=1)
        rewrite(args.bad, name + "_slow.lib", cell_area)
    elif args.case == "empty":
        # Empty the fast model
        os.remove(os.path.join(args.bad, name + "_fast.lib"))
        open(os.path.join(args.bad, name + "_fast.lib"), "w").close()
    elif args.case == "helper":
        # Make the functional constraints source the sign-off helper again
        rewrite(args.bad, "func_slow.sdc",
                lambda text: text.replace("# Port budgets\n", "# Port budgets\nsource /opt/signoff/sdc.tcl\n", 1))
    elif args.case == "period":
        # Leave the line clock's period to the committed constraints' variable
        def unresolve(text):
            changed = re.sub(r"^(create_clock -name clk_line -period )[\d.]+", r"\g<1>$line_period", text, count=1, flags=re.M)
            if changed == text:
                raise SystemExit("views_damage: no clk_line period in func_slow.sdc")
            return changed
        rewrite(args.bad, "func_slow.sdc", unresolve)
    elif args.case == "budget":
        # Tighten the first output budget of the functional slow constraints by 5 ps
        def tighten(text):
            return re.sub(r"^(set_output_delay -clock \S+ -max )([-\d.]+)",
                          lambda delay: "%s%.3f" % (delay.group(1), float(delay.group(2)) + 5.0), text, count=1, flags=re.M)
        rewrite(args.bad, "func_slow.sdc", tighten)
    elif args.case == "die":
        # Give the notes another layout's die, 0.864 um wider
        def widen(text):
            return re.sub(r"^(Die: )([\d.]+)", lambda die: "%s%.3f" % (die.group(1), float(die.group(2)) + 0.864),
                          text, count=1, flags=re.M)
        rewrite(args.bad, "README.txt", widen)
    elif args.case == "sram":
        # Give the notes eight SRAMs more than the layout holds
        def recount(text):
            return re.sub(r"^(SRAMs: )(\d+)", lambda line: "%s%d" % (line.group(1), int(line.group(2)) + 8),
                          text, count=1, flags=re.M)
        rewrite(args.bad, "README.txt", recount)
    print("views_damage: %s in %s" % (args.case, args.bad))


if __name__ == "__main__":
    main()
