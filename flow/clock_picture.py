# Picture of the clk_line tree by region

import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from picture_layout import COLOURS, LABELS, REGIONS, Canvas, block_pin, box, clock_groups, load, read_routes, say, tint

def_path = os.environ["PICTURE_DEF"]
picture_file = os.environ["PICTURE_FILE"]
width_px = int(os.environ.get("PICTURE_WIDTH", "800"))

design = load(def_path)
group, role = clock_groups(design)
tree_groups = REGIONS + ["clk_line"]
nets = {net: owner for net, owner in design.clock_nets.items() if owner in tree_groups}
say(f"{len(nets)} nets in the clk_line tree")

um = 1.0 / design.dbu
die_x1, die_y1, die_x2, die_y2 = (value * um for value in design.die)
canvas = Canvas()

# Make the layers, bottom first
canvas.layer("banks", 0xf4f4f4, 0xb0b0b0, 1)
canvas.layer("outline", 0x909090)
for name in tree_groups:
    canvas.layer(f"sink {name}", tint(COLOURS[name], 0.7))
for name in tree_groups:
    canvas.layer(f"wire {name}", COLOURS[name])
for name in tree_groups:
    canvas.layer(f"buffer {name}", COLOURS[name], 0x000000, 1)
canvas.layer("gates", 0x000000)
canvas.layer("text", 0x202020)

# Draw the outline and the banks faint
line = 0.4
for x1, y1, x2, y2 in ((die_x1, die_y1, die_x2, die_y1 + line), (die_x1, die_y2 - line, die_x2, die_y2),
                       (die_x1, die_y1, die_x1 + line, die_y2), (die_x2 - line, die_y1, die_x2, die_y2)):
    canvas.box("outline", x1, y1, x2, y2)
for name, (master, *_) in design.instances.items():
    if master in design.blocks:
        canvas.box("banks", *(value * um for value in box(design, name)))


def centre(instance):
    x1, y1, x2, y2 = box(design, instance)
    return (x1 + x2) / 2 * um, (y1 + y2) / 2 * um


# Draw the routed wires of the tree, or lines from each driver to its loads where the DEF has no routes
routes = read_routes(def_path, design, sorted(nets))
routed = sum(len(segments) for segments in routes.values())
wires = "wires" if routed else "lines to loads"
if routed:
    say(f"drawing {routed} routed segments")
    for net, segments in routes.items():
        for layer, x1, y1, x2, y2 in segments:
            canvas.line(f"wire {nets[net]}", x1 * um, y1 * um, x2 * um, y2 * um, 0.45)
else:
    say("no routes in the DEF, drawing each driver to its loads")
    for net, owner in nets.items():
        driver = design.driver.get(net)
        if driver is None:
            x, y, _ = design.pins[[pin for instance, pin in design.nets[net] if instance == "PIN"][0]]
            start = (x * um, y * um)
        else:
            start = centre(driver[0])
        for instance, pin in design.loads.get(net, []):
            if design.instances[instance][0] in design.blocks:
                end = tuple(value * um for value in block_pin(design, instance, pin))
            else:
                end = centre(instance)
            canvas.line(f"wire {owner}", *start, *end, 0.3)

# Draw the registers faint, the tree cells enlarged so that each shows, and the gates on top
counts = {}
for instance, kind in role.items():
    owner = group[instance]
    if owner not in tree_groups:
        continue
    x, y = centre(instance)
    if kind == "sink":
        if design.instances[instance][0] not in design.blocks:
            canvas.box(f"sink {owner}", *(value * um for value in box(design, instance)))
    elif kind == "tree":
        canvas.box(f"buffer {owner}", x - 1.1, y - 1.1, x + 1.1, y + 1.1)
    else:
        canvas.box("gates", x - 1.6, y - 1.6, x + 1.6, y + 1.6)
    counts[(owner, kind)] = counts.get((owner, kind), 0) + 1
for (owner, kind), count in sorted(counts.items()):
    say(f"{count:6d} {kind} cells of {owner}")

# Name the clock pin and the gates
text = 4.2
x, y, _ = design.pins["clk_line"]
canvas.text("text", "clk_line", x * um - 3, y * um - text / 2, text, "right")
gates = [centre(gate) for gate in design.gates]
gate_x = min(x for x, y in gates)
gate_y = min(y for x, y in gates)
canvas.line("gates", gate_x - 2, gate_y - 2, die_x1 - 3, gate_y - 8, 0.4)
canvas.text("text", f"{len(gates)} gates", die_x1 - 4, gate_y - 8 - text, text, "right")

# Draw the legend under the die
entries = [(name, LABELS[name]) for name in tree_groups]
columns = 3
pitch_x = (die_x2 - die_x1) / columns
top = die_y1 - 8
size = 4
for index, (name, label) in enumerate(entries):
    x = die_x1 + (index % columns) * pitch_x
    y = top - (index // columns) * 8
    canvas.box(f"buffer {name}", x, y - size, x + size, y)
    canvas.box(f"sink {name}", x + size + 1, y - size, x + 2 * size + 1, y)
    canvas.text("text", label, x + 2 * size + 3, y - size, text)
x = die_x1 + 2 * pitch_x
y = top - 8
canvas.box("gates", x, y - size, x + size, y)
canvas.text("text", "regional gate", x + 2 * size + 3, y - size, text)
note_y = y - 8 - size
canvas.text("text", f"dark: buffers and {wires}   light: registers   grey: banks", die_x1, note_y, text)

canvas.save(picture_file, (die_x1 - 36, note_y - 3, die_x2 + 6, die_y2 + 4), width_px)
