#!/usr/bin/env python3
"""List the DRC windows that sign-off runs covered, and how many distinct windows they cover together.

Reads the window GDS files that the sign-off command's drc check leaves in OUT/drc (window*.gds, one clip of the
layout each) and the check's verdict in OUT/report.json, for each sign-off output folder given. Prints one line per
run with its verdict and window count, the lower-left corner of each window on the 10 um grid, and the union over all
runs. A window is named by its column and row, counted from the die's lower left on the deck's grid (the die cut into
columns and rows of at most 10 um); its place is the middle of the span of the clip's shapes of at most 2 um, with the
outer 2% of them on each side left out, since a clip keeps whole shapes that cross its edge. It fails on a folder
without windows or without a drc verdict, on a clip with no such shape, and on two clips of one run in one window. Run it with a Python that has the klayout
module ($PYTHON_EXE on this machine).
"""

import argparse
import glob
import json
import math
import os
import sys

try:
    import klayout.db as db
except ImportError:
    print("FAIL drc_windows: no klayout module in this Python (use $PYTHON_EXE)")
    sys.exit(1)


def fail(message):
    print(f"FAIL drc_windows: {message}")
    sys.exit(1)


parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
parser.add_argument("out", nargs="+", help="sign-off output folder of a run that included drc")
arguments = parser.parse_args()

union = set()
for out in arguments.out:
    try:
        report = json.load(open(os.path.join(out, "report.json")))
    except (OSError, ValueError) as error:
        fail(f"cannot read {out}/report.json: {error}")
    drc = report.get("checks", {}).get("drc")
    if not drc:
        fail(f"{out}/report.json has no drc check")
    verdict = drc.get("status") or fail(f"{out}/report.json gives the drc check no status")
    notes = [note for note in drc.get("notes", []) if "window" in note]
    windows = []
    for path in sorted(glob.glob(os.path.join(out, "drc", "window*.gds"))):
        layout = db.Layout()
        layout.read(path)
        top = layout.top_cell()
        die = top.dbbox()
        columns = math.ceil(round(die.width(), 3) / 10)
        rows = math.ceil(round(die.height(), 3) / 10)
        xs = []
        ys = []
        for layer in layout.layer_indexes():
            shapes = top.begin_shapes_rec(layer)
            while not shapes.at_end():
                box = shapes.shape().bbox().transformed(shapes.trans()).to_dtype(layout.dbu)
                if box.width() <= 2 and box.height() <= 2:
                    xs.append(box.center().x)
                    ys.append(box.center().y)
                shapes.next()
        if not xs:
            fail(f"{path} has no shape of at most 2 um")
        xs.sort()
        ys.sort()
        x = (xs[len(xs) // 50] + xs[-1 - len(xs) // 50]) / 2
        y = (ys[len(ys) // 50] + ys[-1 - len(ys) // 50]) / 2
        windows.append((int((x - die.left) / (die.width() / columns)), int((y - die.bottom) / (die.height() / rows))))
    if not windows:
        fail(f"no window GDS in {out}/drc")
    if len(set(windows)) != len(windows):
        fail(f"two clips of {out} fall in one window")
    union |= set(windows)
    print(f"drc_windows: {out}: drc {verdict}, {len(windows)} windows of a {columns} x {rows} grid; "
          f"{'; '.join(notes)}")
    print("  windows (column,row): " + " ".join(f"{x},{y}" for x, y in sorted(windows)))
print(f"drc_windows: {len(union)} distinct windows over {len(arguments.out)} runs")
