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


# Scan flops of chain INDEX in the top module, from scan_in[INDEX] to scan_out[INDEX], each
# link followed through buffers and inverters. Returns the flops and a fault or None.
def trace_chain(loads, index):
    end = f"scan_out[{index}]"
    flops = []
    net = f"scan_in[{index}]"
    while True:
        reached = []
        nets = [net]
        visited = set()
        while nets:
            current = nets.pop()
            if current in visited:
                continue
            visited.add(current)
            if current == end:
                reached.append(None)
            elif re.fullmatch(r"scan_out\[\d+\]", current):
                reached.append((current, None))
            for cell, instance, pin, connections in loads.get(current, []):
                if is_scan_flop(cell) and pin == "SI":
                    reached.append((instance, connections))
                elif not is_scan_flop(cell) and set(connections) == {"A", "Y"}:
                    nets.append(connections["Y"])
        after = flops[-1] if flops else f"scan_in[{index}]"
        if len(reached) != 1:
            return flops, f"after {after} the chain reaches {len(reached)} scan inputs or outputs"
        if reached[0] is None:
            return flops, None
        instance, connections = reached[0]
        if connections is None:
            return flops, f"ends on {instance}"
        if instance in flops:
            return flops, f"{instance} is reached twice"
        flops.append(instance)
        net = connections.get("QN")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--block-limit", action="store_true",
                        help="no chain of the top's own flops may be longer than the longest block chain")
    parser.add_argument("netlists", nargs="+")
    args = parser.parse_args()

    modules = parse(args.netlists)
    if args.top not in modules:
        sys.exit(f"FLOPS FAIL: no module {args.top}")
    module = modules[args.top]
    counts = domains(modules, args.top)

    # A chain is CLOCK (the top's own flops on that port) or INSTANCE:CLOCK (the flops of a
    # hardened block whose clock pin traces back to that port). A chain that is alone on its
    # clock holds every scan flop of that clock. Where a clock of the top has several chains,
    # each is traced in the netlist, and together they must hold every scan flop of the clock.
    chains = args.chains.split()
    drivers = {}
    for cell, _, connections in module["instances"]:
        for pin, net in connections.items():
            if pin in OUTPUT_PINS:
                drivers[net] = (cell, connections)
    loads = {}
    for cell, instance, connections in module["instances"]:
        for pin, net in connections.items():
            if pin not in OUTPUT_PINS:
                loads.setdefault(net, []).append((cell, instance, pin, connections))
    pins_of = {instance: connections for _, instance, connections in module["instances"]}
    lengths = []
    traced = {}
    faults = 0
    for index, chain in enumerate(chains):
        prefix, _, port = chain.rpartition(":")
        if chains.count(chain) == 1:
            count = counts.get((prefix, port), 0)
        elif prefix:
            print(f"FLOPS FAIL: chain {index} ({chain}) shares a block's clock with another chain")
            faults += 1
            count = 0
        else:
            flops, fault = trace_chain(loads, index)
            if fault:
                print(f"FLOPS FAIL: chain {index} ({chain}): {fault}")
                faults += 1
            for instance in flops:
                clock = clock_port(module, pins_of[instance].get("CLK"), drivers)
                if clock != port:
                    print(f"FLOPS FAIL: chain {index} ({chain}) holds {instance}, clocked by '{clock}'")
                    faults += 1
            count = len(flops)
            traced.setdefault(port, []).extend(flops)
        if count == 0:
            print(f"FLOPS FAIL: chain {index} ({chain}) has no scan flop")
            faults += 1
        print(f"FLOPS chain {index} {chain}: {count} scan flops")
        lengths.append(count)
    for port, flops in traced.items():
        domain = counts.get(("", port), 0)
        if len(set(flops)) != len(flops) or len(flops) != domain:
            print(f"FLOPS FAIL: the chains on {port} hold {len(set(flops))} different scan flops, "
                  f"the clock has {domain}")
            faults += 1
    for key in set((prefix, port) for prefix, _, port in (chain.rpartition(":") for chain in chains)):
        counts.pop(key, None)
    for (prefix, port), count in sorted(counts.items(), key=str):
        print(f"FLOPS FAIL: {count} flops under '{prefix}' on clock '{port}' belong to no chain")
        faults += 1

    if args.block_limit:
        blocks = [length for chain, length in zip(chains, lengths) if ":" in chain]
        if not blocks:
            print("FLOPS FAIL: no block chain sets the limit")
            faults += 1
        else:
            limit = max(blocks)
            for index, (chain, length) in enumerate(zip(chains, lengths)):
                if ":" not in chain and length > limit:
                    print(f"FLOPS FAIL: chain {index} ({chain}) holds {length} scan flops, "
                          f"more than the longest block chain of {limit}")
                    faults += 1
    print("FLOPS lengths " + " ".join(str(length) for length in lengths))
    sys.exit(1 if faults else 0)


if __name__ == "__main__":
    main()
