#!/usr/bin/env python3
"""Copy a DEF with some pins or components moved, for the bad inputs of the layout checks."""
import argparse
import re
import sys
from pathlib import Path

PLACE = re.compile(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \)")


def track_step(text, layer):
    match = re.search(rf"^TRACKS X -?\d+ DO \d+ STEP (\d+) LAYER {re.escape(layer)} ;", text, re.M)
    if not match:
        sys.exit(f"no TRACKS X on {layer}")
    return int(match.group(1))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_in")
    parser.add_argument("def_out")
    parser.add_argument("--pin", action="append", default=[], help="pin to move")
    parser.add_argument("--component", action="append", default=[], help="component to move")
    parser.add_argument("--dx", type=float, default=0.0, help="move right by this many um")
    parser.add_argument("--dy", type=float, default=0.0, help="move up by this many um")
    parser.add_argument("--tracks", type=int, help="move pins right by this many tracks of their own layer")
    parser.add_argument("--to", type=float, nargs=2, metavar=("X", "Y"), help="place at this point, um")
    args = parser.parse_args()

    text = Path(args.def_in).read_text()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    lines = text.splitlines(keepends=True)
    wanted = {("PINS", name) for name in args.pin} | {("COMPONENTS", name) for name in args.component}
    section = None
    current = None
    moved = set()
    for index, line in enumerate(lines):
        words = line.split()
        if len(words) >= 2 and words[0] in ("PINS", "COMPONENTS") and words[-1] == ";":
            section = words[0]
            continue
        if words[:1] == ["END"]:
            section = None
        if section is None:
            continue
        if words[:1] == ["-"]:
            current = (section, words[1]) if (section, words[1]) in wanted else None
        if current is None:
            continue
        layer = re.search(r"\+ LAYER (\S+)", line)
        if layer:
            current_layer = layer.group(1)
        place = PLACE.search(line)
        if not place:
            continue
        x, y = int(place.group(2)), int(place.group(3))
        if args.to:
            x, y = round(args.to[0] * units), round(args.to[1] * units)
        elif args.tracks is not None:
            x += args.tracks * track_step(text, current_layer)
        else:
            x, y = x + round(args.dx * units), y + round(args.dy * units)
        lines[index] = line[:place.start()] + f"+ {place.group(1)} ( {x} {y} )" + line[place.end():]
        print(f"{current[1]}: ({int(place.group(2)) / units:.3f}, {int(place.group(3)) / units:.3f}) "
              f"to ({x / units:.3f}, {y / units:.3f})")
        moved.add(current)
        current = None

    missing = sorted(name for _, name in wanted - moved)
    if missing:
        sys.exit(f"not found or not placed in {args.def_in}: {' '.join(missing)}")
    Path(args.def_out).write_text("".join(lines))


if __name__ == "__main__":
    main()
