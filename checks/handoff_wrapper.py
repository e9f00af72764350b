#!/usr/bin/env python3
import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--netlist", required=True)
parser.add_argument("--module", required=True)
parser.add_argument("--top", required=True)
parser.add_argument("--out", required=True)
args = parser.parse_args()

# PORTS OF THE MODULE
with open(args.netlist) as netlist:
    text = netlist.read()
match = re.search(r"^module\s+" + re.escape(args.module) + r"\s*\((.*?)^endmodule", text, re.M | re.S)
if not match:
    sys.exit(f"HANDOFF WRAPPER ERROR module {args.module} is not in {args.netlist}")
ports = re.findall(r"^\s*(input|output|inout)\s+(\[\d+:\d+\]\s+)?(\S+)\s*;", match.group(1), re.M)
if not ports:
    sys.exit(f"HANDOFF WRAPPER ERROR module {args.module} declares no port")

# WRAPPER
lines = [f"module {args.top} ({', '.join(name for _, _, name in ports)});"]
for direction, width, name in ports:
    lines.append(f"  {direction} {width or ''}{name};")
connections = ",\n    ".join(f".{name}({name})" for _, _, name in ports)
lines.append(f"  {args.module} u_slice (\n    {connections});")
lines.append("endmodule")
with open(args.out, "w") as wrapper:
    wrapper.write("\n".join(lines) + "\n")
print(f"{args.top}: {len(ports)} ports of {args.module}")
