#!/usr/bin/env python3
import argparse
import csv
import re
import sys
import time
import xml.etree.ElementTree as ElementTree
from collections import Counter
from pathlib import Path

PURPOSES = {"drawing", "pin", "label", "net", "blockage"}


class Unreadable(Exception):
    pass


# KIT LAYER NAMES
# The layer properties name every drawn, pin, label and blockage layer as "19 / 0 M1 drawing".
# The technology's LEF/DEF map adds the few that the properties leave out (the die area).
def kit_layer_names(properties_path, technology_path):
    names = {}
    for path in (properties_path, technology_path):
        if not Path(path).is_file():
            raise Unreadable(f"no file {path}")
    try:
        root = ElementTree.parse(properties_path).getroot()
    except ElementTree.ParseError as error:
        raise Unreadable(f"{properties_path}: {error}")
    for entry in root.iter("properties"):
        source = re.match(r"^\s*(\d+)/(\d+)", entry.findtext("source") or "")
        label = re.sub(r"^\s*\d+\s*/\s*\d+\s*", "", entry.findtext("name") or "").split()
        if not source or not label:
            continue
        if len(label) > 1 and label[-1].lower() in PURPOSES:
            names[(int(source[1]), int(source[2]))] = (" ".join(label[:-1]), label[-1].lower())
        else:
            names[(int(source[1]), int(source[2]))] = (" ".join(label), "")
    text = Path(technology_path).read_text()
    for name, layer, datatype in re.findall(r"'([A-Za-z0-9_.]+) : (\d+)/(\d+)'", text):
        base, _, purpose = name.partition(".")
        names.setdefault((int(layer), int(datatype)), (base, purpose.lower()))
    if not names:
        raise Unreadable(f"no layer named in {properties_path} or {technology_path}")
    return names


# LAYOUTS
def read_layout(path):
    import klayout.db as db

    if not Path(path).is_file():
        raise Unreadable(f"no file {path}")
    layout = db.Layout()
    try:
        layout.read(str(path))
    except RuntimeError as error:
        raise Unreadable(f"cannot read {path}: {error}")
    tops = layout.top_cells()
    if len(tops) != 1:
        raise Unreadable(f"{path} has {len(tops)} top cells, not one")
    return layout, tops[0]


def ghost_cells(layout, top):
    return sorted(layout.cell(index).name for index in top.called_cells() if layout.cell(index).is_ghost_cell())


def flat_texts(top, layer_index):
    import klayout.db as db

    return Counter((text.string, text.x, text.y) for text in db.Texts(top.begin_shapes_rec(layer_index)).each())


# COMPARISON
# Each layer is compared as the merged region of the flattened top cell. Deep regions keep the
# hierarchy while doing so, which is exact and takes about a quarter of the processor time of
# flat tiles on the full top. --flat compares in flat tiles instead, for a second opinion. The
# difference is flattened and merged in both, so that its polygon count does not depend on the
# hierarchy or the tiles.
def compare_layer(store, old, new, key, args):
    import klayout.db as db

    old_layout, old_top = old
    new_layout, new_top = new
    old_index = old_layout.find_layer(*key)
    new_index = new_layout.find_layer(*key)
    old_region = db.Region() if old_index is None else db.Region(old_top.begin_shapes_rec(old_index), store)
    new_region = db.Region() if new_index is None else db.Region(new_top.begin_shapes_rec(new_index), store)
    if args.flat:
        difference = db.Region()
        if not (old_region.is_empty() and new_region.is_empty()):
            tiles = db.TilingProcessor()
            tiles.input("old", db.Region() if old_index is None else old_top.begin_shapes_rec(old_index))
            tiles.input("new", db.Region() if new_index is None else new_top.begin_shapes_rec(new_index))
            tiles.output("difference", difference)
            tiles.tile_size(args.flat, args.flat)
            tiles.threads = args.threads
            tiles.dbu = old_layout.dbu
            tiles.queue("_output(difference, (old ^ new) & _tile)")
            tiles.execute(f"layer {key[0]}/{key[1]}")
    else:
        difference = old_region ^ new_region
    difference.flatten()
    difference.merge()
    old_texts = Counter() if old_index is None else flat_texts(old_top, old_index)
    new_texts = Counter() if new_index is None else flat_texts(new_top, new_index)
    return {
        "old_count": old_region.count(),
        "new_count": new_region.count(),
        "old_present": not old_region.is_empty() or bool(old_texts),
        "new_present": not new_region.is_empty() or bool(new_texts),
        "area": difference.area() * old_layout.dbu * old_layout.dbu,
        "polygons": difference.count(),
        "texts": sum(((old_texts - new_texts) + (new_texts - old_texts)).values()),
    }


def main():
    parser = argparse.ArgumentParser(description="List the masks that differ between two GDS files of one design.")
    parser.add_argument("--old", required=True, help="released GDS")
    parser.add_argument("--new", required=True, help="GDS of the change")
    parser.add_argument("--layer-properties", required=True, help="the kit's KLayout layer properties (.lyp)")
    parser.add_argument("--technology", required=True, help="the kit's KLayout technology (.lyt)")
    parser.add_argument("--may-change", required=True, help="comma-separated kit layer names that may differ")
    parser.add_argument("--output", required=True, help="CSV list of every layer, written only on a pass")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--flat", type=float, default=0, metavar="UM", help="compare flat, in tiles of UM")
    args = parser.parse_args()

    output = Path(args.output)
    output.unlink(missing_ok=True)
    may_change = {name.strip() for name in args.may_change.split(",") if name.strip()}
    started = time.time()
    try:
        import klayout.db as db
    except ImportError:
        print(f"MASKS FAIL: {sys.executable} has no klayout module")
        return 1
    try:
        names = kit_layer_names(args.layer_properties, args.technology)
        old = read_layout(args.old)
        new = read_layout(args.new)
    except Unreadable as error:
        print(f"MASKS FAIL: {error}")
        return 1

    (old_layout, old_top), (new_layout, new_top) = old, new
    problems = []
    if abs(old_layout.dbu - new_layout.dbu) > 1e-12:
        problems.append(f"database units differ ({old_layout.dbu} and {new_layout.dbu} um)")
    if old_top.name != new_top.name:
        problems.append(f"top cells differ ({old_top.name} and {new_top.name})")
    if problems:
        for problem in problems:
            print(f"MASKS FAIL: {problem}")
        return 1
    for label, layout, top in (("old", old_layout, old_top), ("new", new_layout, new_top)):
        empty = ghost_cells(layout, top)
        print(f"{label}: {layout.cells()} cells, top {top.name}, "
              f"without layout: {' '.join(empty) if empty else 'none'}")

    keys = set()
    for layout in (old_layout, new_layout):
        keys.update((info.layer, info.datatype) for info in (layout.get_info(index) for index in layout.layer_indexes()))
    store = db.DeepShapeStore()
    store.threads = args.threads
    rows = []
    for key in sorted(keys):
        layer, purpose = names.get(key, ("", "unmapped"))
        result = compare_layer(store, old, new, key, args)
        if not result["old_present"] and not result["new_present"]:
            continue
        changed = result["area"] > 0 or result["polygons"] > 0 or result["texts"] > 0
        allowed = layer in may_change
        where = f"{layer or 'unmapped layer'} {purpose} ({key[0]}/{key[1]})".replace("  ", " ")
        if result["old_present"] != result["new_present"]:
            problems.append(f"{where} is only in {args.old if result['old_present'] else args.new}")
        elif changed and not allowed:
            problems.append(f"{where} differs ({result['area']:.4f} um2 in {result['polygons']} polygons, "
                            f"{result['texts']} texts), and only {' '.join(sorted(may_change))} may")
        if changed:
            print(f"Changed: {where}, {result['area']:.4f} um2 in {result['polygons']} polygons, {result['texts']} texts")
        rows.append([layer, purpose, f"{key[0]}/{key[1]}", "yes" if changed else "no", "yes" if allowed else "no",
                     result["old_count"], result["new_count"], f"{result['area']:.4f}", result["polygons"],
                     result["texts"]])

    elapsed = time.time() - started
    method = f"flat in {args.flat:g} um tiles" if args.flat else "deep"
    if problems:
        for problem in problems:
            print(f"FAIL: {problem}")
        print(f"MASKS FAIL: {len(problems)} findings over {len(rows)} layers ({method}, {elapsed:.0f} s)")
        return 1

    output.parent.mkdir(parents=True, exist_ok=True)
    part = output.with_name(output.name + ".part")
    with part.open("w", newline="") as handle:
        writer = csv.writer(handle, lineterminator="\n")
        writer.writerow(["layer", "purpose", "gds", "changed", "may_change", "old_polygons", "new_polygons",
                         "xor_area_um2", "xor_polygons", "texts_differing"])
        writer.writerows(rows)
    part.rename(output)
    changed = [f"{row[0]} {row[1]} ({row[2]})".replace("  ", " ") for row in rows if row[3] == "yes"]
    print(f"Mask list: {output}, {len(rows)} layers")
    print(f"MASKS PASS: {len(rows)} layers of {old_top.name} compared ({method}, {elapsed:.0f} s), "
          f"changed: {', '.join(changed) if changed else 'none'}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
