#!/usr/bin/env python3
import argparse
import hashlib
import re
import sys
from pathlib import Path

# Fill, decap, tap and end cells have no logic function and are not counted.
PHYSICAL_ONLY = {"SPACER", "WELLTAP", "ENDCAP", "ANTENNACELL"}

# Scan ports and pins are found by these names, at the top and on the
# partitions alike.
SCAN_INPUT_PIN = "SI"
SCAN_IN = re.compile(r"^scan_in(\[\d+\])?$")
SCAN_OUT = re.compile(r"^scan_out(\[\d+\])?$")

CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
PLACEMENT = re.compile(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")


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
            print(f"ECO CHECK FAIL: {self.failed} items")
            return 1
        print("ECO CHECK PASS")
        return 0


# LEF
class Master:
    def __init__(self, name):
        self.name = name
        self.kind = ""
        self.pins = {}

    @property
    def physical(self):
        return bool(PHYSICAL_ONLY & set(self.kind.split()))

    @property
    def block(self):
        return self.kind.split()[:1] == ["BLOCK"]

    def inputs(self):
        return [pin for pin, (direction, use) in self.pins.items()
                if direction == "INPUT" and use in ("SIGNAL", "CLOCK")]

    def outputs(self):
        return [pin for pin, (direction, use) in self.pins.items()
                if direction == "OUTPUT" and use in ("SIGNAL", "CLOCK")]

    @property
    def clocked(self):
        return not self.block and any(use == "CLOCK" for direction, use in self.pins.values()
                                      if direction == "INPUT")

    @property
    def clock_gate(self):
        return self.clocked and any("CLK" in pin for pin in self.outputs())

    @property
    def sequential(self):
        return self.clocked and not self.clock_gate

    @property
    def repeater(self):
        return (not self.block and not self.clocked
                and len(self.inputs()) == 1 and len(self.outputs()) == 1)

    def clock_pin(self):
        return next(pin for pin, (direction, use) in self.pins.items()
                    if direction == "INPUT" and use == "CLOCK")


def read_lefs(paths):
    masters = {}
    for path in paths:
        if not Path(path).is_file():
            raise Unreadable(f"{path} is missing")
        master = None
        pin = None
        with open(path) as text:
            for line in text:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO" and len(words) > 1:
                    master = masters.setdefault(words[1], Master(words[1]))
                elif master is None:
                    continue
                elif words[0] == "END" and len(words) > 1 and words[1] == master.name:
                    master = None
                    pin = None
                elif words[0] == "CLASS" and pin is None:
                    master.kind = " ".join(words[1:]).rstrip(";").strip()
                elif words[0] == "PIN" and len(words) > 1:
                    pin = words[1]
                    master.pins[pin] = ["", "SIGNAL"]
                elif words[0] == "END" and pin is not None and len(words) > 1 and words[1] == pin:
                    master.pins[pin] = tuple(master.pins[pin])
                    pin = None
                elif pin is not None and words[0] == "DIRECTION":
                    master.pins[pin][0] = words[1]
                elif pin is not None and words[0] == "USE":
                    master.pins[pin][1] = words[1]
        for master in masters.values():
            master.pins = {name: tuple(value) for name, value in master.pins.items()}
    if not masters:
        raise Unreadable("no LEF macro was read")
    return masters


# DEF
class Design:
    def __init__(self, path):
        self.path = path
        self.cells = {}             # name: (master, x, y, orientation)
        self.ports = {}             # name: direction
        self.nets = {}              # name: connections, as (instance or PIN, pin)
        self.clock_nets = {}        # name: digest of the routing
        self.net_of = {}            # (instance or PIN, pin): net


def statements(lines, end):
    statement = []
    for line in lines:
        if line.startswith(end):
            if statement:
                raise Unreadable(f"unfinished statement before {end}")
            return
        stripped = line.strip()
        if not stripped:
            continue
        statement.append(stripped)
        if stripped.endswith(";"):
            yield " ".join(statement)
            statement = []
    raise Unreadable(f"no {end}")


def read_def(path):
    if not Path(path).is_file():
        raise Unreadable(f"{path} is missing")
    design = Design(path)
    sections = set()
    with open(path) as lines:
        for line in lines:
            if line.startswith("COMPONENTS "):
                sections.add("COMPONENTS")
                for statement in statements(lines, "END COMPONENTS"):
                    words = statement.split()
                    placed = PLACEMENT.search(statement)
                    if words[0] != "-" or placed is None:
                        raise Unreadable(f"{path}: unread component: {statement[:80]}")
                    design.cells[words[1]] = (words[2], int(placed.group(2)), int(placed.group(3)),
                                              placed.group(4))
            elif line.startswith("PINS "):
                sections.add("PINS")
                for statement in statements(lines, "END PINS"):
                    words = statement.split()
                    direction = re.search(r"\+\s+DIRECTION\s+(\S+)", statement)
                    design.ports[words[1]] = direction.group(1) if direction else ""
            elif line.startswith("NETS "):
                sections.add("NETS")
                for statement in statements(lines, "END NETS"):
                    head, _, rest = statement.partition(" + ")
                    words = head.split()
                    if words[0] != "-":
                        raise Unreadable(f"{path}: unread net: {statement[:80]}")
                    name = words[1]
                    connections = CONNECTION.findall(head)
                    design.nets[name] = connections
                    for connection in connections:
                        design.net_of[connection] = name
                    if re.search(r"\+\s+USE\s+CLOCK\b", " + " + rest):
                        routing = re.sub(r"\s+", " ", rest)
                        design.clock_nets[name] = hashlib.sha1(routing.encode()).hexdigest()
    missing = {"COMPONENTS", "PINS", "NETS"} - sections
    if missing:
        raise Unreadable(f"{path}: no {', '.join(sorted(missing))} section")
    return design


# NETLIST TRACING
def master_of(design, masters, instance):
    name = design.cells[instance][0]
    if name not in masters:
        raise Unreadable(f"{design.path}: master {name} of {instance} is in no LEF")
    return masters[name]


def driver(design, masters, net):
    for instance, pin in design.nets.get(net, ()):
        if instance == "PIN":
            if design.ports.get(pin) == "INPUT":
                return (instance, pin)
        elif pin in master_of(design, masters, instance).outputs():
            return (instance, pin)
    return None


def source(design, masters, instance, pin):
    """The first element before a pin that is not a buffer or an inverter."""
    seen = set()
    while True:
        net = design.net_of.get((instance, pin))
        found = driver(design, masters, net) if net else None
        if found is None or found[0] == "PIN":
            return found
        master = master_of(design, masters, found[0])
        if not master.repeater or found in seen:
            return found
        seen.add(found)
        instance, pin = found[0], master.inputs()[0]


def scan_sinks(design, masters, instance, pin):
    """Scan inputs and scan outputs reached from an output through buffers and inverters."""
    sinks = []
    pending = [design.net_of.get((instance, pin))]
    seen = set()
    while pending:
        net = pending.pop()
        if net is None or net in seen:
            continue
        seen.add(net)
        for load, load_pin in design.nets.get(net, ()):
            if load == "PIN":
                if SCAN_OUT.match(load_pin):
                    sinks.append((load, load_pin))
                continue
            master = master_of(design, masters, load)
            if load_pin in master.outputs():
                continue
            if master.sequential and load_pin == SCAN_INPUT_PIN:
                sinks.append((load, load_pin))
            elif master.block and SCAN_IN.match(load_pin):
                sinks.append((load, load_pin))
            elif master.repeater:
                pending.append(design.net_of.get((load, master.outputs()[0])))
    return sinks


# CHANGES
def logic_cells(design, masters):
    return {name for name, (master, *_) in design.cells.items()
            if not master_of(design, masters, name).physical and not master_of(design, masters, name).block}


def changes(start, final, masters):
    before = logic_cells(start, masters)
    after = logic_cells(final, masters)
    added = sorted(after - before)
    removed = sorted(before - after)
    moved = []
    resized = []
    for name in before & after:
        master, x, y, orientation = start.cells[name]
        new_master, new_x, new_y, new_orientation = final.cells[name]
        if (x, y, orientation) != (new_x, new_y, new_orientation):
            moved.append(name)
        elif master != new_master:
            resized.append(name)
    return before, added, removed, sorted(moved), sorted(resized)


def share(count, total):
    return 100.0 * count / total if total else 100.0


def check_top(verdict, start, final, masters, limit):
    before, added, removed, moved, resized = changes(start, final, masters)
    changed = len(added) + len(moved)
    percent = share(changed, len(before))
    verdict.item(percent <= limit, "share/top",
                 f"{len(added)} added and {len(moved)} moved of {len(before)} cells = {changed} "
                 f"({percent:.2f}%, at most {limit:g}%); {len(removed)} removed, {len(resized)} resized")
    return added


def check_partition(verdict, name, start, final, partition_start, partition_final, masters, limit):
    instances = sorted(cell for cell, (master, *_) in start.cells.items() if master == name)
    if not instances:
        verdict.item(False, f"share/{name}", f"no instance of {name} in {start.path}")
        return
    before, added, removed, moved, resized = changes(partition_start, partition_final, masters)
    changed = len(added) + len(moved)
    shifted = [cell for cell in instances if final.cells.get(cell) != start.cells[cell]]
    if shifted:
        changed = len(before)
    percent = share(changed, len(before))
    text = (f"{changed} of {len(before)} cells added or moved ({percent:.2f}%, at most {limit:g}%) "
            f"in {len(instances)} instance{'s' if len(instances) > 1 else ''}")
    if shifted:
        text += f"; {', '.join(shifted)} moved, replaced or removed"
    else:
        text += f"; {len(removed)} removed, {len(resized)} resized inside"
    verdict.item(percent <= limit, f"share/{name}", text)

    memories = {cell: place for cell, place in partition_start.cells.items()
                if master_of(partition_start, masters, cell).block}
    shifted = sorted(cell for cell, place in memories.items() if partition_final.cells.get(cell) != place)
    verdict.item(not shifted, f"macros/{name}",
                 f"{len(memories)} macros; " + (", ".join(shifted[:5]) + " moved or removed" if shifted else "none moved"))


def clock_tree(design, masters):
    cells = {}
    for net in design.clock_nets:
        found = driver(design, masters, net)
        if found and found[0] != "PIN":
            cells[found[0]] = design.cells[found[0]]
    return cells


def check_clock_tree(verdict, start, final, masters, new_flops):
    before = clock_tree(start, masters)
    after = clock_tree(final, masters)
    faults = [f"{cell} removed" for cell in sorted(set(before) - set(after))]
    faults += [f"{cell} added" for cell in sorted(set(after) - set(before))]
    faults += [f"{cell} changed" for cell in sorted(set(before) & set(after)) if before[cell] != after[cell]]
    verdict.item(not faults, "clock/cells",
                 f"{len(before)} cells drive clock nets; " + (", ".join(faults[:5]) + (
                     f" and {len(faults) - 5} more" if len(faults) > 5 else "") if faults else "none changed"))

    faults = [f"{net} removed" for net in sorted(set(start.clock_nets) - set(final.clock_nets))]
    faults += [f"{net} added" for net in sorted(set(final.clock_nets) - set(start.clock_nets))]
    rerouted = 0
    for net in sorted(set(start.clock_nets) & set(final.clock_nets)):
        old = set(start.nets[net])
        new = set(final.nets[net])
        joined = {connection for connection in new - old if connection[0] in new_flops}
        if old - new or new - old - joined:
            faults.append(f"{net} connects {len(old - new)} pins fewer and {len(new - old - joined)} others")
        elif start.clock_nets[net] != final.clock_nets[net]:
            if joined:
                rerouted += 1
            else:
                faults.append(f"{net} has other wires")
    text = f"{len(start.clock_nets)} clock nets; "
    text += (", ".join(faults[:5]) + (f" and {len(faults) - 5} more" if len(faults) > 5 else "")
             if faults else "none changed")
    if rerouted:
        text += f"; {rerouted} rerouted to new flops"
    verdict.item(not faults, "clock/nets", text)


def check_flops(verdict, start, final, masters, added):
    flops = sorted(cell for cell in added if master_of(final, masters, cell).sequential)
    if not flops:
        verdict.item(True, "flops/clock", "no flop added")
        verdict.item(True, "flops/scan", "no flop added")
        return set()

    leaves = set()
    for net in start.clock_nets:
        for instance, pin in start.nets[net]:
            if instance != "PIN" and instance in start.cells and master_of(start, masters, instance).sequential:
                leaves.add(net)
                break
    faults = []
    for flop in flops:
        net = final.net_of.get((flop, master_of(final, masters, flop).clock_pin()))
        if net is None:
            faults.append(f"{flop} has no clock")
        elif net not in leaves:
            faults.append(f"{flop} is clocked by {net}, which is no clock leaf of the start")
        elif driver(start, masters, net) != driver(final, masters, net):
            faults.append(f"{flop} is clocked by {net}, whose driver changed")
    verdict.item(not faults, "flops/clock",
                 f"{len(flops)} added; " + ("; ".join(faults[:5]) if faults else "each on a clock leaf of the start"))

    faults = []
    added_set = set(added)
    for flop in flops:
        master = master_of(final, masters, flop)
        if SCAN_INPUT_PIN not in master.pins:
            faults.append(f"{flop} ({master.name}) is no scan flop")
            continue
        upstream = source(final, masters, flop, SCAN_INPUT_PIN)
        while upstream and upstream[0] in added_set and master_of(final, masters, upstream[0]).sequential:
            upstream = source(final, masters, upstream[0], SCAN_INPUT_PIN)
        if upstream is None or (upstream[0] != "PIN" and upstream[0] not in start.cells) \
                or (upstream[0] == "PIN" and upstream[1] not in start.ports):
            faults.append(f"{flop} takes its scan input from no element of the start")
            continue
        sinks = []
        pending = [flop]
        visited = set()
        while pending:
            cell = pending.pop()
            if cell in visited:
                continue
            visited.add(cell)
            for output in master_of(final, masters, cell).outputs():
                for sink in scan_sinks(final, masters, cell, output):
                    if sink[0] in added_set:
                        pending.append(sink[0])
                    else:
                        sinks.append(sink)
        if not sinks:
            faults.append(f"{flop} drives no scan input of the start")
            continue
        for sink in sinks:
            if source(start, masters, *sink) != upstream:
                faults.append(f"{flop} joins {' '.join(upstream)} to {' '.join(sink)}, which were no link of a chain")
    verdict.item(not faults, "flops/scan",
                 f"{len(flops)} added; " + ("; ".join(faults[:5]) if faults else "each between two links of a start chain"))
    return set(flops)


def main():
    parser = argparse.ArgumentParser(description="What an ECO changed against its start, beyond sign-off's frozen check")
    parser.add_argument("--start", required=True, help="DEF of the start database")
    parser.add_argument("--final", required=True, help="DEF after the ECO")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--partition", nargs=3, action="append", default=[],
                        metavar=("MASTER", "START_DEF", "FINAL_DEF"))
    parser.add_argument("--top-limit", type=float, required=True, help="percent of the top's cells")
    parser.add_argument("--partition-limit", type=float, required=True, help="percent of a partition's cells")
    arguments = parser.parse_args()

    verdict = Verdict()
    try:
        masters = read_lefs(arguments.lef)
        start = read_def(arguments.start)
        final = read_def(arguments.final)
        partitions = [(name, read_def(before), read_def(after) if after != before else None)
                      for name, before, after in arguments.partition]
    except Unreadable as error:
        verdict.item(False, "input", str(error))
        return verdict.finish()

    try:
        added = check_top(verdict, start, final, masters, arguments.top_limit)
        for name, before, after in partitions:
            check_partition(verdict, name, start, final, before, after or before, masters,
                            arguments.partition_limit)
        new_flops = check_flops(verdict, start, final, masters, added)
        check_clock_tree(verdict, start, final, masters, new_flops)
    except Unreadable as error:
        verdict.item(False, "input", str(error))
    except Exception as error:
        verdict.item(False, "stopped", repr(error))
    return verdict.finish()


if __name__ == "__main__":
    sys.exit(main())
