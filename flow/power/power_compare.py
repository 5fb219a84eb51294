#!/usr/bin/env python3
"""Interval power of two levels, which may not rise"""

import argparse
import os
import re
import sys

GROUPS = ["sequential", "combinational", "clock", "macro", "pad", "total"]
VIEWS = ("flow", "view")
NUMBER = r"[-+]?[0-9]*\.?[0-9]+(?:[eE][-+]?[0-9]+)?"


class ReportError(Exception):
    pass


def cells(report):
    groups = report["groups"]
    return groups["total"] - groups["macro"] - groups["pad"]


def judged_total(report, view, macro_mw):
    return report["groups"]["total"] + (report["macros"] * macro_mw if view == "view" else 0.0)


def read_report(path, level, interval, least_annotated):
    if not os.path.isfile(path):
        raise ReportError("missing")
    fields = {}
    groups = {}
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[0] == "group" and len(words) == 6 and all(re.fullmatch(NUMBER, word) for word in words[2:]):
            groups[words[1]] = [float(word) for word in words[2:]]
        elif words[0] in ("level", "interval", "annotated", "macros") and words[0] not in fields:
            fields[words[0]] = words[1:]
    for key in ("level", "interval", "annotated", "macros"):
        if key not in fields:
            raise ReportError(f"no {key} line")
    missing = [group for group in GROUPS if group not in groups]
    if missing:
        raise ReportError(f"no power of {', '.join(missing)}")
    if fields["level"] != [level]:
        raise ReportError(f"it is the report of {' '.join(fields['level'])}, not of {level}")
    if fields["interval"] != [interval]:
        raise ReportError(f"it is the report of interval {' '.join(fields['interval'])}, not of {interval}")
    if len(fields["annotated"]) != 3 or len(fields["macros"]) != 1 or not fields["macros"][0].isdigit():
        raise ReportError("its annotation or macro line is not understood")
    share = float(fields["annotated"][2])
    if share < least_annotated:
        raise ReportError(f"only {share:.2f}% of the pins are annotated, fewer than {least_annotated}%")

    # The groups must add up to the total, and each group's parts to its sum
    for group, (internal, switching, leakage, total) in groups.items():
        if abs(internal + switching + leakage - total) > 1e-4 * max(abs(total), 1e-3):
            raise ReportError(f"the parts of {group} do not add up to its total")
    total = groups["total"][3]
    parts = sum(groups[group][3] for group in GROUPS if group != "total")
    if abs(parts - total) > 1e-4 * max(abs(total), 1e-3):
        raise ReportError("the groups do not add up to the total")
    if total <= 0:
        raise ReportError("the total is not positive")
    return {"groups": {group: values[3] * 1000 for group, values in groups.items()},
            "macros": int(fields["macros"][0]), "annotated": share}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--before", required=True, help="NAME=FOLDER of the level before")
    parser.add_argument("--after", required=True, help="NAME=FOLDER of the level after")
    parser.add_argument("--intervals", nargs="+", required=True)
    parser.add_argument("--macro-mw", type=float, required=True, help="specified power of each macro")
    parser.add_argument("--min-annotated", type=float, default=95.0)
    parser.add_argument("--table", required=True)
    args = parser.parse_args()

    levels = []
    for given in (args.before, args.after):
        name, _, folder = given.partition("=")
        if not name or not folder:
            print(f"power compare: FAIL {given} is not NAME=FOLDER")
            return 1
        levels.append((name, folder))
    (before, _), (after, _) = levels

    # Read every report: the flow's macro Liberty, and sign-off's view of the macro
    failures = []
    reports = {}
    for name, folder in levels:
        for interval in args.intervals:
            for view in VIEWS:
                path = os.path.join(folder, view, f"{interval}.power.txt")
                try:
                    reports[name, interval, view] = read_report(path, name, interval, args.min_annotated)
                    print(f"power compare: read {path}")
                except (ReportError, OSError, ValueError) as error:
                    failures.append(f"FAIL report {path}: {error}")
            if all((name, interval, view) in reports for view in VIEWS):
                flow, signoff = (reports[name, interval, view] for view in VIEWS)
                if abs(cells(flow) - cells(signoff)) > 1e-3 * cells(flow) or flow["macros"] != signoff["macros"]:
                    failures.append(f"FAIL report {folder}/*/{interval}.power.txt: the two views of the macro "
                                    f"give {cells(flow):.3f} and {cells(signoff):.3f} mW outside the macros")
                    for view in VIEWS:
                        del reports[name, interval, view]

    # Compare each interval in both accountings
    labels = {"flow": "total, the flow's macro Liberty",
              "signoff": f"total, macro view + {args.macro_mw:g} mW per macro"}
    width = max(len(before), len(after), 12) + 6
    lines = [f"Interval power of {after} against {before}", "",
             f"{'interval':<14}{'figure':<38}{before + ' mW':>{width}}{after + ' mW':>{width}}"
             f"{'change mW':>12}{'change':>10}"]
    for interval in args.intervals:
        if not all((name, interval, view) in reports for name in (before, after) for view in VIEWS):
            lines.append(f"{interval:<14}(no report)")
            continue
        for key, view in zip(("flow", "signoff"), VIEWS):
            old, new = (judged_total(reports[name, interval, view], view, args.macro_mw) for name in (before, after))
            change = new - old
            lines.append(f"{interval:<14}{labels[key]:<38}{old:>{width}.3f}{new:>{width}.3f}"
                         f"{change:>+12.3f}{100 * change / old:>+9.2f}%")
            if change > 0:
                failures.append(f"FAIL {interval} {labels[key]} rises from {old:.3f} to {new:.3f} mW")
        if reports[before, interval, "flow"]["macros"] != reports[after, interval, "flow"]["macros"]:
            failures.append(f"FAIL {interval}: the levels have {reports[before, interval, 'flow']['macros']} and "
                            f"{reports[after, interval, 'flow']['macros']} macros")

    # Show each level's groups
    lines += ["", f"{'interval':<14}{'level':<{width}}{'clock':>9}{'sequential':>12}{'combinational':>15}"
              f"{'macros':>8}{'macro Liberty':>15}{'macro view':>12}{'annotated':>11}"]
    for interval in args.intervals:
        for name in (before, after):
            if all((name, interval, view) in reports for view in VIEWS):
                flow, signoff = (reports[name, interval, view] for view in VIEWS)
                groups = flow["groups"]
                lines.append(f"{interval:<14}{name:<{width}}{groups['clock']:>9.3f}{groups['sequential']:>12.3f}"
                             f"{groups['combinational']:>15.3f}{flow['macros']:>8}{groups['macro']:>15.3f}"
                             f"{signoff['groups']['macro']:>12.3f}{flow['annotated']:>10.2f}%")
    lines += ["",
              "Power in mW from report_power of the layout tool at TT, on sign-off's parasitics and the",
              "activity of each interval. The tool adds nothing for the macros beyond their Liberty: the",
              "first total reads the kit's Liberty of the register file, as the layout flow does, and the",
              f"second reads the view without clock-pin energy and adds {args.macro_mw:g} mW per macro, as sign-off does.",
              ""]
    lines += failures
    lines.append("power compare: PASS no interval rises" if not failures else
                 f"power compare: FAIL {len(failures)} findings")

    os.makedirs(os.path.dirname(os.path.abspath(args.table)), exist_ok=True)
    with open(args.table, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    print(f"power compare: wrote {args.table}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
