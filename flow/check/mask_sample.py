# Small layout of kit cells and wires for the mask list self-test in CI

import sys

import pya

CELLS = ["INVx1_ASAP7_75t_R", "NAND2x1_ASAP7_75t_R", "NOR2x1_ASAP7_75t_R", "BUFx4_ASAP7_75t_R",
         "XOR2x1_ASAP7_75t_R", "SDFHx1_ASAP7_75t_R", "TIELOx1_ASAP7_75t_R", "TAPCELL_ASAP7_75t_R"]
ROW_HEIGHT = 0.27
ROWS = 4
WIRES = {(20, 0): 0.018, (30, 0): 0.018, (40, 0): 0.024, (50, 0): 0.032}


def stop(message):
    print(f"mask sample: FAIL {message}", flush=True)
    sys.exit(1)


if "cells_gds" not in globals() or "out_gds" not in globals():
    stop("missing -rd cells_gds=... or -rd out_gds=...")

# Read the kit's cells and keep those the sample uses
layout = pya.Layout()
try:
    layout.read(cells_gds)  # noqa: F821 - set by -rd
except RuntimeError as error:
    stop(f"cannot read {cells_gds}: {error}")  # noqa: F821
cells = [layout.cell(name) for name in CELLS]
if None in cells:
    stop(f"the kit's GDS lacks {[name for name, cell in zip(CELLS, cells) if cell is None]}")

# Place the cells in rows, flipping every other row
top = layout.create_cell("primdist")
for row in range(ROWS):
    x = 0.0
    for cell in cells * 2:
        if row % 2:
            top.insert(pya.DCellInstArray(cell.cell_index(), pya.DTrans(pya.DTrans.M0, x, (row + 1) * ROW_HEIGHT)))
        else:
            top.insert(pya.DCellInstArray(cell.cell_index(), pya.DTrans(x, row * ROW_HEIGHT)))
        x += cell.dbbox().width()

# Draw a few wires on M2 to M5 over the rows
width = top.dbbox().width()
for index, ((number, datatype), wire_width) in enumerate(WIRES.items()):
    layer = layout.layer(number, datatype)
    y = 0.1 + index * 0.25
    top.shapes(layer).insert(pya.DBox(0.2, y, width - 0.2, y + wire_width))

# Keep only the sample and the cells it uses
for cell in list(layout.top_cells()):
    if cell.cell_index() != top.cell_index():
        cell.prune_cell()
layout.write(out_gds)  # noqa: F821
print(f"mask sample: wrote {out_gds} with {top.child_instances()} cells", flush=True)  # noqa: F821
