#!/usr/bin/env python3
"""List the DRC windows that sign-off runs covered, and about how many distinct windows they cover together.

Reads the window GDS files that the sign-off command's drc check leaves in OUT/drc (window*.gds, one clip of the
layout each) and the check's status in OUT/report.json, for each sign-off output folder given. A clip keeps whole
every shape that reaches into the window and a margin round it, and a tap cell, so the window is estimated: its
middle is taken as the middle of the span of the clip's shapes of at most 2 um, with the outer 2% on each side left
out. The script prints one line per run with its status and window count and each window's estimated middle in um,
then the number of distinct windows over all runs, where two middles within half a window of each other count as one
window. A run whose own clips come that close is named, since its estimate is then in doubt. It fails on a folder
without windows or without a drc status, and on a clip with no such shape. Run it with a Python that has the klayout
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

union = []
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
        windows.append((x, y))
    if not windows:
        fail(f"no window GDS in {out}/drc")
    width = die.width() / columns
    height = die.height() / rows
    close = sum(1 for i, a in enumerate(windows) for b in windows[i + 1:]
                if abs(a[0] - b[0]) < width / 2 and abs(a[1] - b[1]) < height / 2)
    for point in windows:
        if not any(abs(point[0] - other[0]) < width / 2 and abs(point[1] - other[1]) < height / 2 for other in union):
            union.append(point)
    print(f"drc_windows: {out}: drc {verdict}, {len(windows)} windows of {columns} x {rows} "
          f"({width:.2f} x {height:.2f} um); {'; '.join(notes)}"
          + (f"; {close} pairs of its clips lie within half a window of each other" if close else ""))
    print("  middles (um): " + " ".join(f"{x:.1f},{y:.1f}" for x, y in sorted(windows)))
print(f"drc_windows: about {len(union)} distinct windows over {len(arguments.out)} runs")
