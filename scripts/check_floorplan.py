#!/usr/bin/env python3
import argparse
import fnmatch
import re
import sys
from pathlib import Path

# DEF orientations that keep a macro upright. A rotated register file breaks the columns.
UPRIGHT = {"N", "S", "FN", "FS"}
SUPPLY_USES = {"POWER", "GROUND"}


def read_lef(paths):
    layers = []
    macros = {}
    sites = {}
    for path in paths:
        macro = None
        pin = None
        layer = None
        site = None
        for line in Path(path).read_text().splitlines():
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "SITE" and macro is None:
                site = words[1]
            elif site and words[0] == "SIZE":
                sites[site] = (float(words[1]), float(words[3]))
                site = None
            elif words[0] == "LAYER" and macro is None and len(words) == 2:
                layer = words[1]
            elif words[0] == "TYPE" and layer and words[1] == "ROUTING" and layer not in layers:
                layers.append(layer)
            elif words[0] == "END" and layer and words[1:2] == [layer]:
                layer = None
            elif words[0] == "MACRO":
                macro = {"name": words[1], "class": "", "size": (0.0, 0.0), "pins": []}
                macros[words[1]] = macro
            elif macro and words[0] == "CLASS" and pin is None:
                macro["class"] = " ".join(words[1:])
            elif macro and words[0] == "SIZE":
                macro["size"] = (float(words[1]), float(words[3]))
            elif macro and words[0] == "PIN":
                pin = {"name": words[1], "use": "SIGNAL", "direction": "INPUT", "rects": []}
            elif macro and pin and words[0] == "USE":
                pin["use"] = words[1]
            elif macro and pin and words[0] == "DIRECTION":
                pin["direction"] = words[1]
            elif macro and pin and words[0] == "RECT":
                pin["rects"].append(tuple(float(word) for word in words[1:5]))
            elif macro and pin and words[0] == "END" and words[1:2] == [pin["name"]]:
                macro["pins"].append(pin)
                pin = None
            elif macro and words[0] == "END" and words[1:2] == [macro["name"]]:
                macro = None
    return layers, macros, sites


def sections(text, name):
    match = re.search(rf"^{name}\b.*?^END {name}\b", text, re.S | re.M)
    return match.group(0) if match else ""


def read_def(path):
    text = Path(path).read_text()
    scale = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    numbers = [float(value) / scale for value in
               re.findall(r"-?\d+", re.search(r"DIEAREA([^;]*);", text).group(1))]
    die = (min(numbers[0::2]), min(numbers[1::2]), max(numbers[0::2]), max(numbers[1::2]))
    outline = list(zip(numbers[0::2], numbers[1::2]))
    if len(outline) == 2:
        (left, bottom), (right, top) = outline
        outline = [(left, bottom), (left, top), (right, top), (right, bottom)]

    rows = []
    for match in re.finditer(r"^ROW \S+ (\S+) (-?\d+) (-?\d+) \S+ DO (\d+) BY 1 STEP (\d+)", text, re.M):
        site, x, y, count, step = match.groups()
        rows.append({"site": site, "x": float(x) / scale, "y": float(y) / scale,
                     "width": int(count) * float(step) / scale})

    components = []
    for entry in sections(text, "COMPONENTS").split(";")[1:]:
        match = re.match(r"\s*-\s+(\S+)\s+(\S+)", entry)
        if not match:
            continue
        place = re.search(r"\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", entry)
        components.append({
            "name": match.group(1), "master": match.group(2),
            "status": place.group(1) if place else "UNPLACED",
            "x": float(place.group(2)) / scale if place else None,
            "y": float(place.group(3)) / scale if place else None,
            "orient": place.group(4) if place else None,
        })

    pins = []
    for entry in sections(text, "PINS").split(";")[1:]:
        match = re.match(r"\s*-\s+(\S+)", entry)
        if not match:
            continue
        use = re.search(r"\+\s+USE\s+(\S+)", entry)
        place = re.search(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
        pins.append({
            "name": match.group(1).replace("\\", ""),
            "use": use.group(1) if use else "SIGNAL",
            "layers": set(re.findall(r"\+\s+LAYER\s+(\S+)", entry)),
            "x": float(place.group(2)) / scale if place else None,
            "y": float(place.group(3)) / scale if place else None,
        })

    nets = {}
    for entry in sections(text, "NETS").split(";")[1:]:
        match = re.match(r"\s*-\s+(\S+)", entry)
        if match:
            terminals = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", entry.split(" + ")[0])
            nets[match.group(1)] = [(owner, name.replace("\\", "")) for owner, name in terminals]

    special_layers = set(re.findall(r"(?:ROUTED|NEW|\+ RECT|\+ POLYGON)\s+(M\d+|Pad)\b", sections(text, "SPECIALNETS")))
    signal_layers = set(re.findall(r"(?:ROUTED|NEW)\s+(M\d+|Pad)\b", sections(text, "NETS")))
    return {"die": die, "outline": outline, "rows": rows, "components": components, "pins": pins,
            "nets": nets, "special_layers": special_layers, "signal_layers": signal_layers}


def read_config(path):
    settings = {}
    for line in Path(path).read_text().splitlines():
        match = re.match(r"\s*(?:export\s+)?(\w+)\s*[:?]?=\s*(.*)$", line)
        if match:
            settings[match.group(1)] = match.group(2).strip()
    return settings


def box_of(component, macros):
    width, height = macros[component["master"]]["size"]
    if component["orient"] not in UPRIGHT:
        width, height = height, width
    return (component["x"], component["y"], component["x"] + width, component["y"] + height)


def overlaps(first, second, margin=0.001):
    return (first[0] < second[2] - margin and second[0] < first[2] - margin
            and first[1] < second[3] - margin and second[1] < first[3] - margin)


def row_boxes(rows, sites):
    return [(row["x"], row["y"], row["x"] + row["width"], row["y"] + sites[row["site"]][1]) for row in rows]


def core_of(boxes):
    return (min(box[0] for box in boxes), min(box[1] for box in boxes),
            max(box[2] for box in boxes), max(box[3] for box in boxes))


def is_filler(macro):
    return any(word in macro["class"] for word in ("WELLTAP", "ENDCAP", "SPACER"))


# Die edge under a pin: left, right, bottom or top on the bounding box, notch on an inner edge
def side_of(pin, die, outline):
    found = set()
    for (x1, y1), (x2, y2) in zip(outline, outline[1:] + outline[:1]):
        if x1 == x2 and abs(pin["x"] - x1) < 0.5 and min(y1, y2) - 0.5 <= pin["y"] <= max(y1, y2) + 0.5:
            found.add("left" if x1 == die[0] else "right" if x1 == die[2] else "notch")
        if y1 == y2 and abs(pin["y"] - y1) < 0.5 and min(x1, x2) - 0.5 <= pin["x"] <= max(x1, x2) + 0.5:
            found.add("bottom" if y1 == die[1] else "top" if y1 == die[3] else "notch")
    for side in ("left", "right", "bottom", "top", "notch"):
        if side in found:
            return side
    return "inside"


def signal_pins(macro, direction):
    return [pin["name"] for pin in macro["pins"]
            if pin["use"] not in SUPPLY_USES and pin["direction"] == direction]


# Scan chains from scan_in[N] to scan_out[N]. Each link is followed through buffers and
# inverters, and through a hardened block from its scan_in[M] to its scan_out[M], which
# adds that block chain's length where block_lengths has it. Returns each chain's own scan
# flops, its block chains and its length, and the faults found.
def trace_chains(design, macros, block_lengths):
    masters = {part["name"]: macros[part["master"]] for part in design["components"]}
    net_of = {}
    for net, terminals in design["nets"].items():
        for terminal in terminals:
            net_of[terminal] = net
    faults = []

    clocks = {}

    def clock_of(net):
        for _ in range(64):
            if net is None:
                return None
            if net in clocks:
                return clocks[net]
            driver = None
            for owner, name in design["nets"][net]:
                if owner == "PIN":
                    return name
                if name in signal_pins(masters[owner], "OUTPUT"):
                    driver = owner
            if driver is None:
                return None
            inputs = signal_pins(masters[driver], "INPUT")
            if "CLK" in inputs:
                net = net_of.get((driver, "CLK"))
            elif len(inputs) == 1:
                net = net_of.get((driver, inputs[0]))
            else:
                return None
        return None

    chains = {}
    indices = sorted(int(match.group(1)) for pin in design["pins"]
                     for match in [re.match(r"scan_in\[(\d+)\]$", pin["name"])] if match)
    for index in indices:
        flops, blocks, length = [], [], 0
        net = net_of.get(("PIN", f"scan_in[{index}]"))
        while True:
            reached = []
            pending = [net]
            visited = set()
            while pending:
                current = pending.pop()
                if current is None or current in visited:
                    continue
                visited.add(current)
                for owner, name in design["nets"].get(current, []):
                    if owner == "PIN":
                        if name.startswith("scan_out["):
                            reached.append(("port", name))
                        continue
                    macro = masters[owner]
                    block = re.match(r"scan_in\[(\d+)\]$", name)
                    if macro["name"].startswith("SDFH") and name == "SI":
                        reached.append(("flop", owner))
                    elif macro["class"].startswith("BLOCK") and block:
                        reached.append(("block", (owner, int(block.group(1)))))
                    elif name in signal_pins(macro, "INPUT") and len(signal_pins(macro, "INPUT")) == 1 \
                            and len(signal_pins(macro, "OUTPUT")) == 1:
                        pending.append(net_of.get((owner, signal_pins(macro, "OUTPUT")[0])))
            if len(reached) != 1:
                after = flops[-1] if flops else f"scan_in[{index}]"
                faults.append(f"chain {index} after {after} reaches {len(reached)} scan inputs or outputs")
                break
            kind, target = reached[0]
            if kind == "port":
                if target != f"scan_out[{index}]":
                    faults.append(f"chain {index} ends on {target}")
                break
            if kind == "block":
                owner, inner = target
                blocks.append(f"{owner} chain {inner}")
                length += block_lengths.get((masters[owner]["name"], inner), 0)
                net = net_of.get((owner, f"scan_out[{inner}]"))
            else:
                if target in flops:
                    faults.append(f"chain {index} reaches {target} twice")
                    break
                flops.append(target)
                length += 1
                net = net_of.get((target, "QN"))
        for flop in flops:
            net = net_of.get((flop, "CLK"))
            clocks[net] = clock_of(net)
        chains[index] = {"flops": flops, "blocks": blocks, "length": length,
                         "clocks": sorted({str(clocks[net_of.get((flop, "CLK"))]) for flop in flops})}
    return chains, faults


def main():
    parser = argparse.ArgumentParser(
        description="Hold a placed layout and its flow settings to the floorplan and scan targets.")
    parser.add_argument("--config", required=True, help="the flow's config.mk")
    parser.add_argument("--floorplan", required=True, help="DEF after the scan swap, before placement")
    parser.add_argument("--placed", required=True, help="DEF after placement")
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first, then cells and macros")
    parser.add_argument("--utilisation", type=float, help="starting utilisation, percent")
    parser.add_argument("--add-placed", metavar="PATTERN",
                        help="count the placed design's cells of these names (fnmatch) into the starting "
                             "utilisation, for cells inserted after the floorplan")
    parser.add_argument("--tolerance", type=float, default=1.0, help="allowed difference, percent points")
    parser.add_argument("--macro-rule", choices=["core-sides", "upright"], default="core-sides",
                        help="macros flush with the left or right core edge, or only upright")
    parser.add_argument("--notch-pins", nargs="+", default=[], help="port patterns on a notch's edges")
    parser.add_argument("--right-pins", nargs="+", default=[], help="port patterns on the right edge")
    parser.add_argument("--left-pins", nargs="+", default=[], help="port patterns on the left edge")
    parser.add_argument("--top-pins", nargs="+", default=[], help="port patterns on the top edge")
    parser.add_argument("--bottom-pins", nargs="+", default=[], help="port patterns on the bottom edge")
    parser.add_argument("--top-layer", required=True, help="highest routing layer")
    parser.add_argument("--supply-layer", help="highest supply layer, which carries the supply pins; "
                        "the routing layer if not given")
    parser.add_argument("--chain-limit", type=int, help="most scan flops on a chain")
    parser.add_argument("--block-def", help="a hardened block's DEF, whose chains count in full where they pass")
    parser.add_argument("--block-limit", action="store_true",
                        help="no chain may be longer than the longest chain of the block DEF")
    args = parser.parse_args()

    misses = []
    layers, macros, sites = read_lef(args.lef)
    settings = read_config(args.config)
    floorplan = read_def(args.floorplan)
    placed = read_def(args.placed)

    for design in (floorplan, placed):
        unknown = sorted({part["master"] for part in design["components"] if part["master"] not in macros})
        if unknown:
            print(f"FAIL: masters without LEF: {' '.join(unknown[:5])}")
            return 1

    # UTILISATION
    # Cells and macros over the core of the floorplan with scan flops, taps aside.
    core = core_of(row_boxes(floorplan["rows"], sites))
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    used = 0.0
    for part in floorplan["components"]:
        macro = macros[part["master"]]
        if not is_filler(macro):
            used += macro["size"][0] * macro["size"][1]
    start = 100.0 * used / core_area
    print(f"starting utilisation {start:.2f}% of a {core[2] - core[0]:.3f} x {core[3] - core[1]:.3f} um core")
    if args.add_placed:
        added = [part for part in placed["components"] if fnmatch.fnmatchcase(part["name"], args.add_placed)]
        if not added:
            misses.append(f"no placed cell matches {args.add_placed}")
        extra = sum(macros[part["master"]]["size"][0] * macros[part["master"]]["size"][1] for part in added)
        start += 100.0 * extra / core_area
        print(f"starting utilisation {start:.2f}% with {len(added)} placed cells named {args.add_placed} "
              f"({extra:.3f} um2)")
    if args.utilisation is not None and abs(start - args.utilisation) > args.tolerance:
        misses.append(f"starting utilisation {start:.2f}% is not {args.utilisation}% +- {args.tolerance}")

    # SCAN FLOPS
    for name, design in (("floorplan", floorplan), ("placed", placed)):
        scan = sum(1 for part in design["components"] if part["master"].startswith("SDFH"))
        plain = [part["name"] for part in design["components"]
                 if re.match(r"DFF|SDFL|DHL|DLL", part["master"])]
        print(f"{name}: {scan} scan flops, {len(plain)} other flops or latches")
        if scan == 0:
            misses.append(f"{name}: no scan flop")
        if plain:
            misses.append(f"{name}: {len(plain)} flops without scan, such as {plain[0]}")

    # MACROS
    # Each macro is upright and, under the core-sides rule, flush with the left or right core
    # edge with its pins facing inwards.
    rows = row_boxes(placed["rows"], sites)
    core = core_of(rows)
    halo_x = float(settings.get("MACRO_ROWS_HALO_X", "0"))
    halo_y = float(settings.get("MACRO_ROWS_HALO_Y", "0"))
    blocks = [part for part in placed["components"] if macros[part["master"]]["class"].startswith("BLOCK")]
    if not blocks:
        misses.append("no macro in the placed design")
    keep_outs = []
    for part in blocks:
        if part["status"] == "UNPLACED":
            misses.append(f"macro {part['name']} is not placed")
            continue
        if part["orient"] not in UPRIGHT:
            misses.append(f"macro {part['name']} is rotated ({part['orient']})")
            continue
        box = box_of(part, macros)
        width = macros[part["master"]]["size"][0]
        pin_x = [(rect[0] + rect[2]) / 2 for pin in macros[part["master"]]["pins"]
                 if pin["use"] == "SIGNAL" for rect in pin["rects"]]
        pins_left = sum(pin_x) / len(pin_x) < width / 2
        if part["orient"] in ("S", "FN"):
            pins_left = not pins_left
        if abs(box[0] - core[0]) < 0.001:
            edge, inwards = "left", not pins_left
        elif abs(box[2] - core[2]) < 0.001:
            edge, inwards = "right", pins_left
        else:
            edge, inwards = None, False
        if args.macro_rule == "upright":
            print(f"macro {part['name']} {part['orient']} at ({box[0]:.3f}, {box[1]:.3f})")
        else:
            print(f"macro {part['name']} {part['orient']} at ({box[0]:.3f}, {box[1]:.3f}), edge {edge}, "
                  f"pins {'inwards' if inwards else 'outwards'}")
            if edge is None:
                misses.append(f"macro {part['name']} is not flush with the left or right core edge")
            elif not inwards:
                misses.append(f"macro {part['name']} on the {edge} edge has its pins facing out")
        if box[0] < core[0] - 0.001 or box[2] > core[2] + 0.001 or box[1] < core[1] - 0.001 or box[3] > core[3] + 0.001:
            misses.append(f"macro {part['name']} lies outside the core")
        keep_outs.append((part["name"], (box[0] - halo_x, box[1] - halo_y, box[2] + halo_x, box[3] + halo_y)))

    # KEEP-OUTS
    # No row and no standard cell inside a macro's halo.
    for name, keep_out in keep_outs:
        entering = [row for row in rows if overlaps(row, keep_out)]
        if entering:
            misses.append(f"{len(entering)} rows enter the halo of {name}, the first at y {entering[0][1]:.3f}")
    intruders = 0
    for part in placed["components"]:
        macro = macros[part["master"]]
        if macro["class"].startswith("BLOCK") or part["status"] == "UNPLACED":
            continue
        box = box_of(part, macros)
        for name, keep_out in keep_outs:
            if overlaps(box, keep_out):
                intruders += 1
                if intruders <= 3:
                    misses.append(f"cell {part['name']} lies in the halo of {name}")
    unplaced = [part["name"] for part in placed["components"] if part["status"] == "UNPLACED"]
    if unplaced:
        misses.append(f"{len(unplaced)} cells are not placed, such as {unplaced[0]}")

    # PIN SIDES
    # The first side whose patterns match, in the order notch, right, left, top, bottom
    die = placed["die"]
    targets = (("notch", args.notch_pins), ("right", args.right_pins), ("left", args.left_pins),
               ("top", args.top_pins), ("bottom", args.bottom_pins))
    for pin in placed["pins"]:
        if pin["use"] in SUPPLY_USES:
            continue
        if pin["x"] is None:
            misses.append(f"pin {pin['name']} is not placed")
            continue
        side = side_of(pin, die, placed["outline"])
        wanted = next((name for name, patterns in targets
                       if any(fnmatch.fnmatchcase(pin["name"], pattern) for pattern in patterns)), None)
        if wanted is None:
            misses.append(f"pin {pin['name']} has no side in the targets")
        elif side != wanted:
            misses.append(f"pin {pin['name']} is on the {side} edge, not the {wanted}")

    # LAYERS
    top = args.top_layer
    if top not in layers:
        misses.append(f"{top} is no routing layer of the technology LEF")
        top_index = len(layers)
    else:
        top_index = layers.index(top)
    if settings.get("MAX_ROUTING_LAYER") != top:
        misses.append(f"MAX_ROUTING_LAYER is {settings.get('MAX_ROUTING_LAYER')}, not {top}")
    above = set(layers[top_index + 1:])
    supply = args.supply_layer or top
    if supply not in layers[top_index:]:
        misses.append(f"{supply} is no routing layer at or above {top}")
        supply_above = set()
    else:
        supply_above = set(layers[layers.index(supply) + 1:])
    supply_pins = [pin for pin in placed["pins"] if pin["use"] in SUPPLY_USES]
    for pin in placed["pins"]:
        if pin not in supply_pins and pin["layers"] & above:
            misses.append(f"pin {pin['name']} uses {' '.join(sorted(pin['layers'] & above))}")
    if placed["special_layers"] & supply_above:
        misses.append(f"supply wires on {' '.join(sorted(placed['special_layers'] & supply_above))}")
    if placed["signal_layers"] & above:
        misses.append(f"signal wires on {' '.join(sorted(placed['signal_layers'] & above))}")
    if not supply_pins:
        misses.append("the design has no supply pins")
    for pin in supply_pins:
        if pin["layers"] != {supply}:
            misses.append(f"supply pin {pin['name']} is on {' '.join(sorted(pin['layers']))}, not {supply} alone")
    print(f"supply layers {' '.join(sorted(placed['special_layers']))}, "
          f"supply pins {' '.join(sorted({pin['name'] for pin in supply_pins}))}")

    # SCAN CHAINS
    # Every scan flop on exactly one chain, each chain on one clock, and no chain longer than
    # the limit. A block's own chains come from its DEF.
    if args.block_limit and not args.block_def:
        misses.append("--block-limit needs --block-def")
    if args.chain_limit is not None or args.block_limit:
        block_lengths = {}
        if args.block_def:
            block = read_def(args.block_def)
            name = re.search(r"^DESIGN\s+(\S+)", Path(args.block_def).read_text(), re.M).group(1)
            unknown = sorted({part["master"] for part in block["components"] if part["master"] not in macros})
            if unknown:
                print(f"FAIL: masters of {name} without LEF: {' '.join(unknown[:5])}")
                return 1
            inner, inner_faults = trace_chains(block, macros, {})
            misses.extend(f"{name}: {fault}" for fault in inner_faults)
            for index, chain in inner.items():
                block_lengths[(name, index)] = chain["length"]
                print(f"{name} chain {index}: {chain['length']} flops on {' '.join(chain['clocks'])}")
        limits = [args.chain_limit] if args.chain_limit is not None else []
        if args.block_limit:
            limits.append(max(block_lengths.values(), default=0))
        limit = min(limits)
        print(f"chain limit {limit} flops")
        chains, faults = trace_chains(placed, macros, block_lengths)
        misses.extend(faults)
        if not chains:
            misses.append("the design has no scan_in ports")
        on_chains = set()
        for index, chain in chains.items():
            parts = []
            if chain["flops"]:
                parts.append(f"{len(chain['flops'])} here on {' '.join(chain['clocks'])}")
            if chain["blocks"]:
                parts.append(f"through {', '.join(chain['blocks'])}")
            print(f"chain {index}: {chain['length']} flops, {', '.join(parts) or 'empty'}")
            if len(chain["clocks"]) > 1:
                misses.append(f"chain {index} holds flops of {' and '.join(chain['clocks'])}")
            if chain["length"] > limit:
                misses.append(f"chain {index} holds {chain['length']} flops, more than {limit}")
            if chain["blocks"] and args.block_def is None:
                misses.append(f"chain {index} passes a block whose chains are not known (--block-def)")
            on_chains.update(chain["flops"])
        scan = [part["name"] for part in placed["components"] if part["master"].startswith("SDFH")]
        unchained = [name for name in scan if name not in on_chains]
        if unchained:
            misses.append(f"{len(unchained)} scan flops are on no chain, such as {unchained[0]}")

    for miss in misses:
        print(f"MISS: {miss}")
    if misses:
        print(f"FAIL: {len(misses)} misses")
        return 1
    print("PASS: floorplan and scan targets met")
    return 0


if __name__ == "__main__":
    sys.exit(main())
