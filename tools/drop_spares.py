#!/usr/bin/env python3
"""Netlist copy without its spare cells"""

import re
import sys

# Unused spare flops only pass the scan chain on, which scan_en = 0 holds
# off in the proof, but eqcheck finds no partner for them in the RTL and
# gives no answer. Each is taken out and the chain joined around it, and
# the unused spare gates, whose outputs are open, go with them. Spares that
# a change uses stay.
INSTANCE = re.compile(r"^\s*(\w+)\s+(spare_\d+_\w+?)\s*\((.*?)\);\n", re.S | re.M)


def main():
    if len(sys.argv) != 3:
        print("usage: drop_spares.py IN.v OUT.v")
        return 2
    source, target = sys.argv[1:]
    text = open(source).read()

    # Find each spare and the chain nets around its flop
    joins = {}
    kept = []
    removed = 0
    for match in INSTANCE.finditer(text):
        cell, name, body = match.groups()
        if name.endswith("_tie"):
            continue
        pins = dict(re.findall(r"\.(\w+)\(\s*([^()\s]*)\s*\)", body))
        # Keep a spare that a change has put to use
        if "QN" in pins and not re.fullmatch(r"spare_\d+_tie_low", pins.get("D", "")):
            continue
        if "QN" not in pins and pins.get("Y"):
            continue
        if "QN" in pins and pins["QN"]:
            if not pins.get("SI"):
                print(f"drop_spares: FAIL {name} has no scan input")
                return 1
            joins[pins["QN"]] = pins["SI"]
        kept.append(match.span())
        removed += 1
    if removed == 0:
        print(f"drop_spares: FAIL no spare cell in {source}")
        return 1

    # Take the spares out, then rename each spare flop's output to its input
    pieces = []
    last = 0
    for start, end in kept:
        pieces.append(text[last:start])
        last = end
    pieces.append(text[last:])
    text = "".join(pieces)

    def resolve(net):
        seen = set()
        while net in joins and net not in seen:
            seen.add(net)
            net = joins[net]
        return net

    for output in joins:
        text = re.sub(r"(\(\s*)%s(\s*\))" % re.escape(output), lambda m: m.group(1) + resolve(output) + m.group(2), text)
        text = re.sub(r"^\s*wire\s+%s\s*;\n" % re.escape(output), "", text, flags=re.M)
    open(target, "w").write(text)
    print(f"drop_spares: {removed} spare cells taken out of {source}, {len(joins)} chain links joined")
    return 0


if __name__ == "__main__":
    sys.exit(main())
