#!/usr/bin/env python3
import argparse

# The stand-in keeps this gap from both notch edges, and its pins stand on its own edges
# straight across from the block's register pins, so that each net is one straight wire.
GAP = 0.5
PIN_DEPTH = 0.5
# Obstructions stand back from the left and bottom edges: 1 um on the pin layers, so that
# wires can land on the pins, and 0.5 um on M8 and M9, where the block's own supply straps
# also stop 0.5 um short of its edge. Wide M8 and M9 shapes need 1 um of spacing.
INSET = {"M4": 1.0, "M5": 1.0, "M8": 0.5, "M9": 0.5}
LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9"]


def read_block(path):
    size = None
    pins = {}
    name = layer = direction = use = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "SIZE" and size is None:
                size = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                name = words[1]
            elif name and words[0] == "DIRECTION":
                direction = words[1]
            elif name and words[0] == "USE":
                use = words[1]
            elif name and words[0] == "LAYER":
                layer = words[1]
            elif name and words[0] == "RECT" and name not in pins and use == "SIGNAL":
                pins[name] = (direction, layer, tuple(float(value) for value in words[1:5]))
            elif words[0] == "END" and len(words) > 1 and words[1] == name:
                name = None
    return size, pins


def number(value):
    return f"{value:.3f}".rstrip("0").rstrip(".")


def main():
    parser = argparse.ArgumentParser(description="Write the stand-in for the controller in the notch of bobbin_tpf.")
    parser.add_argument("--block-lef", required=True)
    parser.add_argument("--notch", nargs=2, type=float, required=True, metavar=("X", "Y"),
                        help="inner corner of the notch")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    (width, height), pins = read_block(args.block_lef)
    notch_x, notch_y = args.notch
    origin_x = notch_x + GAP
    origin_y = notch_y + GAP
    size_x = width - origin_x
    size_y = height - origin_y

    lines = [
        f"# Written by tests/cases/abstract/controller_stub.py from the top's abstract; placed at "
        f"{number(origin_x)} {number(origin_y)}.",
        "VERSION 5.8 ;",
        'BUSBITCHARS "[]" ;',
        'DIVIDERCHAR "/" ;',
        "",
        "MACRO controller_stub",
        "  CLASS BLOCK ;",
        "  ORIGIN 0 0 ;",
        "  FOREIGN controller_stub 0 0 ;",
        f"  SIZE {number(size_x)} BY {number(size_y)} ;",
    ]
    facing = 0
    for name, (direction, layer, (x0, y0, x1, y1)) in sorted(pins.items()):
        if 0 <= notch_x - x1 <= PIN_DEPTH and y0 >= notch_y:
            shape = (0, y0 - origin_y, PIN_DEPTH, y1 - origin_y)
        elif 0 <= notch_y - y1 <= PIN_DEPTH and x0 >= notch_x:
            shape = (x0 - origin_x, 0, x1 - origin_x, PIN_DEPTH)
        else:
            continue
        facing += 1
        lines += [
            f"  PIN {name}",
            f"    DIRECTION {'OUTPUT' if direction == 'INPUT' else 'INPUT'} ;",
            "    USE SIGNAL ;",
            "    PORT",
            f"      LAYER {layer} ;",
            "        RECT  " + " ".join(number(value) for value in shape) + " ;",
            "    END",
            f"  END {name}",
        ]
    lines.append("  OBS")
    for layer in LAYERS:
        lines.append(f"    LAYER {layer} ;")
        inset = number(INSET.get(layer, 0))
        lines.append(f"     RECT  {inset} {inset} {number(size_x)} {number(size_y)} ;")
    lines += ["  END", "END controller_stub", "", "END LIBRARY"]
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"controller_stub: {number(size_x)} x {number(size_y)} um, {facing} pins")


if __name__ == "__main__":
    main()
