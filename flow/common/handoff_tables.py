#!/usr/bin/env python3
import argparse
import re
import sys
from collections import defaultdict

import numpy

parser = argparse.ArgumentParser()
parser.add_argument("--handoff", required=True)
parser.add_argument("--work", required=True)
parser.add_argument("--run", action="append", default=[], help="STEPPING=run names")
parser.add_argument("--out", required=True)
args = parser.parse_args()

STEPPINGS = [("aim_slice", "A"), ("aim_slice_b", "B")]
CORNERS = ["slow", "typical", "fast"]
runs = dict(item.split("=", 1) for item in args.run)


def fail(text):
    sys.exit(f"HANDOFF TABLES ERROR {text}")


def read(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError:
        fail(f"{path} is missing")


# ABSTRACT
def read_lef(path):
    text = read(path)
    size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", text, re.M)
    if not size:
        fail(f"{path} has no SIZE")
    pins = {}
    for match in re.finditer(r"^  PIN (\S+)\n(.*?)^  END \1$", text, re.M | re.S):
        use = re.search(r"USE (\w+)", match.group(2))
        shapes = []
        layer = None
        for line in match.group(2).splitlines():
            words = line.split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"]:
                shapes.append((layer, *map(float, words[1:5])))
        pins[match.group(1)] = (use.group(1) if use else "SIGNAL", shapes)
    obstructions = defaultdict(list)
    block = re.search(r"^  OBS\n(.*?)^  END$", text, re.M | re.S)
    if block:
        layer = None
        for line in block.group(1).splitlines():
            words = line.split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"]:
                obstructions[layer].append(tuple(map(float, words[1:5])))
    return float(size.group(1)), float(size.group(2)), pins, obstructions


def read_outline(path):
    points = [tuple(map(float, line.split())) for line in read(path).split("\n") if line.strip()]
    width = max(x for x, _ in points)
    height = max(y for _, y in points)
    inner = [(x, y) for x, y in points if 0 < x < width and 0 < y < height]
    if len(inner) != 1:
        fail(f"{path} is not an L with one notch")
    return points, width, height, inner[0]


def edge_of(shape, width, height, notch):
    layer, x0, y0, x1, y1 = shape
    x, y = (x0 + x1) / 2, (y0 + y1) / 2
    near = 1.0
    if x < near:
        return "west"
    if y < near:
        return "south"
    if x > notch[0] and abs(y - notch[1]) < near:
        return "notch, lower edge"
    if y > notch[1] and abs(x - notch[0]) < near:
        return "notch, vertical edge"
    if y > height - near:
        return "north"
    if x > width - near:
        return "east"
    return "inside"


def base_name(name):
    return re.sub(r"\[\d+\]$", "", name)


# TIMING MODEL
def clock_tree(path, clock, slew):
    text = read(path)
    pin = re.search(r'pin\("?' + clock + r'"?\)\s*\{(.*?)\n    \}', text, re.S)
    if not pin:
        fail(f"{path} has no pin {clock}")
    found = {}
    for kind in ("min_clock_tree_path", "max_clock_tree_path"):
        group = re.search(r"timing_type : " + kind + r";.*?cell_rise\((\w+)\)\s*\{\s*values\(\"([^\"]+)\"\)", pin.group(1), re.S)
        if not group:
            fail(f"{path} has no {kind} on {clock}")
        template = re.search(r"lu_table_template\(" + group.group(1) + r"\)\s*\{.*?index_1\(\"([^\"]+)\"\)", text, re.S)
        index = [float(value) for value in template.group(1).split(",")]
        values = [float(value) for value in group.group(2).split(",")]
        found[kind] = numpy.interp(slew, index, values)
    period = re.search(r"timing_type : minimum_period;.*?values\(\"([^\"]+)\"\)", pin.group(1), re.S)
    found["period"] = float(period.group(1)) if period else None
    return found


# CONSTRAINTS
def port_budgets(path):
    budgets = defaultdict(dict)
    references = {}
    pattern = re.compile(r"^set_(input|output)_delay (\S+) -clock \[get_clocks \{(\w+)\}\]((?: -\w+)*)"
                         r"(?: -reference_pin \[get_pins \{([^}]+)\}\])? \[get_ports \{([^}]+)\}\]")
    for line in read(path).splitlines():
        match = pattern.match(line)
        if not match:
            continue
        direction, delay, clock, options, reference, port = match.groups()
        sides = [side for side in ("max", "min") if f"-{side}" in options] or ["max", "min"]
        for side in sides:
            budgets[(port, clock)][side] = float(delay)
        budgets[(port, clock)]["direction"] = direction
        if reference:
            references[clock] = reference
    return budgets, references


def budget_rows(budgets):
    rows = defaultdict(set)
    for (port, clock), value in budgets.items():
        key = (base_name(port), value["direction"], clock, value.get("max"), value.get("min"))
        rows[key].add(port)
    grouped = {}
    for (name, direction, clock, most, least), ports in rows.items():
        indexes = sorted(int(re.search(r"\[(\d+)\]$", port).group(1)) for port in ports if port.endswith("]"))
        label = f"{name}[{indexes[-1]}:{indexes[0]}]" if len(indexes) > 1 else (sorted(ports)[0])
        if len(indexes) > 1 and len(indexes) != indexes[-1] - indexes[0] + 1:
            label = f"{name} ({len(indexes)} bits)"
        grouped[(label, direction, clock)] = (most, least)
    return grouped


def table(header, rows):
    columns = list(zip(*([header] + rows)))
    widths = [max(len(str(cell)) for cell in column) for column in columns]
    rule = " ".join("=" * width for width in widths)
    lines = [rule, " ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append(" ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines)


def delay(value):
    return "n/a" if value is None else f"{value:.0f}"


out = [".. Written by flow/common/handoff_tables.py (make doc-integration) from",
       "   the hand-off views. Do not edit by hand.", ""]

# OUTLINE
views = {}
for stepping, letter in STEPPINGS:
    lef = read_lef(f"{args.handoff}/{stepping}/{stepping}.lef")
    outline = read_outline(f"{args.work}/{stepping}/outline.txt")
    if abs(lef[0] - outline[1]) > 0.001 or abs(lef[1] - outline[2]) > 0.001:
        fail(f"the abstract of {stepping} is {lef[0]} by {lef[1]} um, its die box {outline[1]} by {outline[2]} um")
    views[stepping] = (lef, outline)

lef, (points, width, height, notch) = views["aim_slice"]
if views["aim_slice_b"][1][0] != points:
    fail("the steppings' outlines differ")
out.append("Outline")
out.append("~~~~~~~")
out.append("")
out.append(f"From the abstracts of {runs.get('aim_slice', 'stepping A')} and "
           f"{runs.get('aim_slice_b', 'stepping B')}, whose outlines are the same.")
out.append("")
out.append(table(["Item", "Value (um)"], [
    ["Bounding box (LEF SIZE)", f"{width:.3f} x {height:.3f}"],
    ["Die polygon", " ".join(f"({x:g}, {y:g})" for x, y in points)],
    ["Notch", f"x {notch[0]:g} to {width:g}, y {notch[1]:g} to {height:g}"],
    ["Notch size", f"{width - notch[0]:.1f} x {height - notch[1]:.2f}"],
]))
out.append("")

# OBSTRUCTIONS
step = 0.5
xs = numpy.arange(step / 2, width, step)
ys = numpy.arange(step / 2, height, step)
grid_x, grid_y = numpy.meshgrid(xs, ys)
in_notch = (grid_x > notch[0]) & (grid_y > notch[1])
rows = []
for layer in ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9"]:
    blocked = numpy.zeros(grid_x.shape, dtype=bool)
    for x0, y0, x1, y1 in lef[3].get(layer, []):
        blocked |= (grid_x >= x0) & (grid_x <= x1) & (grid_y >= y0) & (grid_y <= y1)
    body = blocked[~in_notch].mean() * 100
    rows.append([layer, f"{body:.1f}%", f"{blocked[in_notch].mean() * 100:.1f}%"])
out.append("Obstructions")
out.append("~~~~~~~~~~~~")
out.append("")
out.append(f"Share of each layer that the abstract of stepping A blocks, sampled every {step} um.")
out.append("")
out.append(table(["Layer", "Over the L", "Over the notch"], rows))
out.append("")

# PINS
for stepping, letter in STEPPINGS:
    lef, (points, width, height, notch) = views[stepping]
    groups = defaultdict(lambda: {"count": 0, "layers": set(), "low": None, "high": None})
    for name, (use, shapes) in lef[2].items():
        if use in ("POWER", "GROUND"):
            continue
        shape = shapes[0]
        edge = edge_of(shape, width, height, notch)
        group = groups[(edge, base_name(name))]
        group["count"] += 1
        group["layers"].update(layer for layer, *_ in shapes)
        along = (shape[1] + shape[3]) / 2 if edge in ("south", "north", "notch, lower edge") else (shape[2] + shape[4]) / 2
        group["low"] = along if group["low"] is None else min(group["low"], along)
        group["high"] = along if group["high"] is None else max(group["high"], along)
    order = ["west", "north", "notch, lower edge", "notch, vertical edge", "east", "south", "inside"]
    rows = []
    for (edge, name), group in sorted(groups.items(), key=lambda item: (order.index(item[0][0]), item[1]["low"])):
        axis = "x" if edge in ("south", "north", "notch, lower edge") else "y"
        span = f"{axis} {group['low']:.1f}" if group["count"] == 1 else f"{axis} {group['low']:.1f} to {group['high']:.1f}"
        rows.append([edge, name, group["count"], " ".join(sorted(group["layers"])), span])
    if any(row[0] == "inside" for row in rows):
        fail(f"a pin of {stepping} is on no edge")
    out.append(f"Signal pins, stepping {letter}")
    out.append("~" * len(f"Signal pins, stepping {letter}"))
    out.append("")
    out.append(f"From the abstract of {runs.get(stepping, stepping)}.")
    out.append("")
    out.append(table(["Edge", "Pins", "Count", "Layers", "Span (um)"], rows))
    out.append("")

# SUPPLIES
lef = views["aim_slice"][0]
rows = []
for net in ("VDD", "VSS"):
    use, shapes = lef[2][net]
    centers = sorted({round((x0 + x1) / 2, 3) for _, x0, _, x1, _ in shapes})
    widths = sorted({round(x1 - x0, 3) for _, x0, _, x1, _ in shapes})
    pitches = sorted({round(b - a, 3) for a, b in zip(centers, centers[1:])})
    layers = sorted({layer for layer, *_ in shapes})
    rows.append([net, use, " ".join(layers), len(centers), " ".join(f"{w:g}" for w in widths),
                 " ".join(f"{p:g}" for p in pitches), f"{centers[0]:g}"])
out.append("Supply pins")
out.append("~~~~~~~~~~~")
out.append("")
out.append("Vertical straps, each a pin shape in the abstract of stepping A. Stepping B has the same.")
out.append("")
out.append(table(["Net", "Use", "Layer", "Straps", "Width (um)", "Pitch (um)", "First centre x (um)"], rows))
out.append("")

# CLOCKS
rows = []
slew = 20.0
for stepping, letter in STEPPINGS:
    for corner in CORNERS:
        for clock in ("core_clk", "reg_clk"):
            found = clock_tree(f"{args.handoff}/{stepping}/{stepping}_{corner}.lib", clock, slew)
            rows.append([letter, corner, clock, f"{found['min_clock_tree_path']:.1f}",
                         f"{found['max_clock_tree_path']:.1f}",
                         "n/a" if found["period"] is None else f"{found['period']:.1f}"])
out.append("Clock insertion delay")
out.append("~~~~~~~~~~~~~~~~~~~~~")
out.append("")
out.append(f"From the timing models' clock tree paths at a {slew:g} ps clock transition, rising edge, "
           "and their minimum period. Slow is SS at 0.63 V and 100 C, typical TT and fast FF. "
           "Every figure rests on the partitions' timing views, and so on the memories' typical views, "
           "so they are estimates.")
out.append("")
out.append(table(["Stepping", "Corner", "Clock", "Earliest (ps)", "Latest (ps)", "Minimum period (ps)"], rows))
out.append("")

# BUDGETS
budgets = {}
references = {}
for stepping, letter in STEPPINGS:
    budgets[letter], references[letter] = port_budgets(f"{args.handoff}/{stepping}/{stepping}_func.sdc")
grouped = {letter: budget_rows(budgets[letter]) for letter in ("A", "B")}
rows = []
for key in sorted(set(grouped["A"]) | set(grouped["B"]), key=lambda item: (item[2], item[1], item[0])):
    label, direction, clock = key
    a = grouped["A"].get(key, (None, None))
    b = grouped["B"].get(key, (None, None))
    rows.append([label, direction, clock, delay(a[0]), delay(a[1]), delay(b[0]), delay(b[1])])
out.append("Port budgets")
out.append("~~~~~~~~~~~~")
out.append("")
out.append("Input and output delays of the function mode, from each stepping's hand-off constraints, in ps.")
out.append("")
out.append(table(["Ports", "Delay", "Clock", "A max", "A min", "B max", "B min"], rows))
out.append("")
rows = [[letter, clock, pin] for letter in ("A", "B") for clock, pin in sorted(references[letter].items())]
out.append("The budgets count from the clock's arrival at these registers:")
out.append("")
out.append(table(["Stepping", "Clock", "Reference pin"], rows))
out.append("")

# MODEL CHECK
rows = []
for stepping, letter in STEPPINGS:
    for corner in CORNERS:
        text = read(f"{args.work}/{stepping}/model_{corner}.log")
        worst = dict(re.findall(r"^WORST \w+ (setup|hold) (\S+) ps", text, re.M))
        verdict = re.search(r"^HANDOFF MODEL (\w+)", text, re.M)
        if not verdict or set(worst) != {"setup", "hold"}:
            fail(f"the model check of {stepping} at {corner} has no verdict")
        rows.append([letter, corner, worst["setup"], worst["hold"], verdict.group(1)])
out.append("Timing models against the layout")
out.append("~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~")
out.append("")
out.append("Largest difference in worst slack over the port groups, in ps, between the timing model "
           "in an empty top and the signed-off netlist with its parasitics.")
out.append("")
out.append(table(["Stepping", "Corner", "Setup", "Hold", "Verdict"], rows))
out.append("")

with open(args.out, "w") as handle:
    handle.write("\n".join(out))
print(f"wrote {args.out}")
