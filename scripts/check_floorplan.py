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
                pin = {"name": words[1], "use": "SIGNAL", "rects": []}
            elif macro and pin and words[0] == "USE":
                pin["use"] = words[1]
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

    special_layers = set(re.findall(r"(?:ROUTED|NEW|\+ RECT|\+ POLYGON)\s+(M\d+|Pad)\b", sections(text, "SPECIALNETS")))
    signal_layers = set(re.findall(r"(?:ROUTED|NEW)\s+(M\d+|Pad)\b", sections(text, "NETS")))
    return {"die": die, "rows": rows, "components": components, "pins": pins,
            "special_layers": special_layers, "signal_layers": signal_layers}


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


def main():
    parser = argparse.ArgumentParser(
        description="Hold a placed partition and its flow settings to the floorplan and scan targets.")
    parser.add_argument("--config", required=True, help="the flow's config.mk")
    parser.add_argument("--floorplan", required=True, help="DEF after the scan swap, before placement")
    parser.add_argument("--placed", required=True, help="DEF after placement")
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first, then cells and macros")
    parser.add_argument("--utilisation", type=float, required=True, help="starting utilisation, percent")
    parser.add_argument("--tolerance", type=float, default=1.0, help="allowed difference, percent points")
    parser.add_argument("--top-pins", nargs="+", required=True, help="port patterns on the top edge")
    parser.add_argument("--bottom-pins", nargs="+", required=True, help="port patterns on the bottom edge")
    parser.add_argument("--top-layer", required=True, help="highest routing and supply layer")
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
    if abs(start - args.utilisation) > args.tolerance:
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
    # Each macro is upright, flush with the left or right core edge, pins facing inwards.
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
    die = placed["die"]
    for pin in placed["pins"]:
        if pin["use"] in SUPPLY_USES:
            continue
        if pin["x"] is None:
            misses.append(f"pin {pin['name']} is not placed")
            continue
        side = ("left" if abs(pin["x"] - die[0]) < 0.5 else "right" if abs(pin["x"] - die[2]) < 0.5
                else "bottom" if abs(pin["y"] - die[1]) < 0.5 else "top" if abs(pin["y"] - die[3]) < 0.5
                else "inside")
        wanted = ("top" if any(fnmatch.fnmatchcase(pin["name"], pattern) for pattern in args.top_pins)
                  else "bottom" if any(fnmatch.fnmatchcase(pin["name"], pattern) for pattern in args.bottom_pins)
                  else None)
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
    for pin in placed["pins"]:
        if pin["layers"] & above:
            misses.append(f"pin {pin['name']} uses {' '.join(sorted(pin['layers'] & above))}")
    if placed["special_layers"] & above:
        misses.append(f"supply wires on {' '.join(sorted(placed['special_layers'] & above))}")
    if placed["signal_layers"] & above:
        misses.append(f"signal wires on {' '.join(sorted(placed['signal_layers'] & above))}")
    supply_pins = [pin for pin in placed["pins"] if pin["use"] in SUPPLY_USES]
    if not supply_pins:
        misses.append("the design has no supply pins")
    for pin in supply_pins:
        if pin["layers"] != {top}:
            misses.append(f"supply pin {pin['name']} is on {' '.join(sorted(pin['layers']))}, not {top} alone")
    print(f"supply layers {' '.join(sorted(placed['special_layers']))}, "
          f"supply pins {' '.join(sorted({pin['name'] for pin in supply_pins}))}")

    for miss in misses:
        print(f"MISS: {miss}")
    if misses:
        print(f"FAIL: {len(misses)} misses")
        return 1
    print("PASS: floorplan and scan targets met")
    return 0


if __name__ == "__main__":
    sys.exit(main())
