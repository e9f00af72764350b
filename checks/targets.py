#!/usr/bin/env python3
import argparse
import hashlib
import json
import math
import re
import sys
from pathlib import Path

# SPECIFICATION'S LIMITS
SLVT_LIMIT_PCT = 28.0
SLICE_IR_LIMIT_PCT = 3.0

# Sign-off holds a level's port registers to 5% of the period or 30 ps of
# their mean arrival, whichever is larger. The specification gives no number
# for skew across the hierarchy, so the same bound applies there.
PORT_SKEW_SHARE = 0.05
PORT_SKEW_FLOOR_PS = 30.0

PARTITIONS = ("probe_tile", "compactor")
CORNERS = ("SS", "FF")

# ASAP7 masters end in the threshold flavor. Fill, decap and tap cells have
# no logic function, so they are counted apart from the cells.
STANDARD_CELL = re.compile(r"^(\w+?)_ASAP7_75t_(SL|L|R)$")
PHYSICAL_ONLY = re.compile(r"^(DECAPx\d+|FILLER|FILLERxp5|TAPCELL)$")
MACRO = re.compile(r"^(fakeram\w*|fakeregfile\w*|probe_tile|compactor)$")
FLAVORS = {"SL": "SLVT", "L": "LVT", "R": "RVT"}


class Unreadable(Exception):
    pass


class Verdict:
    def __init__(self):
        self.failed = 0

    def item(self, passed, name, text):
        if not passed:
            self.failed += 1
        print(f"{'PASS' if passed else 'FAIL'}  {name}  {text}")

    def info(self, name, text):
        print(f"INFO  {name}  {text}")

    def finish(self):
        if self.failed:
            print(f"TARGETS FAIL: {self.failed} items")
            return 1
        print("TARGETS PASS")
        return 0


# INPUTS
def read_report(run):
    path = Path(run) / "report.json"
    if not path.is_file():
        raise Unreadable(f"{path} is missing")
    try:
        return json.loads(path.read_text())
    except json.JSONDecodeError as error:
        raise Unreadable(f"{path} is not JSON: {error}")


def figure(report, name, source):
    value = report.get("figures", {}).get(name)
    if not isinstance(value, (int, float)):
        raise Unreadable(f"{source} has no figure {name}")
    return float(value)


def read_components(def_path):
    path = Path(def_path)
    if not path.is_file():
        raise Unreadable(f"{path} is missing")
    data = path.read_bytes()
    text = data.decode()
    section = re.search(r"^COMPONENTS\s+(\d+)\s*;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not section:
        raise Unreadable(f"{path} has no COMPONENTS section")
    declared = int(section.group(1))
    masters = []
    for statement in section.group(2).split(";"):
        words = statement.split()
        if not words:
            continue
        if words[0] != "-" or len(words) < 3:
            raise Unreadable(f"{path}: unparsed component '{' '.join(words[:4])}'")
        masters.append(words[2])
    if len(masters) != declared:
        raise Unreadable(f"{path} declares {declared} components and lists {len(masters)}")
    digest = hashlib.sha256(data).hexdigest()
    return masters, digest


# SLVT SHARE
def count_flavors(masters, source):
    cells = {flavor: 0 for flavor in FLAVORS.values()}
    physical = {flavor: 0 for flavor in FLAVORS.values()}
    macros = {}
    for master in masters:
        match = STANDARD_CELL.match(master)
        if match:
            flavor = FLAVORS[match.group(2)]
            if PHYSICAL_ONLY.match(match.group(1)):
                physical[flavor] += 1
            else:
                cells[flavor] += 1
        elif MACRO.match(master):
            macros[master] = macros.get(master, 0) + 1
        else:
            raise Unreadable(f"{source}: master {master} is neither an ASAP7 cell nor a known macro")
    return cells, physical, macros


def share_text(cells, physical):
    total = sum(cells.values())
    share = 100.0 * cells["SLVT"] / total if total else 0.0
    text = (f"{cells['SLVT']:,} SLVT of {total:,} cells ({share:.1f}%; "
            f"LVT {cells['LVT']:,}, RVT {cells['RVT']:,}), at most {SLVT_LIMIT_PCT:g}%; "
            f"{sum(physical.values()):,} fill, decap and tap cells not counted "
            f"({physical['SLVT']:,} of them SLVT)")
    return total > 0 and share <= SLVT_LIMIT_PCT, text


def check_slvt(verdict, defs, runs, reports):
    counts = {}
    for level in PARTITIONS + ("aim_slice",):
        masters, digest = read_components(defs[level])
        signed = [name for name, value in reports[level].get("inputs", {}).items()
                  if name.endswith(".def") and value == digest]
        verdict.item(bool(signed), f"layout/{level}",
                     f"{defs[level]} is the DEF that {runs[level]} read" if signed
                     else f"{defs[level]} is not the DEF that {runs[level]} read")
        counts[level] = count_flavors(masters, defs[level])
        passed, text = share_text(*counts[level][:2])
        verdict.item(passed, f"slvt/{level}", text)

    # Whole slice
    top_macros = counts["aim_slice"][2]
    slice_cells = dict(counts["aim_slice"][0])
    slice_physical = dict(counts["aim_slice"][1])
    copies = []
    for level in PARTITIONS:
        number = top_macros.get(level, 0)
        if number == 0:
            raise Unreadable(f"{defs['aim_slice']} places no {level}")
        copies.append(f"{number} x {level}")
        for flavor in FLAVORS.values():
            slice_cells[flavor] += number * counts[level][0][flavor]
            slice_physical[flavor] += number * counts[level][1][flavor]
    passed, text = share_text(slice_cells, slice_physical)
    verdict.item(passed, "slvt/slice", f"{text} (top + {' + '.join(copies)})")


# STATIC IR DROP
def rail_drops(report, source):
    check = report.get("checks", {}).get("ir")
    if not check:
        raise Unreadable(f"{source} has no ir check")
    drops = {}
    for item in check.get("items", []):
        name = item.get("name", "")
        if not name.startswith("drop/"):
            continue
        match = re.match(r"^\s*([0-9.]+)\s*%", item.get("text", ""))
        if not match:
            raise Unreadable(f"{source}: unparsed ir item {name}: {item.get('text', '')!r}")
        drops[name.split("/", 1)[1]] = float(match.group(1))
    if drops:
        return drops, False
    return {"worst rail": figure(report, "ir_drop_pct", source)}, True


def check_ir(verdict, runs, reports):
    top, top_whole = rail_drops(reports["aim_slice"], runs["aim_slice"])
    partitions = {level: rail_drops(reports[level], runs[level]) for level in PARTITIONS}
    for rail, top_drop in top.items():
        worst_level = None
        worst_drop = -1.0
        for level, (drops, whole) in partitions.items():
            if rail in drops:
                drop = drops[rail]
            elif whole or top_whole:
                drop = max(drops.values())
            else:
                raise Unreadable(f"{runs[level]} has no drop item for {rail}")
            if drop > worst_drop:
                worst_level, worst_drop = level, drop
        total = top_drop + worst_drop
        verdict.item(total <= SLICE_IR_LIMIT_PCT, f"ir/{rail}",
                     f"top {top_drop:.3f}% + {worst_level} {worst_drop:.3f}% = {total:.3f}%, "
                     f"at most {SLICE_IR_LIMIT_PCT:g}%")


# CLOCK INSERTION AND SKEW
def arrival(text):
    value = float(text)
    if not math.isfinite(value):
        raise ValueError
    return value


def read_arrivals(path, corner, netlist, spef):
    path = Path(path)
    if not path.is_file():
        raise Unreadable(f"{path} is missing")
    header = {}
    registers = {}
    pins = {}
    boundary = {}
    ended = False
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split("\t")
        kind = fields[0]
        try:
            if kind in ("corner", "netlist", "spef") and len(fields) == 2:
                header[kind] = fields[1]
            elif kind == "register" and len(fields) == 3:
                registers[fields[1]] = arrival(fields[2])
            elif kind == "partition" and len(fields) == 3:
                pins[fields[1]] = arrival(fields[2])
            elif kind == "boundary" and len(fields) == 5:
                boundary.setdefault(fields[1], []).append(tuple(fields[2:]))
            elif kind == "end" and len(fields) == 1:
                ended = True
            else:
                raise ValueError
        except ValueError:
            raise Unreadable(f"{path}:{number}: unparsed line {line!r}")
    if not ended:
        raise Unreadable(f"{path} ends early")
    expected = {"corner": corner, "netlist": netlist, "spef": spef}
    for key, value in expected.items():
        if header.get(key) != value:
            raise Unreadable(f"{path} was made for {key} {header.get(key)}, not {value}")
    if not registers:
        raise Unreadable(f"{path} lists no register of the top")
    return registers, pins, boundary


def check_clocks(verdict, arrivals, runs, reports, netlist, spefs):
    period_ns = figure(reports["aim_slice"], "period_core_clk_ns", runs["aim_slice"])
    bound_ps = max(PORT_SKEW_SHARE * period_ns * 1000.0, PORT_SKEW_FLOOR_PS)
    for corner in CORNERS:
        registers, pins, boundary = read_arrivals(arrivals[corner], corner, netlist, spefs[corner])
        verdict.info(f"insertion/{corner}/top",
                     f"{min(registers.values()):.1f} to {max(registers.values()):.1f} ps "
                     f"at {len(registers):,} core_clk registers of the top")

        # Partition pins and port registers
        port_mean = {}
        for instance, pin in sorted(pins.items()):
            level = "compactor" if instance == "u_compactor" else "probe_tile"
            own = 1000.0 * figure(reports[level], f"clock_arrival_core_clk_func_{corner}_ns", runs[level])
            port_mean[instance] = pin + own
            verdict.info(f"insertion/{corner}/{instance}",
                         f"{pin:.1f} ps at {instance}/core_clk + {own:.1f} ps inside = "
                         f"{pin + own:.1f} ps at its port registers (mean)")
        if len(port_mean) != 5:
            raise Unreadable(f"{arrivals[corner]} lists {len(port_mean)} partition clock pins, not 5")

        # Far ends of each partition's port paths
        for instance in sorted(port_mean):
            far = {}
            for direction, kind, name in boundary.get(instance, []):
                if kind == "register":
                    if name not in registers:
                        raise Unreadable(f"{arrivals[corner]}: {name} has no arrival")
                    far[name] = registers[name]
                elif kind == "partition":
                    if name not in port_mean:
                        raise Unreadable(f"{arrivals[corner]}: unknown partition {name}")
                    far[f"{name} port registers"] = port_mean[name]
                elif kind != "port":
                    raise Unreadable(f"{arrivals[corner]}: {instance} meets {kind} {name}")
            if not far:
                raise Unreadable(f"{arrivals[corner]} lists no register on the ports of {instance}")
            mean = port_mean[instance]
            worst = max(far, key=lambda name: abs(far[name] - mean))
            offset = far[worst] - mean
            verdict.item(abs(offset) <= bound_ps, f"skew/{corner}/{instance}",
                         f"{len(far):,} far ends of its port paths arrive {min(far.values()):.1f} to "
                         f"{max(far.values()):.1f} ps against its port registers' {mean:.1f} ps; "
                         f"worst {offset:+.1f} ps at {worst}, at most {bound_ps:g} ps")


def main():
    parser = argparse.ArgumentParser(description="Targets of the specification that sign-off does not measure")
    parser.add_argument("--top-def", required=True)
    parser.add_argument("--tile-def", required=True)
    parser.add_argument("--compactor-def", required=True)
    parser.add_argument("--top-run", required=True)
    parser.add_argument("--tile-run", required=True)
    parser.add_argument("--compactor-run", required=True)
    parser.add_argument("--netlist", required=True, help="top netlist that the arrivals were timed on")
    for corner in CORNERS:
        parser.add_argument(f"--spef-{corner}", required=True)
        parser.add_argument(f"--arrival-{corner}", required=True)
    arguments = parser.parse_args()

    defs = {"aim_slice": arguments.top_def, "probe_tile": arguments.tile_def,
            "compactor": arguments.compactor_def}
    runs = {"aim_slice": arguments.top_run, "probe_tile": arguments.tile_run,
            "compactor": arguments.compactor_run}
    spefs = {corner: getattr(arguments, f"spef_{corner}") for corner in CORNERS}
    arrivals = {corner: getattr(arguments, f"arrival_{corner}") for corner in CORNERS}

    verdict = Verdict()
    steps = (
        ("slvt", lambda reports: check_slvt(verdict, defs, runs, reports)),
        ("ir", lambda reports: check_ir(verdict, runs, reports)),
        ("clocks", lambda reports: check_clocks(verdict, arrivals, runs, reports,
                                                arguments.netlist, spefs)),
    )
    reports = {}
    for level, run in runs.items():
        try:
            reports[level] = read_report(run)
        except Unreadable as error:
            verdict.item(False, f"input/{level}", str(error))
    if len(reports) == len(runs):
        for name, step in steps:
            try:
                step(reports)
            except Unreadable as error:
                verdict.item(False, f"input/{name}", str(error))
            except Exception as error:
                verdict.item(False, f"stopped/{name}", repr(error))
    return verdict.finish()


if __name__ == "__main__":
    sys.exit(main())
