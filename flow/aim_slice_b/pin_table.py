#!/usr/bin/env python3

import argparse
import re
import sys
import textwrap

PIN = re.compile(r"^\s*- (out_\S+) \+ NET")
LAYER = re.compile(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)")
FIXED = re.compile(r"\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \)")

# The team's order of the result pins: data, keep, last, valid and ready of
# the offset stream, then of the value stream
STREAMS = ("out_off", "out_val")
FIELDS = (("tdata", 512), ("tkeep", 64), ("tlast", None), ("tvalid", None), ("tready", None))


def team_order():
    names = []
    for stream in STREAMS:
        for field, width in FIELDS:
            if width is None:
                names.append(f"{stream}_{field}")
            else:
                names.extend(f"{stream}_{field}[{bit}]" for bit in range(width))
    return names


def read_pins(path):
    pins = {}
    units = None
    name = None
    layer = None
    try:
        text = open(path)
    except OSError as error:
        sys.exit(f"{path}: {error.strerror}")
    with text:
        for line in text:
            if units is None and line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            if line.startswith("END PINS"):
                break
            match = PIN.match(line)
            if match:
                name = match.group(1)
                layer = None
                continue
            if name is None:
                continue
            match = LAYER.search(line)
            if match:
                layer = match.group(1)
            match = FIXED.search(line)
            if match and layer:
                pins[name] = (layer, int(match.group(1)) / units, int(match.group(2)) / units)
                name = None
    missing = [name for name in team_order() if name not in pins]
    if missing:
        sys.exit(f"{path}: {len(missing)} result pins are not placed, {missing[0]} the first")
    return pins


def along(pins):
    """The axis along the edge: 1 for x, 2 for y."""
    xs = [pin[1] for pin in pins.values()]
    ys = [pin[2] for pin in pins.values()]
    return 1 if max(xs) - min(xs) > max(ys) - min(ys) else 2


def direction(pins, axis, path):
    positions = [pins[name][axis] for name in team_order()]
    steps = [after - before for before, after in zip(positions, positions[1:])]
    if all(step > 0 for step in steps):
        return {1: "west to east", 2: "south to north"}[axis]
    if all(step < 0 for step in steps):
        return {1: "east to west", 2: "north to south"}[axis]
    sys.exit(f"{path}: the result pins do not stand in the team's order along the edge")


def runs(pins, axis):
    rows = []
    for stream in STREAMS:
        for field, width in FIELDS:
            if width is None:
                names = [f"{stream}_{field}"]
                label = names[0]
            else:
                names = [f"{stream}_{field}[{bit}]" for bit in range(width)]
                label = f"{names[0]} to [{width - 1}]"
            layers = []
            for name in names:
                if pins[name][0] not in layers:
                    layers.append(pins[name][0])
            first = pins[names[0]][axis]
            last = pins[names[-1]][axis]
            pitch = f"{abs(last - first) / (len(names) - 1):.4f}" if len(names) > 1 else ""
            rows.append((label, ", ".join(layers), f"{first:.3f}", f"{last:.3f}", pitch))
    return rows


def table(rows):
    header = ("Pins", "Layers", "First (um)", "Last (um)", "Mean pitch (um)")
    widths = [max(len(row[column]) for row in rows + [header]) for column in range(len(header))]
    rule = " ".join("=" * width for width in widths)
    lines = [rule, " ".join(cell.ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append(" ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines)


def edge(title, path, pins):
    axis = along(pins)
    across = 3 - axis
    order = direction(pins, axis, path)
    levels = sorted({round(pin[across], 3) for pin in pins.values()})
    layers = sorted({pin[0] for pin in pins.values()})
    coordinate = "xy"[across - 1]
    position = "xy"[axis - 1]
    lines = [title, "~" * len(title), ""]
    lines += textwrap.wrap(
        f"The {len(pins)} pins stand in the team's order from {order} on "
        f"{' and '.join(layers)}. Pin centres stand at {coordinate} = "
        f"{' or '.join(f'{level:.3f}' for level in levels)} um, and the positions below are "
        f"{position} of the first and last pin of each group.", 76)
    return lines + ["", table(runs(pins, axis)), ""]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--south", required=True, help="final DEF of stepping A")
    parser.add_argument("--notch", required=True, help="final DEF of stepping B")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    south = read_pins(arguments.south)
    notch = read_pins(arguments.notch)
    text = [
        ".. Generated by flow/aim_slice_b/pin_table.py from the final DEFs of both",
        "   steppings. Do not edit.",
        "",
        *edge("South edge, stepping A", arguments.south, south),
        *edge("Notch edge, stepping B", arguments.notch, notch),
    ]
    with open(arguments.out, "w") as output:
        output.write("\n".join(text))


if __name__ == "__main__":
    main()
