# Spoiled copies of a routed GDS for the mask list self-test

import re
import sys

import pya

SITE_WIDTH = 0.054
ROW_HEIGHT = 0.27
MOVE_SITES = 3
M3 = (30, 0)
M3_WIDTH = 0.018
M3_PITCH = 0.036
WIRE_LENGTH = 0.5
NOT_LOGIC = re.compile(r"^(VIA_|FILL|TAPCELL|DECAP)")


def stop(message):
    print(f"mask spoil: FAIL {message}", flush=True)
    sys.exit(1)


# Move one logic cell a few sites to the right, inside the die
def spoil_moved(layout, top):
    shift = MOVE_SITES * SITE_WIDTH
    die = top.dbbox()
    candidates = []
    for instance in top.each_inst():
        cell = instance.cell
        if cell.child_cells() or NOT_LOGIC.match(cell.name) or cell.dbbox().height() > 2 * ROW_HEIGHT:
            continue
        if not instance.dbbox().moved(shift, 0).inside(die):
            continue
        candidates.append((instance.dcplx_trans.disp.y, instance.dcplx_trans.disp.x, cell.name, instance))
    if not candidates:
        stop("no logic cell instance to move")
    candidates.sort(key=lambda entry: entry[:3])
    y, x, name, instance = candidates[len(candidates) // 2]
    instance.transform(pya.DTrans(shift, 0))
    print(f"mask spoil: moved {name} at ({x:.3f}, {y:.3f}) by {MOVE_SITES} sites ({shift:.3f} um)", flush=True)


# Add a short M3 wire on the first free track right of the die centre
def spoil_wire(layout, top):
    layer = layout.layer(*M3)
    die = top.dbbox()
    x = round(die.center().x / M3_PITCH) * M3_PITCH
    y = die.center().y
    wire = pya.DBox(x - M3_WIDTH / 2, y - WIRE_LENGTH / 2, x + M3_WIDTH / 2, y + WIRE_LENGTH / 2)
    while wire.inside(die):
        near = top.begin_shapes_rec_overlapping(layer, wire.enlarged(M3_WIDTH / 2, 0))
        if near.at_end():
            top.shapes(layer).insert(wire)
            print(f"mask spoil: added M3 wire {wire} um", flush=True)
            return
        wire.move(M3_PITCH, 0)
    stop("no free M3 track in the die for the added wire")


SPOILS = {"moved": spoil_moved, "wire": spoil_wire}

# Check the command line
missing = [name for name in ("kind", "in_gds", "out_gds") if name not in globals()]
if missing:
    stop("missing " + ", ".join(f"-rd {name}=..." for name in missing))
if kind not in SPOILS:  # noqa: F821 - set by -rd
    stop(f"unknown spoil '{kind}', expected one of {', '.join(SPOILS)}")  # noqa: F821

# Spoil a copy
layout = pya.Layout()
try:
    layout.read(in_gds)  # noqa: F821
except RuntimeError as error:
    stop(f"cannot read {in_gds}: {error}")  # noqa: F821
if len(layout.top_cells()) != 1:
    stop(f"{in_gds} has {len(layout.top_cells())} top cells")  # noqa: F821

SPOILS[kind](layout, layout.top_cell())  # noqa: F821
layout.write(out_gds)  # noqa: F821
print(f"mask spoil: wrote {out_gds}", flush=True)  # noqa: F821
