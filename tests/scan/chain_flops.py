#!/usr/bin/env python3
import argparse
import re
import sys

OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L"}
STATEMENT = re.compile(r"^\s*(\S+)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)\s*$", re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*((?:\\\S+\s)|[^()]*?)\s*\)", re.S)
MODULE = re.compile(r"\bmodule\s+(\S+)\s*\((.*?)\);(.*?)\bendmodule", re.S)


def parse(paths):
    modules = {}
    for path in paths:
        with open(path) as handle:
            source = re.sub(r"//[^\n]*", "", handle.read())
        for match in MODULE.finditer(source):
            name, _, body = match.groups()
            inputs = set()
            instances = []
            for statement in body.split(";"):
                words = statement.split()
                if not words:
                    continue
                if words[0] in ("input", "output", "inout", "wire"):
                    if words[0] == "input":
                        inputs.add(words[-1])
                    continue
                found = STATEMENT.match(statement)
                if not found:
                    continue
                cell, instance, pins = found.groups()
                connections = {pin: net.strip() for pin, net in PIN.findall(pins)}
                instances.append((cell, instance.lstrip("\\"), connections))
            modules[name] = {"inputs": inputs, "instances": instances}
    return modules


def is_scan_flop(cell):
    return cell.startswith("SDFH")


def is_plain_flop(cell):
    return cell.startswith("DFF")


# Input port behind a clock net, through buffers, inverters and clock gates
def clock_port(module, net, drivers):
    for _ in range(64):
        if net in module["inputs"]:
            return net
        driver = drivers.get(net)
        if driver is None:
            return None
        cell, connections = driver
        net = connections.get("CLK", connections.get("A"))
        if net is None:
            return None
    return None


# Scan flops by (instance prefix, clock port)
def domains(modules, name):
    module = modules[name]
    drivers = {}
    for cell, _, connections in module["instances"]:
        for pin, net in connections.items():
            if pin in OUTPUT_PINS:
                drivers[net] = (cell, connections)
    counts = {}
    for cell, instance, connections in module["instances"]:
        if is_scan_flop(cell):
            key = ("", clock_port(module, connections.get("CLK"), drivers))
            counts[key] = counts.get(key, 0) + 1
        elif is_plain_flop(cell):
            key = ("", "no scan")
            counts[key] = counts.get(key, 0) + 1
        elif cell in modules:
            for (prefix, port), count in domains(modules, cell).items():
                outer = clock_port(module, connections.get(port), drivers) if port else None
                path = instance if not prefix else instance + "/" + prefix
                key = (path, outer)
                counts[key] = counts.get(key, 0) + count
    return counts


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("netlists", nargs="+")
    args = parser.parse_args()

    modules = parse(args.netlists)
    if args.top not in modules:
        sys.exit(f"FLOPS FAIL: no module {args.top}")
    counts = domains(modules, args.top)

    # A chain is CLOCK (the top's own flops on that port) or INSTANCE:CLOCK (the flops of a
    # hardened block whose clock pin traces back to that port).
    lengths = []
    faults = 0
    for index, chain in enumerate(args.chains.split()):
        prefix, _, port = chain.rpartition(":")
        count = counts.pop((prefix, port), 0)
        if count == 0:
            print(f"FLOPS FAIL: chain {index} ({chain}) has no scan flop")
            faults += 1
        print(f"FLOPS chain {index} {chain}: {count} scan flops")
        lengths.append(count)
    for (prefix, port), count in sorted(counts.items(), key=str):
        print(f"FLOPS FAIL: {count} flops under '{prefix}' on clock '{port}' belong to no chain")
        faults += 1
    print("FLOPS lengths " + " ".join(str(length) for length in lengths))
    sys.exit(1 if faults else 0)


if __name__ == "__main__":
    main()
