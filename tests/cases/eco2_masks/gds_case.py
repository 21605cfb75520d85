#!/usr/bin/env python3
import argparse
import sys
from pathlib import Path

import klayout.db as db

# layer and datatype of each kit layer that a case touches
LAYERS = {"M3": (30, 0), "V4": (45, 0), "M5": (50, 0), "M7": (70, 0)}
STEP_UM = 1.0


def merged_near(top, index, box):
    region = db.Region(top.begin_shapes_rec_overlapping(index, box.enlarged(4 * box.width() + 8000, 8000)))
    return region.merged() & db.Region(box.enlarged(4 * box.width() + 8000, 8000))


# A top-level wire moved sideways by STEP_UM, taken only where the move changes the mask
def move_wire(layout, top, name):
    index = layout.find_layer(*LAYERS[name])
    step = int(round(STEP_UM / layout.dbu))
    for shape in top.shapes(index).each():
        if not (shape.is_box() or shape.is_path() or shape.is_polygon()):
            continue
        box = shape.bbox()
        before = merged_near(top, index, box)
        vertical = box.height() > box.width()
        shape.transform(db.Trans(step, 0) if vertical else db.Trans(0, step))
        if not (merged_near(top, index, box) ^ before).is_empty():
            return f"{name} shape at {box.to_dtype(layout.dbu)} um moved by {STEP_UM} um"
        shape.transform(db.Trans(-step, 0) if vertical else db.Trans(0, -step))
    raise SystemExit(f"no {name} wire of the top cell whose move changes the mask")


# A via-sized box inside the die, where the layer has none within half a micron
def add_via(layout, top, name):
    index = layout.find_layer(*LAYERS[name])
    size = int(round(0.072 / layout.dbu))
    margin = int(round(0.5 / layout.dbu))
    die = db.Region(top.begin_shapes_rec(layout.find_layer(235, 0)))
    outline = top.bbox()
    for row in range(1, 20):
        for column in range(1, 40):
            x = outline.left + outline.width() * column // 40
            y = outline.bottom + outline.height() * row // 20
            box = db.Box(x, y, x + size, y + size)
            if (db.Region(box) - die).is_empty() and \
                    db.Region(top.begin_shapes_rec_overlapping(index, box.enlarged(margin, margin))).is_empty():
                top.shapes(index).insert(box)
                return f"{name} box added at {box.to_dtype(layout.dbu)} um"
    raise SystemExit(f"no free place for a {name} box")


def remove_layer(layout, top, name):
    index = layout.find_layer(*LAYERS[name])
    if index is None:
        raise SystemExit(f"{name} is not in the layout")
    layout.delete_layer(index)
    return f"{name} removed from every cell"


CASES = {
    "m5_moved": lambda layout, top: move_wire(layout, top, "M5"),
    "v4_added": lambda layout, top: add_via(layout, top, "V4"),
    "layer_missing": lambda layout, top: remove_layer(layout, top, "M7"),
    "m3_only": lambda layout, top: move_wire(layout, top, "M3"),
}


def main():
    parser = argparse.ArgumentParser(description="Write a changed copy of a GDS file for the mask list's cases.")
    parser.add_argument("--gds", required=True)
    parser.add_argument("--case", required=True, choices=sorted(CASES))
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    if not Path(args.gds).is_file():
        raise SystemExit(f"no file {args.gds}")
    layout = db.Layout()
    layout.read(args.gds)
    top = layout.top_cell()
    change = CASES[args.case](layout, top)
    Path(args.output).parent.mkdir(parents=True, exist_ok=True)
    layout.write(args.output)
    print(f"{args.case}: {change}, written to {args.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
