#!/usr/bin/env python3
"""Hold slacks of two readings by endpoint group."""

import argparse
import math
import sys
from pathlib import Path

GROUPS = (
    "input_pa",
    "input_engine",
    "input_axi",
    "input_other",
    "output_pa",
    "output_engine",
    "output_axi",
    "output_other",
    "macro",
    "slice",
    "intake",
    "spine",
    "master",
    "table",
    "counter",
    "regs",
    "reset_synchronizer",
    "spare",
    "clock_gate",
)
HEADER = ["endpoint", "group", "slack_ps", "other_end"]


# Exit 2 where the comparison can't run
def stop(message):
    print(f"ERROR {message}", file=sys.stderr)
    sys.exit(2)


def read_slacks(path):
    if not path.is_file():
        stop(f"hold slacks are missing: {path}")
    title, rows, count = None, {}, None
    lines = path.read_text().splitlines()
    for number, line in enumerate(lines, 1):
        fields = line.split("\t")
        if count is not None:
            stop(f"{path}:{number}: line after the end line: {line}")
        if number == 1 and line.startswith("# "):
            title = line[2:]
        elif number == 2 and fields == HEADER:
            continue
        elif len(fields) == 2 and fields[0] == "end" and fields[1].isdigit():
            count = int(fields[1])
        elif len(fields) == 4 and number > 2:
            endpoint, group, slack, other = fields
            try:
                slack = float(slack)
            except ValueError:
                stop(f"{path}:{number}: can't read the slack: {line}")
            if not endpoint or not math.isfinite(slack):
                stop(f"{path}:{number}: can't read: {line}")
            if group not in GROUPS:
                stop(f"{path}:{number}: unknown group {group}")
            if endpoint in rows:
                stop(f"{path}:{number}: endpoint listed twice: {endpoint}")
            rows[endpoint] = (group, slack, other)
        else:
            stop(f"{path}:{number}: can't read: {line}")
    if title is None:
        stop(f"{path}: no title line")
    if count is None:
        stop(f"{path}: no end line, the run stopped early")
    if count != len(rows):
        stop(f"{path}: the end line counts {count} endpoints, the file holds {len(rows)}")
    return title, rows


# Nearest rank, so that the figure is one of the measured differences
def percentile(values, share):
    ordered = sorted(values)
    return ordered[max(0, math.ceil(share * len(ordered)) - 1)]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--flow", type=Path, required=True, help="hold slacks on the flow's extraction")
    parser.add_argument("--signoff", type=Path, required=True, help="hold slacks on sign-off's parasitics")
    parser.add_argument("--table", type=Path, required=True, help="per-group table (TSV)")
    parser.add_argument("--text", type=Path, required=True, help="per-group table (text)")
    parser.add_argument("--comment", default="", help="source of the readings, for the title line")
    parser.add_argument("--near", type=float, default=30.0,
                        help="ps; the table also gives the worst difference where sign-off's side reads less")
    args = parser.parse_args()

    flow_title, flow = read_slacks(args.flow)
    signoff_title, signoff = read_slacks(args.signoff)

    # Join the two readings
    problems = []
    for endpoint in sorted(flow.keys() - signoff.keys()):
        problems.append(f"only in {args.flow}: {endpoint}")
    for endpoint in sorted(signoff.keys() - flow.keys()):
        problems.append(f"only in {args.signoff}: {endpoint}")
    groups = {group: [] for group in GROUPS}
    for endpoint in sorted(flow.keys() & signoff.keys()):
        flow_group, flow_slack, _ = flow[endpoint]
        signoff_group, signoff_slack, _ = signoff[endpoint]
        if flow_group != signoff_group:
            problems.append(f"{endpoint} is in {flow_group} in one reading and {signoff_group} in the other")
            continue
        groups[flow_group].append((flow_slack - signoff_slack, flow_slack, signoff_slack, endpoint))
    for group, entries in groups.items():
        if not entries:
            problems.append(f"no endpoint in group {group}")
    if problems:
        for problem in problems[:20]:
            print(f"ERROR {problem}", file=sys.stderr)
        if len(problems) > 20:
            print(f"ERROR and {len(problems) - 20} more", file=sys.stderr)
        sys.exit(2)

    # Sum up each group
    near = f"{args.near:g}"
    columns = ["group", "endpoints", "flow_worst_ps", "signoff_worst_ps", "difference_worst_ps",
               "difference_p99_ps", "difference_least_ps", f"difference_worst_under_{near}ps",
               "worst_difference_endpoint"]
    table = []
    for group, entries in groups.items():
        differences = [entry[0] for entry in entries]
        worst = max(entries)
        close = [entry[0] for entry in entries if entry[2] < args.near]
        table.append([
            group,
            str(len(entries)),
            f"{min(entry[1] for entry in entries):.2f}",
            f"{min(entry[2] for entry in entries):.2f}",
            f"{worst[0]:+.2f}",
            f"{percentile(differences, 0.99):+.2f}",
            f"{min(differences):+.2f}",
            f"{max(close):+.2f}" if close else "-",
            worst[3],
        ])

    # Write the tables
    title = "; ".join(part for part in (args.comment, f"flow: {flow_title}", f"sign-off: {signoff_title}") if part)
    args.table.parent.mkdir(parents=True, exist_ok=True)
    with args.table.open("w") as stream:
        print(f"# {title}", file=stream)
        print("\t".join(columns), file=stream)
        for row in table:
            print("\t".join(row), file=stream)

    labels = ["group", "endpoints", "flow", "sign-off", "worst", "p99", "least", f"< {near} ps", "worst at"]
    widths = [max(len(labels[i]), *(len(row[i]) for row in table)) for i in range(len(labels) - 1)]
    with args.text.open("w") as stream:
        print("Hold slack by endpoint group (ps): worst of each reading, and flow less sign-off", file=stream)
        print(f"Flow: {flow_title}", file=stream)
        print(f"Sign-off: {signoff_title}", file=stream)
        print("Positive differences read the flow optimistic. The 99th percentile is by nearest rank, and the",
              file=stream)
        print(f"column < {near} ps takes only the endpoints that sign-off's side reads under {near} ps.", file=stream)
        print("", file=stream)
        for row in [labels] + table:
            cells = [row[0].ljust(widths[0])] + [row[i].rjust(widths[i]) for i in range(1, len(widths))]
            print("  ".join(cells + [row[-1]]), file=stream)
    print(args.text.read_text(), end="")
    print(f"{sum(len(entries) for entries in groups.values())} endpoints in {len(groups)} groups, "
          f"tables in {args.table} and {args.text}")


if __name__ == "__main__":
    main()
