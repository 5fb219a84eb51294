#!/usr/bin/env python3
# Revision 3 connection edits

import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--netlist", required=True)
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--revision", type=int, required=True)
parser.add_argument("--out", required=True)
args = parser.parse_args()

# Read the netlist's instances and nets
text = open(args.netlist).read()
instance_pattern = re.compile(r"^\s*(\w+)\s+(\\\S+\s|\w+)\s*\((.*?)\);", re.S | re.M)
outputs = {"Y", "QN", "Q", "H", "L", "GCLK", "CON", "SN"}
instances = {}
drivers = {}
loads = {}
for match in instance_pattern.finditer(text):
    cell, name, body = match.group(1), match.group(2).strip(), match.group(3)
    if cell in ("module", "input", "output", "wire", "assign"):
        continue
    name = name.lstrip("\\")
    pins = {pin: net.strip() for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", body)}
    instances[name] = (cell, pins)
    for pin, net in pins.items():
        if not net:
            continue
        if pin in outputs:
            drivers[net] = (name, pin)
        else:
            loads.setdefault(net, []).append((name, pin))
print(f"edits: {len(instances)} instances in {args.netlist}")

# Read the places from the DEF
places = {}
scale = 1000.0
for line in open(args.def_file):
    match = re.match(r"\s*UNITS DISTANCE MICRONS (\d+)", line)
    if match:
        scale = float(match.group(1))
    match = re.match(r"\s*- (\S+) (\S+) \+ (?:SOURCE \w+ \+ )?(?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \)", line)
    if match:
        places[match.group(1).replace("\\", "")] = (int(match.group(3)) / scale, int(match.group(4)) / scale)


# Read the routing layers of each net from the DEF's NETS section
# A revision that changes masks up to M4 alone may only reconnect nets
# whose wires lie on those layers.
wire_layers = {}
in_nets = False
net_name = None
for line in open(args.def_file):
    if line.startswith("NETS "):
        in_nets = True
        continue
    if in_nets and line.startswith("END NETS"):
        break
    if not in_nets:
        continue
    match = re.match(r"\s*- (\S+)", line)
    if match:
        net_name = match.group(1).replace("\\", "")
        wire_layers.setdefault(net_name, set())
    if net_name is not None:
        wire_layers[net_name].update(re.findall(r"(?:ROUTED|NEW)\s+(M\d+)", line))
        if line.rstrip().endswith(";"):
            net_name = None
TOP_LAYER = 4


def wired_below_m5(net):
    return all(int(layer[1:]) <= TOP_LAYER for layer in wire_layers.get(net, set()))


def find(pattern):
    found = [name for name in instances if re.fullmatch(pattern, name)]
    if len(found) != 1:
        sys.exit(f"edits: FAIL {len(found)} instances match {pattern}")
    return found[0]


def distance(a, b):
    return abs(places[a][0] - places[b][0]) + abs(places[a][1] - places[b][1])


edits = []

# Swap the tie of each revision bit that changes
# The tie pair's cells stand side by side, and the open one keeps a net of
# its own with no load, which the swap takes over or leaves empty.
revision_now = 0
for bit in range(8):
    high = find(rf"u_regs\.u_revision\.g_bit\[{bit}\]\.u_high")
    low = find(rf"u_regs\.u_revision\.g_bit\[{bit}\]\.u_low")
    high_net = instances[high][1].get("H", "")
    low_net = instances[low][1].get("L", "")
    high_used = bool(loads.get(high_net))
    low_used = bool(loads.get(low_net))
    if high_used == low_used:
        sys.exit(f"edits: FAIL revision bit {bit} reads {'both' if high_used else 'neither'} tie")
    revision_now |= int(high_used) << bit
    wanted = (args.revision >> bit) & 1
    if wanted == high_used:
        continue
    used, used_pin, other, other_pin, net = (
        (high, "H", low, "L", high_net) if high_used else (low, "L", high, "H", low_net))
    edits.append(f"# revision bit {bit + 8} of ID: {int(high_used)} to {wanted}")
    edits.append(f"disconnect {used} {used_pin}")
    if instances[other][1].get(other_pin):
        edits.append(f"disconnect {other} {other_pin}")
    edits.append(f"connect {other} {other_pin} {net}")
print(f"edits: revision {revision_now} in the layout, {args.revision} wanted")

# Find the core reset tree and the polarity of each of its nets
# The synchronizer's second stage drives the reset through its QN, so its
# output net carries the reset asserted high.
sync = find(r"u_core_reset\.stage_second\S*")
sync_net = instances[sync][1]["QN"]
polarity = {sync_net: "high"}
queue = [sync_net]
while queue:
    net = queue.pop()
    for name, pin in loads.get(net, []):
        cell = instances[name][0]
        if not re.match(r"(BUF|INV|HB)", cell) or pin != "A":
            continue
        out = instances[name][1]["Y"]
        inverted = cell.startswith("INV")
        polarity[out] = ("low" if polarity[net] == "high" else "high") if inverted else polarity[net]
        queue.append(out)

# Take the reset asserted low from the tree buffer nearest the register
# whose net is wired on M1 to M4 alone. The synchronizer's own output net
# drives the core reset's axi_clk flops, so it is never loaded further.
flop = find(r"u_regs\.run_retire_off\S*")
data_net = instances[flop][1]["D"]
candidates = [net for net, level in polarity.items()
              if level == "low" and net != sync_net and drivers[net][0] in places]
if not candidates:
    sys.exit("edits: FAIL no reset tree net asserted low")
candidates = [net for net in candidates if wired_below_m5(net)]
if not candidates:
    sys.exit("edits: FAIL no reset tree net asserted low is wired on M1 to M4 alone")
if not wired_below_m5(data_net):
    sys.exit(f"edits: FAIL the flop's D net {data_net} is wired above M4")
reset_net = min(candidates, key=lambda net: distance(drivers[net][0], flop))
reset_buffer = drivers[reset_net][0]
print(f"edits: {flop} D on {data_net}, reset from {reset_buffer} ({instances[reset_buffer][0]}) on {reset_net}, "
      f"{distance(reset_buffer, flop):.1f} um away")

# Use the nearest island's inverter and NAND2
# The flop then loads rst_n NAND !next, which is next with the reset
# value of 1 in place of 0, since next already holds !rst.
islands = sorted({re.match(r"(spare_\d+)_", name).group(1) for name in instances if re.match(r"spare_\d+_tie$", name)})
island = min(islands, key=lambda prefix: distance(f"{prefix}_inv_0", flop))
inverter = f"{island}_inv_0"
nand = f"{island}_nand2_0"
for spare in (inverter, nand):
    if any(instances[spare][1].get(pin) for pin in ("Y",)):
        sys.exit(f"edits: FAIL {spare} already drives a net")
inverted_net = "revision3_next_inverted"
reset_data_net = "revision3_next_with_reset"
edits += [
    f"# reset value 1 of RUN_RETIRE_OFF from island {island}, {distance(inverter, flop):.1f} um from the flop",
    f"disconnect {flop} D",
    f"disconnect {inverter} A",
    f"connect {inverter} A {data_net}",
    f"connect {inverter} Y {inverted_net}",
    f"disconnect {nand} A",
    f"disconnect {nand} B",
    f"connect {nand} A {reset_net}",
    f"connect {nand} B {inverted_net}",
    f"connect {nand} Y {reset_data_net}",
    f"connect {flop} D {reset_data_net}",
]

with open(args.out, "w") as stream:
    stream.write("\n".join(edits) + "\n")
print(f"edits: {sum(1 for line in edits if not line.startswith('#'))} edits written to {args.out}")
