#!/usr/bin/env python3
# ============================================================================
# drc_windows.py  Die windows covered by sign-off DRC draws
# ============================================================================
# Each window GDS of a DRC draw holds the whole die outline, so a window is
# placed by the extent of its device layer (1/0) alone.

import sys
from pathlib import Path

import klayout.db as db

DEVICE_LAYER = (1, 0)

options = db.LoadLayoutOptions()
options.set_layer_map(db.LayerMap.from_string(f"{DEVICE_LAYER[0]}/{DEVICE_LAYER[1]}"), False)

listing = "--list" in sys.argv
folders = [arg for arg in sys.argv[1:] if arg != "--list"]
if not folders:
    sys.exit("drc_windows: no DRC folder given")

draws = {}
for folder in folders:
    windows = sorted(Path(folder).glob("window*.gds"))
    if not windows:
        sys.exit(f"drc_windows: no window GDS in {folder}")
    boxes = set()
    for path in windows:
        layout = db.Layout()
        layout.read(str(path), options)
        top = layout.top_cells()[0]
        region = db.Region()
        for index in layout.layer_indexes():
            region += db.Region(top.begin_shapes_rec(index))
        if region.is_empty():
            sys.exit(f"drc_windows: {path} has no device shapes")
        box = region.bbox().to_dtype(layout.dbu)
        boxes.add((round(box.center().x, 1), round(box.center().y, 1)))
    draws[folder] = boxes
    print(f"{folder}: {len(windows)} windows, {len(boxes)} distinct")

union = set().union(*draws.values())
print(f"distinct windows over {len(draws)} draws: {len(union)}")
for folder, boxes in draws.items():
    others = set().union(*(b for f, b in draws.items() if f != folder)) if len(draws) > 1 else set()
    print(f"{folder}: {len(boxes & others)} shared with the other draws")

if listing:
    for x, y in sorted(union, key=lambda centre: (centre[1], centre[0])):
        draws_with = ",".join(str(index) for index, boxes in enumerate(draws.values()) if (x, y) in boxes)
        print(f"window {x:8.1f} {y:8.1f} draws {draws_with}")
