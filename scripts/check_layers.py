#!/usr/bin/env python3
import argparse
import re
import sys
from collections import Counter
from pathlib import Path

SUPPLY_USES = {"POWER", "GROUND"}
ORIENTS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}
# Net options that carry no geometry, with the number of words that follow each
PLAIN_OPTIONS = {"USE": 1, "SOURCE": 1, "WEIGHT": 1, "NONDEFAULTRULE": 1, "ORIGINAL": 1, "PATTERN": 1,
                 "ESTCAP": 1, "FIXEDBUMP": 0, "FREQUENCY": 1, "VOLTAGE": 1, "PROPERTY": 2}
ROUTING_STATES = {"ROUTED", "FIXED", "COVER", "NOSHIELD"}


class Unparsed(Exception):
    pass


def read_lef(paths):
    layers = []
    cuts = set()
    vias = {}
    for path in paths:
        if not Path(path).is_file():
            raise Unparsed(f"{path}: no such file")
        layer = None
        via = None
        for line in Path(path).read_text().splitlines():
            words = line.replace(";", " ; ").split()
            if not words or words[0].startswith("#"):
                continue
            if via is None and words[0] == "LAYER" and len(words) >= 2 and words[1] != "LEF58_TYPE":
                layer = words[1]
            elif layer and words[0] == "TYPE" and len(words) >= 2:
                if words[1] == "ROUTING" and layer not in layers:
                    layers.append(layer)
                elif words[1] == "CUT":
                    cuts.add(layer)
                layer = None
            elif words[0] == "VIA" and len(words) >= 2:
                via = words[1]
                vias[via] = set()
                layer = None
            elif via and words[0] == "LAYER" and len(words) >= 2:
                vias[via].add(words[1])
            elif via and words[0] == "END" and words[1:2] == [via]:
                via = None
    if not layers:
        raise Unparsed("no routing layer in the LEF files")
    for name in vias:
        vias[name] = {layer for layer in vias[name] if layer in layers}
    return layers, vias


def section(text, name, required=True):
    match = re.search(rf"^\s*{name}\s+\d+\s*;(.*?)^\s*END\s+{name}\b", text, re.S | re.M)
    if not match:
        if required:
            raise Unparsed(f"no {name} section")
        return None
    return [entry for entry in match.group(1).split(";") if entry.strip()]


def def_vias(entries, layers):
    vias = {}
    for entry in entries:
        match = re.match(r"\s*-\s+(\S+)", entry)
        if not match:
            raise Unparsed(f"via not understood: {entry.strip()[:80]}")
        named = set(re.findall(r"\+\s+(?:RECT|POLYGON)\s+(\S+)", entry))
        rule = re.search(r"\+\s+LAYERS\s+(\S+)\s+(\S+)\s+(\S+)", entry)
        if rule:
            named |= {rule.group(1), rule.group(3)}
        vias[match.group(1)] = {layer for layer in named if layer in layers}
        if not vias[match.group(1)]:
            raise Unparsed(f"via {match.group(1)} has no routing layer")
    return vias


def tokens_of(entry):
    return entry.replace("(", " ( ").replace(")", " ) ").split()


def skip_group(words, index):
    # From an opening bracket to just past its closing one
    if words[index] != "(":
        raise Unparsed(f"expected '(' at '{' '.join(words[index:index + 4])}'")
    end = words.index(")", index)
    return end + 1


def net_geometry(entry, layers, vias, special):
    """Returns the net's name, its use and the routing layers of its wires and vias."""
    words = tokens_of(entry)
    if len(words) < 2 or words[0] != "-":
        raise Unparsed(f"net not understood: {entry.strip()[:80]}")
    name = words[1]
    use = "SIGNAL"
    used = Counter()
    index = 2
    while index < len(words) and words[index] == "(":
        index = skip_group(words, index)
    while index < len(words) and words[index] == "MUSTJOIN":
        index = skip_group(words, index + 1)

    def add_layer(layer):
        if layer not in layers:
            raise Unparsed(f"net {name}: {layer} is no routing layer")
        used[layer] += 1

    def add_via(via):
        if via not in vias:
            raise Unparsed(f"net {name}: via {via} is defined nowhere")
        for layer in vias[via]:
            used[layer] += 1

    while index < len(words):
        if words[index] != "+" or index + 1 >= len(words):
            raise Unparsed(f"net {name}: '{' '.join(words[index:index + 6])}' not understood")
        option = words[index + 1]
        index += 2
        if option == "USE":
            use = words[index]
            index += 1
        elif option in PLAIN_OPTIONS:
            index += PLAIN_OPTIONS[option]
        elif option in ("RECT", "POLYGON") and special:
            add_layer(words[index])
            index += 1
            if index + 1 < len(words) and words[index] == "+" and words[index + 1] == "MASK":
                index += 3
            while index < len(words) and words[index] == "(":
                index = skip_group(words, index)
        elif option == "VIA" and special:
            add_via(words[index])
            index += 1
            if index < len(words) and words[index] in ORIENTS:
                index += 1
            while index < len(words) and words[index] == "(":
                index = skip_group(words, index)
        elif option in ROUTING_STATES:
            # One path after another, each after NEW
            while True:
                add_layer(words[index])
                index += 1
                if special and index < len(words) and re.fullmatch(r"\d+", words[index]):
                    index += 1
                while index < len(words):
                    word = words[index]
                    if word == "(":
                        index = skip_group(words, index)
                    elif word in ("RECT", "VIRTUAL"):
                        index = skip_group(words, index + 1)
                    elif word in ("MASK", "STYLE", "TAPERRULE"):
                        index += 2
                    elif word == "TAPER":
                        index += 1
                    elif word == "+" and index + 1 < len(words) and words[index + 1] in ("SHAPE", "STYLE", "MASK"):
                        index += 3
                    elif word == "DO" and special:
                        index += 7
                    elif word in ("NEW", "+"):
                        break
                    else:
                        add_via(word)
                        index += 1
                        if index < len(words) and words[index] in ORIENTS:
                            index += 1
                if index < len(words) and words[index] == "NEW":
                    index += 1
                    continue
                break
        elif option == "SHIELDNET" or option == "SUBNET" or option == "VPIN":
            raise Unparsed(f"net {name}: option {option} is not handled")
        else:
            raise Unparsed(f"net {name}: option {option} not understood")
    return name, use, used


def pin_layers(entry, layers):
    words = tokens_of(entry)
    if len(words) < 2 or words[0] != "-":
        raise Unparsed(f"pin not understood: {entry.strip()[:80]}")
    use = re.search(r"\+\s+USE\s+(\S+)", entry)
    named = set(re.findall(r"\+\s+(?:LAYER|POLYGON)\s+(\S+)", entry))
    unknown = named - set(layers)
    if unknown:
        raise Unparsed(f"pin {words[1]}: {' '.join(sorted(unknown))} is no routing layer")
    return words[1], use.group(1) if use else "SIGNAL", named


def main():
    parser = argparse.ArgumentParser(description="Hold a routed layout's wires, vias and pins to their layers.")
    parser.add_argument("--def", dest="def_path", required=True, help="routed DEF")
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF, for layers and vias")
    parser.add_argument("--signal-top", required=True, help="highest layer of signal wires, vias and pins")
    parser.add_argument("--supply-top", required=True, help="highest layer of supply wires, vias and pins")
    args = parser.parse_args()

    try:
        layers, vias = read_lef(args.lef)
        for limit in (args.signal_top, args.supply_top):
            if limit not in layers:
                raise Unparsed(f"{limit} is no routing layer of the LEF")
        if not Path(args.def_path).is_file():
            raise Unparsed(f"{args.def_path}: no such file")
        text = Path(args.def_path).read_text()
        design = re.search(r"^\s*DESIGN\s+(\S+)\s*;", text, re.M)
        if not design:
            raise Unparsed("no DESIGN line")
        vias.update(def_vias(section(text, "VIAS", required=False) or [], layers))
        nets = [net_geometry(entry, layers, vias, False) for entry in section(text, "NETS")]
        specials = [net_geometry(entry, layers, vias, True) for entry in section(text, "SPECIALNETS")]
        pins = [pin_layers(entry, layers) for entry in section(text, "PINS")]
    except Unparsed as error:
        print(f"LAYERS FAIL {Path(args.def_path).name}: {error}")
        return 1

    name = design.group(1)
    limits = {"signal": layers.index(args.signal_top), "supply": layers.index(args.supply_top)}
    found = {"signal": Counter(), "supply": Counter()}
    offenders = {"signal": Counter(), "supply": Counter()}
    routed = 0
    for net, use, used in nets + specials:
        kind = "supply" if use in SUPPLY_USES else "signal"
        found[kind].update(used)
        if kind == "signal" and used:
            routed += 1
        for layer in used:
            if layers.index(layer) > limits[kind]:
                offenders[kind][layer] += 1
                if sum(offenders[kind].values()) <= 5:
                    print(f"MISS: {kind} net {net} uses {layer}")
    for pin, use, named in pins:
        kind = "supply" if use in SUPPLY_USES else "signal"
        for layer in named:
            if layers.index(layer) > limits[kind]:
                offenders[kind][layer] += 1
                print(f"MISS: {kind} pin {pin} on {layer}")

    misses = sum(sum(counter.values()) for counter in offenders.values())
    if routed == 0:
        print(f"MISS: no signal net of {len(nets)} has a routed wire, so the DEF is not routed")
        misses += 1
    if not found["supply"]:
        print("MISS: no supply wire")
        misses += 1

    def span(counter):
        return " ".join(layer for layer in layers if counter[layer]) or "none"

    verdict = "FAIL" if misses else "PASS"
    print(f"LAYERS {verdict} {name}: {routed} of {len(nets)} signal nets routed on {span(found['signal'])} "
          f"(top {args.signal_top}), supply on {span(found['supply'])} (top {args.supply_top}), "
          f"{len(pins)} pins, {misses} misses")
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
