#!/usr/bin/env python3
import argparse
import sys

# A pin that stands back from a notch edge by at most this much (um) is reached from the notch.
EDGE_REACH = 0.5
TOLERANCE = 0.0005
# Beyond this many shapes on one layer the outline's cover is not judged, and the check fails.
SHAPE_LIMIT = 2000


def read_lef(path):
    macro = {"name": None, "size": None, "origin": (0.0, 0.0), "pins": {}, "use": {}, "obs": []}
    pin = layer = None
    in_obs = False
    with open(path) as handle:
        for line in handle:
            words = line.replace(";", " ; ").split()
            if not words or words[0].startswith("#"):
                continue
            key = words[0]
            if key == "MACRO":
                macro["name"] = words[1]
            elif key == "SIZE" and macro["name"]:
                macro["size"] = (float(words[1]), float(words[3]))
            elif key == "ORIGIN" and macro["name"]:
                macro["origin"] = (float(words[1]), float(words[2]))
            elif key == "PIN":
                pin = words[1]
                macro["pins"][pin] = []
            elif key == "USE" and pin:
                macro["use"][pin] = words[1]
            elif key == "OBS":
                in_obs = True
                pin = None
            elif key == "END" and len(words) > 1 and words[1] == pin:
                pin = None
            elif key == "END" and len(words) == 1 and in_obs:
                in_obs = False
            elif key == "LAYER":
                layer = words[1]
            elif key == "RECT":
                box = tuple(float(value) for value in words[1:5])
                box = (min(box[0], box[2]), min(box[1], box[3]), max(box[0], box[2]), max(box[1], box[3]))
                if in_obs:
                    macro["obs"].append((layer, box))
                elif pin:
                    macro["pins"][pin].append((layer, box))
    if not macro["name"] or not macro["size"]:
        sys.exit(f"ABSTRACT FAIL: no MACRO with a SIZE in {path}")
    return macro


def read_def(path):
    """Die polygon and pin shapes (layer, box in um) of a DEF; reads up to the end of PINS."""
    scale = 1000.0
    die = None
    pins = {}
    statement = []
    in_pins = False
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if not in_pins:
                if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                    scale = float(words[3])
                elif words[0] == "DIEAREA":
                    numbers = [float(word) for word in words if word.lstrip("-").isdigit()]
                    die = list(zip(numbers[0::2], numbers[1::2]))
                elif words[0] == "PINS":
                    in_pins = True
                continue
            if words[:2] == ["END", "PINS"]:
                break
            statement += words
            if statement[-1] == ";":
                name, shapes = def_pin(statement)
                pins.setdefault(name, []).extend((layer, tuple(value / scale for value in box))
                                                 for layer, box in shapes)
                statement = []
    if die is None:
        sys.exit(f"ABSTRACT FAIL: no DIEAREA in {path}")
    if not pins:
        sys.exit(f"ABSTRACT FAIL: no PINS in {path}")
    if len(die) == 2:
        (x0, y0), (x1, y1) = die
        die = [(x0, y0), (x1, y0), (x1, y1), (x0, y1)]
    return [(x / scale, y / scale) for x, y in die], pins


def def_pin(words):
    """One pin statement: its name and its shapes placed on the die, orientation N only."""
    name = words[1]
    shapes = []
    port = []
    index = 0
    while index < len(words):
        word = words[index]
        if word == "LAYER":
            numbers = [int(words[index + step]) for step in (3, 4, 7, 8)]
            port.append((words[index + 1], numbers))
            index += 10
            continue
        if word in ("PLACED", "FIXED", "COVER"):
            x, y, orient = int(words[index + 2]), int(words[index + 3]), words[index + 5]
            if orient != "N":
                sys.exit(f"ABSTRACT FAIL: pin {name} has orientation {orient}, which this check does not read")
            for layer, (x0, y0, x1, y1) in port:
                shapes.append((layer, (x + min(x0, x1), y + min(y0, y1), x + max(x0, x1), y + max(y0, y1))))
            port = []
        index += 1
    return name, shapes


def inside(point, polygon):
    x, y = point
    crossings = 0
    for index, (x0, y0) in enumerate(polygon):
        x1, y1 = polygon[(index + 1) % len(polygon)]
        if (y0 > y) != (y1 > y) and x < x0 + (y - y0) * (x1 - x0) / (y1 - y0):
            crossings += 1
    return crossings % 2 == 1


def grid_cells(polygon):
    """Cells of the grid through every vertex, split into those inside the die and the notch."""
    xs = sorted({x for x, _ in polygon})
    ys = sorted({y for _, y in polygon})
    die, notch = [], []
    for x0, x1 in zip(xs, xs[1:]):
        for y0, y1 in zip(ys, ys[1:]):
            cell = (x0, y0, x1, y1)
            (die if inside(((x0 + x1) / 2, (y0 + y1) / 2), polygon) else notch).append(cell)
    return die, notch


def common_area(a, b):
    width = min(a[2], b[2]) - max(a[0], b[0])
    height = min(a[3], b[3]) - max(a[1], b[1])
    return width * height if width > TOLERANCE and height > TOLERANCE else 0.0


def touching(a, b):
    return (a[0] <= b[2] + TOLERANCE and b[0] <= a[2] + TOLERANCE and
            a[1] <= b[3] + TOLERANCE and b[1] <= a[3] + TOLERANCE)


def uncovered(cell, boxes):
    """Parts of a cell that no box covers, as rectangles."""
    pieces = [cell]
    for box in boxes:
        remaining = []
        for piece in pieces:
            if not common_area(piece, box):
                remaining.append(piece)
                continue
            x0, y0, x1, y1 = piece
            if box[1] > y0:
                remaining.append((x0, y0, x1, box[1]))
            if box[3] < y1:
                remaining.append((x0, box[3], x1, y1))
            low, high = max(y0, box[1]), min(y1, box[3])
            if box[0] > x0:
                remaining.append((x0, low, box[0], high))
            if box[2] < x1:
                remaining.append((box[2], low, x1, high))
        pieces = remaining
    return pieces


def same_box(a, b):
    return all(abs(p - q) <= TOLERANCE for p, q in zip(a, b))


def fmt(box):
    return "(" + " ".join(f"{value:g}" for value in box) + ")"


def main():
    parser = argparse.ArgumentParser(description="Check a block abstract against the outline and pins of its final DEF.")
    parser.add_argument("--lef", required=True, help="the abstract under test")
    parser.add_argument("--def", dest="def_file", required=True, help="the block's final DEF")
    parser.add_argument("--layers", nargs="+", required=True, help="layers that must be blocked over the outline")
    args = parser.parse_args()

    macro = read_lef(args.lef)
    polygon, def_pins = read_def(args.def_file)
    die_cells, notch_cells = grid_cells(polygon)
    misses = []

    # SIZE AND ORIGIN
    xs = [x for x, _ in polygon]
    ys = [y for _, y in polygon]
    box = (max(xs) - min(xs), max(ys) - min(ys))
    if any(abs(p - q) > TOLERANCE for p, q in zip(macro["size"], box)):
        misses.append(f"SIZE {macro['size'][0]:g} BY {macro['size'][1]:g} is not the outline's bounding box "
                      f"{box[0]:g} BY {box[1]:g}")
    if any(abs(value) > TOLERANCE for value in macro["origin"]) or min(xs) or min(ys):
        misses.append(f"ORIGIN {macro['origin']} or the die's corner ({min(xs):g} {min(ys):g}) is off 0 0")

    # NOTHING IN THE NOTCH
    notch_area = sum((x1 - x0) * (y1 - y0) for x0, y0, x1, y1 in notch_cells)
    if not notch_cells:
        print("note: the outline is a rectangle, so there is no notch to keep free")
    covered = {}
    for layer, shape in macro["obs"]:
        area = sum(common_area(shape, cell) for cell in notch_cells)
        if area:
            covered.setdefault(layer, [0.0, shape])[0] += area
    for layer, (area, shape) in sorted(covered.items()):
        misses.append(f"obstruction on {layer} covers {area:.1f} of the notch's {notch_area:.1f} um2, "
                      f"first {fmt(shape)}")
    for name, shapes in sorted(macro["pins"].items()):
        for layer, shape in shapes:
            if any(common_area(shape, cell) for cell in notch_cells):
                misses.append(f"pin {name} on {layer} {fmt(shape)} lies in the notch")

    # PINS AS LAID OUT
    for name, shapes in sorted(def_pins.items()):
        if name not in macro["pins"]:
            misses.append(f"pin {name} of the layout is missing from the abstract")
            continue
        lef_shapes = macro["pins"][name]
        for layer, shape in shapes:
            if not any(layer == lef_layer and same_box(shape, lef_shape) for lef_layer, lef_shape in lef_shapes):
                misses.append(f"pin {name}: the layout's shape on {layer} {fmt(shape)} is not in the abstract")
    for name in sorted(set(macro["pins"]) - set(def_pins)):
        misses.append(f"pin {name} of the abstract is not in the layout")

    obstructions = {}
    for layer, shape in macro["obs"]:
        obstructions.setdefault(layer, []).append(shape)

    # OUTLINE BLOCKED ON EVERY LAYER
    # Only an opening that reaches a signal pin of its layer may stay unblocked.
    for layer in args.layers:
        boxes = obstructions.get(layer, [])
        pins = [shape for name, shapes in macro["pins"].items() if macro["use"].get(name, "SIGNAL") == "SIGNAL"
                for pin_layer, shape in shapes if pin_layer == layer]
        if len(boxes) > SHAPE_LIMIT:
            misses.append(f"{layer} has {len(boxes)} obstructions, too many to judge its cover of the outline")
            continue
        open_area = 0.0
        first = None
        for cell in die_cells:
            for piece in uncovered(cell, boxes):
                if not any(touching(piece, pin) for pin in pins):
                    open_area += (piece[2] - piece[0]) * (piece[3] - piece[1])
                    first = first or piece
        if open_area > TOLERANCE:
            misses.append(f"{layer} leaves {open_area:.3f} um2 of the outline open away from its pins, "
                          f"first {fmt(first)}")

    # PINS REACHED FROM THE NOTCH
    # A signal pin standing back from a notch edge needs its layer free from the pin to that edge.
    for name, shapes in sorted(macro["pins"].items()):
        if macro["use"].get(name, "SIGNAL") != "SIGNAL":
            continue
        for layer, (x0, y0, x1, y1) in shapes:
            for cell in notch_cells:
                if 0 < cell[0] - x1 <= EDGE_REACH and y0 >= cell[1] and y1 <= cell[3]:
                    gap = (x1, y0, cell[0], y1)
                elif 0 < cell[1] - y1 <= EDGE_REACH and x0 >= cell[0] and x1 <= cell[2]:
                    gap = (x0, y1, x1, cell[1])
                else:
                    continue
                walls = [shape for shape in obstructions.get(layer, []) if common_area(shape, gap)]
                if walls:
                    misses.append(f"pin {name} on {layer} is walled off from the notch by obstruction {fmt(walls[0])}")

    for miss in misses[:40]:
        print(f"MISS: {miss}")
    if len(misses) > 40:
        print(f"MISS: and {len(misses) - 40} more")
    signals = sum(1 for name in def_pins if macro["use"].get(name, "SIGNAL") == "SIGNAL")
    print(f"abstract {macro['name']}: {len(def_pins)} pins ({signals} signal), "
          f"{len(macro['obs'])} obstructions, notch {notch_area:.1f} um2")
    if misses:
        print(f"ABSTRACT FAIL {args.lef}: {len(misses)} misses")
        sys.exit(1)
    print(f"ABSTRACT PASS {args.lef}")


if __name__ == "__main__":
    main()
