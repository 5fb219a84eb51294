#!/usr/bin/env python3
"""Splice rerouted nets into a routed DEF"""

import argparse
import re
import sys

TOP_METAL = 4
HEADER = re.compile(r"^NETS (\d+) ;\s*$")
ENTRY = re.compile(r"^\s*- (\S+)")
WIRE = re.compile(r"^\s*(?:\+ (?:ROUTED|FIXED|COVER)|NEW) (\S+)")


class SpliceError(Exception):
    pass


def read_lines(path):
    with open(path, newline="") as stream:
        return stream.read().splitlines(keepends=True)


def section(lines, name, path):
    """Lines of a section, its header and END line included"""
    start = next((i for i, line in enumerate(lines) if re.match(rf"{name} \d+ ;", line)), None)
    if start is None:
        raise SpliceError(f"{path}: no {name} section")
    end = next((i for i in range(start, len(lines)) if lines[i].startswith(f"END {name}")), None)
    if end is None:
        raise SpliceError(f"{path}: {name} section has no end")
    return start, end


def net_entries(lines, path):
    """Prefix, NETS count, entries in order as (name, lines), and suffix of a DEF"""
    start, end = section(lines, "NETS", path)
    count = int(HEADER.match(lines[start]).group(1))
    entries = []
    current = None
    for number in range(start + 1, end):
        line = lines[number]
        if current is None:
            match = ENTRY.match(line)
            if not match:
                raise SpliceError(f"{path}:{number + 1}: no net starts here: {line.strip()[:80]}")
            current = (match.group(1), [])
            entries.append(current)
        current[1].append(line)
        if line.rstrip().endswith(";"):
            current = None
    if current is not None:
        raise SpliceError(f"{path}: net {current[0]} does not end before END NETS")
    if count != len(entries):
        raise SpliceError(f"{path}: NETS says {count} nets, the section holds {len(entries)}")
    return lines[:start], count, entries, lines[end:]


def check_layers(name, entry):
    """Fail on wires or vias above the top metal of the ECO"""
    wiring = [number for number, line in enumerate(entry) if re.match(r"\s*\+ (ROUTED|FIXED|COVER) ", line)]
    for line in entry[wiring[0]:] if wiring else []:
        match = WIRE.match(line)
        if not match:
            raise SpliceError(f"net {name}: unparsed routing line: {line.strip()}")
        layer = re.fullmatch(r"M(\d)", match.group(1))
        if not layer or int(layer.group(1)) > TOP_METAL:
            raise SpliceError(f"net {name} is wired on {match.group(1)}")
        last = line.replace(";", " ").split()[-1]
        if last != ")":
            levels = re.fullmatch(r"VIA(\d)(\d)", last)
            if not levels or max(int(levels.group(1)), int(levels.group(2))) > TOP_METAL:
                raise SpliceError(f"net {name} uses via {last}")


def splice(original, scratch, changed):
    prefix, count, entries, suffix = net_entries(original, "original")
    _, _, scratch_entries, _ = net_entries(scratch, "scratch")
    rerouted = {name: lines for name, lines in scratch_entries if name in changed}
    missing = [name for name in changed if name not in rerouted]
    if missing:
        raise SpliceError(f"changed nets missing from the scratch DEF: {' '.join(missing)}")
    for name in changed:
        check_layers(name, rerouted[name])
    known = {name for name, _ in entries}
    added = [name for name in changed if name not in known]
    output = list(prefix)
    output.append(f"NETS {count + len(added)} ;" + original[len(prefix)][len(f"NETS {count} ;"):])
    for name, lines in entries:
        output.extend(rerouted.get(name, lines))
    for name in added:
        output.extend(rerouted[name])
    output.extend(suffix)
    return output, added


def verify(original, scratch, output, changed):
    """Compare the patched DEF with the original outside the changed nets"""
    prefix, count, entries, suffix = net_entries(original, "original")
    out_prefix, out_count, out_entries, out_suffix = net_entries(output, "patched")
    if out_prefix != prefix:
        raise SpliceError("lines before NETS differ from the original")
    if out_suffix != suffix:
        raise SpliceError("lines after NETS differ from the original")
    names = [name for name, _ in entries]
    out_names = [name for name, _ in out_entries]
    known = set(names)
    added = [name for name in changed if name not in known]
    if out_names != names + added or out_count != count + len(added):
        raise SpliceError("the nets of the patched DEF are not the original's plus the new ones")
    for (name, lines), (_, out_lines) in zip(entries, out_entries):
        if name not in changed and lines != out_lines:
            raise SpliceError(f"net {name} differs from the original")

    # Check that the scratch session moved no cell and added no via
    for name in ("COMPONENTS", "VIAS"):
        start, end = section(original, name, "original")
        scratch_start, scratch_end = section(scratch, name, "scratch")
        out_start, out_end = section(output, name, "patched")
        if scratch[scratch_start:scratch_end + 1] != original[start:end + 1]:
            raise SpliceError(f"{name} of the scratch DEF differ from the original's")
        if output[out_start:out_end + 1] != original[start:end + 1]:
            raise SpliceError(f"{name} of the patched DEF differ from the original's")
    return added


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("original", help="routed DEF before the ECO")
    parser.add_argument("scratch", help="DEF of the ECO route session")
    parser.add_argument("nets", help="file of changed net names, one a line")
    parser.add_argument("output", help="patched DEF to write")
    args = parser.parse_args()

    try:
        with open(args.nets) as stream:
            changed = [line.strip() for line in stream if line.strip()]
        if not changed:
            raise SpliceError(f"{args.nets} names no net")
        print(f"splice: reading {args.original} and {args.scratch}", flush=True)
        original = read_lines(args.original)
        scratch = read_lines(args.scratch)
        output, added = splice(original, scratch, changed)
        print(f"splice: {len(changed)} changed nets, {len(added)} new", flush=True)
        verify(original, scratch, output, changed)
    except (OSError, ValueError, SpliceError) as error:
        print(f"splice: FAIL {error}")
        return 1

    with open(args.output, "w", newline="") as stream:
        stream.writelines(output)
    print(f"splice: PASS, wrote {args.output}; outside the changed nets it equals the original")
    return 0


if __name__ == "__main__":
    sys.exit(main())
