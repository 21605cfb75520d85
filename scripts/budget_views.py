#!/usr/bin/env python3
"""Budget view of a partition for the top's repair.

The partition's timing view (from write_timing_model) gives the top the partition's real
delays, so the top's repair sees the flat slack through each port and may use any part of the
port's budget that the partition leaves free. The budget view moves each port's arc by the
partition's own slack through that port with its ports at their budgets (the 'lane' table of
flow/common/lane_edge_timing.tcl):

- setup: each input's setup constraint and each output's clock-to-output delay grow by the
  partition's setup slack through the port;
- hold: each input's hold constraint grows by the partition's hold slack through the port, and
  each output's clock-to-output delay shrinks by it.

A top that meets timing with the budget views then holds its own share of every port within the
partition's budget. Transition tables, capacitances and the clock pins' arcs stay as they are.
"""
import argparse
import csv
import re
import sys

TABLES = {
    "setup": {"input": ("setup_rising", ("rise_constraint", "fall_constraint"), 1),
              "output": ("rising_edge", ("cell_rise", "cell_fall"), 1)},
    "hold": {"input": ("hold_rising", ("rise_constraint", "fall_constraint"), 1),
             "output": ("rising_edge", ("cell_rise", "cell_fall"), -1)},
}


def read_slacks(path, check):
    """{(port, clock): (direction, slack)} from the partition's slack table"""
    column = f"{check}_slack"
    slacks = {}
    with open(path, newline="") as handle:
        for row in csv.DictReader(handle, delimiter="\t"):
            if column not in row or "port" not in row:
                raise SystemExit(f"FAIL: {path} has no {column} column")
            # A port held constant by the mode, or without a path of this check, keeps its arc.
            if row[column] in ("", None, "constant"):
                continue
            slacks[(row["port"], row["clock"])] = (row["direction"], float(row[column]))
    if not slacks:
        raise SystemExit(f"FAIL: no {check} slack in {path}")
    return slacks


def shift_values(line, offset):
    """The line with every number inside its quotes moved by offset"""
    def shift(match):
        numbers = [float(value) for value in match.group(1).split(",")]
        return '"' + ",".join(f"{value + offset:.3f}" for value in numbers) + '"'
    return re.sub(r'"([-0-9.eE+,\s]+)"', shift, line)


def rewrite(lines, slacks, check):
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
                direction, slack = slacks[key]
                timing_type, tables, sign = TABLES[check][direction]
                if timing["type"] == timing_type and table in tables:
                    offset = sign * slack
                    moved[key] = slack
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
    parser.add_argument("--check", required=True, choices=sorted(TABLES), help="setup for the slow view, hold for the fast")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    slacks = read_slacks(args.slacks, args.check)
    with open(args.liberty) as handle:
        lines = handle.readlines()
    out, moved = rewrite(lines, slacks, args.check)
    missing = sorted(f"{port} ({clock})" for port, clock in slacks if (port, clock) not in moved)
    if missing:
        print(f"FAIL: {len(missing)} ports of the table have no {args.check} arc in {args.liberty}: "
              f"{' '.join(missing[:8])}")
        return 1
    with open(args.output, "w") as handle:
        handle.write(f"/* Budget view for the top's repair, written by scripts/budget_views.py from\n"
                     f"   {args.liberty} and {args.slacks} ({args.check}). Not for sign-off. */\n")
        handle.writelines(out)
    values = [moved[key] for key in moved]
    print(f"budget view: {len(moved)} {args.check} arcs moved, by {min(values):.1f} to {max(values):.1f} ps, "
          f"written to {args.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
