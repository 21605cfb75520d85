#!/usr/bin/env python3
import argparse
import csv
import re
import statistics
import sys
import textwrap
from collections import Counter, defaultdict

EDGE_ORDER = ["left", "right", "bottom", "notch vertical", "notch horizontal", "top", "over die"]
VERTICAL_EDGES = {"left", "right", "notch vertical"}
SHORT_DIRECTION = {"input": "in", "output": "out", "inout": "inout"}
BIT = re.compile(r"^(?P<bus>.+)\[(?P<index>\d+)\]$")


def along(row):
    return row["y"] if row["edge"] in VERTICAL_EDGES else row["x"]


def axis(edge):
    return "y" if edge in VERTICAL_EDGES else "x"


def read_pins(path):
    with open(path, newline="") as handle:
        rows = list(csv.DictReader(handle))
    for row in rows:
        for key in ("gap", "x", "y", "width", "height"):
            row[key] = float(row[f"{key}_um"])
    return rows


def check(design, rows):
    faults = []
    if not rows:
        faults.append(f"{design}: no pins")
    for row in rows:
        if row["use"] not in ("power", "ground") and row["edge"] not in EDGE_ORDER[:-1]:
            faults.append(f"{design}: {row['pin']} lies on no edge ({row['edge']})")
    for use, rail in (("power", "VDD"), ("ground", "VSS")):
        if not any(row["use"] == use for row in rows):
            faults.append(f"{design}: no {rail} pin")
    return faults


# REFERENCE
# Every shape of a design must stand where the reference layout has it, with the same
# layer, size and edge.
SHAPE_KEYS = ("pin", "direction", "use", "edge", "gap_um", "layer", "x_um", "y_um", "width_um", "height_um")


def shape_text(shape):
    pin, direction, use, edge, gap, layer, x, y, width, height = shape
    return f"{pin} ({direction}, {edge}) on {layer} at ({x}, {y}), {width} by {height}"


def compare(design, rows, reference_rows, reference_name, shown=5):
    if not reference_rows:
        return [f"{design}: {reference_name} holds no pins of {design}"]
    shapes = Counter(tuple(row[key] for key in SHAPE_KEYS) for row in rows)
    reference = Counter(tuple(row[key] for key in SHAPE_KEYS) for row in reference_rows)
    if shapes == reference:
        return []
    extra = sorted((shapes - reference).elements())
    missing = sorted((reference - shapes).elements())
    faults = [f"{design}: {len(extra)} pin shapes not in {reference_name}, {len(missing)} of {reference_name} missing"]
    faults.extend(f"{design}: only here: {shape_text(shape)}" for shape in extra[:shown])
    faults.extend(f"{design}: only in {reference_name}: {shape_text(shape)}" for shape in missing[:shown])
    return faults


def format_number(value):
    return f"{value:.3f}"


def pitch_text(steps):
    if not steps:
        return ""
    middle = statistics.median(steps)
    low, high = min(steps), max(steps)
    if high - low < 0.0015:
        return format_number(middle)
    return f"{format_number(middle)} ({format_number(low)} to {format_number(high)})"


# BUS SUMMARY
# Bits of one bus on one edge, cut where the index jumps or neighbouring bits stand further
# apart than the split gap, so that each lane's PHY word stands in a row of its own.
def bus_rows(rows, split_gap):
    groups = defaultdict(list)
    for row in rows:
        if row["use"] in ("power", "ground"):
            continue
        match = BIT.match(row["pin"])
        bus, index = (match["bus"], int(match["index"])) if match else (row["pin"], None)
        groups[(bus, row["edge"])].append((index, row))

    summary = []
    for (bus, edge), members in groups.items():
        members.sort(key=lambda member: (member[0] if member[0] is not None else -1, along(member[1])))
        runs = [[members[0]]]
        for previous, member in zip(members, members[1:]):
            step = abs(along(member[1]) - along(previous[1]))
            if member[0] != previous[0] + 1 or step > split_gap:
                runs.append([])
            runs[-1].append(member)
        for run in runs:
            first, last = run[0], run[-1]
            if first[0] is None:
                label = bus
            elif len(run) == 1:
                label = f"{bus}[{first[0]}]"
            else:
                label = f"{bus}[{last[0]}:{first[0]}]"
            steps = [along(b[1]) - along(a[1]) for a, b in zip(run, run[1:])]
            if steps and not (all(step > 0 for step in steps) or all(step < 0 for step in steps)):
                pitch = "not in bit order"
            else:
                pitch = pitch_text([abs(step) for step in steps])
            positions = [along(member[1]) for member in run]
            summary.append({
                "label": label,
                "count": len(run),
                "edge": edge,
                "layers": ", ".join(sorted({member[1]["layer"] for member in run})),
                "direction": SHORT_DIRECTION.get(first[1]["direction"], first[1]["direction"]),
                "first": f"{axis(edge)} = {format_number(along(first[1]))}",
                "last": f"{axis(edge)} = {format_number(along(last[1]))}" if len(run) > 1 else "",
                "pitch": pitch,
                "key": (EDGE_ORDER.index(edge), min(positions)),
            })
    summary.sort(key=lambda entry: entry["key"])
    return summary


# SUPPLY STRAPS
# The pitch is the most common step between strap centres. Straps off that grid, such as
# extra ones over a lane's pin column, are listed by position.
def supply_rows(rows):
    rails = defaultdict(list)
    for row in rows:
        if row["use"] in ("power", "ground"):
            rails[(row["pin"], row["layer"])].append(row)
    summary = []
    for (net, layer), straps in sorted(rails.items()):
        upright = statistics.median(row["height"] for row in straps) > statistics.median(row["width"] for row in straps)
        across = "x" if upright else "y"
        centres = sorted(row[across] for row in straps)
        steps = [round(b - a, 3) for a, b in zip(centres, centres[1:])]
        pitch = max(set(steps), key=steps.count) if steps else None
        off_grid = []
        if pitch:
            def on_grid(origin, centre):
                turns = (centre - origin) / pitch
                return abs(turns - round(turns)) * pitch < 0.002
            origin = max(centres, key=lambda start: sum(on_grid(start, centre) for centre in centres))
            off_grid = [centre for centre in centres if not on_grid(origin, centre)]
        widths = sorted({row["width"] if upright else row["height"] for row in straps})
        lengths = sorted({row["height"] if upright else row["width"] for row in straps})
        summary.append({
            "net": net,
            "layer": layer,
            "straps": len(straps),
            "direction": "vertical" if upright else "horizontal",
            "width": ", ".join(format_number(value) for value in widths),
            "length": ", ".join(format_number(value) for value in lengths),
            "pitch": format_number(pitch) if pitch else "",
            "span": f"{across} = {format_number(centres[0])} to {format_number(centres[-1])}",
            "off_grid": f"{len(off_grid)}, {across} = " + ", ".join(format_number(value) for value in off_grid)
            if off_grid else "none",
        })
    return summary


def list_table(title, header, rows, indent="   "):
    lines = [f".. list-table:: {title}", f"{indent}:header-rows: 1", ""]
    for cells in [header] + rows:
        lines.append(f"{indent}* - {cells[0]}")
        lines.extend(f"{indent}  - {cell}" if cell != "" else f"{indent}  -" for cell in cells[1:])
    return lines


def code(text):
    return f"``{text}``" if text else ""


def section(design, rows, split_gap):
    lines = [design, "-" * len(design), ""]
    edges = sorted({row["edge"] for row in rows if row["use"] not in ("power", "ground")}, key=EDGE_ORDER.index)
    signals = sum(1 for row in rows if row["use"] not in ("power", "ground"))
    lines.append(textwrap.fill(f"{signals} signal pins on the edges {', '.join(edges)}.", 78))
    lines.append("")

    lines.extend(list_table(
        "Signal pins by bus",
        ["Pins", "Dir", "Edge", "Layers", "First bit", "Last bit", "Pitch"],
        [[code(entry["label"]), entry["direction"], entry["edge"], entry["layers"], entry["first"], entry["last"],
          entry["pitch"]] for entry in bus_rows(rows, split_gap)]))
    lines.append("")

    lines.extend(list_table(
        "Supply pins",
        ["Net", "Layer", "Straps", "Direction", "Width", "Length", "Pitch", "Centres", "Off the pitch"],
        [[code(entry["net"]), entry["layer"], str(entry["straps"]), entry["direction"], entry["width"],
          entry["length"], entry["pitch"], entry["span"], entry["off_grid"]] for entry in supply_rows(rows)]))
    lines.append("")

    lines.append(".. csv-table:: Every pin shape")
    lines.append("   :header: Pin, Dir, Edge, Gap, Layer, x, y, Width, Height")
    lines.append("")
    ordered = sorted(rows, key=lambda row: (EDGE_ORDER.index(row["edge"]), row["pin"] if row["edge"] == "over die"
                                            else "", along(row) if row["edge"] != "over die" else row["x"] + row["y"]))
    for row in ordered:
        cells = [row["pin"], SHORT_DIRECTION.get(row["direction"], row["direction"]), row["edge"],
                 format_number(row["gap"]), row["layer"]] + [format_number(row[key]) for key in
                                                           ("x", "y", "width", "height")]
        lines.append("   " + ", ".join(f'"{cell}"' if "," in cell else cell for cell in cells))
    lines.append("")
    return lines


def main():
    parser = argparse.ArgumentParser(description="pin tables from the pin reports of final layouts")
    parser.add_argument("--out", required=True, help="reStructuredText file to write")
    parser.add_argument("--run", default="", help="name of the run whose layouts were read")
    parser.add_argument("--split-gap", type=float, default=20.0,
                        help="um between neighbouring bits that starts a new summary row")
    parser.add_argument("--title", default="Pin tables", help="title of the generated document")
    parser.add_argument("--command", default="make pin-table DOC_UPDATE=1",
                        help="make command quoted as the one that writes the document")
    parser.add_argument("--reference", action="append", default=[],
                        help="pin report of a layout whose pin shapes its design must repeat, once per report")
    parser.add_argument("--reference-name", default="the reference", help="name of the reference layouts in the text")
    parser.add_argument("reports", nargs="+", help="CSV files written by flow/common/pin_report.tcl")
    args = parser.parse_args()

    designs = []
    faults = []
    for path in args.reports:
        try:
            rows = read_pins(path)
        except (OSError, KeyError, ValueError) as error:
            faults.append(f"{path}: {error}")
            continue
        names = {row["design"] for row in rows}
        if len(names) != 1:
            faults.append(f"{path}: {len(names)} designs")
            continue
        design = names.pop()
        faults.extend(check(design, rows))
        designs.append((design, rows))

    if args.reference:
        reference_rows = []
        for path in args.reference:
            try:
                reference_rows.extend(read_pins(path))
            except (OSError, KeyError, ValueError) as error:
                faults.append(f"{path}: {error}")
        for design, rows in designs:
            faults.extend(compare(design, rows, [row for row in reference_rows if row["design"] == design],
                                  args.reference_name))
    if faults:
        for fault in faults:
            print(f"PINS FAIL: {fault}")
        return 1

    source = f"the final layouts of run ``{args.run}``" if args.run else "the final layouts"
    lines = [
        f".. Generated by scripts/pin_table.py with {args.command}. Do not edit.",
        "",
        args.title,
        "=" * len(args.title),
        "",
        textwrap.fill(
            f"These tables are generated by ``scripts/pin_table.py`` from {source} "
            f"(``{args.command}``). Positions are shape centres in um from the die's lower left "
            "corner. The pitch is the median step between neighbouring bits, with the range where the steps "
            "differ. Gap is the distance from a pin shape to its edge.", 78),
        "",
    ]
    if args.reference:
        names = " and ".join(f"``{design}``" for design, _ in designs)
        lines.extend([
            textwrap.fill(
                f"Every pin shape of {names}, supply straps included, equals that of {args.reference_name} "
                "in name, direction, edge, layer, position and size.", 78),
            "",
        ])
    for design, rows in designs:
        lines.extend(section(design, rows, args.split_gap))
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines))
    for design, rows in designs:
        print(f"PINS {design}: {len(rows)} shapes, {len(bus_rows(rows, args.split_gap))} summary rows")
        if args.reference:
            print(f"PINS {design}: every shape equals {args.reference_name}")
    print(f"PINS PASS: {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
