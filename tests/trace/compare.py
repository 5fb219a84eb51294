#!/usr/bin/env python3
"""Port trace comparison"""

import argparse
import glob
import json
import os
import re
import subprocess
import sys
import time

PORT_LINE = re.compile(r"^\s*(input|output)\s+logic\s*(?:\[(\d+):(\d+)\])?\s*(\w+)\s*,?\s*$")
RESET_SCALAR = re.compile(r"^\s*vlSelf->(\S+) = VL_SCOPED_RAND_RESET_[IQ]\((\d+), __VscopeHash, (\d+)ull\);$")
RESET_WIDE = re.compile(r"^\s*VL_SCOPED_RAND_RESET_W\((\d+), vlSelf->(\S+), __VscopeHash, (\d+)ull\);$")
RESET_ANY = re.compile(r"VL_\w*RAND\w*")
INSTANCE = re.compile(r"^\s*(\w+)\.ctor\(this, \"([^\"]+)\"\);$")
BINARY = os.path.join("obj", "Vprimdist_tb")


class Unusable(Exception):
    pass


def say(message):
    print(f"trace: {message}", flush=True)


# Name a variable as the RTL does
# Variables of a module that Verilator keeps apart carry the module's name
# and stand for every instance of it.
def variable_name(key):
    unit, target = key
    name = target.replace("__DOT__", ".").replace("__BRA__", "[").replace("__KET__", "]").replace("__PVT__", "")
    if unit.endswith("___024root"):
        return name
    module = unit[len(os.path.basename(BINARY)) + 1:]
    return f"{module} (each instance): {name}"


# Read the bench runs, which must be the same in every design description
def bench_runs(designs):
    lists = []
    for path in designs:
        try:
            lists.append(json.load(open(path))["bench"]["plusargs"])
        except (OSError, ValueError, KeyError) as error:
            raise Unusable(f"cannot read the bench runs of {path}: {error}")
    if not lists[0]:
        raise Unusable(f"{designs[0]} lists no bench run")
    for path, runs in zip(designs[1:], lists[1:]):
        if runs != lists[0]:
            raise Unusable(f"the bench runs of {path} differ from those of {designs[0]}")
    return lists[0]


# Read the ports of primdist from a design description's RTL
def rtl_ports(design):
    files = json.load(open(design))["files"]
    for path in files:
        text = open(path).read()
        found = re.search(r"^module primdist\b[^;]*?\) \($(.*?)^\);", text, re.M | re.S)
        if not found:
            continue
        ports = []
        for line in found.group(1).splitlines():
            if not line.strip():
                continue
            match = PORT_LINE.match(line)
            if not match:
                raise Unusable(f"{path}: unparsed port line: {line.strip()}")
            width = int(match.group(2)) - int(match.group(3)) + 1 if match.group(2) else 1
            ports.append((match.group(4), width))
        return path, ports
    raise Unusable(f"no file of {design} holds module primdist")


# Collect the random initial value calls of a Verilator build
# Each call draws from the seed, the scope's hash and a salt of its own, so
# a variable that has the same scope and salt on both sides starts with the
# same value for the same seed, whatever other variables exist.
def initial_values(folder):
    sources = sorted(glob.glob(os.path.join(folder, "obj", "*.cpp")))
    if not sources:
        raise Unusable(f"no generated C++ in {folder}/obj")
    values = {}
    instances = {}
    for path in sources:
        unit = re.sub(r"(__\d+)?(__Slow)?\.cpp$", "", os.path.basename(path))
        for line in open(path):
            if "ctor(this" in line:
                match = INSTANCE.match(line)
                if match:
                    instances[match.group(1)] = match.group(2)
            if "RAND" not in line or not RESET_ANY.search(line):
                continue
            scalar = RESET_SCALAR.match(line)
            wide = RESET_WIDE.match(line)
            if scalar:
                target, width, salt = scalar.groups()
            elif wide:
                width, target, salt = wide.groups()
            else:
                raise Unusable(f"{path}: a random value that is not a scoped initial value: {line.strip()}")
            values[(unit, target)] = (width, salt)
    return values, instances


def compare_initial_values(sides):
    (name_a, folder_a), (name_b, folder_b) = sides
    values_a, instances_a = initial_values(folder_a)
    values_b, instances_b = initial_values(folder_b)
    if instances_a != instances_b:
        raise Unusable(f"the module instances of {name_a} and {name_b} differ, so their scopes do")
    common = sorted(set(values_a) & set(values_b))
    different = [key for key in common if values_a[key] != values_b[key]]
    only_a = sorted(set(values_a) - set(values_b))
    only_b = sorted(set(values_b) - set(values_a))
    say(f"random initial values: {len(values_a)} variables in {name_a}, {len(values_b)} in {name_b}, "
        f"{len(common)} in both, of which {len(common) - len(different)} draw with the same scope, salt "
        f"and width, {len(different)} do not")
    for label, keys in ((name_a, only_a), (name_b, only_b)):
        say(f"  only in {label}: {len(keys)}")
        for key in keys:
            say(f"    {variable_name(key)}")
    for key in different:
        say(f"  draws differently: {variable_name(key)} ({name_a} {values_a[key]}, {name_b} {values_b[key]})")
    return not different


# Start one side of one bench run
def start_side(folder, args, period, name):
    os.makedirs(os.path.join(folder, "logs"), exist_ok=True)
    os.makedirs(os.path.join(folder, "traces"), exist_ok=True)
    trace = os.path.join(folder, "traces", name + ".trace")
    log = os.path.join(folder, "logs", name + ".log")
    for path in (trace, log):
        if os.path.exists(path):
            os.remove(path)
    command = [os.path.join(folder, BINARY)] + args.split() + [period, "+port_trace=" + trace]
    handle = open(log, "w")
    process = subprocess.Popen(command, stdout=handle, stderr=subprocess.STDOUT)
    return {"process": process, "handle": handle, "log": log, "trace": trace, "start": time.time()}


# Wait for a side and judge its bench as make bench does
def finish_side(side, deadline):
    try:
        code = side["process"].wait(timeout=max(1.0, deadline - time.time()))
        side["timed_out"] = False
    except subprocess.TimeoutExpired:
        side["process"].kill()
        code = side["process"].wait()
        side["timed_out"] = True
    side["handle"].close()
    side["seconds"] = time.time() - side["start"]
    text = open(side["log"]).read()
    lines = [line for line in text.splitlines() if not line.startswith("- ")]
    last = lines[-1] if lines else ""
    side["bench"] = code == 0 and last == "BENCH PASS" and "BENCH FAIL" not in text and "%Error" not in text
    side["code"] = code


# Check one line's fields against the ports
def line_pattern(ports):
    fields = "".join(f" [0-9a-f]{{{(width + 3) // 4}}}" for _, width in ports)
    return re.compile(r"(\d+)" + fields)


def read_header(handle, path, ports):
    header = handle.readline().rstrip("\n")
    expected = "ports " + " ".join(f"{name}:{width}" for name, width in ports)
    if header != expected:
        raise Unusable(f"{path}: the header does not list the ports of primdist as the RTL declares them")


# Compare two traces line by line, up to the first difference
def compare_traces(path_a, path_b, ports, names):
    pattern = line_pattern(ports)
    with open(path_a) as file_a, open(path_b) as file_b:
        read_header(file_a, path_a, ports)
        read_header(file_b, path_b, ports)
        cycle = 0
        while True:
            line_a = file_a.readline()
            line_b = file_b.readline()
            if not line_a.endswith("\n") or not line_b.endswith("\n"):
                broken = path_a if not line_a.endswith("\n") else path_b
                raise Unusable(f"{broken} stops after cycle {cycle} without its end line")
            line_a = line_a[:-1]
            line_b = line_b[:-1]
            end_a = line_a.startswith("end ")
            end_b = line_b.startswith("end ")
            if end_a or end_b:
                for path, line, ended in ((path_a, line_a, end_a), (path_b, line_b, end_b)):
                    if ended and line != f"end {cycle}":
                        raise Unusable(f"{path}: the end line reads '{line}' after cycle {cycle}")
                if end_a and end_b:
                    return cycle, None
                longer = names[1] if end_a else names[0]
                return cycle, f"cycle {cycle + 1}: only {longer}'s trace goes on, the bench ran longer there"
            cycle += 1
            for path, line in ((path_a, line_a), (path_b, line_b)):
                match = pattern.fullmatch(line)
                if not match:
                    raise Unusable(f"{path}: unparsed line after cycle {cycle - 1}: {line[:80]}")
                if int(match.group(1)) != cycle:
                    raise Unusable(f"{path}: line of cycle {match.group(1)} where cycle {cycle} belongs")
            if line_a != line_b:
                fields_a = line_a.split()[1:]
                fields_b = line_b.split()[1:]
                differing = [f"port {name}: {names[0]} {value_a}, {names[1]} {value_b}"
                             for (name, _), value_a, value_b in zip(ports, fields_a, fields_b)
                             if value_a != value_b]
                more = f"; and {len(differing) - 6} more ports" if len(differing) > 6 else ""
                return cycle - 1, f"cycle {cycle}: " + "; ".join(differing[:6]) + more


def main():
    parser = argparse.ArgumentParser(description="Port traces of two builds on the locked bench, compared")
    parser.add_argument("--runs", action="append", required=True, metavar="DESIGN",
                        help="design description whose bench runs to run; every one given must list the same")
    parser.add_argument("--side", action="append", nargs=3, required=True, metavar=("NAME", "FOLDER", "DESIGN"),
                        help="a build folder and the design description of its RTL")
    parser.add_argument("--period", required=True, help="the bench's clock plusarg")
    parser.add_argument("--timeout", type=float, default=600.0, help="seconds for one side of one run")
    parser.add_argument("--expect-difference", action="store_true",
                        help="pass only when some run's traces differ, as on a changed copy")
    args = parser.parse_args()
    if len(args.side) != 2:
        parser.error("give two sides")
    names = [side[0] for side in args.side]
    folders = [side[1] for side in args.side]
    started = time.time()

    try:
        # Read the runs and the ports
        runs = bench_runs(args.runs)
        say(f"{len(runs)} bench runs from {args.runs[0]}, the same in {', '.join(args.runs[1:]) or 'no other'}")
        port_lists = []
        for name, folder, design in args.side:
            path, ports = rtl_ports(design)
            port_lists.append(ports)
            say(f"{name}: {len(ports)} ports of {sum(width for _, width in ports)} bits in {path}")
        if port_lists[0] != port_lists[1]:
            raise Unusable("the two sides declare different ports on primdist")
        ports = port_lists[0]

        # Check the builds
        for name, folder in zip(names, folders):
            if not os.access(os.path.join(folder, BINARY), os.X_OK):
                raise Unusable(f"{name}: no bench binary {os.path.join(folder, BINARY)}")
        values_match = compare_initial_values(list(zip(names, folders)))
    except (Unusable, OSError, ValueError, KeyError) as error:
        say(f"FAIL: {error}")
        return 2

    # Run both sides of each run together and compare their traces
    results = []
    for index, plusargs in enumerate(runs, 1):
        name = plusargs.lstrip("+").replace(" +", ",")
        say(f"run {index} of {len(runs)}: {plusargs}")
        sides = [start_side(folder, plusargs, args.period, name) for folder in folders]
        deadline = time.time() + args.timeout
        for side in sides:
            finish_side(side, deadline)
        times = ", ".join(f"{label} {side['seconds']:.1f} s" for label, side in zip(names, sides))
        benches = ", ".join(f"{label} {'pass' if side['bench'] else 'FAIL'}" for label, side in zip(names, sides))
        verdict = "error"
        cycles = 0
        detail = ""
        compare_start = time.time()
        try:
            for label, side in zip(names, sides):
                if side["timed_out"]:
                    raise Unusable(f"{label} ran over {args.timeout:.0f} s (log {side['log']})")
                if side["code"] < 0:
                    raise Unusable(f"{label} ended on signal {-side['code']} (log {side['log']})")
                if not os.path.isfile(side["trace"]):
                    raise Unusable(f"{label} wrote no trace (log {side['log']})")
            cycles, difference = compare_traces(sides[0]["trace"], sides[1]["trace"], ports, names)
            verdict = "equal" if difference is None else "DIFFERS"
            detail = difference or ""
        except (Unusable, OSError) as error:
            detail = str(error)
        compare_seconds = time.time() - compare_start
        if verdict == "equal":
            say(f"  equal over {cycles} cycles; bench {benches}; ran {times}, compared in {compare_seconds:.1f} s")
        elif verdict == "DIFFERS":
            say(f"  DIFFERS at {detail}")
            say(f"  equal over the {cycles} cycles before; bench {benches}; ran {times}")
        else:
            say(f"  ERROR, not compared: {detail}; bench {benches}")
        results.append((name, verdict, cycles, [side["bench"] for side in sides]))

    # Sum up
    equal = sum(1 for result in results if result[1] == "equal")
    differing = [result for result in results if result[1] == "DIFFERS"]
    errors = [result for result in results if result[1] == "error"]
    benches_failed = [f"{result[0]} ({label})" for result in results
                      for label, passed in zip(names, result[3]) if not passed]
    total_cycles = sum(result[2] for result in results)
    say(f"{equal} of {len(results)} runs equal, {len(differing)} differ, {len(errors)} not compared; "
        f"{total_cycles} cycles compared equal in all; {time.time() - started:.0f} s")
    if benches_failed:
        say(f"bench failed in: {', '.join(benches_failed)}")
    if errors:
        say("FAIL: some runs could not be compared")
        return 2
    if args.expect_difference:
        if not differing:
            say(f"FAIL: no run tells {names[1]} from {names[0]}")
            return 1
        if any(not result[3][0] for result in results):
            say(f"FAIL: the bench failed on {names[0]}")
            return 1
        say(f"PASS: the comparison finds {names[1]} different in {len(differing)} runs, as it must")
        return 0
    if not values_match:
        say("FAIL: some variables draw different random initial values on the two sides")
    if differing or benches_failed or not values_match:
        say("FAIL")
        return 1
    say("PASS: every port equal at every cycle of every run")
    return 0


if __name__ == "__main__":
    sys.exit(main())
