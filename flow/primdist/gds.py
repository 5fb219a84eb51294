# Port pins on drawn metal

import pya

# GDS layer of each metal, as the platform's layer map gives it
METALS = {"M1": 19, "M2": 20, "M3": 30, "M4": 40, "M5": 50, "M6": 60, "M7": 70, "M8": 80, "M9": 90}
DRAWN = 0
PIN = 251

layout = pya.Layout()
layout.read(in_gds)  # noqa: F821 - set by klayout -rd
top = layout.cell(design_name)  # noqa: F821

# Copy the top cell's pin shapes onto the drawn layer of their metal
# The DEF's pins stream to the pin datatype alone, and the kit's deck reads
# the drawn one, so a pin that reaches past its wire would be missing there.
copied = 0
for name, number in METALS.items():
    pins = layout.find_layer(number, PIN)
    if pins is None:
        continue
    shapes = top.shapes(pins)
    top.shapes(layout.layer(number, DRAWN)).insert(shapes)
    copied += shapes.size()
    print(f"[gds] {name}: {shapes.size()} pin shapes copied to {number}/{DRAWN}")

layout.write(out_gds)  # noqa: F821
print(f"[gds] wrote {out_gds} with {copied} pin shapes on drawn metal")  # noqa: F821
