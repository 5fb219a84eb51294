#!/usr/bin/env python3
"""Excerpt of sign-off runs for a run record.

Each --run gives NUMBER, LEVEL, OPTIONS and SOURCE: the output log of
'signoff run signoff/LEVEL.toml OPTIONS', or, where the log was not kept,
that run's report.json. From a log the verdict, the failed items, the goals,
faults and record lines and the figures are copied as printed; from a
report.json the verdict and the failed items.
"""

import argparse
import json
import re

parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
parser.add_argument("--title", required=True)
parser.add_argument("--run", nargs=4, action="append", required=True, metavar=("NUMBER", "LEVEL", "OPTIONS", "SOURCE"))
parser.add_argument("--out", required=True)
arguments = parser.parse_args()

out = [arguments.title,
       "Written by runs/signoff_excerpt.py from each run's output: the verdict, the failed items, the goals,",
       "faults and record lines and the figures, as printed; notes and the lines of passed checks are left out",
       "(every other check that ran passed; a run with --only ran the groups it names alone).", ""]
for number, level, options, source in arguments.run:
    out.append(f"run {number}: signoff run signoff/{level}.toml {options}")
    if source.endswith(".json"):
        report = json.load(open(source))
        out.append("(the run's output was not kept; its verdict and failed items from its report.json)")
        out.append(f"verdict {report['verdict']}")
        for name, check in report["checks"].items():
            for item in check.get("items", []):
                if item.get("status") == "fail":
                    out.append(f"FAIL  {name}: {item['name']}: {item['text']}")
    else:
        only = "--only" in options
        for line in open(source).read().split("\n"):
            if (re.match(r"(PASS|FAIL|N/A)\s+(goals|faults|record)\b", line) or line.startswith("SIGNOFF ")
                    or re.match(r"\s+fail ", line) or line.startswith("FAIL ") or line.startswith("figures:")
                    or (only and re.match(r"PASS\s+\w+\s+\d+ of \d+", line))):
                out.append(line.rstrip())
    out.append("")
with open(arguments.out, "w") as handle:
    handle.write("\n".join(out))
