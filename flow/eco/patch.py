#!/usr/bin/env python3
# Gate patch of the revision

import argparse
import gzip
import os
import re

import numpy as np

BUFFER_CELLS = re.compile(r"^(BUF|HB)\w*_ASAP7")
INVERTER_CELLS = re.compile(r"^(INV|CKINV)\w*_ASAP7")


# Liberty functions

def _tokens(text):
    return re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[01]|[!'*&+|^()]", text)


def liberty_expression(text):
    """Python source over numpy words for a Liberty function string"""
    tokens = _tokens(text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == "!":
            return f"(~{primary()})"
        if token == "(":
            inner = disjunction()
            if take() != ")":
                raise ValueError(f"unbalanced function {text!r}")
            result = f"({inner})"
        elif token == "1":
            result = "ONES"
        elif token == "0":
            result = "ZEROS"
        else:
            result = f"v[{token!r}]"
        while peek() == "'":
            take()
            result = f"(~{result})"
        return result

    def exclusive():
        result = primary()
        while peek() == "^":
            take()
            result = f"({result} ^ {primary()})"
        return result

    def conjunction():
        result = exclusive()
        while peek() is not None and peek() not in ("+", "|", ")"):
            if peek() in ("*", "&"):
                take()
            result = f"({result} & {exclusive()})"
        return result

    def disjunction():
        result = conjunction()
        while peek() in ("+", "|"):
            take()
            result = f"({result} | {conjunction()})"
        return result

    source = disjunction()
    if position != len(tokens):
        raise ValueError(f"unparsed function {text!r}")
    return source


def _group_body(text, start):
    depth = 0
    for index in range(start, len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return text[start + 1:index]
    raise ValueError("unbalanced Liberty group")


class Cell:
    def __init__(self, name):
        self.name = name
        self.inputs = []
        self.outputs = {}
        self.sequential = False

    @property
    def combinational(self):
        return not self.sequential and bool(self.outputs) and all(self.outputs.values())


def read_liberty(paths, wanted):
    """Cells of the given names from the Liberty files"""
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as stream:
            text = stream.read()
        for match in re.finditer(r"\bcell\s*\(\s*\"?([\w]+)\"?\s*\)\s*{", text):
            name = match.group(1)
            if name not in wanted or name in cells:
                continue
            body = _group_body(text, match.end() - 1)
            cell = Cell(name)
            cell.sequential = bool(re.search(r"\b(ff|latch|statetable|ff_bank)\s*\(|clock_gating_integrated_cell", body))
            for pin in re.finditer(r"\b(pin|bus)\s*\(\s*\"?([\w]+)\"?\s*\)\s*{", body):
                pin_body = _group_body(body, pin.end() - 1)
                direction = re.search(r"direction\s*:\s*\"?(\w+)", pin_body)
                direction = direction.group(1) if direction else "input"
                function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", pin_body)
                if direction == "output":
                    cell.outputs[pin.group(2)] = function.group(1) if function else None
                elif direction == "input":
                    cell.inputs.append(pin.group(2))
            cells[name] = cell
    return cells


# Verilog netlist

class Instance:
    __slots__ = ("name", "cell", "pins")

    def __init__(self, name, cell, pins):
        self.name = name
        self.cell = cell
        self.pins = pins


class Netlist:
    def __init__(self, path):
        text = open(path).read()
        module = re.search(r"\bmodule\s+(\w+)\s*\((.*?)\)\s*;(.*?)\bendmodule", text, re.S)
        self.top = module.group(1)
        body = module.group(3)
        self.inputs = set()
        self.outputs = set()
        for direction, width, names in re.findall(r"^\s*(input|output)\s+(\[\d+:\d+\])?\s*([^;]+);", body, re.M):
            for name in (part.strip() for part in names.split(",")):
                bits = self._expand(name, width)
                (self.inputs if direction == "input" else self.outputs).update(bits)
        self.instances = {}
        statement = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\)\s*;", re.S | re.M)
        for cell, name, connections in statement.findall(body):
            if cell in ("input", "output", "wire", "assign", "module"):
                continue
            name = name[1:] if name.startswith("\\") else name
            pins = {}
            for pin, expression in re.findall(r"\.(\w+)\s*\(\s*(.*?)\s*\)(?=\s*,|\s*$)", connections, re.S):
                nets = self._connection(expression)
                if len(nets) == 1:
                    pins[pin] = nets[0]
                else:
                    for index, net in enumerate(reversed(nets)):
                        pins[f"{pin}[{index}]"] = net
            self.instances[name] = Instance(name, cell, pins)

    @staticmethod
    def _expand(name, width):
        if not width:
            return [name]
        high, low = (int(value) for value in width[1:-1].split(":"))
        step = 1 if high >= low else -1
        return [f"{name}[{index}]" for index in range(low, high + step, step)]

    @staticmethod
    def _connection(expression):
        expression = expression.strip()
        if expression.startswith("{"):
            parts = [part.strip() for part in expression[1:-1].split(",")]
        else:
            parts = [expression]
        nets = []
        for part in parts:
            if part.startswith("\\"):
                part = part[1:].strip()
            nets.append(part if part else None)
        return nets

    def bind(self, cells):
        """Drivers and loads of every net, from the cell views"""
        self.cells = cells
        self.driver = {}
        self.loads = {}
        for instance in self.instances.values():
            cell = cells.get(instance.cell)
            for pin, net in instance.pins.items():
                if net is None:
                    continue
                base_pin = pin.split("[")[0]
                if cell is not None and base_pin in cell.outputs:
                    self.driver[net] = (instance.name, pin)
                else:
                    self.loads.setdefault(net, []).append((instance.name, pin))

    def combinational(self, name):
        cell = self.cells.get(self.instances[name].cell)
        return cell is not None and cell.combinational

    def transparent(self, name):
        """BUF, or INV, as the walk through buffers and inverter pairs needs it"""
        cell = self.instances[name].cell
        if BUFFER_CELLS.match(cell):
            return "buffer"
        if INVERTER_CELLS.match(cell):
            return "inverter"
        return None

    def fanin_cone(self, nets):
        """Combinational instances behind the nets, and the free nets where the cone stops"""
        cone = set()
        free = set()
        stack = list(nets)
        seen = set()
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            driver = self.driver.get(net)
            if driver is None or not self.combinational(driver[0]):
                free.add(net)
                continue
            name = driver[0]
            cone.add(name)
            cell = self.cells[self.instances[name].cell]
            for pin in cell.inputs:
                input_net = self.instances[name].pins.get(pin)
                if input_net is not None:
                    stack.append(input_net)
        return cone, free

    def fanout_reach(self, net, limit=20000):
        """Sequential and macro pins that a net reaches through combinational logic"""
        reach = set()
        stack = [net]
        seen = set()
        while stack and len(seen) < limit:
            current = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            if current in self.outputs:
                reach.add(("port", current))
            for name, pin in self.loads.get(current, []):
                if self.combinational(name):
                    cell = self.cells[self.instances[name].cell]
                    for output in cell.outputs:
                        output_net = self.instances[name].pins.get(output)
                        if output_net is not None:
                            stack.append(output_net)
                else:
                    reach.add((name, pin))
        return reach

    def order(self, names):
        """Topological order of combinational instances"""
        names = set(names)
        ordered = []
        state = {}
        for start in names:
            if start in state:
                continue
            stack = [(start, False)]
            while stack:
                name, done = stack.pop()
                if done:
                    state[name] = 2
                    ordered.append(name)
                    continue
                if name in state:
                    continue
                state[name] = 1
                stack.append((name, True))
                cell = self.cells[self.instances[name].cell]
                for pin in cell.inputs:
                    net = self.instances[name].pins.get(pin)
                    driver = self.driver.get(net) if net else None
                    if driver and driver[0] in names and driver[0] not in state:
                        stack.append((driver[0], False))
        return ordered


class Simulator:
    """Evaluates combinational instances on words of patterns"""

    def __init__(self, netlist):
        self.netlist = netlist
        self.compiled = {}
        for name, cell in netlist.cells.items():
            if cell.combinational:
                self.compiled[name] = {
                    pin: compile(liberty_expression(function), f"<{name}.{pin}>", "eval")
                    for pin, function in cell.outputs.items()
                }

    def run(self, order, values, words):
        ones = np.full(words, np.uint64(0xFFFFFFFFFFFFFFFF))
        zeros = np.zeros(words, dtype=np.uint64)
        scope = {"ONES": ones, "ZEROS": zeros}
        for name in order:
            instance = self.netlist.instances[name]
            inputs = {}
            for pin in self.netlist.cells[instance.cell].inputs:
                net = instance.pins.get(pin)
                inputs[pin] = values[net] if net is not None else zeros
            scope["v"] = inputs
            for pin, code in self.compiled[instance.cell].items():
                net = instance.pins.get(pin)
                if net is not None:
                    values[net] = eval(code, scope)
        return values


# Registers and patterns

def register_name(instance):
    """RTL name of a base register, without the suffix that synthesis adds"""
    return instance.split("$")[0]


def register_word(name):
    match = re.match(r"^(.*)\[(\d+)\]$", name)
    return (match.group(1), int(match.group(2))) if match else (name, 0)


def pack(flags):
    return np.packbits(flags.astype(np.uint8), bitorder="little").view(np.uint64)


def unpack(words, count):
    return np.unpackbits(words.view(np.uint8), bitorder="little")[:count].astype(bool)


class Patterns:
    """Register states biased toward the corner values of each word"""

    def __init__(self, netlist, count, seed):
        self.netlist = netlist
        self.count = count
        self.words = count // 64
        self.random = np.random.default_rng(seed)
        self.registers = {}
        for name, instance in netlist.instances.items():
            cell = netlist.cells.get(instance.cell)
            if cell is not None and cell.sequential and ("QN" in instance.pins or "Q" in instance.pins):
                word, bit = register_word(register_name(name))
                self.registers.setdefault(word, {})[bit] = name

    def corner_words(self, width):
        count = self.count
        mode = self.random.integers(0, 6, count)
        full = (1 << width) - 1
        value = self.random.integers(0, full + 1, count, dtype=np.int64)
        onehot = np.left_shift(np.int64(1), self.random.integers(0, width, count))
        value = np.where(mode == 1, 0, value)
        value = np.where(mode == 2, onehot, value)
        value = np.where(mode == 3, full, value)
        value = np.where(mode == 4, full ^ onehot, value)
        return value

    def random_words(self):
        return self.random.integers(0, 1 << 63, self.words, dtype=np.uint64) * np.uint64(2) \
            + self.random.integers(0, 2, self.words, dtype=np.uint64)

    def simulate(self, simulator, constants):
        netlist = self.netlist
        self.state = {}
        values = {}
        for word, bits in self.registers.items():
            width = max(bits) + 1
            if width <= 32:
                self.state[word] = self.corner_words(width)
                flags = {bit: (self.state[word] >> bit) & 1 == 1 for bit in bits}
            else:
                flags = {bit: self.random.integers(0, 2, self.count) == 1 for bit in bits}
            for bit, name in bits.items():
                pins = netlist.instances[name].pins
                if "QN" in pins:
                    values[pins["QN"]] = pack(~flags[bit])
                if "Q" in pins:
                    values[pins["Q"]] = pack(flags[bit])
        combinational = [name for name in netlist.instances if netlist.combinational(name)]
        for net in set(netlist.driver) | set(netlist.loads):
            driver = netlist.driver.get(net)
            if net not in values and not (driver and netlist.combinational(driver[0])):
                values[net] = self.random_words()
        for net, value in constants.items():
            values[net] = np.full(self.words, np.uint64(0xFFFFFFFFFFFFFFFF) if value else np.uint64(0))
        self.values = simulator.run(netlist.order(combinational), values, self.words)

    def reader(self):
        def read(word):
            if word not in self.state:
                raise KeyError(f"no register word {word} of 32 bits or fewer")
            return self.state[word]
        return read


def prove_exhaustively(netlist, simulator, net, inverted, function, support, registers, limit):
    """Compare a net with an RTL function on every value of both supports"""
    cone, free = netlist.fanin_cone([net])
    variables = set(free)
    for word in support:
        for bit, name in registers[word].items():
            variables.add(netlist.instances[name].pins["QN"])
    variables = sorted(variables)
    if len(variables) > limit:
        return f"support of {len(variables)} bits is over {limit}"
    bit_of = {}
    for word, bits in registers.items():
        for bit, name in bits.items():
            bit_of[netlist.instances[name].pins.get("QN")] = (word, bit)
    for variable in variables:
        if variable not in bit_of:
            return f"support holds {variable}, which is no register"
    order = netlist.order(cone)
    total = 1 << len(variables)
    chunk = min(max(total, 64), 1 << 22)
    for start in range(0, total, chunk):
        index = np.arange(start, start + chunk, dtype=np.int64) % total
        values = {}
        state = {}
        for position, variable in enumerate(variables):
            flags = (index >> position) & 1 == 1
            word, bit = bit_of[variable]
            state[word] = state.get(word, np.zeros(chunk, dtype=np.int64)) | (flags.astype(np.int64) << bit)
            values[variable] = pack(~flags)
        for word in support:
            state.setdefault(word, np.zeros(chunk, dtype=np.int64))
        words = max(chunk // 64, 1)
        simulator.run(order, values, words)
        got = unpack(values[net], chunk)
        want = np.asarray(function(lambda word: state[word]), dtype=bool) ^ inverted
        if not np.array_equal(got, want):
            return f"differs on {int(np.count_nonzero(got != want))} of {chunk} values"
    return None


# Change description helpers, for flow/eco/change.py

def register(name, inverted=False):
    return {"kind": "register", "name": name, "inverted": inverted}


def enable_of(instance, pin):
    return {"kind": "enable", "instance": instance, "pin": pin}


def function(expression, support, cone):
    return {"kind": "function", "expression": expression, "support": support, "cone": cone}


def gate(cell, out, change=None, **pins):
    return {"kind": "gate", "cell": cell, "out": out, "pins": pins, "change": change}


def flop(out, instance, d, beside, change=None):
    return {"kind": "flop", "out": out, "instance": instance, "d": d, "beside": beside, "change": change}


def before_d(name, cell, out, change=None, **pins):
    return {"kind": "before_d", "register": name, "cell": cell, "out": out, "pins": pins, "change": change}


def reroute(signal, to, keep, move):
    return {"kind": "reroute", "signal": signal, "to": to, "keep": keep, "move": move}


# Patch construction

INVERTER = "INVx1_ASAP7_75t_R"
CELL_SUFFIX = "_ASAP7_75t_R"

# Verilog keeps instances and nets in one name space, so a cell is named after its output net with a tag
CELL_TAG = "_cell"
FLOP_CELL = "SDFHx1_ASAP7_75t_R"


def name_pattern(pattern):
    return re.compile("^" + ".*".join(re.escape(part) for part in pattern.split("*")) + "$")


class Signal:
    def __init__(self, name, how):
        self.name = name
        self.how = how
        self.nets = {False: [], True: []}
        self.families = []
        self.retired = set()

    def add(self, net, inverted):
        if net not in self.nets[inverted]:
            self.nets[inverted].append(net)


class Patch:
    def __init__(self, netlist, patterns, simulator, limit):
        self.netlist = netlist
        self.patterns = patterns
        self.simulator = simulator
        self.limit = limit
        self.base_registers = {}
        for name, instance in netlist.instances.items():
            cell = netlist.cells.get(instance.cell)
            if cell is not None and cell.sequential and "QN" in instance.pins:
                self.base_registers.setdefault(register_name(name), []).append(name)
        self.flops = {}
        self.nets = []
        self.instances = []
        self.connections = []
        self.moves = []
        self.checks = {}
        self.anchors = []
        self.inverters = 0
        self.stitched = []
        self.change = None
        self.change_of = {}

    # Netlist walks

    def family(self, net):
        """Nets joined to one through buffers and inverters, with their polarity"""
        netlist = self.netlist
        inverted = False
        root = net
        for _ in range(64):
            driver = netlist.driver.get(root)
            if driver is None or not netlist.transparent(driver[0]):
                break
            if netlist.transparent(driver[0]) == "inverter":
                inverted = not inverted
            root = netlist.instances[driver[0]].pins["A"]
        members = {root: False}
        stack = [root]
        while stack:
            current = stack.pop()
            for name, pin in netlist.loads.get(current, []):
                kind = netlist.transparent(name)
                output = netlist.instances[name].pins.get("Y")
                if kind and pin == "A" and output and output not in members:
                    members[output] = members[current] ^ (kind == "inverter")
                    stack.append(output)
        return root, {member: flag ^ inverted for member, flag in members.items()}

    def subtree(self, net):
        members = {net}
        stack = [net]
        while stack:
            current = stack.pop()
            for name, pin in self.netlist.loads.get(current, []):
                output = self.netlist.instances[name].pins.get("Y")
                if self.netlist.transparent(name) and pin == "A" and output and output not in members:
                    members.add(output)
                    stack.append(output)
        return members

    def driver_text(self, net):
        driver = self.netlist.driver.get(net)
        if driver is None:
            return "port or free net"
        return f"{driver[0]} ({self.netlist.instances[driver[0]].cell})"

    # Anchors

    def find_register(self, name):
        if name in self.flops:
            return self.flops[name]["instance"], self.flops[name]["qn"], True
        found = self.base_registers.get(name, [])
        if len(found) != 1:
            raise SystemExit(f"eco patch: FAIL register {name} matches {len(found)} instances")
        instance = found[0]
        return instance, self.netlist.instances[instance].pins["QN"], False

    def resolve_anchor(self, unit, label, spec):
        netlist = self.netlist
        kind = spec["kind"]
        if kind == "register":
            instance, qn, new = self.find_register(spec["name"])
            signal = Signal(label, f"register {instance}, QN" + (", complement" if spec["inverted"] else ""))
            signal.add(qn, not spec["inverted"])
            if not new:
                for name, pin in netlist.loads.get(qn, []):
                    if netlist.transparent(name) == "inverter":
                        signal.add(netlist.instances[name].pins["Y"], spec["inverted"])
                self.checks[qn] = netlist.driver[qn]
            self.anchors.append((unit, label, qn, instance + (" (new)" if new else ""), signal.how))
            return signal
        if kind == "enable":
            net = netlist.instances[spec["instance"]].pins[spec["pin"]]
            root, members = self.family(net)
            signal = Signal(label, f"root of {spec['instance']}/{spec['pin']} through buffers and inverters")
            signal.families.append((root, members[root]))
            for member, inverted in members.items():
                signal.add(member, inverted)
            self.checks[root] = netlist.driver[root]
            self.anchors.append((unit, label, root, self.driver_text(root),
                                 signal.how + (", complement" if members[root] else "")))
            return signal
        if kind == "function":
            return self.find_function(unit, label, spec)
        raise SystemExit(f"eco patch: FAIL unknown anchor kind {kind}")

    def find_function(self, unit, label, spec):
        netlist = self.netlist
        dnets = []
        for pattern in spec["cone"]:
            regex = name_pattern(pattern)
            dnets += [netlist.instances[name].pins["D"] for rtl, names in self.base_registers.items()
                      if regex.match(rtl) for name in names if "D" in netlist.instances[name].pins]
        cone, _ = netlist.fanin_cone(dnets)
        want = pack(np.asarray(spec["expression"](self.patterns.reader()), dtype=bool))
        density = float(np.mean(unpack(want, self.patterns.count)))
        matches = []
        for name in cone:
            net = netlist.instances[name].pins.get("Y")
            if net is None:
                continue
            value = self.patterns.values[net]
            if np.array_equal(value, want):
                matches.append((net, False))
            elif np.array_equal(value, ~want):
                matches.append((net, True))
        print(f"eco patch: {unit} {label}: {len(matches)} nets match on {self.patterns.count} patterns "
              f"(density {density:.3f})", flush=True)
        if not matches:
            raise SystemExit(f"eco patch: FAIL no net of the cone computes {label}")
        signal = Signal(label, "signature, then proved on every value of its support")
        roots = {}
        for net, inverted in matches:
            root, members = self.family(net)
            roots[root] = members[root] ^ members[net] ^ inverted
        for root, inverted in sorted(roots.items()):
            problem = prove_exhaustively(netlist, self.simulator, root, inverted, spec["expression"],
                                         spec["support"], self.patterns.registers, self.limit)
            if problem:
                raise SystemExit(f"eco patch: FAIL {label} at {root}: {problem}")
            _, members = self.family(root)
            signal.families.append((root, inverted))
            for member, flag in members.items():
                signal.add(member, flag ^ inverted)
            self.checks[root] = netlist.driver[root]
            self.anchors.append((unit, label, root, self.driver_text(root),
                                 signal.how + (", complement" if inverted else "")))
        return signal

    # Reroutes

    def reach_class(self, net, keep, move):
        reach = self.netlist.fanout_reach(net)
        classes = set()
        for name, pin in reach:
            target = "port " + pin if name == "port" else register_name(name)
            if any(regex.match(target) for regex in keep):
                classes.add("keep")
            elif any(regex.match(target) for regex in move):
                classes.add("move")
            else:
                raise SystemExit(f"eco patch: FAIL {net} reaches {target}, which neither keeps nor moves")
        return classes

    def plan_reroute(self, unit, signal, step):
        netlist = self.netlist
        keep = [name_pattern(pattern) for pattern in step["keep"]]
        move = [name_pattern(pattern) for pattern in step["move"]]
        planned = []

        def visit(net, inverted):
            for name, pin in netlist.loads.get(net, []):
                kind = netlist.transparent(name)
                if kind and pin == "A":
                    output = netlist.instances[name].pins["Y"]
                    classes = self.reach_class(output, keep, move)
                    if classes == {"move"}:
                        planned.append((name, pin, net, inverted))
                        signal.retired.update(self.subtree(output))
                    elif classes == {"move", "keep"}:
                        visit(output, inverted ^ (kind == "inverter"))
                    continue
                if netlist.combinational(name):
                    output = netlist.instances[name].pins.get("Y")
                    classes = self.reach_class(output, keep, move)
                else:
                    target = register_name(name)
                    classes = {"keep"} if any(regex.match(target) for regex in keep) else \
                        {"move"} if any(regex.match(target) for regex in move) else set()
                    if not classes:
                        raise SystemExit(f"eco patch: FAIL {name}/{pin} neither keeps nor moves")
                if classes == {"move", "keep"}:
                    raise SystemExit(f"eco patch: FAIL {name}/{pin} on {net} feeds both kept and moved registers")
                if classes == {"move"}:
                    planned.append((name, pin, net, inverted))

        if not signal.families:
            raise SystemExit(f"eco patch: FAIL {signal.name} has no root to reroute from")
        for root, inverted in signal.families:
            visit(root, inverted)
        print(f"eco patch: {unit} {signal.name}: {len(planned)} loads move to {step['to']}", flush=True)
        return planned

    def scan_out_buffer(self, name):
        output = self.netlist.instances[name].pins.get("Y")
        return bool(self.netlist.transparent(name) == "buffer" and output and output.startswith("scan_out["))

    # New logic

    def new_net(self, name):
        if name in self.nets or name in self.netlist.driver or name in self.netlist.loads:
            raise SystemExit(f"eco patch: FAIL net {name} exists")
        self.nets.append(name)
        return name

    def new_instance(self, name, cell, beside):
        if name in self.netlist.instances or any(name == entry[0] for entry in self.instances):
            raise SystemExit(f"eco patch: FAIL instance {name} exists")
        self.instances.append((name, cell, beside))
        self.change_of[name] = self.change

    def net_of(self, unit, signals, reference, beside):
        inverted = reference.startswith("~")
        label = reference.lstrip("~")
        if label not in signals:
            raise SystemExit(f"eco patch: FAIL {unit} uses {label} before it is defined")
        signal = signals[label]
        usable = [net for net in signal.nets[inverted] if net not in signal.retired]
        if usable:
            roots = [root for root, _ in signal.families]
            usable.sort(key=lambda net: (net not in roots, len(self.netlist.loads.get(net, [])), net))
            return usable[0]
        source = [net for net in signal.nets[not inverted] if net not in signal.retired]
        if not source:
            raise SystemExit(f"eco patch: FAIL {unit} has no net for {label}")
        suffix = "n" if inverted else "p"
        name = f"eco_{unit}_{label}_{suffix}"
        self.new_instance(name + CELL_TAG, INVERTER, beside)
        self.connections.append((name + CELL_TAG, "A", source[0]))
        self.connections.append((name + CELL_TAG, "Y", self.new_net(name)))
        self.inverters += 1
        signal.add(name, inverted)
        return name

    def build(self, unit, description):
        netlist = self.netlist
        signals = {}
        beside = self.find_register(description["beside"])[0]
        for label, spec in description["anchors"].items():
            signals[label] = self.resolve_anchor(unit, label, spec)

        steps = description["steps"]
        plans = [(step, self.plan_reroute(unit, signals[step["signal"]], step))
                 for step in steps if step["kind"] == "reroute"]

        for step in steps:
            self.change = step.get("change") or description["change"]
            if step["kind"] == "flop":
                flop = self.flops[register_name(step["instance"])]
                signals[step["out"]] = flop["signal"]
            elif step["kind"] in ("gate", "before_d"):
                label = step["out"].lstrip("~")
                complement = step["out"].startswith("~")
                out = f"eco_{unit}_{label}" + ("_n" if complement else "")
                near = beside
                pins = dict(step["pins"])
                if step["kind"] == "before_d":
                    instance, _, _ = self.find_register(step["register"])
                    near = instance
                    d_old = netlist.instances[instance].pins["D"]
                    self.checks[d_old] = netlist.driver[d_old]
                    self.moves.append((instance, "D", d_old, out))
                self.new_instance(out + CELL_TAG, step["cell"] + CELL_SUFFIX, near)
                for pin, reference in pins.items():
                    net = d_old if reference == "d_old" else self.net_of(unit, signals, reference, near)
                    self.connections.append((out + CELL_TAG, pin, net))
                self.connections.append((out + CELL_TAG, "Y", self.new_net(out)))
                if label not in signals or not complement:
                    signals[label] = Signal(label, "new")
                signals[label].add(out, complement)

        for step in steps:
            self.change = step.get("change") or description["change"]
            if step["kind"] == "flop":
                flop = self.flops[register_name(step["instance"])]
                self.connections.append((flop["instance"], "D", self.net_of(unit, signals, step["d"], flop["instance"])))

        self.change = description["change"]
        for step, planned in plans:
            for name, pin, old, inverted in planned:
                target = self.net_of(unit, signals, ("~" if inverted else "") + step["to"], beside)
                self.moves.append((name, pin, old, target))

    def declare_flops(self, unit, description):
        for step in description["steps"]:
            if step["kind"] != "flop":
                continue
            self.change = step.get("change") or description["change"]
            beside = self.find_register(step["beside"])[0]
            pins = self.netlist.instances[beside].pins
            instance = step["instance"]
            qn = self.new_net(f"eco_{unit}_{step['out']}_qn")
            self.new_instance(instance, FLOP_CELL, beside)
            self.connections += [(instance, "CLK", pins["CLK"]), (instance, "SE", pins["SE"]), (instance, "QN", qn)]

            # Stitch the new flop into the chain right after its anchor
            successors = []
            copies = [pins["QN"]]
            for net in copies:
                for name, pin in self.netlist.loads.get(net, []):
                    if pin == "SI" or self.scan_out_buffer(name):
                        successors.append((name, pin, net))
                    elif self.netlist.transparent(name) == "buffer":
                        copies.append(self.netlist.instances[name].pins["Y"])
            if len(successors) != 1:
                raise SystemExit(f"eco patch: FAIL {beside} has {len(successors)} scan successors")
            name, pin, net = successors[0]
            self.connections.append((instance, "SI", net))
            self.moves.append((name, pin, net, qn))
            self.checks[net] = self.netlist.driver[net]
            self.stitched.append((beside, instance))
            signal = Signal(step["out"], "new flop")
            signal.add(qn, True)
            self.flops[register_name(instance)] = {"instance": instance, "qn": qn, "signal": signal}



# Outputs

def tcl_list(rows, depth):
    indent = "  " * depth
    return "\n".join(indent + " ".join("{" + str(item) + "}" for item in row) for row in rows)


def write_tcl(patch, path, source):
    checks = sorted((net, driver[0], driver[1]) for net, driver in patch.checks.items())
    lines = f"""# Run-retirement gate patch
# Written by flow/eco/patch.py from {source}. Source it on the routed base database.

# Runs inside procedures so that no name of the layout flow is touched
namespace eval eco_patch {{
  variable beside [dict create]
}}

proc eco_patch::find {{kind block name}} {{
  set object [$block find$kind $name]
  if {{$object eq "NULL"}} {{ error "eco patch: no [string tolower $kind] $name" }}
  return $object
}}

proc eco_patch::run {{}} {{
  variable beside
  set block [ord::get_db_block]
  set db [ord::get_db]

  # Check the anchor drivers
  foreach {{net instance pin}} {{
{tcl_list(checks, 2)}
  }} {{
    set driver [[find Inst $block $instance] findITerm $pin]
    if {{[$driver getNet] ne [find Net $block $net]}} {{ error "eco patch: $instance/$pin no longer drives $net" }}
  }}

  # Create the nets
  foreach net {{
{tcl_list([(net,) for net in patch.nets], 2)}
  }} {{
    odb::dbNet_create $block $net
  }}

  # Create the cells, each noted beside the anchor it is placed next to
  # The database holds the base's names with escaped brackets, so new names
  # take the same form, or the DEF, netlist and parasitics name them apart.
  foreach {{instance master anchor}} {{
{tcl_list(patch.instances, 2)}
  }} {{
    set inst [odb::dbInst_create $block [$db findMaster $master] [string map {{[ {{\[}} ] {{\]}}}} $instance]]
    dict set beside $instance $anchor
    foreach supply {{VDD VSS}} {{
      set net [$block findNet $supply]
      if {{$net ne "NULL"}} {{ [$inst findITerm $supply] connect $net }}
    }}
  }}

  # Connect the new cells
  foreach {{instance pin net}} {{
{tcl_list(patch.connections, 2)}
  }} {{
    [[find Inst $block $instance] findITerm $pin] connect [find Net $block $net]
  }}

  # Move loads to the new nets
  foreach {{instance pin from to}} {{
{tcl_list(patch.moves, 2)}
  }} {{
    set iterm [[find Inst $block $instance] findITerm $pin]
    if {{[$iterm getNet] ne [find Net $block $from]}} {{ error "eco patch: $instance/$pin is not on $from" }}
    $iterm disconnect
    $iterm connect [find Net $block $to]
  }}

  puts "eco patch: {len(patch.instances)} cells and {len(patch.nets)} nets added, {len(patch.moves)} pins moved"
}}

eco_patch::run
"""
    open(path, "w").write(lines)


def table(header, rows):
    widths = [max(len(str(row[column])) for row in [header] + rows) + 2 for column in range(len(header) - 1)]
    lines = []
    for row in [header] + rows:
        lines.append("".join(f"{str(item):<{width}}" for item, width in zip(row, widths)) + str(row[-1]))
    return lines


def write_report(patch, path, source):
    counts = {}
    for _, cell, _ in patch.instances:
        counts[cell] = counts.get(cell, 0) + 1
    flops = counts.get(FLOP_CELL, 0)
    gates = len(patch.instances) - flops
    rows = ["Run-retirement gate patch", f"Base netlist: {source}", "", "Anchors"]
    rows += table(("unit", "signal", "net", "driver or register", "how found"), patch.anchors)
    rows += ["", "Cells added"]
    rows += table(("cell", "count"), sorted(counts.items()) + [("total", len(patch.instances))])
    rows += [f"{gates} gates ({patch.inverters} of them inverters for polarity) and {flops} flops", ""]
    rows += ["Cells added by change"]
    changes = {}
    for name, cell, _ in patch.instances:
        entry = changes.setdefault(patch.change_of[name], [0, 0])
        entry[1 if cell == FLOP_CELL else 0] += 1
    rows += table(("change", "gates", "flops"), [(change, gates, flops) for change, (gates, flops) in changes.items()])
    rows += [""]
    rows += ["Pins moved"]
    rows += table(("instance", "pin", "from", "to"), patch.moves)
    rows += ["", "Scan stitching, each new flop right after its anchor"]
    rows += table(("anchor", "new flop"), patch.stitched)
    open(path, "w").write("\n".join(rows) + "\n")


def write_chains(patch, source, path):
    lines = open(source).read().splitlines()
    header, rows = lines[0], [line.split("\t") for line in lines[1:] if line]
    after = dict(patch.stitched)
    chains = {}
    for chain, _, clock, instance in rows:
        chains.setdefault(chain, []).append((clock, instance))
        if instance in after:
            chains[chain].append((clock, after.pop(instance)))
    if after:
        raise SystemExit(f"eco patch: FAIL {', '.join(after)} not in {source}")
    output = [header]
    for chain, flops in chains.items():
        output += [f"{chain}\t{position}\t{clock}\t{instance}" for position, (clock, instance) in enumerate(flops)]
    open(path, "w").write("\n".join(output) + "\n")


def load_change(path):
    scope = {"__file__": path}
    helpers = dict(register=register, enable_of=enable_of, function=function, gate=gate, flop=flop,
                   before_d=before_d, reroute=reroute)
    scope.update(helpers)
    exec(compile(open(path).read(), path, "exec"), scope)
    return scope["UNITS"], scope.get("CONSTANTS", {})


def main():
    parser = argparse.ArgumentParser(description="gate-level patch of the run-retirement ECO")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--change", required=True)
    parser.add_argument("--libs", required=True, help="Liberty files, separated by spaces")
    parser.add_argument("--out", required=True)
    parser.add_argument("--chains", help="chain list of the base, written again with the new flops")
    parser.add_argument("--patterns", type=int, default=16384)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--support-limit", type=int, default=26)
    arguments = parser.parse_args()

    print(f"eco patch: reading {arguments.netlist}")
    netlist = Netlist(arguments.netlist)
    used = {instance.cell for instance in netlist.instances.values()}
    cells = read_liberty(arguments.libs.split(), used | {INVERTER, FLOP_CELL})
    views = {name for name in used if name in cells}
    print(f"eco patch: {len(netlist.instances)} instances, {len(views)} of {len(used)} cell types have a Liberty view")
    netlist.bind(cells)
    units, constants = load_change(arguments.change)
    for net in constants:
        if net not in netlist.loads and net not in netlist.driver:
            raise SystemExit(f"eco patch: FAIL no net {net} to hold")

    simulator = Simulator(netlist)
    patterns = Patterns(netlist, arguments.patterns, arguments.seed)
    patterns.simulate(simulator, constants)
    print(f"eco patch: simulated {arguments.patterns} biased register states")

    patch = Patch(netlist, patterns, simulator, arguments.support_limit)
    for unit, description in units:
        patch.declare_flops(unit, description)
    for unit, description in units:
        patch.build(unit, description)

    os.makedirs(arguments.out, exist_ok=True)
    write_tcl(patch, os.path.join(arguments.out, "patch.tcl"), arguments.netlist)
    write_report(patch, os.path.join(arguments.out, "patch.rpt"), arguments.netlist)
    with open(os.path.join(arguments.out, "changes.tsv"), "w") as stream:
        stream.write("instance\tcell\tchange\n")
        for name, cell, _ in patch.instances:
            stream.write(f"{name}\t{cell}\t{patch.change_of[name]}\n")
    if arguments.chains:
        write_chains(patch, arguments.chains, os.path.join(arguments.out, "chains.tsv"))
    flops = sum(1 for _, cell, _ in patch.instances if cell == FLOP_CELL)
    print(f"eco patch: {len(patch.instances) - flops} gates and {flops} flops, {len(patch.moves)} pins moved, "
          f"written to {arguments.out}/patch.tcl and patch.rpt")


if __name__ == "__main__":
    main()
