# Mask list of a metal-only revision

import os
import re
import sys
import time
import xml.etree.ElementTree as ElementTree
from collections import Counter

import pya

# Layers a metal-only revision may change, by GDS number and datatype
REVISION_LAYERS = {"M1": 19, "M2": 20, "M3": 30, "M4": 40, "V1": 21, "V2": 25, "V3": 35}
REVISION_PURPOSES = {0, 2, 251}
THREADS = 4

started = time.time()
failures = []


def say(message):
    print(f"mask list: {message}", flush=True)


def stop(message):
    say(f"FAIL {message}")
    sys.exit(1)


def allowed(key):
    return key[0] in REVISION_LAYERS.values() and key[1] in REVISION_PURPOSES


# Names of the kit's layers, keyed by (layer, datatype)
def read_layer_names(path):
    try:
        root = ElementTree.parse(path).getroot()
    except (OSError, ElementTree.ParseError) as error:
        stop(f"cannot read layer properties {path}: {error}")
    names = {}
    for entry in root.iter("properties"):
        source = re.match(r"\s*(\d+)/(\d+)(@\d+)?\s*$", entry.findtext("source") or "")
        if not source:
            continue
        name = re.sub(r"^\s*\d+\s*/\s*\d+\s*", "", entry.findtext("name") or "").strip()
        names[(int(source.group(1)), int(source.group(2)))] = name or "unnamed"
    if not names:
        stop(f"no layer in {path}")
    return names


def read_layout(path):
    if not os.path.isfile(path):
        stop(f"cannot read {path}: no such file")
    layout = pya.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        stop(f"cannot read {path}: {error}")
    if len(layout.top_cells()) != 1:
        stop(f"{path} has {len(layout.top_cells())} top cells, expected one")
    say(f"read {path}: top cell {layout.top_cell().name}, {layout.cells()} cells ({time.time() - started:.0f} s)")
    return layout


def layer_keys(layout):
    return {(layout.get_info(index).layer, layout.get_info(index).datatype): index for index in layout.layer_indexes()}


# Top-level instances as a count per cell name, placement and array
def placements(layout):
    top = layout.top_cell()
    names = {}
    counts = Counter()
    for instance in top.each_inst():
        index = instance.cell_index
        if index not in names:
            names[index] = layout.cell(index).name
        array = (instance.na, instance.nb, str(instance.da), str(instance.db)) if instance.is_regular_array() else ()
        counts[(names[index], str(instance.dcplx_trans), array)] += 1
    return counts


# Layers each cell draws, with its children
def drawn_layers(layout, keys, drawn):
    for cell in layout.each_cell():
        drawn.setdefault(cell.name, set()).update(key for key, index in keys.items() if not cell.bbox(index).empty())


def labels(layout, index):
    shapes = layout.top_cell().begin_shapes_rec(index)
    shapes.shape_flags = pya.Shapes.STexts
    texts = pya.Texts(shapes)
    return Counter((text.string, text.x, text.y) for text in texts.each())


# Check the command line
missing = [name for name in ("before", "after", "out", "lyp") if name not in globals()]
if missing:
    stop("missing " + ", ".join(f"-rd {name}=..." for name in missing))
if os.path.exists(out):  # noqa: F821 - set by -rd
    os.remove(out)  # noqa: F821

names = read_layer_names(lyp)  # noqa: F821
for level, number in REVISION_LAYERS.items():
    if not names.get((number, 0), "").startswith(level):
        stop(f"layer properties name {number}/0 '{names.get((number, 0))}', expected {level}")

# Read both layouts and compare their top cells
old = read_layout(before)  # noqa: F821
new = read_layout(after)  # noqa: F821
old_top = old.top_cell()
new_top = new.top_cell()
if old.dbu != new.dbu:
    stop(f"database units differ: {old.dbu} um before, {new.dbu} um after")
if old_top.name != new_top.name:
    stop(f"top cells differ: {old_top.name} before, {new_top.name} after")
if old_top.dbbox() != new_top.dbbox():
    stop(f"top cell {old_top.name} bounding box differs: {old_top.dbbox()} um before, {new_top.dbbox()} um after")
say(f"top cell {old_top.name}, bounding box {old_top.dbbox()} um in both")

# Compare every layer flattened, in deep mode
old_keys = layer_keys(old)
new_keys = layer_keys(new)
store = pya.DeepShapeStore()
store.threads = THREADS
area_unit = old.dbu * old.dbu
changes = []
for key in sorted(set(old_keys) | set(new_keys)):
    name = names.get(key, "unnamed")
    clock = time.time()
    regions = []
    label_counts = []
    for layout, keys in ((old, old_keys), (new, new_keys)):
        if key in keys:
            regions.append(pya.Region(layout.top_cell().begin_shapes_rec(keys[key]), store))
            label_counts.append(labels(layout, keys[key]))
        else:
            regions.append(pya.Region())
            label_counts.append(Counter())
    # Flatten the difference before counting, since deep mode cuts it at cell edges
    difference = regions[0] ^ regions[1]
    difference.flatten()
    polygons = difference.merged().count()
    area = difference.area() * area_unit
    label_changes = sum(((label_counts[0] - label_counts[1]) + (label_counts[1] - label_counts[0])).values())
    status = "allowed" if allowed(key) else "outside"
    say(f"{key[0]}/{key[1]} {name}: {polygons} polygons, {area:.4f} um2, {label_changes} labels changed"
        f" ({time.time() - clock:.1f} s)")
    if polygons or label_changes:
        changes.append((name, key, polygons, area, label_changes, status))
        if status == "outside":
            failures.append(f"{name} ({key[0]}/{key[1]}) differs outside M1-M4 and V1-V3")

# Compare cell placements in the top cell
old_placed = placements(old)
new_placed = placements(new)
removed = old_placed - new_placed
added = new_placed - old_placed
drawn = {}
drawn_layers(old, old_keys, drawn)
drawn_layers(new, new_keys, drawn)
base_cells = sorted({entry[0] for entry in removed + added if not all(allowed(key) for key in drawn[entry[0]])})
say(f"placements: {sum(removed.values())} removed, {sum(added.values())} added,"
    f" {len(base_cells)} cells with base layers among them")
for entry in sorted(removed)[:5]:
    say(f"  removed {entry[0]} at {entry[1]}")
for entry in sorted(added)[:5]:
    say(f"  added {entry[0]} at {entry[1]}")
if base_cells:
    base = sorted({key for cell in base_cells for key in drawn[cell] if not allowed(key)})
    failures.append(
        f"placements of {', '.join(base_cells[:5])} differ, and these cells draw "
        + ", ".join(f"{names.get(key, 'unnamed')} ({key[0]}/{key[1]})" for key in base)
    )

# Write the list
with open(out, "w") as listing:  # noqa: F821
    listing.write("layer\tgds\tpolygons\tarea_um2\tlabels\tstatus\n")
    for name, key, polygons, area, label_changes, status in changes:
        listing.write(f"{name}\t{key[0]}/{key[1]}\t{polygons}\t{area:.4f}\t{label_changes}\t{status}\n")
say(f"wrote {out}: {len(changes)} layers differ ({time.time() - started:.0f} s)")  # noqa: F821
for name, key, polygons, area, label_changes, status in changes:
    say(f"  {name} {key[0]}/{key[1]} {status}")

for failure in failures:
    say(f"FAIL {failure}")
if failures:
    sys.exit(1)
say("PASS no layer outside M1-M4 and V1-V3 differs")
