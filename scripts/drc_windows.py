# ------------------------------------------------------------------------------
# drc_windows.py  DRC windows drawn by sign-off runs
# ------------------------------------------------------------------------------

# Each window clip of the drc check is located by the centre of its via
# shapes on an 11 by 17 grid of the die. Clips keep whole shapes that cross
# their edge, so the centre, not the extent, names the window.

import glob
import re
import sys

import klayout.db as db

DIE_WIDTH = 108.486
DIE_HEIGHT = 160.380
COLUMNS = 11
ROWS = 17
VIA_LAYERS = (18, 21, 25, 35, 45, 55, 65, 75)


def window_of(path):
    layout = db.Layout()
    layout.read(path)
    top = layout.top_cell()
    region = db.Region()
    for layer in VIA_LAYERS:
        region += db.Region(top.begin_shapes_rec(layout.layer(layer, 0)))
    if region.is_empty():
        raise SystemExit(f"{path}: no via shapes")
    box = region.bbox().to_dtype(layout.dbu)
    x = (box.left + box.right) / 2
    y = (box.bottom + box.top) / 2
    return int(x // (DIE_WIDTH / COLUMNS)), int(y // (DIE_HEIGHT / ROWS))


def clip_number(path):
    return int(re.findall(r"(\d+)\.gds$", path)[0])


seen = set()
for folder in sys.argv[1:]:
    clips = sorted(glob.glob(folder + "/window*.gds"), key=clip_number)
    if not clips:
        raise SystemExit(f"{folder}: no window clips")
    windows = sorted({window_of(path) for path in clips})
    seen.update(windows)
    names = " ".join(f"c{column}r{row}" for column, row in windows)
    print(f"{folder}: {len(clips)} clips, {len(windows)} windows: {names}")
print(f"windows checked over all draws: {len(seen)} of {COLUMNS * ROWS}")
