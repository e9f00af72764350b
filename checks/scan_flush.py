#!/usr/bin/env python3
import argparse
import glob
import os
import re
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
KIT_CELLS = os.path.join(FLOW_HOME, "platforms/asap7/verilog/stdcell")
KIT_FILES = ["asap7sc7p5t_AO_RVT_TT_201020.v", "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
             "asap7sc7p5t_OA_RVT_TT_201020.v", "asap7sc7p5t_SEQ_RVT_TT_220101.v",
             "asap7sc7p5t_SIMPLE_RVT_TT_201020.v", "empty.v"]
CLOCK_GATE = os.path.join(ROOT, "tb/cells/ICGx1_ASAP7_75t_R.sv")
FLAVOURS = ["R", "L", "SL"]
FLOP = re.compile(r"^(SDF|DFF|ASYNC_DFF)\w*_ASAP7_75t_\w+$")
KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "reg", "assign",
            "supply0", "supply1", "tri", "logic"}


def fail(message):
    print(f"SCAN FLUSH FAIL: {message}")
    sys.exit(1)


def read(path):
    try:
        with open(path) as file:
            return file.read()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")


def write(path, text):
    with open(path, "w") as file:
        file.write(text)


# NETLIST
def split_modules(text):
    return {match.group(1): match.group(2)
            for match in re.finditer(r"^\s*module\s+(\S+?)\s*\((.*?)^\s*endmodule", text, re.S | re.M)}


def ports(body):
    found = {}
    for direction, msb, lsb, names in re.findall(
            r"^\s*(input|output|inout)\s+(?:wire\s+)?(?:\[(\d+):(\d+)\]\s*)?([^;]+);", body, re.M):
        width = abs(int(msb) - int(lsb)) + 1 if msb else 1
        for name in names.split(","):
            found[name.strip()] = (direction, width)
    return found


def cells(body):
    counts = {}
    for cell in re.findall(r"^\s*([A-Za-z_][\w$]*)\s+(?:\\\S+|[A-Za-z_][\w$]*)\s*\(", body, re.M):
        if cell not in KEYWORDS:
            counts[cell] = counts.get(cell, 0) + 1
    return counts


def count_flops(name, modules, seen=()):
    if name in seen:
        fail(f"module {name} instantiates itself")
    total = 0
    for cell, count in cells(modules[name]).items():
        if FLOP.match(cell):
            total += count
        elif cell in modules:
            total += count * count_flops(cell, modules, seen + (name,))
    return total


# Crosses or cuts the connections of two scan inputs in a copy of the netlist,
# for the check's own bad case.
def damage(text, top, kind, first, second):
    start = re.search(rf"^\s*module\s+{re.escape(top)}\b", text, re.M).start()
    end = text.index("endmodule", start)
    body = text[start:end]
    pin = r"\(\s*scan_in\[{}\]\s*\)"
    if not re.search(pin.format(first), body) or not re.search(pin.format(second), body):
        fail(f"the bad case found no connection of scan_in[{first}] or scan_in[{second}]")
    if kind == "swap":
        body = re.sub(pin.format(first), "(SCAN_IN_SWAPPED)", body)
        body = re.sub(pin.format(second), f"(scan_in[{first}])", body)
        body = body.replace("(SCAN_IN_SWAPPED)", f"(scan_in[{second}])")
    else:
        body = re.sub(pin.format(first), "()", body)
    return text[:start] + body + text[end:]


# CELL MODELS
# The kit ships its models for the R flavour only, and the netlists use L and
# SL as well, so a renamed copy is made for each flavour at run time. Each
# flop output gets a 20 ps delay, because the clock tree's buffers have none
# in simulation and a flop behind a deeper branch would otherwise take the
# new value of the flop before it. The kit's clock gate is replaced by the
# project's model, which Verilator takes.
def cell_models(folder):
    os.makedirs(folder, exist_ok=True)
    paths = []
    for flavour in FLAVOURS:
        for name in KIT_FILES:
            text = read(os.path.join(KIT_CELLS, name))
            text, removed = re.subn(r"^`celldefine\s*\nmodule ICGx1_ASAP7_75t_R\b.*?^endmodule\s*\n`endcelldefine",
                                    "", text, flags=re.S | re.M)
            if "SEQ" in name:
                if removed != 1:
                    fail(f"the clock gate's model was not found once in {name}")
                text, delayed = re.subn(r"^(\s*)buf \((QN?), (\w+)\);", r"\1assign #0.02 \2 = \3;", text, flags=re.M)
                if delayed == 0:
                    fail(f"no flop output found in {name}")
            if flavour != "R":
                text = re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{flavour}", text)
            path = os.path.join(folder, f"{flavour}_{name}")
            write(path, text)
            paths.append(path)
        text = read(CLOCK_GATE).replace("ICGx1_ASAP7_75t_R", f"ICGx1_ASAP7_75t_{flavour}")
        path = os.path.join(folder, f"ICGx1_ASAP7_75t_{flavour}.sv")
        write(path, text)
        paths.append(path)
    return paths


# HARNESS
# Clocks take the shift clock, resets the reset, every other input 0.
def harness(top, top_ports, chains):
    lines = [
        "`timescale 1ns/1ps",
        "module scan_flush_level (",
        "  input  logic clk,",
        "  input  logic reset_active,",
        "  input  logic scan_en,",
        f"  input  logic [{chains - 1}:0] scan_in,",
        f"  output logic [{chains - 1}:0] scan_out",
        ");",
        f"  {top} u_level (",
    ]
    connections = []
    for name, (direction, width) in top_ports.items():
        if name in ("scan_en", "scan_in", "scan_out"):
            value = name
        elif direction != "input":
            value = ""
        elif name == "clk" or name.endswith("_clk"):
            value = "clk"
        elif re.search(r"(^|_)rst_n$|(^|_)reset_n$", name):
            value = "~reset_active"
        elif re.search(r"(^|_)(rst|reset)$", name):
            value = "reset_active"
        else:
            value = f"{width}'d0"
        connections.append(f"    .{name} ({value})")
    lines.append(",\n".join(connections))
    lines += ["  );", "endmodule", ""]
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", required=True, action="append",
                        help="the level's netlist first, then those of its hardened partitions")
    parser.add_argument("--out", required=True)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=3600)
    parser.add_argument("--bad", choices=["swap", "cut"])
    parser.add_argument("--command",
                        help="a four-state simulator's command that compiles and runs at once; "
                             "{files}, {top}, {seed} and {threads} are replaced, and without it "
                             "Verilator builds and runs the bench")
    arguments = parser.parse_args()

    out = os.path.abspath(arguments.out)
    os.makedirs(out, exist_ok=True)
    netlists = [os.path.abspath(path) for path in arguments.netlist]

    modules = {}
    for path in netlists:
        modules.update(split_modules(read(path)))
    if arguments.top not in modules:
        fail(f"module {arguments.top} is not in {netlists[0]}")
    top_ports = ports(modules[arguments.top])
    for name in ("scan_en", "scan_in", "scan_out"):
        if name not in top_ports:
            fail(f"{arguments.top} has no port {name}")
    chains = top_ports["scan_in"][1]
    if top_ports["scan_out"][1] != chains:
        fail(f"scan_in has {chains} bits and scan_out {top_ports['scan_out'][1]}")
    flops = count_flops(arguments.top, modules)
    if flops == 0:
        fail(f"{arguments.top} has no flip-flop")
    print(f"{arguments.top}: {chains} chains, {flops} flip-flops")

    if arguments.bad:
        copy = os.path.join(out, "damaged.v")
        write(copy, damage(read(netlists[0]), arguments.top, arguments.bad, 0, 1))
        netlists[0] = copy
        action = "swapped with scan_in[1]" if arguments.bad == "swap" else "cut"
        print(f"bad case: scan_in[0] {action} in {copy}")

    sources = cell_models(os.path.join(out, "cells"))
    sources += sorted(glob.glob(os.path.join(ROOT, "macros/*.sv")))
    sources += netlists
    write(os.path.join(out, "scan_flush_level.sv"), harness(arguments.top, top_ports, chains))
    sources += [os.path.join(out, "scan_flush_level.sv"), os.path.join(ROOT, "checks/scan_flush_tb.sv")]

    started = time.time()
    if arguments.command:
        simulate(arguments, out, sources, chains, flops, started)
        return

    # BUILD
    build = ["verilator", "--binary", "--timing", "--top-module", "scan_flush_tb",
             f"-GCHAINS={chains}", f"-GFLOPS={flops}", f"-GSEED={arguments.seed}",
             "--x-assign", "unique", "--x-initial", "unique",
             "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-SPECIFYIGN",
             "--build-jobs", str(arguments.threads),
             "-MAKEFLAGS", "OPT_FAST=-O1 OPT_SLOW=-O0 OPT_GLOBAL=-O1", "-Mdir", os.path.join(out, "obj"),
             "-o", "scan_flush"] + sources
    try:
        with open(os.path.join(out, "build.log"), "w") as log:
            result = subprocess.run(build, stdout=log, stderr=subprocess.STDOUT, cwd=out)
    except OSError as error:
        fail(f"cannot start verilator: {error.strerror}")
    if result.returncode != 0:
        fail(f"the testbench did not build, see {out}/build.log")
    built = time.time()

    # RUN
    # Flops start from random values, so the flush has to clear them.
    run = [os.path.join(out, "obj/scan_flush"), "+verilator+rand+reset+2", f"+verilator+seed+{arguments.seed}"]
    try:
        result = subprocess.run(run, capture_output=True, text=True, cwd=out, timeout=arguments.timeout)
    except subprocess.TimeoutExpired:
        fail(f"the simulation ran past {arguments.timeout} s")
    write(os.path.join(out, "run.log"), result.stdout + result.stderr)
    finished = time.time()

    print_verdict(result.stdout, result.returncode, out, f"build {built - started:.0f} s, simulation {finished - built:.0f} s")


# A run passes only with its one verdict line PASS and exit 0.
def print_verdict(stdout, returncode, out, times):
    report = [line for line in stdout.splitlines()
              if line.startswith(("chain ", "flops on chains", "SCAN FLUSH"))]
    print("\n".join(report))
    print(times)
    verdict = [line for line in report if line.startswith("SCAN FLUSH")]
    if returncode != 0 or len(verdict) != 1 or not verdict[0].startswith("SCAN FLUSH PASS"):
        if not verdict:
            fail(f"the simulation ended without a verdict (exit {returncode}), see {out}/run.log")
        sys.exit(1)


# FOUR-STATE SIMULATOR
# Its flops start unknown rather than random, so the flush must clear them
# as well. The bench's parameters are set in a module of their own, which
# is the top of the run.
def simulate(arguments, out, sources, chains, flops, started):
    main_module = os.path.join(out, "scan_flush_main.sv")
    write(main_module, "\n".join([
        "`timescale 1ns/1ps",
        "module scan_flush_main;",
        f"  scan_flush_tb #(.CHAINS({chains}), .FLOPS({flops}), .SEED({arguments.seed})) u_tb ();",
        "endmodule", ""]))
    files = os.path.join(out, "files.f")
    write(files, "\n".join(sources + [main_module]) + "\n")
    command = arguments.command.format(files=files, top="scan_flush_main", seed=arguments.seed,
                                       threads=arguments.threads)
    try:
        result = subprocess.run(command, shell=True, capture_output=True, text=True, cwd=out,
                                timeout=arguments.timeout)
    except subprocess.TimeoutExpired:
        fail(f"the simulation ran past {arguments.timeout} s")
    write(os.path.join(out, "run.log"), result.stdout + result.stderr)
    print_verdict(result.stdout, result.returncode, out, f"build and simulation {time.time() - started:.0f} s")


if __name__ == "__main__":
    main()
