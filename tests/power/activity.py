#!/usr/bin/env python3
"""Switching activity of a netlist over one interval"""

import argparse
import os
import re
import subprocess
import sys
import time

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(os.path.dirname(HERE))
MODELS = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/verilog/stdcell")
MODEL_FILES = ["asap7sc7p5t_AO_RVT_TT_201020.v", "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
               "asap7sc7p5t_OA_RVT_TT_201020.v", "asap7sc7p5t_SIMPLE_RVT_TT_201020.v"]
# The kit's sequential models update their primitives at once, which in a
# zero-delay netlist lets a flop see the new value of a flop on an earlier
# leaf of the clock tree (the reset synchronizers released a cycle early).
SEQUENTIAL_MODELS = os.path.join(HERE, "sequential_cells.v")
MACRO_MODEL = os.path.join(ROOT, "models", "fakeregfile_128x64.v")
WINDOW = os.path.join(HERE, "power_window.sv")
PERIOD = "+period_ns=1.06667"

NET_LINE = re.compile(r"^(\s*)\((\S+) \(T0 (\d+)\) \(T1 (\d+)\) \(TZ (\d+)\) \(TX (\d+)\) \(TB (\d+)\) \(TC (\d+)\)\)\s*$")
INSTANCE_LINE = re.compile(r"^\s*\(INSTANCE (\S+)\s*$")
DURATION_LINE = re.compile(r"^\(DURATION (\d+)\)\s*$")


def fail(message):
    print(f"activity: FAIL {message}")
    sys.exit(1)


def prepare_netlist(source, target, models):
    text = open(source).read()

    # The kit models cover the RVT cells only, and the flavours share their function.
    text, renamed = re.subn(r"\b(\w+_ASAP7_75t)_(?:L|SL)\b", r"\1_R", text)
    text, dropped = re.subn(r"^\s*(?:FILLER|TAPCELL|DECAP)\w*\s+[^;]*;\s*$", "", text, flags=re.M)
    if not re.search(r"^module primdist\b", text, re.M):
        fail(f"{source} has no module primdist")

    # Every cell needs a model
    known = set()
    for path in models:
        known.update(re.findall(r"^\s*module\s+(\w+)", open(path).read(), re.M))
    used = set(re.findall(r"^\s*([A-Za-z_]\w*)\s+(?:\\\S+|[A-Za-z_]\w*)\s*\(", text, re.M)) - {"module"}
    missing = sorted(used - known)
    if missing:
        fail(f"{source} uses cells without a model: {' '.join(missing[:10])}")
    with open(target, "w") as handle:
        handle.write("`timescale 1ns/1ps\n" + text)
    print(f"activity: {source}: {renamed} cells moved to their RVT model, "
          f"{dropped} fill, tap and decap cells left out")


def build(args):
    if args.top == "idle_tb":
        harness = [WINDOW, os.path.join(HERE, "idle_tb.sv")]
    else:
        if not args.bench:
            fail("the testbench's run needs its files (--bench)")
        harness = [WINDOW] + args.bench + [os.path.join(HERE, "bench_window.sv")]
    models = [os.path.join(MODELS, name) for name in MODEL_FILES] + [SEQUENTIAL_MODELS, MACRO_MODEL]
    for path in [args.netlist] + models + harness:
        if not os.path.isfile(path):
            fail(f"missing {path}")
    os.makedirs(args.work, exist_ok=True)
    binary = os.path.join(args.work, "obj", "V" + args.top)
    if os.path.exists(binary):
        os.remove(binary)

    # Copy the netlist for the simulator
    netlist = os.path.join(args.work, "netlist.v")
    prepare_netlist(args.netlist, netlist, models)

    # Build the simulation with SAIF tracing
    # --trace-underscore keeps the nets and cells whose names begin with an
    # underscore, which are most of a flat netlist.
    command = ["verilator", "--binary", "--timing", "--trace-saif", "--trace-underscore",
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-UNOPTFLAT",
               "--x-initial", "unique", "--x-assign", "unique",
               "--top-module", args.top, "-j", str(args.threads), "--output-split-cfuncs", "1000",
               "-MAKEFLAGS", "OPT_FAST=-O0",
               "-Mdir", os.path.join(args.work, "obj")] + [netlist] + models + harness
    log = os.path.join(args.work, "build.log")
    with open(os.path.join(args.work, "build.cmd"), "w") as handle:
        handle.write(" ".join(command) + "\n")
    print(f"activity: building {args.top} on {args.netlist} with Verilator, {args.threads} threads")
    start = time.time()
    with open(log, "w") as handle:
        try:
            result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=args.timeout)
        except subprocess.TimeoutExpired:
            fail(f"the build took over {args.timeout} s (log {log})")
    if result.returncode != 0 or not os.path.isfile(binary):
        print(open(log).read()[-3000:])
        fail(f"the build failed (log {log})")
    print(f"activity: built {binary} in {time.time() - start:.0f} s")
    return 0


def simulate(args, binary, plusargs, stem):
    saif = os.path.join(args.work, stem + ".saif")
    log = os.path.join(args.work, stem + ".log")
    if os.path.exists(saif):
        os.remove(saif)
    command = [binary, "+verilator+seed+1", f"+power_saif={saif}"] + plusargs
    print(f"activity: running {stem}: {' '.join(plusargs)}")
    start = time.time()
    with open(log, "w") as handle:
        try:
            result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=args.timeout,
                                    cwd=args.work)
        except subprocess.TimeoutExpired:
            fail(f"run {stem} took over {args.timeout} s (log {log})")
    text = open(log).read()
    opened = re.search(r"^power window: open at ([0-9.]+) ns", text, re.M)
    closed = re.search(r"^power window: closed at ([0-9.]+) ns", text, re.M)
    if result.returncode != 0 or not opened or not closed or not os.path.isfile(saif):
        print(text[-2000:])
        fail(f"run {stem} ended without its window or its SAIF (exit {result.returncode}, log {log})")
    print(f"activity: {stem} ran in {time.time() - start:.0f} s, window open at {opened.group(1)} ns, "
          f"run ended at {closed.group(1)} ns")
    return saif, text


def difference(before, after, target, scope):
    """Transitions and high time of each net between the two runs' ends, under the scope only.

    Both SAIF files come from one binary with one seed, so they list the same
    nets in the same order, and the earlier run is the later one cut short at
    the window's opening. Verilator counts every net from time 0, which is
    why the window is the difference of two runs and not a trace started late.
    """
    scope_path = scope.split("/")
    stack = []
    duration = None
    nets = kept = 0

    def path():
        return [name for kind, name, _ in stack if kind == "INSTANCE"]

    def inside():
        return path()[:len(scope_path)] == scope_path

    out = open(target, "w")
    with open(before) as first, open(after) as second:
        for number, (line_a, line_b) in enumerate(zip(first, second), 1):
            match_a, match_b = NET_LINE.match(line_a), NET_LINE.match(line_b)
            if match_b:
                if not match_a or match_a.group(2) != match_b.group(2):
                    fail(f"line {number} of {before} and {after} name different nets")
                nets += 1
                if not inside():
                    continue
                high = int(match_b.group(4)) - int(match_a.group(4))
                toggles = int(match_b.group(8)) - int(match_a.group(8))
                if duration is None or high < 0 or high > duration or toggles < 0:
                    fail(f"line {number}: net {match_b.group(2)} has {high} high and {toggles} transitions "
                         f"in a window of {duration}")
                out.write(f"{match_b.group(1)}({match_b.group(2)} (T0 {duration - high}) (T1 {high}) "
                          f"(TZ 0) (TX 0) (TB 0) (TC {toggles}))\n")
                kept += 1
                continue

            match_d = DURATION_LINE.match(line_b)
            if match_d:
                match_start = DURATION_LINE.match(line_a)
                if not match_start:
                    fail(f"line {number} of {before} is not its DURATION")
                duration = int(match_d.group(1)) - int(match_start.group(1))
                if duration <= 0:
                    fail(f"the window of {after} after {before} is {duration} long")
                out.write(f"(DURATION {duration})\n")
                continue
            if line_a.strip() != line_b.strip():
                fail(f"line {number} of {before} and {after} differ in structure")

            # Keep the scope, the instances above it and the header
            instance = INSTANCE_LINE.match(line_b)
            if instance:
                stack.append(("INSTANCE", instance.group(1), False))
                shown = inside() or scope_path[:len(path())] == path()
                stack[-1] = ("INSTANCE", instance.group(1), shown)
                name = instance.group(1)
                if len(path()) > len(scope_path):
                    # The database escapes the brackets of the flat netlist's names
                    name = re.sub(r"([\[\]])", r"\\\1", name)
                if shown:
                    out.write(line_b.replace(instance.group(1), name, 1))
                continue
            if line_b.strip() == "(NET":
                stack.append(("NET", None, inside()))
                if inside():
                    out.write(line_b)
                continue
            if line_b.strip() == ")" and stack:
                if stack.pop()[2]:
                    out.write(line_b)
                continue
            if stack:
                fail(f"line {number} of {after} is not understood: {line_b.strip()[:60]}")
            out.write(line_b)
        if first.readline() or second.readline():
            fail(f"{before} and {after} differ in length")
    out.close()
    if kept == 0:
        fail(f"no net under {scope} in {after}")
    print(f"activity: {kept} of {nets} nets lie under {scope}, in a window of {duration} time units")


def run(args):
    binary = os.path.join(args.work, "obj", "V" + args.top)
    if not os.path.isfile(binary):
        fail(f"missing {binary}: build it first")
    if args.top == "idle_tb":
        plusargs = [PERIOD, f"+cycles={args.cycles}"]
        verdict = "IDLE PASS"
    else:
        plusargs = [PERIOD, f"+test={args.test}"]
        verdict = "BENCH PASS"

    # Run to the window's opening, then to the end
    before, _ = simulate(args, binary, plusargs + ["+power_stop_at_open"], f"{args.interval}.to_open")
    after, log = simulate(args, binary, plusargs, f"{args.interval}.to_end")
    for line in log.splitlines():
        if line.startswith(("idle:", "IDLE", "BENCH", "power window", "FIGURE")):
            print("  " + line)
    if not re.search(rf"^{verdict}$", log, re.M):
        fail(f"the run did not end in {verdict}")

    # Keep the window's activity under the design
    partial = args.saif + ".new"
    difference(before, after, partial, f"{args.top}/dut")
    os.replace(partial, args.saif)
    for path in (before, after):
        os.remove(path)
    print(f"activity: PASS wrote {args.saif}")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    steps = parser.add_subparsers(dest="step", required=True)
    build_step = steps.add_parser("build", help="build a netlist's simulation")
    build_step.add_argument("--netlist", required=True)
    build_step.add_argument("--bench", nargs="*", default=[], help="the locked testbench's files")
    run_step = steps.add_parser("run", help="simulate one interval and write its SAIF")
    run_step.add_argument("--interval", required=True)
    run_step.add_argument("--saif", required=True)
    run_step.add_argument("--test", default="all_ordered", help="the testbench's test")
    run_step.add_argument("--cycles", type=int, default=2000, help="idle core_clk cycles")
    for step in (build_step, run_step):
        step.add_argument("--top", required=True, choices=["idle_tb", "primdist_tb"])
        step.add_argument("--work", required=True)
        step.add_argument("--threads", type=int, default=4)
        step.add_argument("--timeout", type=int, default=3600)
    args = parser.parse_args()
    args.work = os.path.abspath(args.work)
    return build(args) if args.step == "build" else run(args)


if __name__ == "__main__":
    sys.exit(main())
