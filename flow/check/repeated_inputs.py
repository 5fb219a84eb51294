#!/usr/bin/env python3
"""Gates with a repeated input"""

import argparse
import collections
import re
import sys

OUTPUT_PINS = {"Y", "Q", "QN", "GCLK", "CON", "SN", "H", "L"}


def fail(message):
    print(f"repeated inputs: FAIL {message}")
    sys.exit(1)


parser = argparse.ArgumentParser()
parser.add_argument("netlist")
parser.add_argument("--list", type=int, default=12, help="patterns to list")
args = parser.parse_args()

# Read the cell instances
try:
    text = open(args.netlist).read()
except OSError as error:
    fail(f"can't read {args.netlist}: {error}")
if not re.search(r"^\s*module\s+\w+", text, re.M):
    fail(f"{args.netlist} holds no module")
instances = re.findall(r"^\s*(\w+_ASAP7_75t_\w+)\s+(\\?\S+)\s*\((.*?)\);", text, re.M | re.S)
if not instances:
    fail(f"{args.netlist} holds no cell instance")
print(f"repeated inputs: {args.netlist}: {len(instances)} cell instances")

# Group each gate's inputs by net
patterns = collections.Counter()
spares = 0
for cell, name, connections in instances:
    pins = re.findall(r"\.(\w+)\(([^()]*)\)", connections)
    inputs = [(pin, net.strip()) for pin, net in pins if pin not in OUTPUT_PINS and net.strip()]
    by_net = collections.defaultdict(list)
    for pin, net in inputs:
        by_net[net].append(pin)
    shared = sorted("=".join(sorted(group)) for group in by_net.values() if len(group) > 1)
    if not shared:
        continue
    if name.lstrip("\\").startswith("spare_"):
        spares += 1
        continue
    patterns[(cell.split("_ASAP7")[0], " ".join(shared))] += 1

# Report the counts
total = sum(patterns.values())
print(f"repeated inputs: {total} logic gates with a repeated input, {spares} spare cells with tied inputs left out")
for (cell, shared), count in patterns.most_common(args.list):
    print(f"  {count:6d}  {cell:10s}  {shared}")
print(f"PASS repeated_inputs {total}")
