#!/usr/bin/env python3
"""Which of a die's 10 um windows the sign-off DRC draws judged, over several draws.

Each draw leaves one clipped GDS a window in its drc/ folder. A window's
place is taken from the bounding boxes of its shapes on the via layers V1
to V4, which the clip keeps to the window and a margin of about 0.6 um (metal wires
and rails run on beyond it), and the middle of their joint box is mapped to the grid
of ceil(width / 10) by ceil(height / 10) windows over the die. This reports
coverage only; the rules are judged by the sign-off command, and a draw
counts only where its run's report says its drc check passed.
"""
import argparse
import glob
import json
import math
import os
import re
import sys

import klayout.db as db

WINDOW_UM = 10.0
# ASAP7 GDS layers V1, V2, V3 and V4
PROBE_LAYERS = [(21, 0), (25, 0), (35, 0), (45, 0)]


def window_of(path, die, grid):
    layout = db.Layout()
    layout.read(path)
    top = layout.top_cell()
    box = None
    for number, datatype in PROBE_LAYERS:
        index = layout.find_layer(number, datatype)
        if index is None:
            continue
        region = db.Region(top.begin_shapes_rec(index))
        if not region.is_empty():
            box = region.bbox() if box is None else box + region.bbox()
    if box is None or box.empty():
        raise ValueError("%s: no shapes on V1 to V4" % path)
    x0, y0, x1, y1 = die
    nx, ny = grid
    cx = (box.left + box.right) / 2 * layout.dbu
    cy = (box.bottom + box.top) / 2 * layout.dbu
    column = int((cx - x0) / ((x1 - x0) / nx))
    row = int((cy - y0) / ((y1 - y0) / ny))
    if not (0 <= column < nx and 0 <= row < ny):
        raise ValueError("%s: middle (%.2f, %.2f) lies outside the die" % (path, cx, cy))
    return column, row


def die_of(path):
    """The DIEAREA of a DEF, in um."""
    with open(path) as handle:
        text = handle.read(200000)
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    area = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    if not units or not area:
        raise ValueError("%s: no UNITS or rectangular DIEAREA" % path)
    return [int(value) / int(units.group(1)) for value in area.groups()]


def grid_of(die):
    """The number of 10 um windows across and up a die"""
    x0, y0, x1, y1 = die
    return math.ceil((x1 - x0) / WINDOW_UM - 1e-9), math.ceil((y1 - y0) / WINDOW_UM - 1e-9)


def drc_verdict(folder):
    """The status of the drc check in the folder's report.json, or why there is none"""
    try:
        with open(os.path.join(folder, "report.json")) as file:
            report = json.load(file)
        return report["checks"]["drc"]["status"]
    except (OSError, ValueError, KeyError, TypeError) as error:
        return "unread (%s)" % error


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True, help="the final DEF, for the die")
    parser.add_argument("runs", nargs="+", metavar="NAME=FOLDER", help="a sign-off output folder with drc/window*.gds")
    args = parser.parse_args()
    try:
        args.die = die_of(args.def_file)
    except (OSError, ValueError) as error:
        print(error)
        return 1
    grid = grid_of(args.die)
    total = grid[0] * grid[1]
    covered = set()
    status = 0
    for entry in args.runs:
        name, folder = entry.split("=", 1)
        # A draw counts only once its run has ended and its drc check passed:
        # the window files are written before the deck judges them
        verdict = drc_verdict(folder)
        if verdict != "pass":
            print("%s: the drc check of %s is %s, not pass" % (name, folder, verdict))
            status = 1
            continue
        files = sorted(glob.glob(os.path.join(folder, "drc", "window*.gds")))
        if not files:
            print("%s: no window GDS in %s/drc" % (name, folder))
            status = 1
            continue
        try:
            drawn = {window_of(path, args.die, grid) for path in files}
        except (ValueError, RuntimeError, OSError) as error:
            print("%s: %s" % (name, error))
            status = 1
            continue
        if len(drawn) != len(files):
            print("%s: %d window files map to %d windows" % (name, len(files), len(drawn)))
            status = 1
        new = drawn - covered
        covered |= drawn
        print("%-24s %4d windows, %4d not drawn before; together %4d of %d (%.1f%%)"
              % (name, len(drawn), len(new), len(covered), total, 100.0 * len(covered) / total))
    for row in reversed(range(grid[1])):
        print("  " + "".join("#" if (column, row) in covered else "." for column in range(grid[0])))
    return status


if __name__ == "__main__":
    sys.exit(main())
