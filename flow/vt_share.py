#!/usr/bin/env python3
"""Threshold-voltage mix of a netlist or DEF"""

import argparse
import gzip
import re
import sys
from collections import Counter

FLAVOURS = {"R": "RVT", "L": "LVT", "SL": "SLVT"}
CELL = re.compile(r"^(\w+)_ASAP7_75t_(R|L|SL)$")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")


def read_text(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        return handle.read()


def def_masters(text):
    section = re.search(r"^COMPONENTS\s+\d+\s*;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not section:
        raise ValueError("no COMPONENTS section")
    return re.findall(r"^\s*-\s+\S+\s+(\S+)", section.group(1), re.M)


def verilog_masters(text):
    text = re.sub(r"//.*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    masters = []
    for statement in text.split(";"):
        match = re.match(r"\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", statement)
        if match and match.group(1) not in ("module", "input", "output", "inout", "wire", "assign", "reg"):
            masters.append(match.group(1))
    return masters


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("design", help="netlist (.v) or layout (.def), plain or gzip")
    parser.add_argument("--max-slvt", type=float, default=35.0, help="largest SLVT share in percent")
    args = parser.parse_args()

    try:
        text = read_text(args.design)
        is_def = re.search(r"^\s*DESIGN\s+\S+\s*;", text, re.M) is not None
        masters = def_masters(text) if is_def else verilog_masters(text)
    except (OSError, ValueError, UnicodeDecodeError) as error:
        print(f"vt_share: FAIL cannot read {args.design}: {error}")
        return 1

    counts = Counter()
    other = Counter()
    for master in masters:
        match = CELL.match(master)
        if not match:
            other[master] += 1
        elif not PHYSICAL.match(master):
            counts[FLAVOURS[match.group(2)]] += 1
    total = sum(counts.values())
    if total == 0:
        print(f"vt_share: FAIL no standard cells found in {args.design}")
        return 1

    print(f"vt_share: {args.design}: {total} standard cells")
    for flavour in ("LVT", "RVT", "SLVT"):
        print(f"  {flavour:5s} {counts[flavour]:8d}  {100.0 * counts[flavour] / total:5.1f}%")
    if other:
        print(f"  not counted: {sum(other.values())} instances of {len(other)} other masters (macros, physical cells)")
    share = 100.0 * counts["SLVT"] / total
    if share > args.max_slvt:
        print(f"vt_share: FAIL SLVT share {share:.1f}% is over {args.max_slvt:.1f}%")
        return 1
    print(f"vt_share: PASS SLVT share {share:.1f}% is within {args.max_slvt:.1f}%")
    return 0


if __name__ == "__main__":
    sys.exit(main())
