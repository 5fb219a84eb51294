#!/usr/bin/env python3
"""Power split of a signed-off layout"""

import argparse
import json
import math
import re
import statistics
import sys
import textwrap
import tomllib
from collections import Counter, defaultdict
from pathlib import Path

REPOSITORY = Path(__file__).resolve().parents[2]
TOLERANCE_MW = 0.005
IDLE_TOGGLES = 1e-3
CLOCK_TREE_NAMES = re.compile(r"^(clkbuf_|macro_clock_buffer|axi_clk_balance)")
HOLD_NAMES = re.compile(r"^hold")
REPAIR_NAMES = re.compile(r"^(rebuffer|split|wire|remap|load_slew)")
PORT_NAMES = re.compile(r"^(input|output)\d")
SPARE_NAMES = re.compile(r"^spare_")
BUFFER_MASTERS = re.compile(r"^(BUF|INV|HB|CKBUF|CKINV)\w*_ASAP7_75t_")
PHYSICAL_CLASSES = {"CORE_SPACER", "CORE_WELLTAP", "CORE_ANTENNACELL", "ENDCAP", "ENDCAP_PRE", "ENDCAP_POST",
                    "CORE_TIEHIGH_PHYSICAL", "CORE_DECAP"}
FIGURES = ("power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw", "clock_power_mw",
           "sequential_power_mw", "combinational_power_mw", "macro_power_mw")


class InputError(Exception):
    pass


def progress(text):
    print(f"power_split: {text}", file=sys.stderr, flush=True)


def number(text, where):
    try:
        value = float(text)
    except ValueError:
        raise InputError(f"{where}: {text!r} is not a number") from None
    if not math.isfinite(value):
        raise InputError(f"{where}: {text!r} is not finite")
    return value


def need(path):
    if not path.is_file():
        raise InputError(f"missing file {path}")
    return path


# Sign-off inputs

def read_report(folder):
    path = need(folder / "report.json")
    try:
        report = json.loads(path.read_text())
        figures = report["figures"]
        name = report["name"]
    except (ValueError, KeyError, TypeError) as error:
        raise InputError(f"{path}: not a sign-off report ({error})") from None
    missing = [figure for figure in FIGURES if not isinstance(figures.get(figure), (int, float))]
    if missing:
        raise InputError(f"{path}: no figure {', '.join(missing)}")
    return name, report.get("verdict"), figures


def read_instances(folder):
    path = need(folder / "power" / "instances.tsv")
    lines = path.read_text().split("\n")
    if lines[-1] != "":
        raise InputError(f"{path}: the last line has no end of line, so the table is cut short")
    header = "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
    if lines[0] != header:
        raise InputError(f"{path}:1: header is not {header!r}")
    instances = {}
    for number_of_line, line in enumerate(lines[1:-1], 2):
        fields = line.split("\t")
        where = f"{path}:{number_of_line}"
        if len(fields) != 6:
            raise InputError(f"{where}: {len(fields)} fields, not 6: {line[:80]!r}")
        name, master = fields[0], fields[1]
        internal, switching, leakage, total = (number(field, where) for field in fields[2:])
        if not math.isclose(internal + switching + leakage, total, rel_tol=1e-6, abs_tol=1e-15):
            raise InputError(f"{where}: total_w is not the sum of its parts")
        if name in instances:
            raise InputError(f"{where}: instance {name} listed twice")
        instances[name] = (master, internal, switching, leakage)
    if not instances:
        raise InputError(f"{path}: no instances")
    return instances


def read_activity(folder):
    path = need(folder / "activity" / "activity.tcl")
    setting = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')
    activity = {}
    loop = []
    for number_of_line, line in enumerate(path.read_text().splitlines(), 1):
        where = f"{path}:{number_of_line}"
        if loop or line.startswith("foreach "):
            loop.append(line)
            continue
        match = setting.match(line)
        if not match:
            raise InputError(f"{where}: not an activity setting: {line[:80]!r}")
        name = re.sub(r"\\(.)", r"\1", match.group(1))
        activity[name] = (number(match.group(2), where), number(match.group(3), where))

    # Accept only the loop that applies the settings, at the end
    text = "\n".join(loop)
    if loop and (text.count("{") != text.count("}") or "set_power_pin_activity" not in text or not loop[-1].startswith("}")):
        raise InputError(f"{path}: the lines after the settings are not the loop that applies them")
    if not activity:
        raise InputError(f"{path}: no activity settings")
    return activity


def read_survey(folder):
    path = need(folder / "placement" / "survey.tsv")
    known = {"block", "layer", "instance", "row", "net", "pin", "port", "wire"}
    masters = {}
    units = None
    current = None
    for number_of_line, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split("\t")
        where = f"{path}:{number_of_line}"
        if fields[0] == "block" and len(fields) > 2:
            units = round(number(fields[1], where))
        elif fields[0] == "master" and len(fields) == 5:
            current = {"class": fields[2], "width": round(number(fields[3], where)),
                       "height": round(number(fields[4], where)), "terms": {}}
            masters[fields[1]] = current
        elif fields[0] == "term" and len(fields) == 5 and current is not None:
            current["terms"][fields[1]] = (fields[2], fields[3])
        elif fields[0] not in known:
            raise InputError(f"{where}: not a survey row: {line[:80]!r}")
    if not masters or units is None:
        raise InputError(f"{path}: no block row or no masters")
    return masters, units


def read_clock_groups(folder):
    path = need(folder / "power" / "clocks.log")
    text = path.read_text()
    if "SCRIPT FINISHED" not in text:
        raise InputError(f"{path}: the clock survey did not finish")
    groups = {}
    for group, name in re.findall(r"^GROUP (\w+) (\S+)$", text, re.M):
        groups[name] = group
    if not groups:
        raise InputError(f"{path}: no GROUP lines")
    return groups


def read_macro_power(name):
    path = REPOSITORY / "signoff" / f"{name}.toml"
    if not path.is_file():
        raise InputError(f"missing file {path}, the sign-off configuration of {name}")
    added = {}

    # Take includes first, the file's own settings last
    def load(path, seen):
        if path in seen:
            raise InputError(f"{path}: included twice")
        seen.add(path)
        try:
            settings = tomllib.loads(path.read_text())
        except (OSError, tomllib.TOMLDecodeError) as error:
            raise InputError(f"{path}: {error}") from None
        for include in settings.get("include", []):
            load(REPOSITORY / include, seen)
        added.update(settings.get("power", {}).get("macro_mw", {}))

    load(path, set())
    return added


# Netlist

TOKEN = re.compile(r"\\(\S+)\s|([A-Za-z_][\w$]*)|(\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+)|(\S)")


def tokens_of(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    for match in TOKEN.finditer(text + " "):
        escaped, word, constant, mark = match.groups()
        if escaped is not None:
            yield "name", escaped
        elif word is not None:
            yield "name", word
        elif constant is not None:
            yield "constant", constant
        else:
            yield "mark", mark


class Netlist:
    def __init__(self):
        self.ports = {}
        self.instances = {}
        self.driver = {}
        self.loads = defaultdict(list)


def read_netlist(folder, masters):
    path = need(folder / "layout" / "final.v")
    stream = list(tokens_of(path.read_text()))
    netlist = Netlist()
    position = 0

    def take(kind=None, value=None):
        nonlocal position
        if position >= len(stream):
            raise InputError(f"{path}: ends inside a statement")
        token = stream[position]
        if (kind and token[0] != kind) or (value and token[1] != value):
            raise InputError(f"{path}: expected {value or kind} and read {token[1]!r} near token {position}")
        position += 1
        return token[1]

    def peek():
        return stream[position][1] if position < len(stream) else None

    def signal():
        if peek() == "{":
            take("mark", "{")
            bits = [signal()]
            while peek() == ",":
                take("mark", ",")
                bits.append(signal())
            take("mark", "}")
            return [bit for part in bits for bit in part]
        if stream[position][0] == "constant":
            take("constant")
            return [None]
        name = take("name")
        if peek() == "[":
            take("mark", "[")
            index = take("constant")
            if peek() == ":":
                raise InputError(f"{path}: part selects are not read ({name}[{index}:...])")
            take("mark", "]")
            name = f"{name}[{index}]"
        return [name]

    def ranged():
        if peek() != "[":
            return None
        take("mark", "[")
        high = int(take("constant"))
        take("mark", ":")
        low = int(take("constant"))
        take("mark", "]")
        return high, low

    take("name", "module")
    top = take("name")
    take("mark", "(")
    while peek() != ")":
        take("name")
        if peek() == ",":
            take("mark", ",")
    take("mark", ")")
    take("mark", ";")
    while True:
        word = take("name")
        if word == "endmodule":
            break
        if word in ("input", "output", "inout", "wire"):
            bounds = ranged()
            names = [take("name")]
            while peek() == ",":
                take("mark", ",")
                names.append(take("name"))
            take("mark", ";")
            if word != "wire":
                for name in names:
                    if bounds:
                        high, low = bounds
                        for index in range(min(high, low), max(high, low) + 1):
                            netlist.ports[f"{name}[{index}]"] = word
                    else:
                        netlist.ports[name] = word
            continue
        if word == "assign":
            raise InputError(f"{path}: assign statements are not read")
        master = word
        if master not in masters:
            raise InputError(f"{path}: master {master} is not in the layout's survey")
        terms = masters[master]["terms"]
        name = take("name")
        take("mark", "(")
        pins = []
        while peek() != ")":
            take("mark", ".")
            pin = take("name")
            take("mark", "(")
            bits = signal() if peek() != ")" else []
            take("mark", ")")
            pins.append((pin, bits))
            if peek() == ",":
                take("mark", ",")
        take("mark", ")")
        take("mark", ";")
        connections = []
        for pin, bits in pins:
            named = [term for term in terms if term == pin or term.startswith(pin + "[")]
            if not named:
                raise InputError(f"{path}: {master} has no pin {pin} (instance {name})")
            direction = terms[named[0]][1]
            for index, net in enumerate(bits):
                if net is None:
                    continue
                bit = pin if len(bits) == 1 and pin in terms else f"{pin}[{len(bits) - 1 - index}]"
                connections.append((bit, direction, net))
                if direction == "OUTPUT":
                    if net in netlist.driver:
                        raise InputError(f"{path}: net {net} has two drivers")
                    netlist.driver[net] = (name, bit)
                else:
                    netlist.loads[net].append((name, bit))
        netlist.instances[name] = (master, connections)
    for port, direction in netlist.ports.items():
        if direction == "input":
            netlist.driver[port] = (None, port)
        else:
            netlist.loads[port].append((None, port))
    return top, netlist


# Classes

UNIT_ORDER = ["slice", "u_intake", "u_spine_west", "u_spine_east", "u_master", "u_table", "u_counter", "u_regs",
              "u_core_reset", "u_axi_reset"]


def unit_of(name):
    if "." not in name:
        return None
    head = name.split(".", 1)[0]
    return "slice" if re.fullmatch(r"g_slice\[\d+\]", head) else head


def group_of(name):
    name = re.sub(r"\$_\w+$", "", name)
    name = re.sub(r"^g_slice\[\d+\]\.u_slice\.", "slice.", name)
    return re.sub(r"\[\d+\]", "[]", name)


class Design:
    def __init__(self, instances, masters, netlist, activity):
        self.instances = instances
        self.masters = masters
        self.netlist = netlist
        self.activity = activity
        self.kind = {}
        for name, (master, *_) in instances.items():
            self.kind[name] = self.kind_of(master)

    def kind_of(self, master):
        info = self.masters.get(master)
        if info is None:
            raise InputError(f"master {master} is not in the layout's survey")
        if info["class"] in PHYSICAL_CLASSES or master.startswith(("FILLER", "TAPCELL", "DECAP")):
            return "physical"
        if info["class"].startswith("BLOCK"):
            return "macro"
        if master.startswith("ICG"):
            return "gate"
        if any(use == "CLOCK" for use, _ in info["terms"].values()):
            return "register"
        if BUFFER_MASTERS.match(master):
            return "buffer"
        return "logic"

    def pins(self, name):
        return self.netlist.instances[name][1]

    def net_on(self, name, pin):
        for bit, _, net in self.pins(name):
            if bit == pin:
                return net
        return None

    def clock_pin(self, name):
        terms = self.masters[self.instances[name][0]]["terms"]
        return next(term for term, (use, _) in terms.items() if use == "CLOCK")

    def outputs(self, name):
        return [(bit, net) for bit, direction, net in self.pins(name) if direction == "OUTPUT"]

    def inputs(self, name):
        return [(bit, net) for bit, direction, net in self.pins(name) if direction != "OUTPUT"]

    def rate(self, name, pin):
        key = f"{name}.{pin}" if name else pin
        if key not in self.activity:
            raise InputError(f"activity.tcl has no activity for {key}")
        return self.activity[key]


def trace_clock(design, net, memo):
    """(root port, nearest clock gate above, whether only buffers and gates lie between) of a net."""
    chain = []
    walked = set()
    while net not in memo:
        driver = design.netlist.driver.get(net)
        if driver is None or net in walked:
            memo[net] = (None, None, False)
            break
        walked.add(net)
        name, pin = driver
        if name is None:
            memo[net] = (pin, None, True)
            break
        kind = design.kind[name]
        inputs = design.inputs(name)
        if kind == "gate":
            upstream = design.net_on(name, design.clock_pin(name))
        elif kind == "buffer" and len(inputs) == 1:
            upstream = inputs[0][1]
        else:
            memo[net] = (None, None, False)
            break
        chain.append((net, name if kind == "gate" else None))
        net = upstream
    for below, gate in reversed(chain):
        root, nearest, ok = memo[net]
        memo[below] = (root, gate or nearest, ok)
        net = below
    return memo[net]


def classify(design):
    kind = design.kind
    netlist = design.netlist
    memo = {}

    # Find the clock ports and the clock pins
    registers = [name for name, value in kind.items() if value == "register"]
    clock_ports = set()
    for name in registers:
        root, _, ok = trace_clock(design, design.net_on(name, design.clock_pin(name)), memo)
        if ok:
            clock_ports.add(root)
    clock_sinks = set()
    for name, value in kind.items():
        if value in ("register", "gate"):
            clock_sinks.add((name, design.clock_pin(name)))
        elif value == "macro":
            for bit, net in design.inputs(name):
                root, _, ok = trace_clock(design, net, memo)
                if ok and root in clock_ports:
                    clock_sinks.add((name, bit))

    # Grow the clock tree from its named buffers
    tree = {name for name in kind if CLOCK_TREE_NAMES.match(name)}
    candidates = [name for name, value in kind.items() if value == "buffer" and not SPARE_NAMES.match(name)]
    structural = set()
    changed = True
    while changed:
        changed = False
        for name in candidates:
            if name in tree:
                continue
            outputs = design.outputs(name)
            loads = [load for _, net in outputs for load in netlist.loads.get(net, [])]
            if loads and all(load in clock_sinks or (load[0] in tree and kind[load[0]] == "buffer") for load in loads):
                tree.add(name)
                structural.add(name)
                changed = True

    classes = {}
    for name, value in kind.items():
        if value == "physical":
            classes[name] = "taps and fill"
        elif value == "macro":
            classes[name] = "macros"
        elif SPARE_NAMES.match(name):
            classes[name] = "spares"
        elif value == "gate":
            classes[name] = "clock gates"
        elif name in tree:
            classes[name] = "clock tree buffers"
        elif value == "register":
            classes[name] = "registers"
        elif HOLD_NAMES.match(name):
            classes[name] = "hold buffers"
        elif REPAIR_NAMES.match(name):
            classes[name] = "repair buffers"
        elif PORT_NAMES.match(name):
            classes[name] = "port buffers"
        else:
            classes[name] = "logic"
    return classes, clock_sinks, structural, memo


def attribute_units(design, classes):
    """Unit of each logic cell: by name, else by the registers of its fan-out cone, else of its fan-in cone."""
    kind = design.kind
    netlist = design.netlist
    combinational = {name for name, value in kind.items() if value in ("logic", "buffer")}
    endpoints = [name for name, value in kind.items()
                 if value in ("register", "gate", "macro") and classes[name] != "spares" and unit_of(name)]

    # Count the endpoints of each unit below each cell
    below = defaultdict(Counter)
    for endpoint in endpoints:
        unit = unit_of(endpoint)
        clock = design.clock_pin(endpoint) if kind[endpoint] != "macro" else None
        stack = [net for bit, net in design.inputs(endpoint) if bit != clock]
        seen = set()
        while stack:
            driver = netlist.driver.get(stack.pop())
            if driver is None or driver[0] is None or driver[0] not in combinational or driver[0] in seen:
                continue
            seen.add(driver[0])
            stack.extend(net for _, net in design.inputs(driver[0]))
        for name in seen:
            below[name][unit] += 1

    units = {}
    ways = Counter()
    mixed = set()
    for name, value in classes.items():
        if value != "logic":
            continue
        if unit_of(name):
            units[name] = unit_of(name)
            ways["name"] += 1
        elif below[name]:
            counts = below[name]
            units[name] = max(sorted(counts), key=lambda unit: counts[unit])
            ways["fan-out"] += 1
            if len(counts) > 1:
                mixed.add(name)

    # Fall back on the registers that feed the cell
    for name, value in classes.items():
        if value != "logic" or name in units:
            continue
        counts = Counter()
        stack = [net for _, net in design.inputs(name)]
        seen = set()
        while stack:
            driver = netlist.driver.get(stack.pop())
            if driver is None or driver[0] is None or driver[0] in seen:
                continue
            seen.add(driver[0])
            if driver[0] in combinational:
                stack.extend(net for _, net in design.inputs(driver[0]))
            elif unit_of(driver[0]) and classes[driver[0]] != "spares":
                counts[unit_of(driver[0])] += 1
        if counts:
            units[name] = max(sorted(counts), key=lambda unit: counts[unit])
            ways["fan-in"] += 1
            if len(counts) > 1:
                mixed.add(name)
        else:
            units[name] = "no unit"
            ways["none"] += 1
    return units, ways, mixed


def capture_share(design, name):
    """Share of time that D differs from the stored bit, with D and the output taken as independent."""
    pins = {bit for bit, _, _ in design.pins(name)}
    if "D" not in pins:
        return 0.0
    d = design.rate(name, "D")[1]
    if "QN" in pins:
        q = design.rate(name, "QN")[1]
        return d * q + (1 - d) * (1 - q)
    if "Q" in pins:
        q = design.rate(name, "Q")[1]
        return d * (1 - q) + (1 - d) * q
    return 0.0


def idle_references(design):
    """Clock pin energy per clock transition, fitted by master over near-idle registers as a + b * capture share."""
    samples = defaultdict(list)
    for name, value in design.kind.items():
        if value != "register":
            continue
        clock = design.clock_pin(name)
        rate = design.rate(name, clock)[0]
        if rate <= 0:
            continue
        if all(design.rate(name, bit)[0] <= IDLE_TOGGLES * rate for bit, _, _ in design.pins(name) if bit != clock):
            samples[design.instances[name][0]].append((capture_share(design, name), design.instances[name][1] / rate))
    references = {}
    for master, points in samples.items():
        shares = [share for share, _ in points]
        energies = [energy for _, energy in points]
        mean_share = statistics.fmean(shares)
        mean_energy = statistics.fmean(energies)
        spread = sum((share - mean_share) ** 2 for share in shares)
        if len(points) >= 10 and max(shares) - min(shares) >= 0.2 and spread > 0:
            slope = sum((share - mean_share) * (energy - mean_energy) for share, energy in points) / spread
        else:
            slope = 0.0
        offset = mean_energy - slope * mean_share
        error = math.sqrt(statistics.fmean((offset + slope * share - energy) ** 2 for share, energy in points))
        references[master] = (offset, slope, len(points), error / mean_energy)
    return references


# Report

class Output:
    def __init__(self):
        self.lines = []
        self.records = []

    def text(self, line=""):
        self.lines.append(line)

    def paragraph(self, text, indent=""):
        if not indent and self.lines and self.lines[-1]:
            self.text()
        self.lines.extend(textwrap.wrap(text, 110, initial_indent=indent, subsequent_indent=indent + "  " if indent else ""))

    def table(self, title, headers, rows, numeric=None):
        numeric = numeric or set()
        cells = [[str(cell) for cell in row] for row in rows]
        widths = [max([len(header)] + [len(row[index]) for row in cells]) for index, header in enumerate(headers)]
        rule = "  ".join("=" * width for width in widths)

        def line(row):
            return "  ".join(cell.rjust(width) if index in numeric else cell.ljust(width)
                             for index, (cell, width) in enumerate(zip(row, widths))).rstrip()

        self.text(title)
        self.text("-" * len(title))
        self.text()
        self.text(rule)
        self.text(line(headers))
        self.text(rule)
        for row in cells:
            self.text(line(row))
        self.text(rule)
        self.text()
        for index, row in enumerate(cells):
            for header, cell in zip(headers, row):
                self.records.append((title, str(index + 1), header, cell))


def mw(watts):
    return f"{watts * 1e3:.3f}"


def uw(watts):
    return f"{watts * 1e6:.1f}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("signoff", help="sign-off folder of one level, such as build/signoff/primdist-compact")
    parser.add_argument("--out", help="also write the split to this file (.rst or .tsv)")
    parser.add_argument("--groups", type=int, default=0, help="register groups to print, 0 for all")
    args = parser.parse_args()
    if args.out and not args.out.endswith((".rst", ".tsv", ".txt")):
        print("power_split: FAIL --out must name a .rst, .txt or .tsv file")
        return 1
    try:
        return run(args)
    except InputError as error:
        print(f"power_split: FAIL {error}")
        return 1


def run(args):
    folder = Path(args.signoff)
    if not folder.is_dir():
        raise InputError(f"missing folder {folder}")

    # Read the sign-off files
    name, verdict, figures = read_report(folder)
    progress(f"{folder}: level {name}, verdict {verdict}, {figures['power_mw']:.2f} mW")
    instances = read_instances(folder)
    progress(f"read {len(instances)} instances")
    activity = read_activity(folder)
    progress(f"read activity of {len(activity)} pins and ports")
    masters, _ = read_survey(folder)
    top, netlist = read_netlist(folder, masters)
    progress(f"read netlist {top}: {len(netlist.instances)} instances, {len(netlist.ports)} port bits")
    signoff_groups = read_clock_groups(folder)
    added_mw = read_macro_power(name)

    # Check that the netlist and the power table name the same cells
    design = Design(instances, masters, netlist, activity)
    unlisted = [cell for cell in netlist.instances if cell not in instances]
    if unlisted:
        raise InputError(f"{len(unlisted)} netlist instances have no power, such as {unlisted[0]}")
    physical_only = [cell for cell in instances if cell not in netlist.instances and design.kind[cell] != "physical"]
    if physical_only:
        raise InputError(f"{len(physical_only)} instances with power are not in the netlist, such as {physical_only[0]}")
    missing = sorted({master for cell, (master, *_) in instances.items()
                      if design.kind[cell] == "macro" and master not in added_mw})
    if missing:
        raise InputError(f"the sign-off configuration of {name} states no power.macro_mw for {', '.join(missing)}")
    for cell in design.kind:
        if design.kind[cell] == "physical":
            design.netlist.instances.setdefault(cell, (instances[cell][0], []))

    # Sort the cells into classes
    classes, clock_sinks, structural, memo = classify(design)
    progress(f"{len(clock_sinks)} clock pins; {len(structural)} tree buffers found by their loads")
    units, ways, mixed = attribute_units(design, classes)
    progress(f"units of logic cells: {ways['name']} by name, {ways['fan-out']} by fan-out, "
             f"{ways['fan-in']} by fan-in, {ways['none']} with none")
    references = idle_references(design)

    # Split each register's internal power
    registers = {}
    for cell, value in classes.items():
        if value != "registers":
            continue
        master, internal, switching, leakage = instances[cell]
        clock = design.clock_pin(cell)
        clock_rate = design.rate(cell, clock)[0]
        outputs = design.outputs(cell)
        output_rate = design.rate(cell, outputs[0][0])[0] if outputs else 0.0
        root, gate, ok = trace_clock(design, design.net_on(cell, clock), memo)
        if master in references:
            offset, slope, _, _ = references[master]
            clock_part = (offset + slope * capture_share(design, cell)) * clock_rate
        else:
            clock_part = None
        registers[cell] = {"clock_part": clock_part, "internal": internal, "switching": switching, "leakage": leakage,
                           "clock_rate": clock_rate, "output_rate": output_rate, "root": root if ok else None,
                           "gate": gate}

    # Add up the classes
    rows = defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0])

    def add(row, internal, switching, leakage, extra=0.0, count=1):
        entry = rows[row]
        entry[0] += count
        entry[1] += internal
        entry[2] += switching
        entry[3] += leakage
        entry[4] += extra

    for cell, value in classes.items():
        master, internal, switching, leakage = instances[cell]
        if value == "registers":
            split = registers[cell]
            if split["clock_part"] is None:
                add("registers, not split (no reference)", internal, switching, leakage)
            else:
                add("registers, clock pin (estimate)", split["clock_part"], 0.0, 0.0)
                add("registers, data and rest", internal - split["clock_part"], switching, leakage, count=0)
        elif value == "logic":
            add(f"logic, {units[cell]}", internal, switching, leakage)
        elif value == "macros":
            add("macros", internal, switching, leakage, added_mw[master] / 1e3)
        else:
            add(value, internal, switching, leakage)
    order = ["clock tree buffers", "clock gates", "registers, clock pin (estimate)", "registers, data and rest",
             "registers, not split (no reference)", "hold buffers", "repair buffers", "port buffers"]
    order += [f"logic, {unit}" for unit in UNIT_ORDER]
    order += sorted(row for row in rows if row.startswith("logic, ") and row not in order)
    order += ["spares", "taps and fill", "macros"]
    order = [row for row in order if row in rows]
    left = set(rows) - set(order)
    if left:
        raise InputError(f"classes left out of the table: {', '.join(sorted(left))}")

    totals = [sum(rows[row][index] for row in order) for index in range(5)]
    whole = sum(totals[1:])
    measured = {
        "power_mw": whole * 1e3,
        "internal_power_mw": totals[1] * 1e3,
        "switching_power_mw": totals[2] * 1e3,
        "leakage_power_mw": totals[3] * 1e3,
    }

    # Recompute sign-off's own groups
    signoff_parts = Counter()
    crossing = defaultdict(Counter)
    for cell, (master, internal, switching, leakage) in instances.items():
        group = "macro" if design.kind[cell] == "macro" else signoff_groups.get(cell, "combinational")
        watts = internal + switching + leakage + (added_mw[master] / 1e3 if design.kind[cell] == "macro" else 0.0)
        signoff_parts[group] += watts
        row = classes[cell]
        if row == "logic":
            row = "logic, all units"
        crossing[row][group] += watts
    for group in ("clock", "sequential", "combinational", "macro"):
        measured[f"{group}_power_mw"] = signoff_parts[group] * 1e3

    output = Output()
    output.text(f"Power split of {name} ({folder})")
    output.text("=" * len(output.lines[-1]))
    output.text()
    output.paragraph(f"Power at the workload at TT from power/instances.tsv, {len(instances)} instances, with "
                f"{', '.join(f'{value:g} mW for each {key}' for key, value in sorted(added_mw.items()))} "
                f"added as sign-off adds it. Sign-off verdict: {verdict}.")
    output.text()

    table = []
    for row in order:
        count, internal, switching, leakage, extra = rows[row]
        total = internal + switching + leakage + extra
        table.append([row, count if count else "", mw(internal), mw(switching), mw(leakage),
                      mw(extra) if extra else "", mw(total), f"{100 * total / whole:.1f}"])
    table.append(["total", totals[0], mw(totals[1]), mw(totals[2]), mw(totals[3]), mw(totals[4]), mw(whole), "100.0"])
    output.table("Classes (mW)", ["class", "cells", "internal", "switching", "leakage", "added", "total", "%"], table,
                 numeric={1, 2, 3, 4, 5, 6, 7})

    # Compare with the sign-off figures
    failures = []
    compare = []
    for figure in FIGURES:
        difference = measured[figure] - figures[figure]
        good = abs(difference) <= TOLERANCE_MW
        if not good:
            failures.append(f"{figure} adds up to {measured[figure]:.4f} mW against sign-off's {figures[figure]:.4f} mW")
        compare.append([figure, f"{figures[figure]:.3f}", f"{measured[figure]:.3f}", f"{difference:+.4f}",
                        "yes" if good else "NO"])
    output.table("Sign-off split (report.json) beside the sum of the instances (mW)",
                 ["figure", "sign-off", "instances", "difference", "within 0.005"], compare, numeric={1, 2, 3})
    cross = []
    for row in ["clock tree buffers", "clock gates", "registers", "hold buffers", "repair buffers", "port buffers",
                "logic, all units", "spares", "taps and fill", "macros"]:
        if row in crossing:
            cross.append([row] + [mw(crossing[row][group]) for group in ("clock", "sequential", "combinational", "macro")])
    output.table("Classes within sign-off's groups (mW)", ["class", "clock", "sequential", "combinational", "macro"],
                 cross, numeric={1, 2, 3, 4})

    # State the methods
    structural_names = Counter(re.sub(r"\d+$", "", re.sub(r"_\d+_?$", "", cell)) for cell in structural)
    gated = sum(1 for split in registers.values() if split["gate"])
    output.text("Methods")
    output.text("-------")
    output.text()
    output.paragraph("Clock tree buffers are the cells named clkbuf_*, macro_clock_buffer* and axi_clk_balance*, and "
                f"{len(structural)} more buffers and inverters whose outputs drive only clock pins or other tree "
                f"buffers ({', '.join(f'{count} {prefix}*' for prefix, count in structural_names.most_common()) or 'none'}).")
    output.paragraph("A register's clock pin power is an estimate, not read from the Liberty tables. The clock pin's "
                "energy in those tables depends on the state of D and QN, which the timer weighs by the pins' "
                "duties as if they were independent. So for each master the internal energy per clock transition "
                "of its near-idle registers (clock running, every other pin toggling at most once per "
                f"{1 / IDLE_TOGGLES:.0f} clock transitions, spare flops included) is fitted as a + b * s, where s "
                "is the share of time that D differs from the stored bit (d * qn + (1 - d) * (1 - qn) from the "
                "duties). A register's clock pin power is then (a + b * s) times its own clock transitions. The "
                "rest of its internal power, its switching and its leakage are counted as data.")
    for master, (offset, slope, count, error) in sorted(references.items()):
        output.paragraph(f"{master}: {2e15 * offset:.3f} {2e15 * slope:+.3f} * s fJ per clock cycle, "
                    f"from {count} near-idle register{'s' if count != 1 else ''}, residual {100 * error:.2f}% rms", indent="  ")
    unsplit = Counter(instances[cell][0] for cell, split in registers.items() if split["clock_part"] is None)
    if unsplit:
        output.paragraph("No near-idle register, so not split: "
                         + ", ".join(f"{count} of {master}" for master, count in sorted(unsplit.items())), indent="  ")
    mixed_watts = sum(sum(instances[cell][1:]) for cell in mixed)
    output.paragraph("A logic cell with a unit in its name belongs to that unit. Any other belongs to the unit with "
                "the most registers, clock gates and macros in its fan-out cone (walked back from their data "
                "and enable pins through combinational cells in final.v); a cell with none belongs to the unit "
                "with the most registers in its fan-in cone. "
                f"{ways['name']} cells went by name, {ways['fan-out']} by fan-out, {ways['fan-in']} by fan-in and "
                f"{ways['none']} to no unit; {len(mixed)} cones held more than one unit ({mw(mixed_watts)} mW).")
    output.paragraph(f"Clocks are traced back through buffers, inverters and clock gates in final.v; "
                f"{gated} of {len(registers)} registers sit below a clock gate. Toggles per cycle are the output "
                "pin's transitions over the cycles of the register's clock port. remap* cells are logic gates "
                "that repair put in; they are counted with the repair buffers.")
    output.text()

    # Register groups
    groups = defaultdict(list)
    for cell, split in registers.items():
        if classes[cell] == "registers":
            groups[group_of(cell)].append(cell)
    group_rows = []
    for group, members in groups.items():
        splits = [registers[cell] for cell in members]
        total = sum(split["internal"] + split["switching"] + split["leakage"] for split in splits)
        clock_part = sum(split["clock_part"] or 0.0 for split in splits)
        gates = Counter(split["gate"] for split in splits)
        roots = Counter(split["root"] for split in splits)
        if None in gates and len(gates) == 1:
            source = " and ".join(f"{root} tree" if root else "not traced" for root in sorted(roots, key=str))
        elif None not in gates:
            families = sorted({group_of(gate).rsplit(".u_icg", 1)[0] for gate in gates})
            source = f"{len(gates)} gate{'s' if len(gates) > 1 else ''} ({', '.join(families)})"
        else:
            source = f"mixed, {len(members) - gates[None]} gated"
        toggles = []
        for split in splits:
            cycle = design.rate(None, split["root"])[0] / 2 if split["root"] else 0.0
            toggles.append(split["output_rate"] / cycle if cycle else 0.0)
        group_rows.append((total, [group, len(members), mw(total), mw(clock_part), mw(total - clock_part), source,
                                   f"{statistics.fmean(toggles):.4f}"]))
    group_rows.sort(key=lambda entry: -entry[0])
    shown = group_rows if not args.groups else group_rows[:args.groups]
    output.table(f"Register groups by power ({len(shown)} of {len(group_rows)}, mW)",
                 ["group", "registers", "total", "clock pin", "data", "clock", "Q toggles/cycle"],
                 [row for _, row in shown], numeric={1, 2, 3, 4, 6})

    # Nets of highest switching power
    drivers = sorted((cell for cell in instances if instances[cell][2] > 0 and design.outputs(cell)),
                     key=lambda cell: -instances[cell][2])
    net_rows = []
    for cell in drivers[:20]:
        outputs = design.outputs(cell)
        fanout = sum(len(netlist.loads.get(net, [])) for _, net in outputs)
        net = outputs[0][1] if len(outputs) == 1 else f"{len(outputs)} nets ({outputs[0][1]} ...)"
        rate = design.rate(cell, outputs[0][0])[0] if len(outputs) == 1 else None
        net_rows.append([net, cell, instances[cell][0], classes[cell], fanout, uw(instances[cell][2]),
                         f"{rate / 1e6:.1f}" if rate is not None else "-"])
    output.table("Nets of highest switching power (switching_w of the driver, uW)",
                 ["net", "driver", "cell", "class", "fanout", "switching", "toggles (M/s)"], net_rows,
                 numeric={4, 5, 6})

    # Clock gates and what they drive
    below = defaultdict(lambda: {"registers": 0, "clock_part": 0.0, "tree": 0.0, "macros": 0})
    for cell, split in registers.items():
        if split["gate"]:
            below[split["gate"]]["registers"] += 1
            below[split["gate"]]["clock_part"] += split["clock_part"] or 0.0
    for cell, value in classes.items():
        if value == "clock tree buffers":
            inputs = design.inputs(cell)
            if inputs:
                _, gate, _ = trace_clock(design, inputs[0][1], memo)
                if gate:
                    below[gate]["tree"] += sum(instances[cell][1:])
        elif value == "macros":
            gates = {trace_clock(design, net, memo)[1] for bit, net in design.inputs(cell) if (cell, bit) in clock_sinks}
            for gate in gates - {None}:
                below[gate]["macros"] += 1
    gate_rows = []
    families = defaultdict(list)
    for cell, value in sorted(classes.items()):
        if value != "clock gates":
            continue
        enable = design.rate(cell, "ENA")
        clock_rate = design.rate(cell, design.clock_pin(cell))[0]
        gated_rate = design.rate(cell, design.outputs(cell)[0][0])[0]
        entry = below[cell]
        share = gated_rate / clock_rate if clock_rate else 0.0
        gate_rows.append([cell, f"{enable[1]:.3f}", f"{share:.3f}", entry["registers"], entry["macros"],
                          uw(sum(instances[cell][1:])), uw(entry["tree"]), uw(entry["clock_part"])])
        families[group_of(cell).rsplit(".u_icg", 1)[0]].append((cell, enable[1], share, entry))
    family_rows = []
    for family, members in families.items():
        duties = [duty for _, duty, _, _ in members]
        power = sum(sum(instances[cell][1:]) + entry["tree"] + entry["clock_part"] for cell, _, _, entry in members)
        family_rows.append((power, [family, len(members), sum(entry["registers"] for *_, entry in members),
                                    f"{min(duties):.3f}", f"{statistics.fmean(duties):.3f}", f"{max(duties):.3f}",
                                    f"{statistics.fmean(share for _, _, share, _ in members):.3f}", uw(power)]))
    family_rows.sort(key=lambda entry: -entry[0])
    output.table("Clock gates by family (enable duty = share of time ENA is high; uW)",
                 ["family", "gates", "registers", "duty min", "duty mean", "duty max", "GCLK/CLK", "gate+tree+pins"],
                 [row for _, row in family_rows], numeric={1, 2, 3, 4, 5, 6, 7})
    output.table("Clock gates (uW; pins = clock pin estimate of the registers below)",
                 ["gate", "ENA duty", "GCLK/CLK", "registers", "macros", "gate", "tree below", "pins below"],
                 gate_rows, numeric={1, 2, 3, 4, 5, 6, 7})

    # Units with their registers
    unit_rows = []
    by_unit = defaultdict(lambda: [0, 0.0, 0, 0.0, 0.0])
    for cell, value in classes.items():
        if value == "logic":
            by_unit[units[cell]][0] += 1
            by_unit[units[cell]][1] += sum(instances[cell][1:])
        elif value == "registers":
            split = registers[cell]
            unit = unit_of(cell) or "no unit"
            by_unit[unit][2] += 1
            by_unit[unit][3] += split["clock_part"] or 0.0
            by_unit[unit][4] += split["internal"] + split["switching"] + split["leakage"] - (split["clock_part"] or 0.0)
    for unit in [unit for unit in UNIT_ORDER if unit in by_unit] + sorted(set(by_unit) - set(UNIT_ORDER)):
        logic_cells, logic, count, clock_part, data = by_unit[unit]
        unit_rows.append([unit, logic_cells, mw(logic), count, mw(clock_part), mw(data), mw(logic + clock_part + data)])
    output.table("Units: logic and registers (mW; registers without a reference count as data)",
                 ["unit", "logic cells", "logic", "registers", "clock pin", "data", "total"], unit_rows,
                 numeric={1, 2, 3, 4, 5, 6})

    text = "\n".join(output.lines).rstrip() + "\n"
    print(text, end="")
    if args.out:
        path = Path(args.out)
        path.parent.mkdir(parents=True, exist_ok=True)
        if args.out.endswith(".tsv"):
            lines = ["table\trow\tcolumn\tvalue"] + ["\t".join(record) for record in output.records]
            path.write_text("\n".join(lines) + "\n")
        else:
            path.write_text(text)
        progress(f"wrote {path}")
    if failures:
        for failure in failures:
            print(f"power_split: FAIL {failure}")
        return 1
    print(f"power_split: PASS the classes add up to sign-off's {figures['power_mw']:.2f} mW "
          f"and its split within {TOLERANCE_MW} mW")
    return 0


if __name__ == "__main__":
    sys.exit(main())
