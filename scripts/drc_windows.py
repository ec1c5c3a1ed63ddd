# ------------------------------------------------------------------------------
# drc_windows.py  DRC windows drawn by sign-off runs
# ------------------------------------------------------------------------------

# Each window clip of the drc check is located by the centre of its via
# shapes on a grid of the die in windows of about 10 um. Clips keep whole
# shapes that cross their edge, so the centre, not the extent, names the
# window. Without --def the die is base B0's, 11 by 17 windows.

import argparse
import collections
import glob
import json
import math
import os
import re

import klayout.db as db

VIA_LAYERS = (18, 21, 25, 35, 45, 55, 65, 75)
WINDOW = 10.0
MACRO = "fakeregfile_128x64"

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", help="final DEF of the layout drawn, for its die and macros")
parser.add_argument("--lef", help=f"LEF of {MACRO}, for its size; needed with --def")
parser.add_argument("--clips", action="store_true", help="list the window of each clip too")
parser.add_argument("folders", nargs="+", help="drc folders of sign-off runs, each beside its report.json")
args = parser.parse_args()

# ---- Die and macros ----------------------------------------------------------

DIE_WIDTH = 108.486
DIE_HEIGHT = 160.380
UNITS = 1000
macros = []
if args.def_file:
    if not args.lef:
        raise SystemExit("--def needs --lef for the macro size")
    lef = open(args.lef).read()
    size = re.search(rf"^MACRO {MACRO}\s*$.*?^\s*SIZE ([0-9.]+) BY ([0-9.]+) ;", lef, re.M | re.S)
    if not size:
        raise SystemExit(f"{args.lef}: no SIZE of {MACRO}")
    macro_size = (float(size.group(1)), float(size.group(2)))

    text = open(args.def_file).read()
    UNITS = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    if not die:
        raise SystemExit(f"{args.def_file}: no DIEAREA")
    DIE_WIDTH = (int(die.group(3)) - int(die.group(1))) / UNITS
    DIE_HEIGHT = (int(die.group(4)) - int(die.group(2))) / UNITS
    for match in re.finditer(rf"- \S+ {MACRO} \+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+) ;", text):
        x, y = int(match.group(1)) / UNITS, int(match.group(2)) / UNITS
        width, height = macro_size if match.group(3) in ("N", "S", "FN", "FS") else macro_size[::-1]
        macros.append((x, y, x + width, y + height))
    if len(macros) != 8:
        raise SystemExit(f"{args.def_file}: {len(macros)} macros, not 8")
COLUMNS = math.ceil(DIE_WIDTH / WINDOW)
ROWS = math.ceil(DIE_HEIGHT / WINDOW)
WIDTH = DIE_WIDTH / COLUMNS
HEIGHT = DIE_HEIGHT / ROWS

macro_region = db.Region()
for box in macros:
    macro_region.insert(db.DBox(*box).to_itype(1 / UNITS))
macro_region.merge()


def window_name(window):
    return f"c{window[0]}r{window[1]}"


def window_box(column, row):
    return db.DBox(column * WIDTH, row * HEIGHT, (column + 1) * WIDTH, (row + 1) * HEIGHT)


def outside_area(column, row):
    """Area of the window that no macro covers, in um2."""
    window = db.Region(window_box(column, row).to_itype(1 / UNITS))
    return (window - macro_region).area() / UNITS ** 2


def over_macros(column, row):
    return outside_area(column, row) <= 0.5 * WIDTH * HEIGHT


# ---- Draws -------------------------------------------------------------------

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
    return int(x // WIDTH), int(y // HEIGHT)


def clip_number(path):
    return int(re.findall(r"(\d+)\.gds$", path)[0])


def drc_notes(folder):
    """The window count and black boxes that the run's report notes for its drc check."""
    path = os.path.join(os.path.dirname(os.path.normpath(folder)), "report.json")
    try:
        notes = json.load(open(path))["checks"]["drc"]["notes"]
    except (OSError, ValueError, KeyError, TypeError) as error:
        raise SystemExit(f"{path}: no notes of the drc check ({error})")
    counts = [re.search(r"ran on (\d+) of the die's (\d+) windows", note) for note in notes]
    counts = [match for match in counts if match]
    if len(counts) != 1:
        raise SystemExit(f"{path}: no window count among the drc notes")
    boxes = set()
    for note in notes:
        match = re.match(r"black boxes with no layout, taken as their LEF pins: (.*)", note)
        if match:
            boxes.update(name.strip() for name in match.group(1).split(","))
    return int(counts[0].group(1)), int(counts[0].group(2)), boxes


print(f"grid: {COLUMNS} columns by {ROWS} rows of {WIDTH:.3f} by {HEIGHT:.3f} um, "
      f"on a die of {DIE_WIDTH:.3f} by {DIE_HEIGHT:.3f} um")
seen = collections.Counter()
black_boxes = None
for folder in args.folders:
    drawn, die_windows, boxes = drc_notes(folder)
    if die_windows != COLUMNS * ROWS:
        raise SystemExit(f"{folder}: the run counts {die_windows} windows on the die, this grid {COLUMNS * ROWS}")
    black_boxes = boxes if black_boxes is None else black_boxes & boxes
    clips = sorted(glob.glob(folder + "/window*.gds"), key=clip_number)
    if len(clips) != drawn:
        raise SystemExit(f"{folder}: {len(clips)} window clips, but the run drew {drawn}")
    located = [(path, window_of(path)) for path in clips]
    windows = sorted({window for _, window in located})
    seen.update(windows)
    names = " ".join(window_name(window) for window in windows)
    print(f"{folder}: {len(clips)} clips, {len(windows)} windows: {names}")
    if args.clips:
        for path, window in located:
            print(f"    {os.path.basename(path)} {window_name(window)}")
print(f"windows checked over all draws: {len(seen)} of {COLUMNS * ROWS}")
if not macros:
    raise SystemExit(0)

missing = [(column, row) for column in range(COLUMNS) for row in range(ROWS) if (column, row) not in seen]
inside = [window for window in missing if over_macros(*window)]
outside = [window for window in missing if not over_macros(*window)]
print(f"windows never drawn, half or more over the macros: {len(inside)}: "
      + " ".join(window_name(window) for window in inside))
print(f"windows never drawn, elsewhere: {len(outside)}: "
      + " ".join(window_name(window) for window in outside))

# ---- Reach of the never-drawn windows ----------------------------------------

# A never-drawn window counts as within reach when some draw took a window
# with no larger share outside the macros. The command documents how many
# windows it draws but not how it picks them, so the draws are the evidence.
area = WIDTH * HEIGHT
share = {window: outside_area(*window) / area for window in seen}
deepest = min(seen, key=lambda window: (share[window], window))
black = MACRO in black_boxes
print()
print(f"## Windows never drawn, with their part outside the macros and the reach of the draw ({len(args.folders)} draws)")
print(f"{'window':<8}{'outside_um2':>12}{'outside':>9}  {'reached':<9}reason")
unreached = 0
for window in missing:
    free = outside_area(*window)
    if free / area >= share[deepest] - 1e-9:
        peer = max((drawn for drawn in seen if share[drawn] <= free / area + 1e-9),
                   key=lambda drawn: (share[drawn], seen[drawn], drawn))
        reach, reason = "yes", (f"as {window_name(peer)}, drawn in {seen[peer]} of {len(args.folders)} "
                                 f"draws with {share[peer]:.1%} outside")
    else:
        reach, reason = "no", "less outside the macros than any window drawn"
        unreached += 1
    print(f"{window_name(window):<8}{free:>12.3f}{free / area:>9.1%}  {reach:<9}{reason}")
if unreached:
    print(f"not reached: no draw took a window with less than {share[deepest]:.1%} of its area outside the macros "
          f"({window_name(deepest)})" + (f", and every draw took {MACRO} as a black box with no layout" if black else ""))
