#!/usr/bin/env python3
"""Port slacks of the layout flow against sign-off's."""

import argparse
import sys
from pathlib import Path

CHECKS = (
    ("SS", "max", "setup"),
    ("FF", "min", "hold"),
    ("SS", "min", "hold"),
    ("FF", "max", "setup"),
)
# FF setup is shown but not held to the tolerance: the -max values take the
# SS spread, so FF setup reads optimistic by the difference of the spreads.
BOUND = {("SS", "max"), ("FF", "min"), ("SS", "min")}


# Exit 2 where the comparison can't run, and 1 where it finds a difference
def stop(message):
    print(f"ERROR {message}", file=sys.stderr)
    sys.exit(2)


def read_flow(path):
    if not path.is_file():
        stop(f"the flow's port slacks are missing: {path}")
    references, outputs, inputs = [], {}, {}
    ended = False
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split("\t")
        if fields == ["end"]:
            ended = True
        elif fields[0] == "reference" and len(fields) == 6:
            references.append(fields[1:])
        elif fields[0] == "output" and len(fields) == 6:
            _, port, corner, side, slack, start = fields
            outputs[(port, corner, side)] = (float(slack), start)
        elif fields[0] == "input" and len(fields) == 6:
            _, port, corner, side, slack, end = fields
            inputs[(port, end, corner, side)] = float(slack)
        else:
            stop(f"{path}:{number}: can't read: {line}")
    if not ended:
        stop(f"{path}: no end line, the run stopped early")
    return references, outputs, inputs


def read_signoff(folder, corner, ports):
    path = folder / corner / "sta.tsv"
    if not path.is_file():
        stop(f"sign-off's timing of {corner} is missing: {path}")
    outputs, inputs, references = {}, {}, []
    ended = False
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split("\t")
        if fields[0] == "end":
            ended = True
        elif fields[0] == "reference":
            references.append(fields[1:])
        elif fields[0] == "slack":
            if len(fields) != 7:
                stop(f"{path}:{number}: can't read: {line}")
            _, side, role, is_port, slack, end, start = fields
            slack = 1000.0 * float(slack)
            if is_port == "1" and role in ("output setup", "output hold"):
                outputs[(end, corner, side)] = slack
            elif start in ports and ports[start] == "input":
                inputs[(start, end, corner, side)] = slack
    if not ended:
        stop(f"{path}: no end line, sign-off's run stopped early")
    return outputs, inputs, references


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--flow", type=Path, required=True, help="port slacks of port_slacks.tcl")
    parser.add_argument("--signoff", type=Path, required=True, help="sign-off's timing folder of the mode")
    parser.add_argument("--ports", required=True, help="ports held to the tolerance both ways")
    parser.add_argument("--tolerance", type=float, default=3.0, help="ps")
    parser.add_argument("--report", type=Path, required=True)
    args = parser.parse_args()

    references, flow_outputs, flow_inputs = read_flow(args.flow)
    ports = {port: "output" for port, _, _ in flow_outputs}
    ports.update({port: "input" for port, _, _, _ in flow_inputs})
    signoff_outputs, signoff_inputs, signoff_references = {}, {}, []
    for corner in ("SS", "FF"):
        outputs, inputs, corner_references = read_signoff(args.signoff, corner, ports)
        signoff_outputs.update(outputs)
        signoff_inputs.update(inputs)
        signoff_references += [[corner] + fields for fields in corner_references]
    if not signoff_outputs or not signoff_inputs:
        stop("sign-off's timing holds no port slack")

    # Pair each sign-off slack with the flow's on the same path
    rows, missing = [], []
    for key, signoff in signoff_outputs.items():
        port, corner, side = key
        if key not in flow_outputs:
            missing.append(f"output {port} {corner} {side}")
            continue
        rows.append((port, "", corner, side, flow_outputs[key][0], signoff))
    for key, signoff in signoff_inputs.items():
        port, end, corner, side = key
        if key not in flow_inputs:
            missing.append(f"input {port} to {end} {corner} {side}")
            continue
        rows.append((port, end, corner, side, flow_inputs[key], signoff))

    lines = ["Reference registers"]
    for clock, pin, corner, early, late in references:
        lines.append(f"  flow      {clock:8} {corner}  early {early:>8}  late {late:>8}  {pin}")
    for corner, clock, pin, middle in signoff_references:
        lines.append(f"  sign-off  {clock:8} {corner}  middle {1000 * float(middle):8.2f}  {pin}")

    # Worst path of each named port, over the paths that sign-off reports
    named = args.ports.split()
    failures = []
    lines += ["", "Named ports (flow / sign-off, ps; inputs over sign-off's endpoints)"]
    lines.append(f"  {'port':16}" + "".join(f"{corner + ' ' + check:>22}" for corner, _, check in CHECKS))
    for port in named:
        if port not in ports:
            failures.append(f"{port}: no slack in the flow's file")
            continue
        cells = []
        for corner, side, _ in CHECKS:
            pairs = [(row[4], row[5]) for row in rows if row[0] == port and row[2] == corner and row[3] == side]
            if not pairs:
                cells.append(f"{'-':>22}")
                if (corner, side) in (("SS", "max"), ("FF", "min")):
                    failures.append(f"{port}: sign-off reports no {corner} {side} path")
                continue
            flow = min(pair[0] for pair in pairs)
            signoff = min(pair[1] for pair in pairs)
            cells.append(f"{flow:9.2f} / {signoff:8.2f}".rjust(22))
            if (corner, side) in (("SS", "max"), ("FF", "min")) and abs(flow - signoff) > args.tolerance:
                failures.append(f"{port}: {corner} {side} flow {flow:.2f} ps, sign-off {signoff:.2f} ps")
        lines.append(f"  {port:16}" + "".join(cells))

    # Optimism over every path that sign-off reports
    lines += ["", "Flow less sign-off over all port paths (ps)"]
    for corner, side, check in CHECKS:
        differences = sorted((row[4] - row[5], row) for row in rows if row[2] == corner and row[3] == side)
        if not differences:
            failures.append(f"no {corner} {check} path pairs")
            continue
        low, high = differences[0], differences[-1]
        least = min(row[5] for _, row in differences)
        lines.append(f"  {corner} {check:5}  {len(differences):5} paths  from {low[0]:+7.2f} ({low[1][0]})"
                     f"  to {high[0]:+7.2f} ({high[1][0]} {high[1][1]}),  least sign-off slack {least:.2f}")
        if (corner, side) in BOUND and high[0] > args.tolerance:
            failures.append(f"{corner} {check}: the flow reads {high[1][0]} {high[1][1]} {high[0]:+.2f} ps"
                            " more optimistically than sign-off")
    if missing:
        lines += ["", f"{len(missing)} sign-off paths have no slack in the flow's file, first: {missing[0]}"]
        failures.append(f"{len(missing)} sign-off paths missing from the flow's file")

    lines += [""] + [f"FAIL {failure}" for failure in failures]
    lines.append("PASS" if not failures else f"FAIL ({len(failures)})")
    args.report.write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
