#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# touched_windows.py  DRC windows that a metal-only change touches
# ------------------------------------------------------------------------------

# Usage: touched_windows.py BASE.gds CHANGED.gds LISTING...
# The metal and via shapes that differ between the two layouts are located
# on the drc check's 11 by 17 grid, and each window is given with the draws
# of the listings (make drc-windows) that held it.

import sys

import klayout.db as db

DIE_WIDTH = 108.486
DIE_HEIGHT = 160.380
COLUMNS = 11
ROWS = 17
LAYERS = (18, 19, 20, 21, 25, 30, 35, 40, 45, 50, 55, 60, 65, 70, 75, 80, 85, 90)


def main():
    if len(sys.argv) < 4:
        sys.exit("usage: touched_windows.py BASE.gds CHANGED.gds LISTING...")
    width, height = DIE_WIDTH / COLUMNS, DIE_HEIGHT / ROWS

    drawn = {}
    for path in sys.argv[3:]:
        for line in open(path):
            if not line.startswith("#") and "windows:" in line:
                draw = line.split(":")[0]
                for name in line.split("windows:")[1].split():
                    drawn.setdefault(name, []).append(f"{path} {draw}")

    layouts = []
    for path in sys.argv[1:3]:
        layout = db.Layout()
        layout.read(path)
        layouts.append(layout)

    touched = {}
    for layer in LAYERS:
        base, changed = (db.Region(layout.top_cell().begin_shapes_rec(layout.layer(layer, 0)))
                         for layout in layouts)
        for polygon in (base ^ changed).each():
            box = polygon.bbox().to_dtype(layouts[0].dbu)
            for column in range(int(box.left // width), int(box.right // width) + 1):
                for row in range(int(box.bottom // height), int(box.top // height) + 1):
                    touched.setdefault(f"c{column}r{row}", set()).add(layer)
    if not touched:
        sys.exit("touched_windows: the two layouts have the same metal and via shapes")

    for name in sorted(touched, key=lambda name: tuple(map(int, name[1:].split("r")))):
        draws = drawn.get(name, [])
        print(f"{name:7s} layers {' '.join(map(str, sorted(touched[name])))}  "
              f"drawn in {len(draws)}: {', '.join(draws) or 'none'}")
    missed = [name for name in touched if name not in drawn]
    print(f"windows touched: {len(touched)}, drawn in no listed draw: {len(missed)}"
          f"{(' (' + ' '.join(sorted(missed)) + ')') if missed else ''}")


if __name__ == "__main__":
    main()
