"""Lists the 10 um windows that sign-off DRC runs checked, and their union."""

import argparse
import glob
import math
import os
import sys

import klayout.db as db

WINDOW_UM = 10.0
BOUNDARY_LAYER = (235, 0)


def vote(path, spans, origin, length, count):
    pitch = length / count
    votes = []
    for window in range(count):
        centre = origin + (window + 0.5) * pitch
        votes.append(sum(1 for low, high in spans if high - low <= 2 * WINDOW_UM and low <= centre <= high))
    best = max(votes)
    if best == 0 or votes.count(best) > 1:
        raise ValueError(f"{path}: no single window along an axis, votes {votes}")
    return votes.index(best)


def window_of(path):
    layout = db.Layout()
    layout.read(path)
    top = layout.top_cells()[0]
    die = top.dbbox()

    # LAYER EXTENTS
    # The clip keeps whole shapes, so a long wire or a blockage can reach far
    # past the window, and a window over a memory may hold a single cell
    # beside it. Each layer's extent votes for the windows whose centre it
    # covers, along each axis apart.
    extents = []
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if (info.layer, info.datatype) == BOUNDARY_LAYER:
            continue
        region = db.Region(top.begin_shapes_rec(index))
        if not region.is_empty():
            extents.append(region.bbox().to_dtype(layout.dbu))
    if not extents:
        raise ValueError(f"{path}: no shapes")

    columns = math.ceil(die.width() / WINDOW_UM - 1e-6)
    rows = math.ceil(die.height() / WINDOW_UM - 1e-6)
    column = vote(path, [(box.left, box.right) for box in extents], die.left, die.width(), columns)
    row = vote(path, [(box.bottom, box.top) for box in extents], die.bottom, die.height(), rows)
    return columns, rows, (column, row)


def die_and_blocks(def_path, lef_paths):
    """The die and the placed blocks that a LEF names, in um."""
    sizes = {}
    for lef_path in lef_paths:
        macro = None
        for line in open(lef_path):
            words = line.split()
            if words[:1] == ["MACRO"]:
                macro = words[1]
            elif words[:1] == ["SIZE"] and macro:
                sizes[macro] = (float(words[1]), float(words[3]))

    units = None
    die_box = None
    blocks = []
    for line in open(def_path):
        words = line.split()
        if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
            units = float(words[3])
        elif words[:1] == ["DIEAREA"]:
            die_box = db.DBox(float(words[2]) / units, float(words[3]) / units,
                              float(words[6]) / units, float(words[7]) / units)
        elif words[:1] == ["-"] and len(words) > 2 and words[2] in sizes and "FIXED" in words:
            at = words.index("FIXED")
            x, y = float(words[at + 2]) / units, float(words[at + 3]) / units
            width, height = sizes[words[2]]
            if words[at + 5] in ("E", "W", "FE", "FW"):
                width, height = height, width
            blocks.append((words[1], db.DBox(x, y, x + width, y + height)))
    if die_box is None:
        sys.exit(f"{def_path}: no DIEAREA")
    return die_box, blocks


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("runs", nargs="+", help="sign-off output folders")
    parser.add_argument("--def", dest="def_path", help="final DEF, to name the block under each window not checked")
    parser.add_argument("--lef", nargs="*", default=[], help="LEF of the blocks in that DEF")
    parser.add_argument("--all", action="store_true", help="fail unless the runs together checked every window")
    arguments = parser.parse_args()

    covered = set()
    grid = None
    for run in arguments.runs:
        paths = sorted(glob.glob(os.path.join(run, "drc", "window*.gds")))
        if not paths:
            sys.exit(f"{run}: no DRC windows")
        windows = set()
        for path in paths:
            columns, rows, window = window_of(path)
            if grid is None:
                grid = (columns, rows)
            elif grid != (columns, rows):
                sys.exit(f"{path}: a grid of {columns} x {rows}, not {grid[0]} x {grid[1]}")
            windows.add(window)
        if len(windows) != len(paths):
            sys.exit(f"{run}: {len(paths)} clips fall in only {len(windows)} windows")
        covered |= windows
        print(f"{run}: {len(windows)} windows, union {len(covered)} of {grid[0] * grid[1]}")

    missing = sorted(set((c, r) for c in range(grid[0]) for r in range(grid[1])) - covered)
    print(f"covered {len(covered)} of {grid[0] * grid[1]} windows")
    if missing:
        print("not checked: " + " ".join(f"{c},{r}" for c, r in missing))
    if missing and arguments.def_path:
        die_box, blocks = die_and_blocks(arguments.def_path, arguments.lef)
        pitch_x = die_box.width() / grid[0]
        pitch_y = die_box.height() / grid[1]
        inside = {}
        for column, row in missing:
            window = db.DBox(die_box.left + column * pitch_x, die_box.bottom + row * pitch_y,
                             die_box.left + (column + 1) * pitch_x, die_box.bottom + (row + 1) * pitch_y)
            holders = [name for name, box in blocks if box.contains(window.p1) and box.contains(window.p2)]
            if holders:
                where = f"inside {holders[0]}"
            else:
                # A window that no block holds whole is the level's own, in
                # part or alone: name the blocks that it reaches into.
                touched = sorted(name for name, box in blocks if (window & box).area() > 0)
                where = "partly over " + ", ".join(touched) if touched else "the level's own alone"
            inside.setdefault(where, []).append(f"{column},{row}")
        for where, windows in sorted(inside.items()):
            print(f"not checked, {where}: {len(windows)}")
    if missing and arguments.all:
        sys.exit(f"{len(missing)} windows not checked")


if __name__ == "__main__":
    main()
