# Lists the windows that each sign-off DRC run drew (from the window GDS files it leaves) and
# the markers it judged, and counts how many distinct windows the runs cover together.
# usage: drc_windows.py LABEL=SIGNOFF_OUT_FOLDER...
import glob
import math
import json
import os
import sys

import klayout.db as db

covered = set()
rows = []
for argument in sys.argv[1:]:
    label, folder = argument.split("=", 1)
    boxes = []
    paths = glob.glob(os.path.join(folder, "drc", "window*.gds"))
    if not paths:
        raise SystemExit(f"{folder}: no DRC windows")
    for path in sorted(paths, key=lambda p: int(os.path.basename(p)[6:-4])):
        layout = db.Layout()
        layout.read(path)
        top = layout.top_cell()
        die = top.dbbox()
        # a window keeps every shape that touches it, so a layer's extent is the window's or a
        # little more where shapes run on; the smallest extent places the window
        extents = [top.dbbox_per_layer(index) for index in layout.layer_indexes()]
        extents = [box for box in extents if not box.empty()]
        if not extents:
            raise SystemExit(f"{path}: an empty window")
        common = min(extents, key=lambda box: box.area())
        columns = math.ceil(die.width() / 10 - 1e-9)
        lines = math.ceil(die.height() / 10 - 1e-9)
        centre = common.center()
        boxes.append((int(centre.x / (die.width() / columns)), int(centre.y / (die.height() / lines))))
    report = json.load(open(os.path.join(folder, "report.json")))
    markers = report["figures"].get("drc_violations")
    if markers is None:
        raise SystemExit(f"{folder}: no drc_violations figure")
    covered.update(boxes)
    rows.append((label, len(boxes), markers, boxes))
for label, count, markers, boxes in rows:
    cells = " ".join(f"{x}.{y}" for x, y in sorted(boxes))
    print(f"{label}: {count} windows, {markers} judged markers; windows (column.row): {cells}")
print(f"together: {len(covered)} distinct windows")
