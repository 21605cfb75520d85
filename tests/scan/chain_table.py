#!/usr/bin/env python3
import argparse
import csv
import re
import sys

TRACED = re.compile(r"^FLOPS chain (\d+) (\S+): (\d+) scan flops$")


# Chain numbers of a table cell such as "0, 2, 4, 6 (lanes 0 to 3)" or "16 to 19"
def chain_numbers(text):
    numbers = []
    for part in re.sub(r"\(.*?\)", "", text).split(","):
        words = part.split()
        if len(words) == 1 and words[0].isdigit():
            numbers.append(int(words[0]))
        elif len(words) == 3 and words[1] == "to" and words[0].isdigit() and words[2].isdigit():
            numbers.extend(range(int(words[0]), int(words[2]) + 1))
        else:
            raise ValueError(f"chains '{text}' are not numbers or ranges")
    return numbers


def read_table(path):
    chains = {}
    with open(path, newline="") as handle:
        for row in csv.DictReader(handle):
            length = re.match(r"\d+", row["Flip-flops"].strip())
            inverts = row["Inverts"].strip()
            if not length or inverts not in ("yes", "no"):
                raise ValueError(f"row '{row['Chains']}' needs a length and yes or no under Inverts")
            for number in chain_numbers(row["Chains"]):
                if number in chains:
                    raise ValueError(f"chain {number} is listed twice")
                chains[number] = (row["Clock"].strip("` "), int(length.group(0)), inverts == "yes")
    return chains


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--table", required=True)
    parser.add_argument("flops_log", help="the chain trace's output")
    args = parser.parse_args()

    try:
        table = read_table(args.table)
    except (OSError, KeyError, ValueError) as error:
        print(f"TABLE FAIL: {args.table}: {error}")
        return 1
    traced = {}
    with open(args.flops_log) as handle:
        for line in handle:
            found = TRACED.match(line.strip())
            if found:
                traced[int(found.group(1))] = (found.group(2).rpartition(":")[2], int(found.group(3)))

    # Each chain shifts through inverting flops, so it inverts when its length is odd.
    # The flush then shows whether the chain really inverts as its length says.
    faults = 0
    for index in sorted(set(table) | set(traced)):
        if index not in traced:
            print(f"TABLE FAIL: chain {index} of the table is not in the netlist")
            faults += 1
            continue
        if index not in table:
            print(f"TABLE FAIL: chain {index} of the netlist is not in the table")
            faults += 1
            continue
        clock, length = traced[index]
        table_clock, table_length, table_inverts = table[index]
        inverts = length % 2 == 1
        print(f"TABLE chain {index} {clock}: {length} scan flops, inverts {'yes' if inverts else 'no'}")
        if clock != table_clock:
            print(f"TABLE FAIL: chain {index} is on {clock}, the table gives {table_clock}")
            faults += 1
        if length != table_length:
            print(f"TABLE FAIL: chain {index} ({clock}) holds {length} scan flops, the table gives {table_length}")
            faults += 1
        if inverts != table_inverts:
            print(f"TABLE FAIL: chain {index} ({clock}) of {length} scan flops "
                  f"{'inverts' if inverts else 'does not invert'}, the table says it "
                  f"{'does' if table_inverts else 'does not'}")
            faults += 1

    if faults:
        print(f"TABLE FAIL: {faults} differences from {args.table}")
        return 1
    print(f"TABLE PASS: {len(table)} chains as {args.table}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
