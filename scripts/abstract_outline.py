#!/usr/bin/env python3
import argparse
import sys


def read_outline(path):
    with open(path) as handle:
        values = [float(value) for value in handle.read().split()]
    if len(values) < 8 or len(values) % 2:
        sys.exit(f"ABSTRACT ERROR: {path} holds no polygon")
    return list(zip(values[0::2], values[1::2]))


def polygon_rectangles(points):
    """Cut a rectilinear polygon into horizontal slabs and join equal slabs upwards."""
    edges = []
    for index, (x0, y0) in enumerate(points):
        x1, y1 = points[(index + 1) % len(points)]
        if x0 == x1 and y0 != y1:
            edges.append((x0, min(y0, y1), max(y0, y1)))
    levels = sorted({y for _, y in points})
    rectangles = []
    open_slabs = {}
    for bottom, top in zip(levels, levels[1:]):
        middle = (bottom + top) / 2
        crossings = sorted(x for x, low, high in edges if low < middle < high)
        next_slabs = {}
        for span in zip(crossings[0::2], crossings[1::2]):
            next_slabs[span] = open_slabs.pop(span, bottom)
        for (left, right), start in open_slabs.items():
            rectangles.append((left, start, right, bottom))
        open_slabs = next_slabs
    for (left, right), start in open_slabs.items():
        rectangles.append((left, start, right, levels[-1]))
    return sorted(rectangles, key=lambda box: (box[1], box[0]))


def signal_pins(lines):
    """Signal pin name -> list of (layer, box) from the LEF lines of one macro."""
    pins = {}
    name = layer = None
    for line in lines:
        words = line.split()
        if not words:
            continue
        if words[0] == "PIN":
            name = words[1]
            pins[name] = []
        elif name and words[0] == "USE" and words[1] != "SIGNAL":
            del pins[name]
            name = None
        elif words[0] == "END" and len(words) > 1 and words[1] == name:
            name = None
        elif name and words[0] == "LAYER":
            layer = words[1]
        elif name and words[0] == "RECT":
            pins[name].append((layer, tuple(float(value) for value in words[1:5])))
    return pins


def layer_spacing(tech_lef, layers):
    """Least and widest spacing of each layer, from SPACING and the SPACINGTABLE's first column."""
    values = {}
    layer = None
    in_table = False
    with open(tech_lef) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "LAYER" and not line.startswith(" "):
                layer = words[1]
                in_table = False
            elif layer not in layers:
                continue
            elif words[0] == "SPACINGTABLE":
                in_table = True
            elif in_table and words[0] == "WIDTH" and len(words) >= 3:
                values.setdefault(layer, []).append(float(words[2]))
            elif words[0] == "SPACING" and len(words) >= 2 and not in_table:
                values.setdefault(layer, []).append(float(words[1]))
            if in_table and words[-1].endswith(";"):
                in_table = False
    return {layer: (min(found), max(found)) for layer, found in values.items()}


def overlap_layers(tech_lef):
    """Layers of TYPE OVERLAP, which placement reads as a macro's outline."""
    found = []
    layer = None
    with open(tech_lef) as handle:
        for line in handle:
            words = line.split()
            if len(words) >= 2 and words[0] == "LAYER" and not line.startswith(" "):
                layer = words[1]
            elif len(words) >= 2 and words[0] == "TYPE" and words[1] == "OVERLAP" and layer:
                found.append(layer)
    return found


def notch_openings(pins, points, spacing):
    """Each signal pin that stands back from a notch edge gets an opening through to that edge.

    The opening is the pin's track, from the pin's inner end to the edge, widened on both
    sides by the layer's widest spacing, since the router takes the obstruction for a wide
    shape and closes the track otherwise.
    """
    xs = {x for x, _ in points}
    ys = {y for _, y in points}
    inner_x = sorted(xs - {min(xs), max(xs)})
    inner_y = sorted(ys - {min(ys), max(ys)})
    openings = []
    for name, shapes in sorted(pins.items()):
        for layer, (x0, y0, x1, y1) in shapes:
            if layer not in spacing:
                continue
            margin = spacing[layer][1]
            for edge in inner_x:
                if 0 <= edge - x1 <= 0.5 and y0 >= min(inner_y):
                    openings.append((name, layer, (x0, y0 - margin, edge, y1 + margin), (x0, y0, x1, y1), "x"))
            for edge in inner_y:
                if 0 <= edge - y1 <= 0.5 and x0 >= min(inner_x):
                    openings.append((name, layer, (x0 - margin, y0, x1 + margin, edge), (x0, y0, x1, y1), "y"))
    return openings


def layout_shapes(path, layers):
    """Obstruction shapes of a detailed abstract, by layer."""
    shapes = {layer: [] for layer in layers}
    layer = None
    inside = False
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "OBS":
                inside = True
            elif inside and words[0] == "LAYER":
                layer = words[1]
            elif inside and words[0] == "RECT" and layer in shapes:
                shapes[layer].append(tuple(float(value) for value in words[1:5]))
    return shapes


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def touches(a, b):
    return a[0] <= b[2] and b[0] <= a[2] and a[1] <= b[3] and b[1] <= a[3]


def misplaced_shape(shape, pin, direction, least):
    """Why a layout shape in an opening would meet a wire on the pin's track, or None.

    The openings on the layers above and below stay closed, so only a wire on the pin's own
    track can enter one. A shape beside the pin, at the layer's least spacing or more, is clear
    of that wire.
    """
    x0, y0, x1, y1 = pin
    if direction == "x":
        if shape[2] > x1:
            return "between the pin and the notch edge"
        if shape[1] < y1 + least and shape[3] > y0 - least:
            return "closer to the pin's track than the least spacing"
    else:
        if shape[3] > y1:
            return "between the pin and the notch edge"
        if shape[0] < x1 + least and shape[2] > x0 - least:
            return "closer to the pin's track than the least spacing"
    return None


def subtract(box, holes):
    """Rectangles of box less every hole, by slabs between the holes' y edges."""
    x0, y0, x1, y1 = box
    cuts = [hole for hole in holes if overlaps(hole, box)]
    if not cuts:
        return [box]
    levels = sorted({y0, y1} | {min(max(hole[1], y0), y1) for hole in cuts} | {min(max(hole[3], y0), y1) for hole in cuts})
    pieces = []
    for bottom, top in zip(levels, levels[1:]):
        covering = sorted((max(hole[0], x0), min(hole[2], x1)) for hole in cuts if hole[1] < top and hole[3] > bottom)
        cursor = x0
        for start, end in covering:
            if start > cursor:
                pieces.append((cursor, bottom, start, top))
            cursor = max(cursor, end)
        if cursor < x1:
            pieces.append((cursor, bottom, x1, top))
    return pieces


def number(value):
    return f"{value:.3f}".rstrip("0").rstrip(".")


def main():
    parser = argparse.ArgumentParser(description="Replace the obstructions of a block abstract by its rectilinear outline.")
    parser.add_argument("--lef", required=True, help="abstract written by the router")
    parser.add_argument("--layout-lef", required=True, help="detailed abstract, to prove each opening clear")
    parser.add_argument("--outline", required=True, help="file of the die polygon's x y pairs in microns")
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--layers", nargs="+", required=True, help="layers blocked over the outline")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    with open(args.lef) as handle:
        lines = handle.read().splitlines()
    points = read_outline(args.outline)

    words = [line.split() for line in lines]
    obs_start = next((index for index, line in enumerate(words) if line == ["OBS"]), None)
    macro = next((line[1] for line in words if len(line) == 2 and line[0] == "MACRO"), None)
    macro_end = next((index for index, line in enumerate(words) if line == ["END", macro]), None)
    if obs_start is None or macro_end is None:
        sys.exit(f"ABSTRACT ERROR: no OBS or macro end in {args.lef}")

    xs = [x for x, _ in points]
    ys = [y for _, y in points]
    size = f"  SIZE {number(max(xs) - min(xs))} BY {number(max(ys) - min(ys))} ;"
    head = [size if line.strip().startswith("SIZE ") else line for line in lines[:obs_start]]

    spacing = layer_spacing(args.tech_lef, args.layers)
    pins = signal_pins(head)
    openings = notch_openings(pins, points, spacing)
    outline = polygon_rectangles(points)

    # OPENINGS AGAINST THE LAYOUT
    shapes = layout_shapes(args.layout_lef, {layer for _, layer, _, _, _ in openings})
    faults = 0
    beside = 0
    for name, layer, box, pin, direction in openings:
        for shape in shapes[layer]:
            if not overlaps(shape, box) or touches(shape, pin):
                continue
            reason = misplaced_shape(shape, pin, direction, spacing[layer][0])
            if reason:
                print(f"ABSTRACT ERROR: opening of {name} on {layer}: layout shape {shape} {reason}")
                faults += 1
            else:
                beside += 1
    if faults:
        sys.exit(1)

    # OBSTRUCTIONS
    # Placement checks take the SIZE rectangle for the outline unless an OVERLAP layer gives it.
    body = ["  OBS"]
    overlap = overlap_layers(args.tech_lef)
    for layer in overlap[:1]:
        body.append(f"    LAYER {layer} ;")
        for x0, y0, x1, y1 in outline:
            body.append(f"     RECT  {number(x0)} {number(y0)} {number(x1)} {number(y1)} ;")
    for layer in args.layers:
        holes = [box for _, opening_layer, box, _, _ in openings if opening_layer == layer]
        body.append(f"    LAYER {layer} ;")
        for box in outline:
            for x0, y0, x1, y1 in subtract(box, holes):
                body.append(f"     RECT  {number(x0)} {number(y0)} {number(x1)} {number(y1)} ;")
    body.append("  END")

    with open(args.out, "w") as handle:
        handle.write("\n".join(head + body + lines[macro_end:]) + "\n")

    area = sum((x1 - x0) * (y1 - y0) for x0, y0, x1, y1 in outline)
    print(f"abstract: outline of {len(outline)} rectangles, {area:.1f} um2, blocked on {' '.join(args.layers)}")
    print(f"abstract: {len(openings)} pin openings to the notch, {beside} layout shapes beside a pin in them")
    if overlap:
        print(f"abstract: outline also on {overlap[0]}")
    else:
        print(f"note: {args.tech_lef} has no OVERLAP layer, so placement checks see the SIZE rectangle")


if __name__ == "__main__":
    main()
