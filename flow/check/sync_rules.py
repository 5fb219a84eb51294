#!/usr/bin/env python3
"""Synchronizer rule check on a gate-level netlist.

Finds every register (flop, clock-gate latch or macro) whose data or enable
input is reached from another clock domain's reset synchronizer through
logic alone, with no register between, and fails unless the flow's
synchronizer rules cover that register and the stage after it:

- the scan swap's and the scan stitcher's glob patterns (``sync_patterns``
  in the two scan scripts), which keep a synchronizer plain and keep chains
  off it;
- the target checks' expressions (``scan(synchronizers)`` in the level's
  setup), which check that no chain starts or ends on one;
- in a netlist that holds scan flops (the setup's ``scan(flop_pattern)``),
  the register itself is a plain flop.

A reset synchronizer is found by its structure: a register whose
asynchronous clear or set is reached from a reset port that design.json
names. Its domain, like every register's, is the clock port that its clock
pin reaches back through buffers, inverters and clock gates.

The walk stops at every register, whatever its domain. The two clocks are
edge-aligned and their paths are timed (plan, section Clocks, resets and
modes), so a register of the synchronizer's own domain between it and the
far domain's register makes the crossing a timed path; only the reset's
asynchronous assertion, which reaches logic before any register, needs a
synchronizer.

Exit 0 when every crossing is covered, 1 on an uncovered crossing, and 1
when the check cannot run (a cell without a library view, a register with
no clock domain or more than one, no reset synchronizer, a pattern not
found in a flow script, an unparsed netlist statement).
"""

import argparse
import fnmatch
import gzip
import json
import os
import re
import sys


def fail(message):
    print(f"sync rules: FAIL {message}")
    sys.exit(1)


# Library views: the direction of each pin, and what kind of register a cell is
def read_liberty(paths, wanted):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        # A cell's group runs to the next cell's start (or the file's end)
        starts = list(re.finditer(r"\bcell\s*\(\s*\"?([\w.]+)\"?\s*\)\s*\{", text))
        for index, match in enumerate(starts):
            name = match.group(1)
            if name not in wanted or name in cells:
                continue
            end = starts[index + 1].start() if index + 1 < len(starts) else len(text)
            cells[name] = parse_cell(text[match.end():end])
    return cells


def parse_cell(body):
    pins = {}
    clocks = set()
    asynchronous = set()
    kind = "logic"
    if re.search(r"\bclock_gating_integrated_cell\s*:", body):
        kind = "gate"
    elif re.search(r"\b(ff|ff_bank|latch|latch_bank)\s*\(", body):
        kind = "register"
    elif re.search(r"\bmemory\s*\(|\bis_macro_cell\s*:\s*true", body):
        kind = "register"
    for match in re.finditer(r"\b(pin|bus)\s*\(\s*\"?([\w\[\]]+)\"?\s*\)\s*\{", body):
        depth = 1
        position = match.end()
        while depth and position < len(body):
            if body[position] == "{":
                depth += 1
            elif body[position] == "}":
                depth -= 1
            position += 1
        pin_body = body[match.end():position]
        direction = re.search(r"\bdirection\s*:\s*\"?(\w+)", pin_body)
        if not direction:
            continue
        name = match.group(2)
        pins[name] = direction.group(1)
        if re.search(r"\bclock\s*:\s*true", pin_body) or re.search(r"\bclock_gate_clock_pin\s*:\s*true", pin_body):
            clocks.add(name)
    for match in re.finditer(r"\b(clear|preset)\s*:\s*\"([^\"]+)\"", body):
        asynchronous.update(re.findall(r"[A-Za-z_]\w*", match.group(2)))
    # A macro's pins carry no clock attribute in some views; its clock pins
    # are those that its timing arcs name as related pins of setup checks
    if kind == "logic" and re.search(r"\btiming_type\s*:\s*\"?setup_rising", body):
        kind = "register"
        clocks.update(re.findall(r"related_pin\s*:\s*\"?(\w+)\"?\s*;\s*\n\s*timing_type\s*:\s*\"?setup", body))
    return {"pins": pins, "clocks": clocks, "async": asynchronous, "kind": kind}


# Gate-level Verilog: module ports, assigns and cell instances
def bus_bits(name, width):
    if width is None:
        return [name]
    high, low = width
    step = -1 if high >= low else 1
    return [f"{name}[{index}]" for index in range(high, low + step, step)]


def clean(name):
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:]
    return name.strip()


def read_netlist(path, top):
    text = open(path).read()
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    module = re.search(r"\bmodule\s+" + re.escape(top) + r"\b(.*?)\bendmodule\b", text, re.S)
    if not module:
        fail(f"no module {top} in {path}")
    body = module.group(1)
    header_end = body.index(";")
    body = body[header_end + 1:]
    ports = {}
    widths = {}
    instances = {}
    assigns = []
    for statement in re.split(r";", body):
        statement = statement.strip()
        if not statement:
            continue
        declaration = re.match(r"^(input|output|inout|wire)\s*(\[(\d+):(\d+)\])?\s*(.*)$", statement, re.S)
        if declaration:
            width = (int(declaration.group(3)), int(declaration.group(4))) if declaration.group(2) else None
            for name in declaration.group(5).split(","):
                name = clean(name)
                if not name:
                    continue
                widths[name] = width
                if declaration.group(1) in ("input", "output", "inout"):
                    ports[name] = declaration.group(1)
            continue
        assign = re.match(r"^assign\s+(.+?)\s*=\s*(.+)$", statement, re.S)
        if assign:
            assigns.append((clean(assign.group(1)), clean(assign.group(2))))
            continue
        instance = re.match(r"^([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$.\[\]]*)\s*\((.*)\)$", statement, re.S)
        if instance:
            connections = {}
            for pin, net in re.findall(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)", instance.group(3)):
                connections[pin] = clean(net) if net else None
            instances[clean(instance.group(2))] = (instance.group(1), connections)
            continue
        fail(f"unparsed statement in {path}: {statement[:120]}")
    port_bits = {}
    for name, direction in ports.items():
        for bit in bus_bits(name, widths.get(name)):
            port_bits[bit] = direction
    return port_bits, instances, assigns


# Net connectivity: the driver of each net and the loads of each net
def connect(port_bits, instances, assigns, cells):
    drivers = {}
    loads = {}
    for name, direction in port_bits.items():
        if direction == "input":
            drivers[name] = ("port", name)
    for name, (cell, connections) in list(instances.items()):
        view = cells.get(cell)
        if view is None and not any(connections.values()):
            # Physical cells (fillers, taps) connect no signal
            del instances[name]
            continue
        if view is None:
            fail(f"cell {cell} of {name} has no library view")
        for pin, net in connections.items():
            if net is None or re.match(r"^\d+'[bh]", net):
                continue
            direction = view["pins"].get(pin)
            if direction is None:
                fail(f"pin {pin} of cell {cell} ({name}) not in its library view")
            if direction == "output":
                drivers[net] = ("cell", name, pin)
            else:
                loads.setdefault(net, []).append((name, pin))
    for target, source in assigns:
        if re.match(r"^\d+'[bh]", source):
            continue
        loads.setdefault(source, []).append(("assign", target))
        drivers[target] = ("assign", source)
    return drivers, loads


def clock_domain(name, instances, cells, drivers, memo):
    cell, connections = instances[name]
    view = cells[cell]
    found = set()
    for pin in sorted(view["clocks"]):
        net = connections.get(pin)
        if net:
            found |= trace_clock(net, instances, cells, drivers, memo, 0)
    return found


def trace_clock(net, instances, cells, drivers, memo, depth):
    if net in memo:
        return memo[net]
    if depth > 200:
        fail(f"clock trace deeper than 200 cells at net {net}")
    driver = drivers.get(net)
    result = set()
    if driver is None:
        result = set()
    elif driver[0] == "port":
        result = {driver[1]}
    elif driver[0] == "assign":
        result = trace_clock(driver[1], instances, cells, drivers, memo, depth + 1)
    else:
        cell, connections = instances[driver[1]]
        view = cells[cell]
        if view["kind"] == "gate":
            inputs = [pin for pin in view["clocks"]]
        elif view["kind"] == "register":
            inputs = []
        else:
            inputs = [pin for pin, direction in view["pins"].items() if direction == "input"]
        for pin in inputs:
            source = connections.get(pin)
            if source and not re.match(r"^\d+'[bh]", source):
                result |= trace_clock(source, instances, cells, drivers, memo, depth + 1)
    memo[net] = result
    return result


# Registers reached through logic alone from a net, with the pin they are reached at
def reached_registers(start_nets, instances, cells, loads):
    seen = set()
    reached = set()
    stack = list(start_nets)
    while stack:
        net = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        for load in loads.get(net, []):
            if load[0] == "assign":
                stack.append(load[1])
                continue
            name, pin = load
            cell, connections = instances[name]
            view = cells[cell]
            if view["kind"] in ("register", "gate"):
                if pin not in view["clocks"]:
                    reached.add((name, pin))
                continue
            for output, direction in view["pins"].items():
                if direction == "output" and connections.get(output):
                    stack.append(connections[output])
    return reached


def read_patterns(path, variable):
    text = open(path).read()
    match = re.search(r"set\s+" + re.escape(variable) + r"\s+\{([^}]*)\}", text)
    if not match:
        fail(f"no 'set {variable} {{...}}' in {path}")
    return match.group(1).split()


def read_setup(path):
    # A level's setup sources its parent's first; its own settings come after
    text = open(path).read()
    found = {}
    parent = re.search(r"^source\s+\[file join .*\.\.\s+(\S+)\s+setup\.tcl\]", text, re.M)
    if parent:
        found = dict(read_setup_values(os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(path))),
                                                    parent.group(1), "setup.tcl")))
    for key in ("synchronizers", "flop_pattern"):
        match = re.search(r"^set\s+scan\(" + key + r"\)\s+\{(.*)\}\s*$", text, re.M)
        if match:
            found[key] = match.group(1)
    return found


def read_setup_values(path):
    return read_setup(path)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--design", required=True, help="the level's design.json")
    parser.add_argument("--setup", required=True, help="the level's flow setup with scan(synchronizers)")
    parser.add_argument("--swap", required=True, help="the scan swap script")
    parser.add_argument("--stitch", required=True, help="the scan stitch script")
    parser.add_argument("--report", required=True)
    parser.add_argument("liberty", nargs="+")
    arguments = parser.parse_args()

    design = json.load(open(arguments.design))
    top = design["top"]
    resets = [design["reset"]["port"]] + [entry["port"] for entry in design.get("more_resets", [])]
    swap_globs = read_patterns(arguments.swap, "sync_patterns")
    stitch_globs = read_patterns(arguments.stitch, "sync_patterns")
    setup = read_setup(arguments.setup)
    if "synchronizers" not in setup or "flop_pattern" not in setup:
        fail(f"no scan(synchronizers) or scan(flop_pattern) in {arguments.setup} or the setup it sources")
    expressions = setup["synchronizers"].split()
    flop_pattern = setup["flop_pattern"]

    port_bits, instances, assigns = read_netlist(arguments.netlist, top)
    cells = read_liberty(arguments.liberty, {cell for cell, _ in instances.values()})
    drivers, loads = connect(port_bits, instances, assigns, cells)
    for reset in resets:
        if reset not in port_bits:
            fail(f"reset port {reset} of design.json not in the netlist")
    scan_netlist = any(re.search(flop_pattern, cell) for cell, _ in instances.values())

    memo = {}
    domains = {}
    for name, (cell, _) in instances.items():
        if cells[cell]["kind"] in ("register", "gate"):
            domain = clock_domain(name, instances, cells, drivers, memo)
            domains[name] = domain

    # Reset synchronizers: registers with an asynchronous pin reached from a reset port
    synchronizers = {}
    reset_loads = reached_registers(resets, instances, cells, loads)
    for name, pin in reset_loads:
        cell, _ = instances[name]
        if pin in cells[cell]["async"]:
            synchronizers[name] = None
    if not synchronizers:
        fail("no register with an asynchronous clear or set reached from a reset port")
    for name in synchronizers:
        if len(domains[name]) != 1:
            fail(f"reset synchronizer {name} has clock domains {sorted(domains[name]) or 'none'}")
        synchronizers[name] = next(iter(domains[name]))

    lines = [f"netlist {arguments.netlist}",
             f"setup {arguments.setup}",
             f"scan flops in the netlist: {'yes' if scan_netlist else 'no'}",
             f"swap patterns {' '.join(swap_globs)}; stitch patterns {' '.join(stitch_globs)}; "
             f"target check expressions {' '.join(expressions)}",
             "registers by clock domain: " + ", ".join(
                 f"{'/'.join(sorted(domain)) or 'none'} {count}" for domain, count in sorted(
                     ((tuple(sorted(d)), sum(1 for x in domains.values() if x == d))
                      for d in {frozenset(d) for d in domains.values()}))),
             "reset synchronizer registers:"]
    for name in sorted(synchronizers):
        lines.append(f"  {name} ({synchronizers[name]})")

    def covered(name):
        misses = []
        if not all(any(fnmatch.fnmatchcase(name, glob) for glob in globs)
                   for globs in (swap_globs, stitch_globs)):
            misses.append("scan swap/stitch patterns")
        if not any(re.search(expression, name) for expression in expressions):
            misses.append("target check expressions")
        if scan_netlist and re.search(flop_pattern, instances[name][0]):
            misses.append(f"made a scan flop ({instances[name][0]})")
        return misses

    crossings = 0
    uncovered = 0
    lines.append("first stages reached from another domain's reset synchronizer through logic alone:")
    for source in sorted(synchronizers):
        cell, connections = instances[source]
        outputs = [net for pin, net in connections.items()
                   if net and cells[cell]["pins"].get(pin) == "output"]
        for name, pin in sorted(reached_registers(outputs, instances, cells, loads)):
            domain = domains[name]
            if len(domain) != 1:
                fail(f"register {name} has clock domains {sorted(domain) or 'none'}")
            if synchronizers[source] in domain:
                continue
            crossings += 1
            first_misses = covered(name)
            _, first_connections = instances[name]
            first_outputs = [net for output, net in first_connections.items()
                             if net and cells[instances[name][0]]["pins"].get(output) == "output"]
            after = sorted(reached_registers(first_outputs, instances, cells, loads))
            second = sorted({stage for stage, _ in after})
            lines.append(f"  {name} pin {pin} ({sorted(domain)[0]}) from {source}")
            if len(second) != 1 or domains[second[0]] != domain:
                second_misses = [f"feeds {len(second)} registers, not one of its own domain: "
                                 + ", ".join(second[:4])]
            else:
                second_misses = covered(second[0])
                lines.append(f"    second stage {second[0]}")
            for label, misses in (("first stage", first_misses), ("second stage", second_misses)):
                if misses:
                    uncovered += 1
                    lines.append(f"    UNCOVERED {label}: " + "; ".join(misses))
    if crossings == 0:
        lines.append("  none")
    verdict = "PASS" if uncovered == 0 else "FAIL"
    lines.append(f"sync rules: {verdict} {crossings} crossing first stages, {uncovered} stages not covered")
    with open(arguments.report, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    sys.exit(0 if uncovered == 0 else 1)


if __name__ == "__main__":
    main()
