#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

# PHY pins face the die's bottom edge only when the lane is upright or mirrored about y.
UPRIGHT = {"N", "FN"}
TOLERANCE = 0.001


class Unparsed(Exception):
    pass


def macro_size(path, master):
    text = Path(path).read_text()
    block = re.search(rf"^\s*MACRO\s+{re.escape(master)}\s*$(.*?)^\s*END\s+{re.escape(master)}\s*$", text, re.S | re.M)
    if not block:
        raise Unparsed(f"{path}: no MACRO {master}")
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", block.group(1), re.M)
    if not size:
        raise Unparsed(f"{path}: MACRO {master} has no SIZE")
    return float(size.group(1)), float(size.group(2))


def read_def(path, master):
    text = Path(path).read_text()
    units = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
    die = re.search(r"^\s*DIEAREA\s+([^;]*);", text, re.M)
    section = re.search(r"^\s*COMPONENTS\s+\d+\s*;(.*?)^\s*END\s+COMPONENTS\b", text, re.S | re.M)
    design = re.search(r"^\s*DESIGN\s+(\S+)\s*;", text, re.M)
    if not (units and die and section and design):
        raise Unparsed(f"{path}: UNITS, DIEAREA, DESIGN or COMPONENTS is missing")
    scale = float(units.group(1))
    points = re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", die.group(1))
    if len(points) < 2 or len(points) * 2 != len(re.findall(r"-?\d+", die.group(1))):
        raise Unparsed(f"{path}: DIEAREA not understood")
    points = [(int(x) / scale, int(y) / scale) for x, y in points]
    if len(points) == 2:
        (x1, y1), (x2, y2) = points
        points = [(x1, y1), (x1, y2), (x2, y2), (x2, y1)]

    lanes = []
    for entry in section.group(1).split(";"):
        entry = entry.strip()
        if not entry:
            continue
        match = re.match(r"-\s+(\S+)\s+(\S+)", entry)
        if not match:
            raise Unparsed(f"{path}: component not understood: {entry[:80]}")
        if match.group(2) != master:
            continue
        place = re.search(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", entry)
        lanes.append({
            "name": match.group(1),
            "x": int(place.group(2)) / scale if place else None,
            "y": int(place.group(3)) / scale if place else None,
            "orient": place.group(4) if place else None,
        })
    return design.group(1), points, lanes


def die_span(points, y):
    # Left and right die edges along a horizontal line, for a rectilinear outline
    crossings = []
    for (x1, y1), (x2, y2) in zip(points, points[1:] + points[:1]):
        if abs(x1 - x2) < TOLERANCE and min(y1, y2) < y < max(y1, y2):
            crossings.append(x1)
    if len(crossings) < 2:
        return None
    return min(crossings), max(crossings)


def lane_number(name):
    match = re.search(r"(\d+)$", name)
    return int(match.group(1)) if match else None


def main():
    parser = argparse.ArgumentParser(description="Hold the channels between the top's lanes to their limit.")
    parser.add_argument("--def", dest="def_path", required=True, help="top-level DEF")
    parser.add_argument("--lef", required=True, help="LEF with the lane's MACRO")
    parser.add_argument("--master", default="tpf_lane", help="the lane's master")
    parser.add_argument("--lanes", type=int, default=8, help="number of lanes")
    parser.add_argument("--limit", type=float, default=12.0, help="widest channel, um")
    parser.add_argument("--edges", nargs="*", default=["bottom", "left", "right"],
                        choices=["bottom", "left", "right"], help="die edges whose channel to the lanes is held too")
    args = parser.parse_args()

    try:
        for path in (args.def_path, args.lef):
            if not Path(path).is_file():
                raise Unparsed(f"{path}: no such file")
        width, height = macro_size(args.lef, args.master)
        name, die, lanes = read_def(args.def_path, args.master)
    except Unparsed as error:
        print(f"CHANNELS FAIL: {error}")
        return 1

    misses = []
    if len(lanes) != args.lanes:
        misses.append(f"{len(lanes)} instances of {args.master}, not {args.lanes}")
    for lane in lanes:
        if lane["x"] is None:
            misses.append(f"{lane['name']} is not placed")
        elif lane["orient"] not in UPRIGHT:
            misses.append(f"{lane['name']} is {lane['orient']}, so its PHY pins do not face the bottom edge")
        if lane_number(lane["name"]) is None:
            misses.append(f"{lane['name']} carries no lane number")
    if misses:
        print("\n".join(f"MISS: {miss}" for miss in misses))
        print(f"CHANNELS FAIL {name}: {len(misses)} misses")
        return 1

    # ORDER AND ROW
    lanes.sort(key=lambda lane: lane_number(lane["name"]))
    numbers = [lane_number(lane["name"]) for lane in lanes]
    if numbers != list(range(args.lanes)):
        misses.append(f"lane numbers are {numbers}, not 0 to {args.lanes - 1}")
    bottom = min(lane["y"] for lane in lanes)
    for lane in lanes:
        if abs(lane["y"] - bottom) > TOLERANCE:
            misses.append(f"{lane['name']} sits at y {lane['y']:.3f}, off the row at {bottom:.3f}")
    for left, right in zip(lanes, lanes[1:]):
        if right["x"] <= left["x"]:
            misses.append(f"{right['name']} at x {right['x']:.3f} is not right of {left['name']} at {left['x']:.3f}")

    # CHANNELS
    channels = []
    for left, right in zip(lanes, lanes[1:]):
        gap = right["x"] - (left["x"] + width)
        channels.append(gap)
        if gap < -TOLERANCE:
            misses.append(f"{left['name']} and {right['name']} overlap by {-gap:.3f} um")
        elif gap > args.limit + TOLERANCE:
            misses.append(f"channel {left['name']} to {right['name']} is {gap:.3f} um")

    # DIE EDGES
    die_bottom = min(y for _, y in die)
    span = die_span(die, bottom + height / 2)
    edge_gaps = {"bottom": bottom - die_bottom}
    if span is None:
        misses.append("the die outline does not cross the lane row")
    else:
        edge_gaps["left"] = lanes[0]["x"] - span[0]
        edge_gaps["right"] = span[1] - (lanes[-1]["x"] + width)
    for edge in args.edges:
        if edge not in edge_gaps:
            continue
        if edge_gaps[edge] < -TOLERANCE:
            misses.append(f"the lanes cross the die's {edge} edge by {-edge_gaps[edge]:.3f} um")
        elif edge_gaps[edge] > args.limit + TOLERANCE:
            misses.append(f"the channel to the die's {edge} edge is {edge_gaps[edge]:.3f} um")

    for miss in misses:
        print(f"MISS: {miss}")
    edges = ", ".join(f"{edge} {edge_gaps[edge]:.3f}" for edge in args.edges if edge in edge_gaps)
    verdict = "FAIL" if misses else "PASS"
    widths = f"{min(channels):.3f} to {max(channels):.3f} um" if channels else "none"
    print(f"CHANNELS {verdict} {name}: {len(lanes)} lanes left to right at y {bottom:.3f}, channels "
          f"{widths}, die edges {edges} um, limit {args.limit:g} um")
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
