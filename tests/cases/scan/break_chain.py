#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "scan"))
import chain_flops  # noqa: E402


# Scan flops of one clock port, in netlist order, with their SI nets
def domain_flops(module, clock):
    drivers = {}
    for cell, _, connections in module["instances"]:
        for pin, net in connections.items():
            if pin in chain_flops.OUTPUT_PINS:
                drivers[net] = (cell, connections)
    return [(instance, connections["SI"]) for cell, instance, connections in module["instances"]
            if chain_flops.is_scan_flop(cell)
            and chain_flops.clock_port(module, connections.get("CLK"), drivers) == clock]


def set_scan_input(text, instance, net):
    start = text.index(instance + " ")
    end = text.index(";", start)
    statement = re.sub(r"\.SI\([^()]*\)", f".SI({net})", text[start:end], count=1)
    return text[:start] + statement + text[end:]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--clock", required=True)
    parser.add_argument("--mode", choices=["swap", "cut", "invert"], required=True)
    parser.add_argument("netlist")
    parser.add_argument("output")
    args = parser.parse_args()

    text = Path(args.netlist).read_text()
    module = chain_flops.parse([args.netlist])[args.top]
    flops = domain_flops(module, args.clock)
    if len(flops) < 4:
        sys.exit(f"BREAK FAIL: {len(flops)} scan flops on {args.clock}")

    # Two links a third and two thirds into the netlist's flop list
    first = flops[len(flops) // 3]
    second = flops[2 * len(flops) // 3]
    if args.mode == "swap":
        text = set_scan_input(text, first[0], second[1] + " ")
        text = set_scan_input(text, second[0], first[1] + " ")
        print(f"BREAK swapped the scan inputs of {first[0]} and {second[0]}")
    elif args.mode == "cut":
        text = set_scan_input(text, first[0], "1'b0")
        print(f"BREAK cut the scan input of {first[0]}")
    else:
        # An extra inverter keeps the length and flips the parity.
        text = set_scan_input(text, first[0], "break_inverted")
        end = text.index("endmodule", text.index(f"module {args.top}"))
        inverter = f" wire break_inverted;\n INVx1_ASAP7_75t_L break_inverter (.A({first[1]} ), .Y(break_inverted));\n"
        text = text[:end] + inverter + text[end:]
        print(f"BREAK inverted the scan input of {first[0]}")
    Path(args.output).write_text(text)


if __name__ == "__main__":
    main()
