#!/usr/bin/env python3
"""Scan shift test of a stitched netlist"""

import argparse
import csv
import os
import re
import subprocess
import sys
from collections import defaultdict

HERE = os.path.dirname(os.path.abspath(__file__))
MODELS = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/verilog/stdcell")
MODEL_FILES = ["asap7sc7p5t_AO_RVT_TT_201020.v", "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
               "asap7sc7p5t_OA_RVT_TT_201020.v", "asap7sc7p5t_SEQ_RVT_TT_220101.v",
               "asap7sc7p5t_SIMPLE_RVT_TT_201020.v"]


def fail(message):
    print(f"scan test: FAIL {message}")
    sys.exit(1)


def read_chains(path):
    chains = defaultdict(list)
    with open(path) as handle:
        for row in csv.DictReader(handle, delimiter="\t"):
            chains[int(row["chain"])].append((int(row["position"]), row["instance"]))
    for chain, flops in chains.items():
        positions = sorted(position for position, _ in flops)
        if positions != list(range(len(flops))):
            fail(f"chain {chain} in {path} has gaps in its positions")
        flops.sort()
    if sorted(chains) != list(range(16)):
        fail(f"{path} lists chains {sorted(chains)}, not 0 to 15")
    return {chain: [name for _, name in flops] for chain, flops in chains.items()}


def cut_chain(text, instance):
    """Tie the scan input of one flop low, which breaks its chain there."""
    pattern = re.compile(r"(\\%s\s*\((?:[^;]*?))\.SI\s*\(\s*[^)]*\)" % re.escape(instance), re.S)
    text, count = pattern.subn(r"\1.SI(1'b0)", text, count=1)
    if count != 1:
        fail(f"cannot find the SI pin of {instance} to cut")
    return text


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--cut", type=int, help="tie the SI pin in the middle of this chain low")
    parser.add_argument("--expect-fail", action="store_true", help="pass only if the shift test fails")
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    for path in [args.netlist, args.chains] + [os.path.join(MODELS, name) for name in MODEL_FILES]:
        if not os.path.isfile(path):
            fail(f"missing {path}")
    chains = read_chains(args.chains)
    os.makedirs(args.work, exist_ok=True)

    # The kit models cover the RVT cells only, and the flavours share their function.
    print(f"scan test: copying {args.netlist} with every cell on its RVT model")
    text = open(args.netlist).read()
    text = re.sub(r"\b(\w+_ASAP7_75t)_(?:L|SL)\b", r"\1_R", text)

    # Drop fill, tap and decap cells, which have no logic and no model
    text, dropped = re.subn(r"^\s*(?:FILLER|TAPCELL|DECAP)\w*\s+[^;]*;\s*$", "", text, flags=re.M)
    if dropped:
        print(f"scan test: left out {dropped} fill, tap and decap cells")
    if args.cut is not None:
        victim = chains[args.cut][len(chains[args.cut]) // 2]
        print(f"scan test: cutting chain {args.cut} at {victim}")
        text = cut_chain(text, victim)
    netlist = os.path.join(args.work, "netlist.v")
    with open(netlist, "w") as handle:
        handle.write("`timescale 1ns/1ps\n" + text)

    with open(os.path.join(args.work, "chain_lengths.svh"), "w") as handle:
        handle.write("initial begin\n")
        for chain in range(16):
            handle.write(f"  length[{chain}] = {len(chains[chain])};\n")
        handle.write("end\n")
    print("scan test: chain lengths " + " ".join(str(len(chains[chain])) for chain in range(16)))

    binary = os.path.join(args.work, "scan_shift")
    compile_command = ["iverilog", "-g2012", "-o", binary, "-s", "scan_shift_tb", "-I", args.work,
                       os.path.join(HERE, "scan_shift_tb.sv"), os.path.join(HERE, "macro_stub.v"), netlist]
    compile_command += [os.path.join(MODELS, name) for name in MODEL_FILES]
    print("scan test: compiling")
    result = subprocess.run(compile_command, capture_output=True, text=True)
    if result.returncode != 0:
        print(result.stdout + result.stderr)
        fail("the simulator could not compile the netlist")

    print("scan test: shifting")
    result = subprocess.run(["vvp", "-n", binary, f"+seed={args.seed}"], capture_output=True, text=True,
                            timeout=3600)
    log = result.stdout + result.stderr
    with open(os.path.join(args.work, "shift.log"), "w") as handle:
        handle.write(log)
    lines = [line for line in log.splitlines() if line.startswith("scan shift:")]
    print("\n".join(lines))
    summary = re.search(r"^(\d+) passed, (\d+) failed$", log, re.M)
    if result.returncode != 0 or not summary:
        fail(f"the simulation ended without a summary (exit {result.returncode})")
    passed, failed = int(summary.group(1)), int(summary.group(2))
    if passed + failed != 16:
        fail(f"the summary counts {passed + failed} chains, not 16")

    if args.expect_fail:
        if failed and args.cut is not None and f"chain {args.cut} FAIL" in log:
            print(f"scan test: PASS the cut chain {args.cut} was found")
            return 0
        fail("the cut chain was not found")
    if failed:
        fail(f"{failed} of 16 chains do not shift")
    print("scan test: PASS all 16 chains shift")
    return 0


if __name__ == "__main__":
    sys.exit(main())
