#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# gds_fault.py  GDS copy with one shape added or moved
# ------------------------------------------------------------------------------

import argparse
import sys

import klayout.db as db


def fail(message):
    print(f"gds_fault: {message}", file=sys.stderr)
    sys.exit(2)


# ---- Layer map ---------------------------------------------------------------

def read_layer_map(path):
    layers = {}
    with open(path) as map_file:
        for line in map_file:
            words = line.split("#")[0].split()
            if len(words) < 4:
                continue
            try:
                number, datatype = int(words[2]), int(words[3])
            except ValueError:
                fail(f"{path}: unreadable line: {line.strip()}")
            layers.setdefault(words[0], []).append((words[1], number, datatype))
    return layers


def drawing_layer(layers, name):
    for purpose, number, datatype in layers.get(name, []):
        if purpose == "drawing":
            return number, datatype
    fail(f"{name} has no drawing purpose in the layer map")


# NAME:V1,V2,... in um
def parse_spec(text, count):
    name, _, values = text.partition(":")
    try:
        numbers = [float(value) for value in values.split(",")]
    except ValueError:
        fail(f"{text} is not NAME:{','.join(['VALUE'] * count)}")
    if len(numbers) != count:
        fail(f"{text} is not NAME:{','.join(['VALUE'] * count)}")
    return name, numbers


# ---- Faults ------------------------------------------------------------------

# The rectangle goes into the top cell. Every shape of the layer's name, pin
# and label purposes included, must keep the clearance from it, so the new
# shape can never land on a cell's pin.
def add_rectangle(layout, top, layers, spec, clearance):
    name, corners = parse_spec(spec, 4)
    number, datatype = drawing_layer(layers, name)
    rectangle = db.DBox(*corners)
    if rectangle.empty() or rectangle.area() == 0:
        fail(f"{spec} is an empty rectangle")
    if not top.dbbox().contains(rectangle.p1) or not top.dbbox().contains(rectangle.p2):
        fail(f"{spec} lies outside the layout {top.dbbox()}")

    probe = rectangle.enlarged(clearance, clearance)
    for _, near_number, near_datatype in layers[name]:
        index = layout.find_layer(near_number, near_datatype)
        if index is not None and not top.begin_shapes_rec_touching(index, probe).at_end():
            fail(f"{spec}: {name} shapes on {near_number}/{near_datatype} lie within {clearance} um")

    cells = sorted({instance.cell.name for instance in top.each_overlapping_inst(rectangle)})
    top.shapes(layout.layer(number, datatype)).insert(rectangle)
    print(f"gds_fault: added {name}.drawing ({number}/{datatype}) rectangle {rectangle} um "
          f"over {', '.join(cells) or 'no cell'}, no {name} shape within {clearance} um")
    return number, datatype, name


# The shape of the top cell with the lowest bottom edge, then the lowest left
# edge, is moved. On M8 that is the southmost power strap.
def move_shape(layout, top, layers, spec):
    name, (dx, dy) = parse_spec(spec, 2)
    number, datatype = drawing_layer(layers, name)
    index = layout.find_layer(number, datatype)
    shapes = [] if index is None else [shape for shape in top.shapes(index).each() if not shape.is_text()]
    if not shapes:
        fail(f"the top cell has no {name} shape on {number}/{datatype}")
    if dx == 0 and dy == 0:
        fail(f"{spec} moves nothing")

    shape = min(shapes, key=lambda item: (item.bbox().bottom, item.bbox().left))
    before = shape.dbbox()
    net = shape.property(1)
    shape.transform(db.DTrans(dx, dy))
    print(f"gds_fault: moved {name}.drawing ({number}/{datatype}) shape {before} um"
          f"{f' of net {net}' if net else ''} by {dx:g},{dy:g} um to {shape.dbbox()}")
    return number, datatype, name


def main():
    parser = argparse.ArgumentParser(description="Write a GDS copy with one shape added or moved.")
    parser.add_argument("source")
    parser.add_argument("copy")
    parser.add_argument("--layer-map", required=True, help="the kit's layer map")
    parser.add_argument("--add", help="NAME:X1,Y1,X2,Y2, a rectangle in um on NAME's drawing layer")
    parser.add_argument("--move", help="NAME:DX,DY, the offset in um of one shape on NAME's drawing layer")
    parser.add_argument("--clearance", type=float, default=0.036, help="um kept from every shape of the added layer")
    parser.add_argument("--changed", help="file for the changed layers, as the layer comparison names them")
    args = parser.parse_args()
    if not args.add and not args.move:
        fail("nothing to change: give --add, --move or both")

    layers = read_layer_map(args.layer_map)
    layout = db.Layout()
    try:
        layout.read(args.source)
    except RuntimeError as error:
        fail(f"{args.source}: {error}")
    tops = layout.top_cells()
    if len(tops) != 1:
        fail(f"{args.source}: {len(tops)} top cells")
    top = tops[0]

    changed = []
    if args.add:
        changed.append(add_rectangle(layout, top, layers, args.add, args.clearance))
    if args.move:
        changed.append(move_shape(layout, top, layers, args.move))

    layout.write(args.copy)
    print(f"gds_fault: wrote {args.copy}")
    if args.changed:
        with open(args.changed, "w") as changed_file:
            labels = [f"{name}.drawing ({number}/{datatype})" for number, datatype, name in sorted(set(changed))]
            changed_file.write(", ".join(labels) + "\n")


if __name__ == "__main__":
    main()
