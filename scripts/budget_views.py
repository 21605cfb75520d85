#!/usr/bin/env python3
"""Budget view of a partition for the top's repair.

The partition's timing view (from write_timing_model) gives the top the partition's real
delays, so the top's repair sees the flat slack through each port and may use any part of the
port's budget that the partition leaves free. The budget view of a corner moves each port's arc
by the partition's own slack at that corner through that port with its ports at their budgets
(the 'lane' table of flow/common/lane_edge_timing.tcl):

- each input's setup constraint grows by the setup slack, and its hold constraint by the hold
  slack;
- each output's clock-to-output delay, one table for both checks, grows by the setup slack in
  the slow view and shrinks by the hold slack in the fast view.

Every hold move is larger by --hold-margin, since hold through a port reads worse in the flat
chip than in the top's run with the partition's view (12.7 ps at a lane's phy_ready at FF).

A top that meets timing with the budget views then holds its own share of every port within the
partition's budget. Transition tables, capacitances and the clock pins' arcs stay as they are.
"""
import argparse
import csv
import re
import sys

CONSTRAINTS = ("rise_constraint", "fall_constraint")
DELAYS = ("cell_rise", "cell_fall")

# (direction, timing type) -> (tables, check whose slack moves it, sign), by view
MOVES = {
    "slow": {("input", "setup_rising"): (CONSTRAINTS, "setup", 1),
             ("input", "hold_rising"): (CONSTRAINTS, "hold", 1),
             ("output", "rising_edge"): (DELAYS, "setup", 1)},
    "fast": {("input", "setup_rising"): (CONSTRAINTS, "setup", 1),
             ("input", "hold_rising"): (CONSTRAINTS, "hold", 1),
             ("output", "rising_edge"): (DELAYS, "hold", -1)},
}


def read_slacks(path):
    """{(port, clock): (direction, {check: slack})} from the partition's slack table"""
    slacks = {}
    with open(path, newline="") as handle:
        for row in csv.DictReader(handle, delimiter="\t"):
            for column in ("port", "clock", "direction", "setup_slack", "hold_slack"):
                if column not in row:
                    raise SystemExit(f"FAIL: {path} has no {column} column")
            # A port held constant by the mode, or without a path of a check, keeps that arc.
            values = {}
            for check in ("setup", "hold"):
                value = row[f"{check}_slack"]
                if value not in ("", None, "constant"):
                    values[check] = float(value)
            if values:
                slacks[(row["port"], row["clock"])] = (row["direction"], values)
    if not slacks:
        raise SystemExit(f"FAIL: no slack in {path}")
    return slacks


def shift_values(line, offset):
    """The line with every number inside its quotes moved by offset"""
    def shift(match):
        numbers = [float(value) for value in match.group(1).split(",")]
        return '"' + ",".join(f"{value + offset:.3f}" for value in numbers) + '"'
    return re.sub(r'"([-0-9.eE+,\s]+)"', shift, line)


def rewrite(lines, slacks, view, hold_margin):
    out = []
    pin = None
    pin_depth = None
    timing = None
    table = None
    depth = 0
    moved = {}
    for line in lines:
        stripped = line.strip()
        match = re.match(r'pin\s*\(\s*"?([^")]+)"?\s*\)\s*\{', stripped)
        if match:
            pin = match.group(1)
            pin_depth = depth
        elif pin is not None and re.match(r"timing\s*\(\s*\)\s*\{", stripped):
            timing = {"depth": depth, "related": None, "type": None}
        elif timing is not None:
            related = re.match(r'related_pin\s*:\s*"?([^";]+)"?\s*;', stripped)
            kind = re.match(r"timing_type\s*:\s*(\w+)\s*;", stripped)
            if related:
                timing["related"] = related.group(1)
            elif kind:
                timing["type"] = kind.group(1)
            else:
                opened = re.match(r"(\w+)\s*\(", stripped)
                if opened and "{" in stripped:
                    table = opened.group(1)

        offset = 0.0
        if timing is not None and table is not None and "values" in stripped or (
                timing is not None and table is not None and stripped.startswith('"')):
            key = (pin, timing["related"])
            if key in slacks:
                direction, values = slacks[key]
                move = MOVES[view].get((direction, timing["type"]))
                if move and table in move[0] and move[1] in values:
                    amount = values[move[1]] + (hold_margin if move[1] == "hold" else 0.0)
                    offset = move[2] * amount
                    moved[(key, timing["type"])] = amount
        out.append(shift_values(line, offset) if offset else line)

        depth += line.count("{") - line.count("}")
        if table is not None and "}" in line and timing is not None and depth <= timing["depth"] + 1:
            table = None
        if timing is not None and depth <= timing["depth"]:
            timing = None
            table = None
        if pin is not None and depth <= pin_depth:
            pin = None
    return out, moved


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--liberty", required=True, help="the partition's timing view")
    parser.add_argument("--slacks", required=True, help="the partition's slack table (lane_slacks.tsv)")
    parser.add_argument("--view", required=True, choices=sorted(MOVES), help="slow or fast view")
    parser.add_argument("--hold-margin", type=float, default=0.0, help="ps added to every hold move")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    slacks = read_slacks(args.slacks)
    with open(args.liberty) as handle:
        lines = handle.readlines()
    out, moved = rewrite(lines, slacks, args.view, args.hold_margin)
    missing = []
    for (port, clock), (direction, values) in sorted(slacks.items()):
        for (kind, timing_type), (tables, check, sign) in MOVES[args.view].items():
            if kind == direction and check in values and ((port, clock), timing_type) not in moved:
                missing.append(f"{port} ({clock}, {timing_type})")
    if missing:
        print(f"FAIL: {len(missing)} arcs of the table's ports are not in {args.liberty}: {' '.join(missing[:8])}")
        return 1
    with open(args.output, "w") as handle:
        handle.write(f"/* Budget view for the top's repair, written by scripts/budget_views.py from\n"
                     f"   {args.liberty} and {args.slacks} ({args.view} view). Not for sign-off. */\n")
        handle.writelines(out)
    values = [moved[key] for key in moved]
    print(f"budget view: {len(moved)} arcs moved, by {min(values):.1f} to {max(values):.1f} ps, "
          f"written to {args.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
