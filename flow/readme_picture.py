# Layout picture by clock region

import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from picture_layout import COLOURS, GROUPS, LABELS, Canvas, box, clock_groups, load, logic_groups, say, tint

def_path = os.environ["PICTURE_DEF"]
picture_file = os.environ["PICTURE_FILE"]
width_px = int(os.environ.get("PICTURE_WIDTH", "800"))

design = load(def_path)
group, role = clock_groups(design)
logic = logic_groups(design, group, role)
say(f"{len(logic)} logic cells take the group of the registers they feed")

um = 1.0 / design.dbu
die_x1, die_y1, die_x2, die_y2 = (value * um for value in design.die)
canvas = Canvas()

# Make the layers, bottom first
canvas.layer("straps", 0xe8e8e8, 0xd0d0d0, 1)
canvas.layer("other", 0xc4c4c4)
for name in GROUPS:
    canvas.layer(f"logic {name}", tint(COLOURS[name], 0.55))
for name in GROUPS:
    canvas.layer(f"register {name}", COLOURS[name])
canvas.layer("banks", 0xf0f0f0, 0x606060, 1)
canvas.layer("pins", 0x202020)
canvas.layer("text", 0x202020)

# Draw the top supply straps
for layer, width, x1, y1, x2, y2 in design.straps:
    half = width * um / 2
    canvas.box("straps", min(x1, x2) * um - half, min(y1, y2) * um - half,
               max(x1, x2) * um + half, max(y1, y2) * um + half)

# Draw the cells by group, and the banks with their names
counts = {}
for name, (master, *_) in design.instances.items():
    if master in design.physical:
        continue
    x1, y1, x2, y2 = (value * um for value in box(design, name))
    if master in design.blocks:
        bank = re.match(r"u_bank(\d+)", name)
        canvas.text("text", bank.group(1) if bank else name, (x1 + x2) / 2, y1 + 38, 6, "centre")
        key = "banks"
    elif name in group:
        key = f"register {group[name]}"
    elif name in logic:
        key = f"logic {logic[name]}"
    else:
        key = "other"
    canvas.box(key, x1, y1, x2, y2)
    counts[key] = counts.get(key, 0) + 1
for key in sorted(counts):
    say(f"{counts[key]:6d} cells drawn as {key}")

# Draw the die and the pins, enlarged so that a single pin shows
line = 0.4
for x1, y1, x2, y2 in ((die_x1, die_y1, die_x2, die_y1 + line), (die_x1, die_y2 - line, die_x2, die_y2),
                       (die_x1, die_y1, die_x1 + line, die_y2), (die_x2 - line, die_y1, die_x2, die_y2)):
    canvas.box("pins", x1, y1, x2, y2)
mark = 0.9
for name, (x, y, shape) in design.pins.items():
    x, y = x * um, y * um
    canvas.box("pins", x - mark, y - mark, x + mark, y + mark)

# Name the pin groups and the clock pins on each edge
text = 4.2
clocks = {"clk_line": "left", "clk_cli": "right"}
for name, side in clocks.items():
    if name not in design.pins:
        continue
    x, y, _ = design.pins[name]
    x, y = x * um, y * um
    if side == "left":
        canvas.box("pins", x - 4, y - 0.4, x, y + 0.4)
        canvas.text("text", name, x - 5, y - text / 2, text, "right")
    else:
        canvas.box("pins", x, y - 0.4, x + 4, y + 0.4)
        canvas.text("text", name, x + 5, y - text / 2, text, "left")


def span(prefixes):
    points = [(x * um, y * um) for name, (x, y, _) in design.pins.items() if re.match(prefixes, name)]
    if not points:
        return None
    xs, ys = zip(*points)
    return min(xs), max(xs), min(ys), max(ys)


edges = [
    (r"line_", "line_*", "west"),
    (r"dec_out_", "dec_out_*", "north"),
    (r"dec_in_", "dec_in_*", "north"),
    (r"cli_", "cli_*", "east"),
    (r"pclk|presetn|apb_|scan_", "pclk, apb_*, scan_*", "south"),
]
for prefixes, label, side in edges:
    extent = span(prefixes)
    if extent is None:
        continue
    x1, x2, y1, y2 = extent
    if side == "west":
        canvas.text("text", label, die_x1 - 3, (y1 + y2) / 2 + 30, text, "centre", rotate=True)
    elif side == "east":
        canvas.text("text", label, die_x2 + 3 + text, (y1 + y2) / 2 + 30, text, "centre", rotate=True)
    elif side == "north":
        canvas.text("text", label, (x1 + x2) / 2, die_y2 + 2, text, "centre")
    else:
        canvas.text("text", label, x1, die_y1 - 4 - text, text, "left")

# Draw the legend under the die, two squares a group: registers and clock cells, then the logic that feeds them
entries = [(f"register {name}", f"logic {name}", LABELS[name]) for name in GROUPS]
entries += [("other", None, "other logic"), ("banks", None, "SRAM bank"), ("straps", None, "M8, M9 straps")]
columns = 4
pitch_x = (die_x2 - die_x1) / columns
pitch_y = 8
top = die_y1 - 15
size = 4
for index, (first, second, label) in enumerate(entries):
    x = die_x1 + (index % columns) * pitch_x
    y = top - (index // columns) * pitch_y
    canvas.box(first, x, y - size, x + size, y)
    if second:
        canvas.box(second, x + size + 1, y - size, x + 2 * size + 1, y)
    canvas.text("text", label, x + 2 * size + 3, y - size, text)
rows = (len(entries) + columns - 1) // columns
note_y = top - rows * pitch_y - 4
canvas.text("text", "dark: registers and clock cells   light: logic feeding them", die_x1, note_y, text)

canvas.save(picture_file, (die_x1 - 36, note_y - 3, die_x2 + 36, die_y2 + 10), width_px)
