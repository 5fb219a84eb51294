#!/usr/bin/env python3
"""Register file view without clock-pin energy"""

import re
import sys

CLOCK_PINS = ("rclk", "wclk")


def pin_block(text, name):
    """Start and end of the pin group of that name, braces balanced."""
    match = re.search(r"\bpin\s*\(\s*%s\s*\)\s*\{" % name, text)
    if not match:
        raise ValueError(f"no pin {name}")
    depth = 0
    for index in range(match.end() - 1, len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return match.start(), index + 1
    raise ValueError(f"pin {name} is not closed")


def zero_values(block):
    """Every values (...) inside internal_power groups set to zero."""
    def zero(match):
        numbers = re.sub(r"[-+0-9.eE]+", "0", match.group(1))
        return f"values ({numbers})"
    count = 0
    parts = re.split(r"(internal_power\s*\(\s*\)\s*\{)", block)
    for index in range(2, len(parts), 2):
        parts[index], found = re.subn(r"values\s*\(([^)]*)\)", zero, parts[index])
        count += found
    return "".join(parts), count


def main():
    if len(sys.argv) != 3:
        print("usage: macro_power.py KIT.lib OUT.lib")
        return 2
    source, target = sys.argv[1:]
    text = open(source).read()
    for pin in CLOCK_PINS:
        try:
            start, end = pin_block(text, pin)
        except ValueError as error:
            print(f"macro_power: FAIL {source}: {error}")
            return 1
        block, count = zero_values(text[start:end])
        if count == 0:
            print(f"macro_power: FAIL {source}: pin {pin} has no internal power table")
            return 1
        text = text[:start] + block + text[end:]
        print(f"macro_power: {pin}: {count} energy tables set to zero")
    open(target, "w").write(text)
    print(f"macro_power: wrote {target}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
