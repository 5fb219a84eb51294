#!/usr/bin/env python3
"""Same instances in a layout's DEF, its netlists and its GDS"""

# Every component of the DEF must be in each netlist and in the GDS under
# its name (the stream's instance property 1), as the same cell, and in the
# GDS at the DEF's place and orientation. An instance with no signal pin
# connected is listed too: it stays in all three, but a check that counts
# the cells of a netlist by their connections does not see it.

import argparse
import re
import sys
import time
from collections import defaultdict

KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "assign", "reg", "supply0", "supply1"}
INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\)\s*;", re.S | re.M)
CONNECTION = re.compile(r"\.(\\\S+\s|\w+)\s*\(\s*([^()]*?)\s*\)")
# Orientation of the DEF as the stream's rotation and mirror code
ORIENTS = {"N": (0, False), "W": (1, False), "S": (2, False), "E": (3, False),
           "FS": (0, True), "FW": (1, True), "FN": (2, True), "FE": (3, True)}
SHOWN = 5
NAME_PROPERTY = 1

started = time.time()


def say(message):
    print(f"same instances: {message} ({time.time() - started:.0f} s)", flush=True)


def plain(name):
    return name.strip().lstrip("\\").replace("\\", "")


def read_lefs(paths):
    """{macro: (width, height in um, number of signal pins)}"""
    macros = {}
    for path in paths:
        name = size = None
        signals = 0
        pin_use = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                name, size, signals = words[1], None, 0
            elif name and words[0] == "SIZE" and len(words) >= 4:
                size = (float(words[1]), float(words[3]))
            elif name and words[0] == "PIN":
                pin_use = "SIGNAL"
            elif name and pin_use and words[0] == "USE":
                pin_use = words[1].rstrip(";")
            elif name and pin_use and words[0] == "END" and len(words) > 1:
                signals += pin_use not in ("POWER", "GROUND")
                pin_use = None
            elif name and words[:2] == ["END", name]:
                macros[name] = (size, signals)
                name = None
    return macros


def read_def(path):
    """({name: (master, x, y, orientation)}, database units per um)"""
    text = open(path).read()
    units = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
    section = re.search(r"^COMPONENTS\s+(\d+)\s*;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not units or not section:
        raise ValueError(f"{path}: no UNITS or COMPONENTS section")
    components = {}
    for entry in section.group(2).split(";"):
        entry = entry.strip()
        if not entry:
            continue
        match = re.match(r"-\s+(\S+)\s+(\S+)(.*)", entry, re.S)
        place = re.search(r"\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", entry)
        if not match:
            raise ValueError(f"{path}: unreadable component '{entry[:60]}'")
        name, master = plain(match.group(1)), match.group(2)
        where = (int(place.group(1)), int(place.group(2)), place.group(3)) if place else (None, None, None)
        components[name] = (master, *where)
    if len(components) != int(section.group(1)):
        raise ValueError(f"{path}: COMPONENTS says {section.group(1)}, the section holds {len(components)}")
    return components, int(units.group(1))


def read_netlist(path):
    """{name: (master, number of connected pins)}"""
    text = open(path).read()
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    instances = {}
    for match in INSTANCE.finditer(text):
        master, name, body = match.groups()
        if master in KEYWORDS:
            continue
        name = plain(name)
        if name in instances:
            raise ValueError(f"{path}: instance {name} is written twice")
        connected = sum(1 for _, net in CONNECTION.findall(body) if net)
        instances[name] = (master, connected)
    return instances


def read_gds(path, def_units):
    """{name: (master, rotation, mirrored, x, y in DEF units)} of the top cell's named instances"""
    try:
        import klayout.db as db
    except ImportError:
        import pya as db
    layout = db.Layout()
    layout.read(path)
    if len(layout.top_cells()) != 1:
        raise ValueError(f"{path} has {len(layout.top_cells())} top cells")
    top = layout.top_cell()
    scale = layout.dbu * def_units
    instances = {}
    unnamed = 0
    for instance in top.each_inst():
        names = [value for key, value in layout.properties(instance.prop_id) if key == NAME_PROPERTY] if instance.prop_id else []
        if not names:
            unnamed += 1
            continue
        name = plain(str(names[0]))
        if name in instances:
            raise ValueError(f"{path}: instance {name} is placed twice")
        trans = instance.trans
        instances[name] = (instance.cell.name, trans.angle, trans.is_mirror(),
                           round(trans.disp.x * scale), round(trans.disp.y * scale))
    return instances, top.name, unnamed


def stream_place(x, y, orientation, size, units):
    """Rotation, mirror and origin in the stream of a DEF place, whose box corner is (x, y)"""
    rotation, mirrored = ORIENTS[orientation]
    width, height = (round(side * units) for side in size)
    corners = [(0, 0), (width, 0), (0, height), (width, height)]
    moved = []
    for cx, cy in corners:
        if mirrored:
            cy = -cy
        for _ in range(rotation):
            cx, cy = -cy, cx
        moved.append((cx, cy))
    return rotation, mirrored, x - min(cx for cx, _ in moved), y - min(cy for _, cy in moved)


def compare_names(failures, label, names, reference):
    missing = sorted(reference.keys() - names.keys())
    extra = sorted(names.keys() - reference.keys())
    say(f"{label}: {len(names)} instances, {len(missing)} of the DEF's missing, {len(extra)} not in the DEF")
    for name in missing[:SHOWN]:
        say(f"  missing {name} ({reference[name][0]})")
    for name in extra[:SHOWN]:
        say(f"  extra {name} ({names[name][0]})")
    if missing or extra:
        failures.append(f"{label} lacks {len(missing)} and adds {len(extra)} instances against the DEF")
    others = sorted(name for name in names.keys() & reference.keys() if names[name][0] != reference[name][0])
    for name in others[:SHOWN]:
        say(f"  {name} is {names[name][0]} here and {reference[name][0]} in the DEF")
    if others:
        failures.append(f"{label} has {len(others)} instances of another cell than the DEF's")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="the layout's DEF")
    parser.add_argument("--netlist", action="append", default=[], help="a netlist of the layout (repeat for several)")
    parser.add_argument("--gds", help="the layout's GDS")
    parser.add_argument("--lef", nargs="+", required=True, help="technology, cell and macro LEF files")
    args = parser.parse_args()

    failures = []
    try:
        macros = read_lefs(args.lef)
        say(f"read {len(args.lef)} LEF files: {len(macros)} cells")
        components, units = read_def(args.def_file)
        unplaced = sorted(name for name, (_, x, _, _) in components.items() if x is None)
        say(f"read {args.def_file}: {len(components)} components, {len(unplaced)} unplaced")
        unknown = sorted({master for master, *_ in components.values()} - macros.keys())
        if unknown:
            raise ValueError(f"no LEF gives {', '.join(unknown[:SHOWN])}")
        if unplaced:
            failures.append(f"{len(unplaced)} components of the DEF are unplaced, {unplaced[0]} among them")

        for path in args.netlist:
            instances = read_netlist(path)
            say(f"read {path}")
            compare_names(failures, f"netlist {path}", instances, components)
            open_cells = sorted(name for name, (master, connected) in instances.items()
                                if not connected and macros.get(master, (None, 0))[1])
            say(f"netlist {path}: logic instances with no pin connected: {len(open_cells)}")
            for name in open_cells[:SHOWN]:
                say(f"  no pin connected: {name} ({instances[name][0]})")

        if args.gds:
            instances, top, unnamed = read_gds(args.gds, units)
            say(f"read {args.gds}: top cell {top}, {len(instances)} named instances, {unnamed} unnamed (vias)")
            compare_names(failures, f"GDS {args.gds}", instances, components)
            moved = []
            for name in sorted(instances.keys() & components.keys()):
                master, x, y, orientation = components[name]
                if x is None or instances[name][0] != master:
                    continue
                if stream_place(x, y, orientation, macros[master][0], units) != instances[name][1:]:
                    moved.append(name)
            say(f"GDS {args.gds}: instances away from their DEF place or orientation: {len(moved)}")
            for name in moved[:SHOWN]:
                say(f"  {name} at {instances[name][3:]} in the GDS, {components[name][1:]} in the DEF")
            if moved:
                failures.append(f"{len(moved)} instances of the GDS are not where the DEF places them")
    except (OSError, ValueError, RuntimeError) as error:
        say(f"FAIL {error}")
        return 1

    for failure in failures:
        say(f"FAIL {failure}")
    if failures:
        return 1
    sources = 1 + len(args.netlist) + bool(args.gds)
    say(f"PASS the {sources} files hold the same {len(components)} instances"
        + (", in the GDS at the DEF's places" if args.gds else ""))
    return 0


if __name__ == "__main__":
    sys.exit(main())
