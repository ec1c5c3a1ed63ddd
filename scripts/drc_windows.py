# ------------------------------------------------------------------------------
# drc_windows.py  DRC windows drawn by sign-off runs
# ------------------------------------------------------------------------------

# Each window clip of the drc check is located by the centre of its via
# shapes on a grid of the die in windows of about 10 um. Clips keep whole
# shapes that cross their edge, so the centre, not the extent, names the
# window. Without --def the die is base B0's, 11 by 17 windows.

import argparse
import glob
import math
import re

import klayout.db as db

VIA_LAYERS = (18, 21, 25, 35, 45, 55, 65, 75)
WINDOW = 10.0
MACRO = "fakeregfile_128x64"
MACRO_SIZE = (8.36, 33.6)

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", help="final DEF of the layout drawn, for its die and macros")
parser.add_argument("folders", nargs="+")
args = parser.parse_args()

DIE_WIDTH = 108.486
DIE_HEIGHT = 160.380
macros = []
if args.def_file:
    text = open(args.def_file).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    if not die:
        raise SystemExit(f"{args.def_file}: no DIEAREA")
    DIE_WIDTH = (int(die.group(3)) - int(die.group(1))) / units
    DIE_HEIGHT = (int(die.group(4)) - int(die.group(2))) / units
    for match in re.finditer(rf"- \S+ {MACRO} \+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+) ;", text):
        x, y = int(match.group(1)) / units, int(match.group(2)) / units
        width, height = MACRO_SIZE if match.group(3) in ("N", "S", "FN", "FS") else MACRO_SIZE[::-1]
        macros.append((x, y, x + width, y + height))
    if len(macros) != 8:
        raise SystemExit(f"{args.def_file}: {len(macros)} macros, not 8")
COLUMNS = math.ceil(DIE_WIDTH / WINDOW)
ROWS = math.ceil(DIE_HEIGHT / WINDOW)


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


def over_macros(column, row):
    x0, y0 = column * DIE_WIDTH / COLUMNS, row * DIE_HEIGHT / ROWS
    x1, y1 = x0 + DIE_WIDTH / COLUMNS, y0 + DIE_HEIGHT / ROWS
    covered = sum(max(0.0, min(x1, box[2]) - max(x0, box[0])) * max(0.0, min(y1, box[3]) - max(y0, box[1]))
                  for box in macros)
    return covered >= 0.5 * (x1 - x0) * (y1 - y0)


seen = set()
for folder in args.folders:
    clips = sorted(glob.glob(folder + "/window*.gds"), key=clip_number)
    if not clips:
        raise SystemExit(f"{folder}: no window clips")
    windows = sorted({window_of(path) for path in clips})
    seen.update(windows)
    names = " ".join(f"c{column}r{row}" for column, row in windows)
    print(f"{folder}: {len(clips)} clips, {len(windows)} windows: {names}")
print(f"windows checked over all draws: {len(seen)} of {COLUMNS * ROWS}")
if macros:
    missing = [(column, row) for column in range(COLUMNS) for row in range(ROWS) if (column, row) not in seen]
    inside = [window for window in missing if over_macros(*window)]
    outside = [window for window in missing if not over_macros(*window)]
    print(f"windows never drawn, half or more over the macros: {len(inside)}: "
          + " ".join(f"c{column}r{row}" for column, row in inside))
    print(f"windows never drawn, elsewhere: {len(outside)}: "
          + " ".join(f"c{column}r{row}" for column, row in outside))
