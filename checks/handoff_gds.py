#!/usr/bin/env python3
import argparse
import re
import sys

import klayout.db

parser = argparse.ArgumentParser()
parser.add_argument("--gds", required=True)
parser.add_argument("--lef", required=True)
parser.add_argument("--cell", required=True)
args = parser.parse_args()

# ABSTRACT SIZE
try:
    with open(args.lef) as handle:
        text = handle.read()
except OSError:
    sys.exit(f"HANDOFF GDS ERROR {args.lef} is missing")
size = re.search(r"^MACRO " + re.escape(args.cell) + r"\n.*?^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", text, re.M | re.S)
if not size:
    sys.exit(f"HANDOFF GDS ERROR {args.lef} has no macro {args.cell}")
width, height = float(size.group(1)), float(size.group(2))

# LAYOUT
layout = klayout.db.Layout()
try:
    layout.read(args.gds)
except RuntimeError as error:
    sys.exit(f"HANDOFF GDS ERROR {args.gds} does not read: {error}")
tops = [cell.name for cell in layout.top_cells()]
faults = []
if tops != [args.cell]:
    faults.append(f"top cells are {', '.join(tops)}, not {args.cell} alone")
else:
    box = layout.top_cell().dbbox()
    print(f"GDS {args.cell} {box.left:.3f} {box.bottom:.3f} {box.right:.3f} {box.top:.3f} um")
    if box.left < -0.001 or box.bottom < -0.001 or box.right > width + 0.001 or box.top > height + 0.001:
        faults.append(f"the layout's box exceeds the abstract's {width} by {height} um")
    if box.right < width - 1.0 or box.top < height - 1.0:
        faults.append(f"the layout's box is more than 1 um inside the abstract's {width} by {height} um")

for fault in faults:
    print(f"FAULT {fault}")
if faults:
    print(f"HANDOFF GDS FAIL {args.cell} {len(faults)} faults")
    sys.exit(1)
print(f"HANDOFF GDS PASS {args.cell}")
