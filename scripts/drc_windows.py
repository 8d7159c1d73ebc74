#!/usr/bin/env python3
"""List the DRC windows that sign-off runs covered, and how many distinct windows they cover together.

Reads the window GDS files that the sign-off command's drc check leaves in OUT/drc (window*.gds, one clip of the
layout each) and the check's verdict in OUT/report.json, for each sign-off output folder given. Prints one line per
run with its verdict and window count, the lower-left corner of each window on the 10 um grid, and the union over all
runs. A window is named by its column and row, counted from the die's lower left on the deck's grid (the die cut into
columns and rows of at most 10 um); its place is the median, over the drawn layers, of the middle of each layer's
shapes in the clip, since a clip keeps whole shapes that cross its edge. It fails on a folder without windows or
without a drc verdict, and on a clip with no drawn layer. Run it with a Python that has the klayout
module ($PYTHON_EXE on this machine).
"""

import argparse
import glob
import json
import math
import os
import statistics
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
        middles = []
        for layer in layout.layer_indexes():
            box = db.Region(top.begin_shapes_rec(layer)).bbox().to_dtype(layout.dbu)
            if box.empty() or (box.width() >= die.width() and box.height() >= die.height()):
                continue
            middles.append(box.center())
        if not middles:
            fail(f"{path} has no drawn layer")
        columns = math.ceil(round(die.width(), 3) / 10)
        rows = math.ceil(round(die.height(), 3) / 10)
        x = statistics.median(point.x for point in middles)
        y = statistics.median(point.y for point in middles)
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
