#!/usr/bin/env python3
"""Cell power density map"""

import argparse
import re
import struct
import sys
import zlib
from pathlib import Path

import numpy

sys.path.insert(0, str(Path(__file__).resolve().parent))
from power_split import InputError, need, read_instances, read_report, read_survey  # noqa: E402

PIXELS_PER_UM = 4
ROTATED = {"E", "W", "FE", "FW"}
STOPS = [(0.0, (40, 60, 160)), (0.33, (40, 170, 90)), (0.66, (230, 210, 40)), (1.0, (210, 40, 30))]


def progress(text):
    print(f"power_map: {text}", flush=True)


def read_def(folder):
    path = need(folder / "layout" / "final.def")
    text = path.read_text()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    section = re.search(r"^COMPONENTS (\d+) ;\n(.*?)^END COMPONENTS", text, re.M | re.S)
    if not units or not die or not section:
        raise InputError(f"{path}: no UNITS, rectangular DIEAREA or COMPONENTS section")
    placed = {}
    statement = re.compile(r"-\s+(\S+)\s+(\S+)\s.*?\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", re.S)
    parts = [part.strip() for part in section.group(2).split(";")]
    if parts[-1]:
        raise InputError(f"{path}: the COMPONENTS section ends inside a statement")
    for part in parts[:-1]:
        match = statement.match(part)
        if not match:
            raise InputError(f"{path}: component not read or not placed: {part[:80]!r}")
        name, master, x, y, orientation = match.groups()
        placed[name.replace("\\", "")] = (master, int(x), int(y), orientation)
    if len(placed) != int(section.group(1)):
        raise InputError(f"{path}: COMPONENTS says {section.group(1)} and holds {len(placed)}")
    return int(units.group(1)), tuple(int(value) for value in die.groups()), placed


def read_layout(folder):
    name, verdict, figures = read_report(folder)
    instances = read_instances(folder)
    masters, survey_units = read_survey(folder)
    units, die, placed = read_def(folder)
    if survey_units != units:
        raise InputError(f"{folder}: the survey's units ({survey_units}) are not the DEF's ({units})")
    if placed.keys() != instances.keys():
        unplaced = sorted(set(instances) - set(placed))[:1] or sorted(set(placed) - set(instances))[:1]
        raise InputError(f"{folder}: final.def and instances.tsv name different instances, such as {unplaced[0]}")
    cells = []
    macros = []
    for instance, (master, x, y, orientation) in placed.items():
        if instances[instance][0] != master:
            raise InputError(f"{folder}: {instance} is {master} in final.def and {instances[instance][0]} in instances.tsv")
        if master not in masters:
            raise InputError(f"{folder}: master {master} is not in the layout's survey")
        width, height = masters[master]["width"], masters[master]["height"]
        if orientation in ROTATED:
            width, height = height, width
        if masters[master]["class"].startswith("BLOCK"):
            macros.append((x / units, y / units, (x + width) / units, (y + height) / units))
        else:
            watts = sum(instances[instance][1:])
            cells.append(((x + width / 2) / units, (y + height / 2) / units, watts))
    progress(f"{folder}: {name}, {len(cells)} cells and {len(macros)} macros placed in a "
             f"{(die[2] - die[0]) / units:.3f} x {(die[3] - die[1]) / units:.3f} um die")
    return {"name": name, "figures": figures, "die": tuple(value / units for value in die), "cells": cells,
            "macros": macros, "folder": folder}


def density(layout, size):
    left, bottom, right, top = layout["die"]
    columns = int(numpy.ceil((right - left) / size))
    lines = int(numpy.ceil((top - bottom) / size))
    watts = numpy.zeros((lines, columns))
    for x, y, power in layout["cells"]:
        column = min(columns - 1, max(0, int((x - left) / size)))
        line = min(lines - 1, max(0, int((y - bottom) / size)))
        watts[line, column] += power

    # Divide by each bin's area inside the die
    widths = numpy.minimum(size, (right - left) - size * numpy.arange(columns))
    heights = numpy.minimum(size, (top - bottom) - size * numpy.arange(lines))
    area_mm2 = numpy.outer(heights, widths) * 1e-6
    return watts, watts / area_mm2


def colours(share):
    share = numpy.clip(share, 0.0, 1.0)
    rgb = numpy.zeros(share.shape + (3,))
    for (low, low_rgb), (high, high_rgb) in zip(STOPS, STOPS[1:]):
        inside = (share >= low) & (share <= high)
        part = (share[inside] - low) / (high - low)
        for channel in range(3):
            rgb[..., channel][inside] = low_rgb[channel] + part * (high_rgb[channel] - low_rgb[channel])
    return rgb


def text_coverage(text, height):
    """Coverage of each pixel by the text in klayout's stroke font, capitals `height` pixels high."""
    try:
        import klayout.db as db
    except ImportError:
        raise InputError("klayout's Python module is needed for the lettering: run with the EDA image's python") from None
    # The font has capitals only, so lower case is drawn as small capitals, and mW stays apart from MW
    oversample = 4
    generator = db.TextGenerator.default_generator()
    runs = [(run, height if run[0].isupper() or not run[0].isalpha() else round(0.72 * height))
            for run in re.findall(r"[a-z][a-z_-]*|[^a-z]+", text)]
    pieces = []
    for run, size in runs:
        # The font's cell is 0.6 by 0.8 units, capitals 0.7 high
        region = generator.text(run.upper(), 0.7 / (size * oversample), 1.0)
        columns = int(numpy.ceil(len(run) * 0.6 / 0.7 * size)) + 1
        cells = region.rasterize(db.Point(0, -2 * oversample), db.Vector(oversample, oversample), columns, size + 4)
        pieces.append(numpy.array(cells, dtype=float)[::-1] / (oversample * oversample))
    lines = height + 4
    coverage = numpy.zeros((lines, sum(piece.shape[1] for piece in pieces)))
    x = 0
    for piece in pieces:
        coverage[lines - piece.shape[0]:, x:x + piece.shape[1]] = piece
        x += piece.shape[1]
    return numpy.clip(coverage, 0.0, 1.0)


def write_text(image, text, x, y, height=12, colour=(0, 0, 0), align="left"):
    coverage = text_coverage(text, height)
    lines, columns = coverage.shape
    if align == "centre":
        x -= columns // 2
    elif align == "right":
        x -= columns
    x = max(0, x)
    lines = min(lines, image.shape[0] - y)
    columns = min(columns, image.shape[1] - x)
    part = coverage[:lines, :columns, None]
    area = image[y:y + lines, x:x + columns]
    image[y:y + lines, x:x + columns] = area * (1 - part) + numpy.array(colour) * part


def rectangle(image, left, top, right, bottom, colour, fill=None):
    if fill is not None:
        image[top:bottom, left:right] = fill
    image[top:bottom, left:left + 1] = colour
    image[top:bottom, right - 1:right] = colour
    image[top:top + 1, left:right] = colour
    image[bottom - 1:bottom, left:right] = colour


def write_png(path, image):
    pixels = numpy.clip(numpy.rint(image), 0, 255).astype(numpy.uint8)
    height, width, _ = pixels.shape
    raw = b"".join(b"\x00" + pixels[line].tobytes() for line in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    path.parent.mkdir(parents=True, exist_ok=True)
    with open(path, "wb") as stream:
        stream.write(b"\x89PNG\r\n\x1a\n")
        stream.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        stream.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        stream.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--signoff", action="append", required=True, help="sign-off folder; give one or two")
    parser.add_argument("--out", required=True, help="PNG to write")
    parser.add_argument("--bin", type=float, default=5.0, help="bin size in um")
    parser.add_argument("--top", type=float, help="top of the colour scale in W/mm2 (default: the highest bin)")
    args = parser.parse_args()
    if len(args.signoff) > 2 or args.bin <= 0:
        print("power_map: FAIL give one or two --signoff folders and a positive --bin")
        return 1
    try:
        return run(args)
    except InputError as error:
        print(f"power_map: FAIL {error}")
        return 1


def run(args):
    layouts = [read_layout(Path(folder)) for folder in args.signoff]

    # Bin each layout's cells
    for layout in layouts:
        _, layout["density"] = density(layout, args.bin)
        cells_mw = 1e3 * sum(power for _, _, power in layout["cells"])
        figures = layout["figures"]
        layout["cells_mw"] = cells_mw
        if abs(cells_mw + figures["macro_power_mw"] - figures["power_mw"]) > 0.005:
            raise InputError(f"{layout['folder']}: cells {cells_mw:.3f} mW and macros {figures['macro_power_mw']:.3f} mW "
                             f"do not add up to sign-off's {figures['power_mw']:.3f} mW")
        hottest = numpy.unravel_index(numpy.argmax(layout["density"]), layout["density"].shape)
        progress(f"{layout['name']}: cells {cells_mw:.3f} mW, macros {figures['macro_power_mw']:.3f} mW, highest bin "
                 f"{layout['density'][hottest]:.2f} W/mm2 at {args.bin * hottest[1]:.0f} {args.bin * hottest[0]:.0f} um")
    top = args.top or max(layout["density"].max() for layout in layouts)
    if top <= 0:
        raise InputError("no cell draws any power")

    # Lay out the panels, north up
    scale = PIXELS_PER_UM
    margin = 16
    title_height = 52
    widths = [int(round((layout["die"][2] - layout["die"][0]) * scale)) for layout in layouts]
    heights = [int(round((layout["die"][3] - layout["die"][1]) * scale)) for layout in layouts]
    width = margin + sum(panel + margin for panel in widths)
    height = title_height + max(heights) + 70
    image = numpy.full((height, width, 3), 255.0)
    x = margin
    for layout, panel_width, panel_height in zip(layouts, widths, heights):
        left, bottom, _, _ = layout["die"]
        shares = colours(layout["density"] / top)
        lines, columns, _ = shares.shape
        for line in range(lines):
            for column in range(columns):
                x0 = x + int(round(column * args.bin * scale))
                x1 = x + min(panel_width, int(round((column + 1) * args.bin * scale)))
                y1 = title_height + panel_height - int(round(line * args.bin * scale))
                y0 = title_height + panel_height - min(panel_height, int(round((line + 1) * args.bin * scale)))
                image[y0:y1, x0:x1] = shares[line, column]
        for macro_left, macro_bottom, macro_right, macro_top in layout["macros"]:
            rectangle(image, x + int(round((macro_left - left) * scale)),
                      title_height + panel_height - int(round((macro_top - bottom) * scale)),
                      x + int(round((macro_right - left) * scale)),
                      title_height + panel_height - int(round((macro_bottom - bottom) * scale)),
                      (20, 20, 20), fill=(225, 225, 225))
        rectangle(image, x, title_height, x + panel_width, title_height + panel_height, (0, 0, 0))
        write_text(image, layout["name"], x, 4, height=18)
        write_text(image, f"cells {layout['cells_mw']:.2f} mW, total {layout['figures']['power_mw']:.2f} mW "
                          f"with {len(layout['macros'])} macros", x, 30, height=14)
        x += panel_width + margin

    # Draw the colour bar
    bar_top = title_height + max(heights) + 16
    bar_width = min(400, width - 2 * margin)
    ramp = colours(numpy.linspace(0.0, 1.0, bar_width))
    image[bar_top:bar_top + 14, margin:margin + bar_width] = ramp[None, :, :]
    rectangle(image, margin, bar_top, margin + bar_width, bar_top + 14, (0, 0, 0))
    for share, align in ((0.0, "left"), (0.5, "centre"), (1.0, "right")):
        write_text(image, f"{share * top:.2f}", margin + int(share * bar_width), bar_top + 20, height=13, align=align)
    write_text(image, f"W/mm2 of cells in {args.bin:g} um bins, macros grey", margin + bar_width + 16, bar_top - 2, height=14)

    out = Path(args.out)
    write_png(out, image)
    progress(f"wrote {out}, {width} x {height} pixels, scale 0 to {top:.2f} W/mm2")
    return 0


if __name__ == "__main__":
    sys.exit(main())
