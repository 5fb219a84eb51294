#!/usr/bin/env python3
# Cells in DRC windows
#
# Counts the placed cells of a DEF whose origin lies in each named 10 um
# window (column,row), split into logic cells and fill, tap and decap
# cells (and the macros whose origin lies there), for the windows that no
# drc draw reached.

import argparse
import re
import sys

WINDOW_UM = 10.0
FILL = re.compile(r"FILLER|TAPCELL|DECAP", re.I)
MACRO = re.compile(r"^fakeregfile")
COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")


def main():
    parser = argparse.ArgumentParser(description="logic and fill cells in DRC windows")
    parser.add_argument("def_file")
    parser.add_argument("windows", nargs="+", help="column,row")
    arguments = parser.parse_args()

    wanted = {}
    for text in arguments.windows:
        column, row = (int(part) for part in text.split(","))
        wanted[(column, row)] = [0, 0, 0]
    units = None
    components = 0
    inside = False
    for line in open(arguments.def_file):
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = int(line.split()[3])
        elif line.startswith("COMPONENTS"):
            inside = True
        elif line.startswith("END COMPONENTS"):
            inside = False
        elif inside:
            match = COMPONENT.match(line)
            if not match:
                continue
            if units is None:
                print("drc window cells: FAIL no UNITS line before the components")
                return 1
            components += 1
            x = int(match.group(3)) / units
            y = int(match.group(4)) / units
            window = (int(x // WINDOW_UM), int(y // WINDOW_UM))
            if window in wanted:
                master = match.group(2)
                wanted[window][2 if MACRO.search(master) else 1 if FILL.search(master) else 0] += 1
    if components == 0:
        print(f"drc window cells: FAIL no placed component read from {arguments.def_file}")
        return 1
    print(f"drc window cells: {components} placed components in {arguments.def_file}")
    for (column, row), (logic, fill, macros) in sorted(wanted.items()):
        print(f"  {column},{row}: {logic} logic cells, {fill} fill, tap and decap cells, {macros} macro origins")
    return 0


if __name__ == "__main__":
    sys.exit(main())
