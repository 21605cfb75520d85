#!/usr/bin/env python3
"""Table of the top's share of each lane port budget, in reStructuredText.

Reads the SS and FF summaries that flow/common/lane_edge_timing.tcl writes
(edge_summary.tsv) and prints one row a port group: the budget and the share
at each corner, the minimum and its equivalent at each corner, and the flat
slacks.
"""
import argparse
import csv
import sys


def read(path):
    with open(path, newline="") as handle:
        rows = {(row["port"], row["clock"]): row for row in csv.DictReader(handle, delimiter="\t")}
    if not rows:
        raise SystemExit(f"FAIL: no port group in {path}")
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--slow", required=True, help="edge_summary.tsv of the SS session")
    parser.add_argument("--fast", required=True, help="edge_summary.tsv of the FF session")
    parser.add_argument("--title", required=True)
    args = parser.parse_args()

    slow = read(args.slow)
    fast = read(args.fast)
    if set(slow) != set(fast):
        print("FAIL: the two sessions hold different port groups", file=sys.stderr)
        return 1

    columns = ["Port", "Clock", "Budget", "Share SS", "Share FF", "Flat setup SS",
               "Minimum", "Equivalent SS", "Equivalent FF", "Flat hold FF"]
    print(f".. list-table:: {args.title}")
    print("   :header-rows: 1")
    print()
    print("   * - " + "\n     - ".join(columns))
    for key in sorted(slow):
        s, f = slow[key], fast[key]
        cells = [f"``{key[0]}``", key[1], s["budget_max"], s["share_max"], f["share_max"], s["flat_setup"],
                 s["budget_min"], s["share_min"], f["share_min"], f["flat_hold"]]
        print("   * - " + "\n     - ".join(cell if cell not in ("", None) else "-" for cell in cells))
    return 0


if __name__ == "__main__":
    sys.exit(main())
