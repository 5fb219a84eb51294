#!/usr/bin/env python3
"""Checks of an ECO layout against its routed base"""

import argparse
import re
import sys
from collections import Counter, defaultdict

FILL = re.compile(r"^(FILLER|DECAP)")
TAP = re.compile(r"^TAPCELL")
FLOP = re.compile(r"^(DFF|SDF)")
SCAN_FLOP = re.compile(r"^SDF")
REPEATER = re.compile(r"^(BUF|INV|CKINV|HB)")
CLOCK_CELL = re.compile(r"^(BUF|INV|CKINV|ICG)")
CLOCK_PORTS = ("core_clk", "axi_clk")


class Layout:
    """Cells, places and connections of a DEF"""

    def __init__(self, path, directions):
        text = open(path).read()
        components = section(text, "COMPONENTS", path)
        nets = section(text, "NETS", path)
        pins = section(text, "PINS", path)
        self.cells = {}
        for entry in entries(components):
            match = re.match(r"(\S+)\s+(\S+)(.*)", entry, re.S)
            if not match:
                raise ValueError(f"{path}: unreadable component '{entry[:60]}'")
            name, master, rest = match.groups()
            place = re.search(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", rest)
            self.cells[name] = (master, place.groups()[1:] if place else None)
        self.inputs = set()
        for entry in entries(pins):
            match = re.match(r"(\S+)\s+\+\s+NET\s+(\S+).*?\+\s+DIRECTION\s+(\S+)", entry, re.S)
            if match and match.group(3) == "INPUT":
                self.inputs.add(match.group(1))
        self.pins = {}
        self.driver = {}
        self.loads = defaultdict(list)
        for entry in entries(nets):
            head = re.split(r"\s\+\s", entry, maxsplit=1)[0]
            name = head.split()[0]
            for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head):
                if inst == "PIN":
                    if pin in self.inputs:
                        self.driver[name] = ("PIN", pin)
                    continue
                master = self.cells.get(inst, (None,))[0]
                if master is None:
                    raise ValueError(f"{path}: net {name} names unknown cell {inst}")
                self.pins[(inst, pin)] = name
                if directions.get((master, pin)) == "OUTPUT":
                    self.driver[name] = (inst, pin)
                else:
                    self.loads[name].append((inst, pin))

    def master(self, inst):
        return self.cells[inst][0]

    def net(self, inst, pin):
        return self.pins.get((inst, pin))

    def scan_source(self, net):
        """The flop or scan_in port that feeds a net through repeaters"""
        for _ in range(16):
            if net is None or net not in self.driver:
                return None
            inst, pin = self.driver[net]
            if inst == "PIN":
                return ("port", pin)
            if SCAN_FLOP.match(self.master(inst)):
                return ("flop", inst)
            if not REPEATER.match(self.master(inst)):
                return None
            net = self.net(inst, "A")
        return None

    def clock_port(self, net):
        """The clock port that a clock pin's net comes from"""
        for _ in range(40):
            if net is None or net not in self.driver:
                return None
            inst, pin = self.driver[net]
            if inst == "PIN":
                return pin
            master = self.master(inst)
            if master.startswith("ICG"):
                net = self.net(inst, "CLK")
            elif CLOCK_CELL.match(master):
                net = self.net(inst, "A")
            else:
                return None
        return None

    def chains(self):
        """Scan chains in shift order, and the scan flops that no chain reaches"""
        following = {}
        heads = {}
        flops = [name for name, (master, _) in self.cells.items() if SCAN_FLOP.match(master)]
        for flop in flops:
            source = self.scan_source(self.net(flop, "SI"))
            if source and source[0] == "port":
                match = re.match(r"scan_in\[(\d+)\]$", source[1])
                if match:
                    heads[int(match.group(1))] = flop
            elif source:
                if source[1] in following:
                    raise ValueError(f"{source[1]} feeds two scan inputs")
                following[source[1]] = flop
        chains = {}
        reached = set()
        for chain, flop in sorted(heads.items()):
            members = []
            while flop and flop not in reached:
                reached.add(flop)
                members.append(flop)
                flop = following.get(flop)
            chains[chain] = members
        return chains, [flop for flop in flops if flop not in reached]


def section(text, name, path):
    match = re.search(rf"^{name}\s+\d+\s*;(.*?)^END {name}", text, re.M | re.S)
    if not match:
        raise ValueError(f"{path}: no {name} section")
    return match.group(1)


def entries(body):
    for chunk in re.split(r"^\s*-\s+", body, flags=re.M)[1:]:
        yield chunk.strip().rstrip(";").strip()


def read_directions(paths):
    directions = {}
    for path in paths:
        macro = pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
            elif words[0] == "PIN" and macro:
                pin = words[1]
            elif words[0] == "DIRECTION" and macro and pin:
                directions[(macro, pin)] = words[1]
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
    return directions


def plain(name):
    return name.replace("\\", "")


def is_standard_cell(master):
    return master.endswith(("_R", "_L", "_SL")) and not FILL.match(master) and not TAP.match(master)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--base", required=True, help="routed base DEF")
    parser.add_argument("--eco", required=True, help="ECO DEF")
    parser.add_argument("--lef", nargs="+", required=True, help="cell LEFs, for pin directions")
    parser.add_argument("--max-changed-pct", type=float, default=2.0,
                        help="largest share of base cells moved, resized or removed")
    parser.add_argument("--max-spread", type=int, default=3,
                        help="largest difference in length between chains of one clock")
    parser.add_argument("--chains-out", help="chain list of the ECO, as the stitch script writes it")
    args = parser.parse_args()

    failures = []

    def verdict(name, ok, text):
        print(f"{'PASS' if ok else 'FAIL'} {name}: {text}")
        if not ok:
            failures.append(name)

    try:
        directions = read_directions(args.lef)
        base = Layout(args.base, directions)
        eco = Layout(args.eco, directions)
        base_chains, base_loose = base.chains()
        eco_chains, eco_loose = eco.chains()
    except (OSError, ValueError) as error:
        print(f"FAIL read: {error}")
        return 1
    print(f"eco check: base {args.base}, ECO {args.eco}")

    # Cells added, by type
    added = {name: master for name, (master, _) in eco.cells.items()
             if name not in base.cells and not FILL.match(master)}
    flops_added = [name for name, master in added.items() if FLOP.match(master)]
    print(f"cells added: {len(added)}, {len(flops_added)} of them flops")
    for master, count in sorted(Counter(added.values()).items()):
        print(f"  {master:32s} {count:5d}")

    # Cells moved, resized or removed
    counted = [name for name, (master, _) in base.cells.items() if is_standard_cell(master)]
    moved, resized, removed = [], [], []
    for name in counted:
        if name not in eco.cells:
            removed.append(name)
            continue
        base_master, base_place = base.cells[name]
        eco_master, eco_place = eco.cells[name]
        if eco_master != base_master:
            resized.append(name)
        if eco_place != base_place:
            moved.append(name)
    changed = set(moved) | set(resized) | set(removed)
    share = 100.0 * len(changed) / len(counted)
    for label, names in (("moved", moved), ("resized", resized), ("removed", removed)):
        print(f"cells {label}: {len(names)}" + ("" if not names else ", first " + ", ".join(
            plain(name) for name in sorted(names)[:5])))
    verdict("changed_cells", share <= args.max_changed_pct,
            f"{len(changed)} of {len(counted)} base cells moved, resized or removed ({share:.2f}%, "
            f"limit {args.max_changed_pct:.1f}%)")
    fixed = [name for name, (master, place) in base.cells.items()
             if not is_standard_cell(master) and not FILL.match(master) and eco.cells.get(name) != (master, place)]
    verdict("fixed_cells", not fixed, f"{len(fixed)} macros and taps changed" +
            ("" if not fixed else ": " + ", ".join(plain(name) for name in fixed[:5])))

    # Clock pins of the new flops
    leaves = {}
    for net, (inst, pin) in base.driver.items():
        if inst != "PIN" and CLOCK_CELL.match(base.master(inst)):
            sinks = [load for load in base.loads[net] if load[1] == "CLK" and FLOP.match(base.master(load[0]))]
            if sinks:
                leaves[net] = inst
    off_leaf = []
    for flop in flops_added:
        net = eco.net(flop, "CLK")
        if net not in leaves or eco.driver.get(net, (None,))[0] != leaves[net]:
            off_leaf.append(f"{plain(flop)} on {net}")
        else:
            print(f"  {plain(flop)} clocked from {net} ({base.master(leaves[net])}, "
                  f"{eco.clock_port(net) or 'no port'})")
    verdict("clock_leaves", not off_leaf,
            f"{len(flops_added) - len(off_leaf)} of {len(flops_added)} new flops on leaves of the base's tree" +
            ("" if not off_leaf else ": " + "; ".join(off_leaf)))

    # Scan chains
    domains = defaultdict(list)
    mixed = []
    print(f"{'chain':>5s} {'clock':9s} {'base':>6s} {'eco':>6s} {'growth':>6s}")
    for chain in sorted(set(base_chains) | set(eco_chains)):
        members = eco_chains.get(chain, [])
        clocks = {eco.clock_port(eco.net(flop, "CLK")) for flop in members}
        clock = clocks.pop() if len(clocks) == 1 else None
        if clock is None:
            mixed.append(chain)
        domains[clock].append(len(members))
        base_length = len(base_chains.get(chain, []))
        print(f"{chain:5d} {str(clock):9s} {base_length:6d} {len(members):6d} {len(members) - base_length:+6d}")
    new_scan = [flop for flop in flops_added if SCAN_FLOP.match(added[flop])]
    chained = {flop for members in eco_chains.values() for flop in members}
    unchained = [flop for flop in flops_added if flop not in chained]
    growth = sum(len(members) for members in eco_chains.values()) - sum(len(m) for m in base_chains.values())
    verdict("scan_chains", len(eco_chains) == len(base_chains) and not eco_loose and not unchained and not mixed,
            f"{len(eco_chains)} chains ({len(base_chains)} in the base), {growth:+d} flops, "
            f"{len(eco_loose)} scan flops in no chain, {len(unchained)} new flops unchained, "
            f"{len(mixed)} chains across clocks")
    for clock, lengths in sorted(domains.items(), key=lambda item: str(item[0])):
        spread = max(lengths) - min(lengths)
        verdict(f"scan_balance {clock}", spread <= args.max_spread,
                f"{len(lengths)} chains of {min(lengths)} to {max(lengths)} flops, spread {spread} "
                f"(limit {args.max_spread})")
    print(f"new scan flops: {len(new_scan)} of {len(flops_added)} new flops")

    if args.chains_out:
        with open(args.chains_out, "w") as handle:
            handle.write("chain\tposition\tclock\tinstance\n")
            for chain, members in sorted(eco_chains.items()):
                for position, flop in enumerate(members):
                    clock = eco.clock_port(eco.net(flop, "CLK"))
                    handle.write(f"{chain}\t{position}\t{clock}\t{plain(flop)}\n")

    print(f"eco check: {'FAIL ' + ', '.join(failures) if failures else 'PASS'}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
