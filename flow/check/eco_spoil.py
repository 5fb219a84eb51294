#!/usr/bin/env python3
"""Spoiled copies of an ECO layout, each of which one ECO check must fail"""

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from eco import Layout, is_standard_cell, read_directions, FLOP  # noqa: E402


def component_lines(text):
    start = re.search(r"^COMPONENTS\s+\d+\s*;\n", text, re.M).end()
    end = re.search(r"^END COMPONENTS", text, re.M).start()
    return start, end


# Move 3% of the base's cells one site to the right
def spoil_moved(text, base, eco):
    start, end = component_lines(text)
    names = sorted(name for name, (master, _) in base.cells.items() if is_standard_cell(master))
    chosen = set(names[:: max(1, len(names) // int(0.03 * len(names)))])
    count = 0

    def shift(match):
        nonlocal count
        if match.group(1) not in chosen:
            return match.group(0)
        count += 1
        return f"{match.group(1)} {match.group(2)} + PLACED ( {int(match.group(3)) + 54} {match.group(4)} )"

    body = re.sub(r"(?<=- )(\S+) (\S+) \+ PLACED \( (-?\d+) (-?\d+) \)", shift, text[start:end])
    print(f"eco spoil: moved {count} base cells")
    return text[:start] + body + text[end:]


# Put the first new flop's clock pin on the clock's root net
def spoil_leaf(text, base, eco):
    flops = sorted(name for name, (master, _) in eco.cells.items() if name not in base.cells and FLOP.match(master))
    if not flops:
        raise SystemExit("eco spoil: the ECO adds no flop")
    flop = flops[0]
    old = eco.net(flop, "CLK")
    pin = f"( {flop} CLK ) "
    text = re.sub(rf"^(    - {re.escape(old)} .*?){re.escape(pin)}", r"\1", text, count=1, flags=re.M | re.S)
    text = re.sub(r"^(    - clknet_0_core_clk )", rf"\1{pin}", text, count=1, flags=re.M)
    print(f"eco spoil: {flop} moved from {old} to clknet_0_core_clk")
    return text


# Swap the scan inputs of two flops in different chains of core_clk, which
# shortens one chain and lengthens the other
def spoil_chain(text, base, eco):
    chains, _ = eco.chains()
    first, second = chains[0][10], chains[1][40]
    net_first, net_second = eco.net(first, "SI"), eco.net(second, "SI")
    marker = "ECO_SPOIL_SWAP"
    for net, flop in ((net_first, first), (net_second, second)):
        text = re.sub(rf"^(    - {re.escape(net)} .*?)\( {re.escape(flop)} SI \)", rf"\1( {marker}{flop} SI )",
                      text, count=1, flags=re.M | re.S)
    text = text.replace(f"( {marker}{first} SI )", f"( {second} SI )", 1)
    text = text.replace(f"( {marker}{second} SI )", f"( {first} SI )", 1)
    print(f"eco spoil: scan inputs of {first} and {second} swapped")
    return text


# Turn two cells in five into SLVT
def spoil_slvt(text, base, eco):
    start, end = component_lines(text)
    count = 0

    def swap(match):
        nonlocal count
        count += 1
        if count % 5 > 1 or not is_standard_cell(match.group(1) + "_ASAP7_75t_" + match.group(2)):
            return match.group(0)
        return f"{match.group(1)}_ASAP7_75t_SL "

    body = re.sub(r"(?<= )(\w+)_ASAP7_75t_(R|L) ", swap, text[start:end])
    print("eco spoil: two cells in five made SLVT")
    return text[:start] + body + text[end:]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--kind", required=True, choices=["moved", "leaf", "chain", "slvt"])
    parser.add_argument("--base", required=True)
    parser.add_argument("--eco", required=True)
    parser.add_argument("--lef", nargs="*", default=[])
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    lefs = args.lef or [os.path.join(os.environ.get("PLATFORM_DIR", ""), "lef", f"asap7sc7p5t_28_{vt}_1x_220121a.lef")
                        for vt in ("R", "L", "SL")]
    directions = read_directions(lefs)
    base = Layout(args.base, directions)
    eco = Layout(args.eco, directions)
    text = open(args.eco).read()
    spoiled = globals()[f"spoil_{args.kind}"](text, base, eco)
    if spoiled == text:
        raise SystemExit(f"eco spoil: the {args.kind} spoil changed nothing")
    with open(args.out, "w") as handle:
        handle.write(spoiled)
    return 0


if __name__ == "__main__":
    sys.exit(main())
