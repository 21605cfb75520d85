#!/usr/bin/env python3
import argparse
import csv
import sys
from pathlib import Path


# Each case prints the finding that the spare check must give for it.
def drop_spare(rows):
    instance = rows[0]["instance"]
    return [row for row in rows if row["instance"] != instance], \
        f"{instance} is not in the plan but differs from release 2.1"


def other_net(rows):
    first = rows[0]
    others = [row["net"] for row in rows if row["net"] != first["net"]]
    wrong = others[0] if others else first["net"] + "_other"
    changed = [dict(first, net=wrong)] + rows[1:]
    return changed, f"{first['instance']} {first['pin']} is on net {first['net']}, the plan gives {wrong}"


CASES = {"drop_spare": drop_spare, "other_net": other_net}


def main():
    parser = argparse.ArgumentParser(description="Write a changed copy of the ECO's used spare list.")
    parser.add_argument("--plan", required=True)
    parser.add_argument("--case", required=True, choices=sorted(CASES))
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    if not Path(args.plan).is_file():
        raise SystemExit(f"no file {args.plan}")
    with open(args.plan, newline="") as handle:
        reader = csv.DictReader(handle)
        fields = reader.fieldnames
        rows = list(reader)
    if not rows:
        raise SystemExit(f"{args.plan} lists no used spare")
    changed, finding = CASES[args.case](rows)
    Path(args.output).parent.mkdir(parents=True, exist_ok=True)
    with open(args.output, "w", newline="") as handle:
        writer = csv.DictWriter(handle, fieldnames=fields, lineterminator="\n")
        writer.writeheader()
        writer.writerows(changed)
    print(finding)
    return 0


if __name__ == "__main__":
    sys.exit(main())
