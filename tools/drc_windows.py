#!/usr/bin/env python3
"""Which of the die's DRC windows a set of drc draws has covered.

Reads, for each run folder given (the --out folder of `signoff run CONFIG
--only drc [--seed N]`, in the order given):
- report.json: the drc check's status and its note "the deck ran on N of
  the die's M windows";
- drc/window*.gds: the clipped copy of each window that the deck ran on.

Each copy holds the die outline (layer 235/0, whole) and the shapes that
touch its window, whole. The die is split into ceil(width / 10 um) columns
and ceil(height / 10 um) rows at an even pitch, and window (x, y) is the
10 um square about the centre of column x and row y (x from the west edge,
y from the south edge, both from 0). A copy's window is the one that has
its cell outlines (100/0) and its vias V2 to V8 near it: within 1 um of the
square for at least 99% of them, where the next window has at most 50%.

Prints one line a folder (its verdict, markers, windows drawn, windows new
and windows covered so far), then the coverage and the windows never drawn.
Exits 1, and prints no coverage, when a folder has no report.json or no
drc check in it, the drc check did not pass, the note is missing, a folder
holds no copy, a copy can't be placed, or a folder's copies do not come to
its note's N distinct windows in a grid of M.

    python3 tools/drc_windows.py build/signoff_drc_grade_0 build/signoff_drc_grade_1 ...
"""

import argparse
import glob
import json
import math
import os
import re
import sys

import klayout.db as kdb
import numpy

# ASAP7's GDS layers (the platform's asap7.lyp): die area, cell boundary, and vias V2 to V8
DIE_LAYER = (235, 0)
OUTLINE_LAYER = (100, 0)
VIA_LAYERS = [(25, 0), (35, 0), (45, 0), (55, 0), (65, 0), (75, 0), (85, 0)]

# the sign-off's windows are of 10 um (signoff help decks)
WINDOW_UM = 10.0
# shapes touch their window whole, so a cell or via reaches about a cell's width past it; a few
# stray tap outlines reach further (up to 7 um in build/signoff_drc_grade_0)
NEAR_UM = 1.0
# in release 2.0's draws build/signoff_drc_grade_0 to _36 (1,332 copies) a copy's own window had
# 99.97% or more of its shapes near it and the next best 37.4% or less; between is a copy that
# can't be placed
OWN_SHARE = 0.99
NEXT_SHARE = 0.50

NOTE = re.compile(r"the deck ran on (\d+) of the die's (\d+) windows")


class Unreadable(Exception):
    pass


def layer_boxes(layout, cell, layers):
    # left, bottom, right, top in um of every shape on the given layers
    boxes = []
    for number, datatype in layers:
        index = layout.find_layer(number, datatype)
        if index is None:
            continue
        for shape in cell.shapes(index).each():
            box = shape.dbbox()
            boxes.append((box.left, box.bottom, box.right, box.top))
    return numpy.array(boxes, dtype=float).reshape(-1, 4)


def read_copy(path):
    layout = kdb.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        raise Unreadable(f"{path}: {error}")
    tops = layout.top_cells()
    if len(tops) != 1:
        raise Unreadable(f"{path}: {len(tops)} top cells, not 1")
    die = layer_boxes(layout, tops[0], [DIE_LAYER])
    if len(die) != 1:
        raise Unreadable(f"{path}: {len(die)} die outlines on {DIE_LAYER[0]}/{DIE_LAYER[1]}, not 1")
    outlines = layer_boxes(layout, tops[0], [OUTLINE_LAYER])
    if len(outlines) == 0:
        raise Unreadable(f"{path}: no cell outline on {OUTLINE_LAYER[0]}/{OUTLINE_LAYER[1]}")
    shapes = numpy.vstack([outlines, layer_boxes(layout, tops[0], VIA_LAYERS)])
    return tuple(round(value, 4) for value in die[0]), shapes


def grid_of(die):
    left, bottom, right, top = die
    columns = math.ceil((right - left) / WINDOW_UM - 1e-9)
    rows = math.ceil((top - bottom) / WINDOW_UM - 1e-9)
    return columns, rows


def place_copy(path, die, shapes):
    left, bottom, right, top = die
    columns, rows = grid_of(die)
    centre_x = left + (numpy.arange(columns) + 0.5) * (right - left) / columns
    centre_y = bottom + (numpy.arange(rows) + 0.5) * (top - bottom) / rows
    # one candidate a window, column-major: index = column * rows + row
    cx = numpy.repeat(centre_x, rows)[None, :]
    cy = numpy.tile(centre_y, columns)[None, :]
    half = WINDOW_UM / 2
    s_left, s_bottom, s_right, s_top = (shapes[:, k][:, None] for k in range(4))
    gap_x = numpy.maximum(0.0, numpy.maximum((cx - half) - s_right, s_left - (cx + half)))
    gap_y = numpy.maximum(0.0, numpy.maximum((cy - half) - s_top, s_bottom - (cy + half)))
    near = (numpy.maximum(gap_x, gap_y) <= NEAR_UM).mean(axis=0)
    order = numpy.argsort(-near)
    best, second = order[0], order[1]
    if near[best] < OWN_SHARE or near[second] > NEXT_SHARE:
        raise Unreadable(f"{path}: can't be placed: {near[best]:.1%} of its shapes near window "
                         f"{name(best // rows, best % rows)}, {near[second]:.1%} near "
                         f"{name(second // rows, second % rows)}")
    return int(best // rows), int(best % rows)


def name(column, row):
    return f"x{column}y{row}"


def read_folder(folder):
    report = os.path.join(folder, "report.json")
    if not os.path.isfile(report):
        raise Unreadable(f"{folder}: no report.json")
    try:
        with open(report) as handle:
            drc = json.load(handle)["checks"]["drc"]
    except (ValueError, KeyError) as error:
        raise Unreadable(f"{report}: no drc check ({error})")
    if drc.get("status") != "pass":
        raise Unreadable(f"{report}: drc is {drc.get('status')}, not pass")
    notes = [NOTE.search(note) for note in drc.get("notes", [])]
    notes = [note for note in notes if note]
    if len(notes) != 1:
        raise Unreadable(f"{report}: no note of the windows the deck ran on")
    drawn, total = int(notes[0].group(1)), int(notes[0].group(2))
    markers = drc.get("figures", {}).get("drc_stock_markers", {}).get("value")
    copies = sorted(glob.glob(os.path.join(folder, "drc", "window*.gds")))
    if not copies:
        raise Unreadable(f"{folder}: no clipped window in drc/")
    dies = set()
    windows = {}
    for path in copies:
        die, shapes = read_copy(path)
        dies.add(die)
        windows.setdefault(place_copy(path, die, shapes), []).append(os.path.basename(path))
    if len(dies) != 1:
        raise Unreadable(f"{folder}: the copies hold {len(dies)} die outlines")
    columns, rows = grid_of(dies.pop())
    if columns * rows != total:
        raise Unreadable(f"{folder}: a grid of {columns} x {rows} windows, where the note counts {total}")
    if len(copies) != drawn or len(windows) != drawn:
        twice = {name(*key): value for key, value in windows.items() if len(value) > 1}
        raise Unreadable(f"{folder}: {len(copies)} copies in {len(windows)} windows, where the note "
                         f"counts {drawn}" + (f"; placed twice: {twice}" if twice else ""))
    return {"windows": set(windows), "grid": (columns, rows), "items": drc.get("items", []),
            "seconds": drc.get("seconds"), "markers": markers}


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("folders", nargs="+", help="run folders of signoff run --only drc")
    args = parser.parse_args()
    covered = set()
    grids = set()
    rows_out = []
    try:
        for folder in args.folders:
            run = read_folder(folder)
            grids.add(run["grid"])
            if len(grids) != 1:
                raise Unreadable(f"{folder}: a grid of {run['grid']}, where the folders before had {grids - {run['grid']}}")
            new = run["windows"] - covered
            covered |= run["windows"]
            passed = sum(1 for item in run["items"] if item.get("status") == "pass")
            rows_out.append(f"{folder}  drc pass {passed} of {len(run['items'])} items, {run['seconds']:.0f} s, "
                            f"{run['markers']} stock markers; {len(run['windows'])} windows, "
                            f"{len(new)} new, {len(covered)} covered")
    except Unreadable as error:
        print(f"FAIL drc_windows: {error}", file=sys.stderr)
        return 1
    columns, rows = grids.pop()
    for line in rows_out:
        print(line)
    missing = [name(x, y) for x in range(columns) for y in range(rows) if (x, y) not in covered]
    print(f"covered {len(covered)} of {columns * rows} windows ({columns} x {rows}) in {len(args.folders)} draws")
    print("never drawn: " + (" ".join(missing) if missing else "none"))
    return 0


if __name__ == "__main__":
    sys.exit(main())
