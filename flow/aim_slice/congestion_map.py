#!/usr/bin/env python3
import argparse
import re
import subprocess


def read_overflow(report, cell):
    """Tracks over capacity summed into square cells of the given size."""
    bins = {}
    over = None
    with open(report) as text:
        for line in text:
            found = re.search(r"capacity:(\d+) usage:(\d+)", line)
            if found:
                over = int(found.group(2)) - int(found.group(1))
            found = re.search(r"bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)", line)
            if found and over is not None:
                x = (float(found.group(1)) + float(found.group(3))) / 2
                y = (float(found.group(2)) + float(found.group(4))) / 2
                key = (int(x // cell), int(y // cell))
                bins[key] = bins.get(key, 0) + over
                over = None
    return bins


def read_outlines(def_file):
    """Die polygon and the boxes of the partitions in a placed DEF."""
    units = 1000.0
    die = []
    blocks = []
    sizes = {}
    with open(def_file) as text:
        content = text.read()
    found = re.search(r"UNITS DISTANCE MICRONS (\d+)", content)
    if found:
        units = float(found.group(1))
    found = re.search(r"DIEAREA (.*?);", content)
    if found:
        die = [(int(x) / units, int(y) / units) for x, y in re.findall(r"\( (-?\d+) (-?\d+) \)", found.group(1))]
    for name, size in re.findall(r"#\s*SIZE (\S+) ([\d.]+ [\d.]+)", content):
        sizes[name] = size
    for inst, master, x, y, orient in re.findall(
            r"- (u_\w+) (probe_tile|compactor) \+ (?:FIXED|PLACED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", content):
        blocks.append((inst, master, int(x) / units, int(y) / units))
    return die, blocks


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--report", required=True, help="congestion report of the global route")
    parser.add_argument("--def", dest="def_file", required=True, help="placed DEF, for the outline")
    parser.add_argument("--size", action="append", default=[], help="MASTER=WIDTHxHEIGHT of a partition in um")
    parser.add_argument("--cell", type=float, default=2.0, help="um a pixel before scaling")
    parser.add_argument("--out", required=True, help="PNG to write")
    args = parser.parse_args()

    sizes = {}
    for item in args.size:
        master, dims = item.split("=")
        width, height = dims.split("x")
        sizes[master] = (float(width), float(height))

    bins = read_overflow(args.report, args.cell)
    die, blocks = read_outlines(args.def_file)
    if not die:
        raise SystemExit(f"no DIEAREA in {args.def_file}")
    width = max(x for x, _ in die)
    height = max(y for _, y in die)
    columns = int(width // args.cell) + 1
    rows = int(height // args.cell) + 1
    peak = max(bins.values()) if bins else 1

    # BACKGROUND, PARTITIONS, OVERFLOW
    # Grey outside the die's bounding box is left black; partitions are dark
    # blue, and overflow runs from yellow to red at the peak.
    pixels = [[(20, 20, 20) for _ in range(columns)] for _ in range(rows)]
    for _, master, x0, y0 in blocks:
        if master not in sizes:
            raise SystemExit(f"no size given for {master}")
        block_width, block_height = sizes[master]
        for row in range(int(y0 // args.cell), min(rows, int((y0 + block_height) // args.cell) + 1)):
            for column in range(int(x0 // args.cell), min(columns, int((x0 + block_width) // args.cell) + 1)):
                pixels[row][column] = (30, 40, 90)
    for (column, row), value in bins.items():
        if 0 <= row < rows and 0 <= column < columns and value > 0:
            share = min(1.0, value / peak) ** 0.5
            pixels[row][column] = (255, int(230 * (1 - share)), 0)

    header = f"P6 {columns} {rows} 255\n".encode()
    body = bytearray()
    for row in reversed(range(rows)):
        for red, green, blue in pixels[row]:
            body += bytes((red, green, blue))
    subprocess.run(["convert", "ppm:-", "-scale", "300%", args.out], input=header + bytes(body), check=True)
    total = sum(bins.values())
    print(f"{args.out}: {total} tracks of overflow, peak {peak} in a {args.cell} um cell")


if __name__ == "__main__":
    main()
