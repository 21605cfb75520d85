#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|[\w$]+)\s*\((.*?)\);", re.MULTILINE | re.DOTALL)
PIN = re.compile(r"\.(\w+)\(([^()]*)\)")
OUTPUT_PINS = {"Y", "QN", "Q", "CON", "SN", "GCLK", "H", "L"}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--flops", required=True, help="text that the flops' instance names contain")
    parser.add_argument("--reset", required=True, help="instance name of the reset register")
    args = parser.parse_args()

    text = Path(args.netlist).read_text()
    instances = []
    for match in INSTANCE.finditer(text):
        pins = {pin: net.strip() for pin, net in PIN.findall(match.group(3))}
        instances.append((match, match.group(1), match.group(2).lstrip("\\").strip(), pins))

    # RESET NETS
    # Each net's value once the reset register holds 1, followed through inverters and buffers
    registers = [pins for _, _, name, pins in instances if name.split("$")[0] == args.reset]
    if len(registers) != 1 or "QN" not in registers[0]:
        print(f"no single reset register {args.reset}")
        return 1
    released = {registers[0]["QN"]: 0}
    grown = True
    while grown:
        grown = False
        for _, cell, _, pins in instances:
            source, target = pins.get("A"), pins.get("Y")
            if source in released and target and target not in released:
                if cell.startswith("INV"):
                    released[target] = 1 - released[source]
                    grown = True
                elif cell.startswith("BUF"):
                    released[target] = released[source]
                    grown = True

    # GATES AT THE D INPUTS
    drivers = {}
    for index, (_, _, _, pins) in enumerate(instances):
        for pin, net in pins.items():
            if pin in OUTPUT_PINS:
                drivers[net] = index
    flops = [(name, pins) for _, cell, name, pins in instances if cell.startswith("DFF") and args.flops in name]
    if not flops:
        print(f"no flop matches {args.flops}")
        return 1

    edits = {}
    for name, pins in flops:
        index = drivers.get(pins.get("D"))
        if index is None:
            print(f"no gate drives the D input of {name}")
            return 1
        _, _, gate, gate_pins = instances[index]
        tied = {pin: released[net] for pin, net in gate_pins.items() if pin not in OUTPUT_PINS and net in released}
        if not tied:
            print(f"the gate {gate} before {name} has no reset input")
            return 1
        edits[index] = tied

    # PATCHED COPY
    # Each reset input is tied to its value out of reset.
    pieces = []
    last = 0
    for index in sorted(edits):
        match = instances[index][0]
        body = match.group(0)
        for pin, value in edits[index].items():
            body = re.sub(rf"\.{pin}\([^()]*\)", f".{pin}(1'b{value})", body)
        pieces.append(text[last:match.start()])
        pieces.append(body)
        last = match.end()
    pieces.append(text[last:])
    Path(args.out).parent.mkdir(parents=True, exist_ok=True)
    Path(args.out).write_text("".join(pieces))
    print(f"reset taken off {len(flops)} flops at {len(edits)} gates: {' '.join(name for name, _ in flops)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
