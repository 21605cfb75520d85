#!/usr/bin/env python3
import argparse
import json
import re
import sys
from pathlib import Path

from check_memory_release import WITHDRAWN


def lef_pins(path, macro):
    pins = {}
    inside = False
    pin = None
    for line in path.read_text().splitlines():
        words = line.split()
        if not words:
            continue
        if words[0] == "MACRO":
            inside = words[1] == macro
        elif inside and words[0] == "PIN":
            pin = {"name": words[1], "direction": None, "use": "SIGNAL"}
        elif inside and pin and words[0] == "DIRECTION":
            pin["direction"] = words[1].lower()
        elif inside and pin and words[0] == "USE":
            pin["use"] = words[1].upper()
        elif inside and pin and words[0] == "END" and words[1:2] == [pin["name"]]:
            if pin["use"] == "SIGNAL":
                base = re.sub(r"\[\d+\]$", "", pin["name"])
                width, direction = pins.get(base, (0, pin["direction"]))
                pins[base] = (width + 1, direction)
            pin = None
    return pins


def liberty_pins(path, cell):
    text = path.read_text()
    widths = {name: int(width) for name, width in
              re.findall(r"type\s*\(\s*(\w+)\s*\)\s*\{[^}]*?bit_width\s*:\s*(\d+)", text)}
    start = re.search(r"cell\s*\(\s*" + re.escape(cell) + r"\s*\)", text)
    if not start:
        raise ValueError(f"{path} has no cell {cell}")
    pins = {}
    for match in re.finditer(r"\b(pin|bus)\s*\(\s*(\w+)\s*\)", text[start.end():]):
        rest = text[start.end() + match.end():]
        direction = re.search(r"direction\s*:\s*(\w+)", rest).group(1)
        width = 1
        if match.group(1) == "bus":
            bus_type = re.search(r"bus_type\s*:\s*(\w+)", rest).group(1)
            width = widths[bus_type]
        pins[match.group(2)] = (width, direction)
    return pins


def model_pins(path, module):
    text = re.sub(r"//.*", "", path.read_text())
    header = re.search(r"module\s+" + re.escape(module) + r"\s*\((.*?)\);", text, re.S)
    if not header:
        raise ValueError(f"{path} has no module {module}")
    pins = {}
    direction = None
    width = 1
    for item in header.group(1).split(","):
        match = re.match(r"\s*(input|output|inout)?\s*(?:wire|reg|logic)?\s*(\[(\d+):(\d+)\])?\s*(\w+)\s*$",
                         item)
        if not match:
            raise ValueError(f"{path}: port list entry '{item.strip()}' is not read")
        if match.group(1):
            direction = match.group(1)
            width = 1
        if match.group(2):
            width = abs(int(match.group(3)) - int(match.group(4))) + 1
        pins[match.group(5)] = (width, direction)
    return pins


def main():
    parser = argparse.ArgumentParser(
        description="Write the memory view list of a design from the installed kit.")
    parser.add_argument("--design", type=Path, required=True, help="design JSON with a 'macros' list")
    parser.add_argument("--kit", type=Path, required=True, help="platform folder of the kit")
    parser.add_argument("--models", type=Path, required=True, help="folder of the project's macro models")
    parser.add_argument("--prefix", required=True, help="prefix of the make variables")
    parser.add_argument("--make", type=Path, required=True, help="make fragment to write")
    parser.add_argument("--json", type=Path, required=True, help="JSON list to write")
    args = parser.parse_args()

    macros = json.loads(args.design.read_text()).get("macros", [])
    views = []
    errors = []
    for macro in macros:
        if macro in WITHDRAWN:
            errors.append(f"{macro} is withdrawn by the memory release")
            continue
        lef = args.kit / "lef" / f"{macro}.lef"
        liberty = args.kit / "lib" / "NLDM" / f"{macro}.lib"
        model = args.models / f"{macro}.v"
        missing = [str(path) for path in (lef, liberty, model) if not path.is_file()]
        if missing:
            errors.append(f"{macro}: missing {', '.join(missing)}")
            continue

        # The kit's own model has other ports than its LEF, so the model is the project's.
        pins = lef_pins(lef, macro)
        for kind, found in (("Liberty", liberty_pins(liberty, macro)), ("model", model_pins(model, macro))):
            if found != pins:
                errors.append(f"{macro}: {kind} pins {sorted(found.items())} differ from LEF {sorted(pins.items())}")
        views.append({"name": macro, "lef": str(lef), "liberty": str(liberty), "model": str(model)})

    for error in errors:
        print(f"memory_views: {error}", file=sys.stderr)
    if errors or not views:
        return 1

    prefix = args.prefix
    lines = [
        f"{prefix}_MACROS := {' '.join(view['name'] for view in views)}",
        f"{prefix}_MACRO_LEF := {' '.join(view['lef'] for view in views)}",
        f"{prefix}_MACRO_LIB := {' '.join(view['liberty'] for view in views)}",
        f"{prefix}_MACRO_MODEL := {' '.join(view['model'] for view in views)}",
    ]
    args.make.parent.mkdir(parents=True, exist_ok=True)
    args.make.write_text("\n".join(lines) + "\n")
    args.json.write_text(json.dumps(views, indent=2) + "\n")
    for view in views:
        print(f"{view['name']}: {view['lef']} {view['liberty']} {view['model']}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
