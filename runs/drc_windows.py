#!/usr/bin/env python3
# DRC window coverage

# Reads the window clips that each drc run of sign-off leaves in its drc/
# folder and names the 10 um window that each clip holds. A clip carries
# every shape within reach of its window, so the window is taken from the
# median centre of the clip's layer boxes that stay near it, with the die's
# boundary layer left out.

import argparse
import glob
import os
import re
import statistics
import sys

import klayout.db as db

WINDOW_UM = 10.0
BOUNDARY_LAYER = (235, 0)
REACH_UM = 16.0
HALO_UM = 1.5


def window_of(path):
    layout = db.Layout()
    layout.read(path)
    top = layout.top_cell()
    centres_x, centres_y = [], []
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if (info.layer, info.datatype) == BOUNDARY_LAYER:
            continue
        box = top.dbbox_per_layer(index)
        if box.empty():
            continue
        # Long straps and rails run past the window in one direction only
        if box.width() <= REACH_UM:
            centres_x.append(box.center().x)
        if box.height() <= REACH_UM:
            centres_y.append(box.center().y)
    if not centres_x or not centres_y:
        return None, 0
    column = int(statistics.median(centres_x) // WINDOW_UM)
    row = int(statistics.median(centres_y) // WINDOW_UM)

    # Count the shapes that lie wholly inside the window, clear of the reach
    inside = db.DBox(column * WINDOW_UM + HALO_UM, row * WINDOW_UM + HALO_UM,
                     (column + 1) * WINDOW_UM - HALO_UM, (row + 1) * WINDOW_UM - HALO_UM)
    own = 0
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if (info.layer, info.datatype) == BOUNDARY_LAYER:
            continue
        for shape in top.shapes(index).each_overlapping(inside):
            box = shape.dbbox()
            if inside.contains(box.p1) and inside.contains(box.p2):
                own += 1
    return (column, row), own


def notch_windows(width, height, notch_x, notch_y):
    columns = int(-(-width // WINDOW_UM))
    rows = int(-(-height // WINDOW_UM))
    inside = set()
    for column in range(columns):
        for row in range(rows):
            if column * WINDOW_UM >= notch_x and row * WINDOW_UM >= notch_y:
                inside.add((column, row))
    return columns, rows, inside


def main():
    parser = argparse.ArgumentParser(description="windows that each drc run checked")
    parser.add_argument("runs", nargs="+", help="NAME=FOLDER of a sign-off run")
    parser.add_argument("--die", nargs=2, type=float, default=(199.152, 99.9))
    parser.add_argument("--notch", nargs=2, type=float, default=(139.428, 59.94))
    arguments = parser.parse_args()

    columns, rows, notch = notch_windows(*arguments.die, *arguments.notch)
    outside = {(c, r) for c in range(columns) for r in range(rows)} - notch
    covered = {}
    failed = False
    print(f"drc windows: {len(outside)} windows of {WINDOW_UM:.0f} um outside the notch")
    for entry in arguments.runs:
        name, folder = entry.split("=", 1)
        clips = sorted(glob.glob(os.path.join(folder, "drc", "window*.gds")),
                       key=lambda path: int(re.search(r"window(\d+)", path).group(1)))
        if not clips:
            print(f"FAIL {name}: no window clips in {folder}/drc")
            failed = True
            continue
        windows = []
        for clip in clips:
            window, own = window_of(clip)
            if window is None:
                print(f"FAIL {name}: no shapes in {clip}")
                failed = True
                continue

            # A clip with no shape of its own holds only the reach of its
            # neighbours (a window in the notch, for example). Its window
            # cannot be told, so it is credited to none.
            if own == 0:
                print(f"  {name}: {os.path.basename(clip)} has no shape of its own, credited to no window")
                continue
            windows.append(window)
        if len(set(windows)) != len(windows):
            print(f"FAIL {name}: two clips were placed in one window")
            failed = True
        new = [window for window in windows if window not in covered]
        for window in windows:
            covered.setdefault(window, name)
        print(f"{name}: {len(clips)} clips, {len(set(windows))} windows credited, "
              f"{len(set(new) & outside)} new outside it, {len(set(covered) & outside)} so far")
        print("  " + " ".join(f"{c},{r}" for c, r in sorted(set(windows))))

    # Draw the map, north at the top
    print("first run to cover each window ('.' none, blank in the notch):")
    names = {}
    for window, name in covered.items():
        names.setdefault(name, len(names))
    for row in reversed(range(rows)):
        line = ""
        for column in range(columns):
            if (column, row) in notch:
                line += " "
            elif (column, row) in covered:
                line += "0123456789abcdefghijklmnopqrstuvwxyzABCDEFGHIJKLMNOPQRSTUVWXYZ"[names[covered[(column, row)]] % 62]
            else:
                line += "."
        print(f"  y {row * WINDOW_UM:3.0f}  {line}")
    for name, index in names.items():
        print(f"  {'0123456789abcdefghijklmnopqrstuvwxyzABCDEFGHIJKLMNOPQRSTUVWXYZ'[index % 62]} {name}")
    missing = sorted(outside - set(covered))
    print(f"covered {len(outside & set(covered))} of {len(outside)} windows outside the notch; "
          f"never checked: {' '.join(f'{c},{r}' for c, r in missing) or 'none'}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
