#!/usr/bin/env python3
"""Netlist copy without one output port"""

import re
import sys


def main():
    if len(sys.argv) != 5:
        print("usage: drop_output.py TOP PORT IN.v OUT.v")
        return 2
    top, port, source, target = sys.argv[1:]
    text = open(source).read()

    header = re.search(r"\bmodule\s+%s\s*\((.*?)\)\s*;" % re.escape(top), text, re.S)
    if not header:
        print(f"drop_output: FAIL no module {top} in {source}")
        return 1
    names = [name.strip() for name in header.group(1).split(",")]
    if names.count(port) != 1:
        print(f"drop_output: FAIL {port} is not in the port list of {top}")
        return 1
    names.remove(port)
    start, end = header.span(1)
    text = text[:start] + ", ".join(names) + text[end:]

    declaration = re.compile(r"^(\s*)output(\s+(?:wire\s+)?(?:\[[^\]]*\]\s*)?)%s\s*;" % re.escape(port), re.M)
    text, count = declaration.subn(lambda m: f"{m.group(1)}wire{m.group(2)}{port};", text, count=1)
    if count != 1:
        print(f"drop_output: FAIL no output declaration of {port} in {source}")
        return 1

    open(target, "w").write(text)
    print(f"drop_output: {port} taken off {top} in {target}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
