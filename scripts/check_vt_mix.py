#!/usr/bin/env python3
import argparse
import fnmatch
import re
import sys
from collections import Counter
from pathlib import Path

# ASAP7 standard cells end in their threshold flavour.
CELL = re.compile(r"^\w+_ASAP7_75t_(L|SL|R|SRAM)$")
PHYSICAL = ("TAPCELL*", "FILLER*", "DECAP*")
KEYWORDS = {"input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1", "tri",
            "parameter", "localparam", "defparam", "specify", "endspecify", "timescale"}
IDENTIFIER = r"(?:\\\S+|[A-Za-z_][\w$]*)"


class Unparsed(Exception):
    pass


def netlist_masters(path, top):
    text = Path(path).read_text()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    text = re.sub(r"^\s*`[^\n]*", " ", text, flags=re.M)
    modules = {}
    for match in re.finditer(rf"\bmodule\s+({IDENTIFIER})(.*?)\bendmodule\b", text, re.S):
        name, body = match.group(1), match.group(2)
        instances = Counter()
        statements = body.split(";")[1:]  # the first one is the port list
        for statement in statements:
            statement = statement.strip()
            if not statement:
                continue
            first = statement.split()[0]
            if first in KEYWORDS or first.startswith("`"):
                continue
            instance = re.match(rf"({IDENTIFIER})\s*(?:#\s*\(.*?\)\s*)?({IDENTIFIER})\s*(?:\[[^\]]*\]\s*)?\(", statement, re.S)
            if not instance:
                raise Unparsed(f"{path}: statement not understood: {statement[:80]}")
            instances[instance.group(1)] += 1
        modules[name] = instances
    if not modules:
        raise Unparsed(f"{path}: no module")
    if top is None:
        used = {master for instances in modules.values() for master in instances}
        tops = [name for name in modules if name not in used]
        if len(tops) != 1:
            raise Unparsed(f"{path}: top module is not clear ({' '.join(tops)}), give --top")
        top = tops[0]
    if top not in modules:
        raise Unparsed(f"{path}: no module {top}")

    # Submodules of the netlist are expanded, each instance counted as often as it is placed.
    def leaves(name, depth=0):
        if depth > 64:
            raise Unparsed(f"{path}: hierarchy too deep at {name}")
        total = Counter()
        for master, count in modules[name].items():
            if master in modules:
                for leaf, leaf_count in leaves(master, depth + 1).items():
                    total[leaf] += count * leaf_count
            else:
                total[master] += count
        return total

    return top, leaves(top)


def def_masters(path):
    text = Path(path).read_text()
    design = re.search(r"^\s*DESIGN\s+(\S+)\s*;", text, re.M)
    section = re.search(r"^\s*COMPONENTS\s+(\d+)\s*;(.*?)^\s*END\s+COMPONENTS\b", text, re.S | re.M)
    if not design or not section:
        raise Unparsed(f"{path}: no DESIGN or COMPONENTS section")
    masters = Counter()
    entries = [entry.strip() for entry in section.group(2).split(";") if entry.strip()]
    for entry in entries:
        match = re.match(r"-\s+(\S+)\s+(\S+)", entry)
        if not match:
            raise Unparsed(f"{path}: component not understood: {entry[:80]}")
        masters[match.group(2)] += 1
    if len(entries) != int(section.group(1)):
        raise Unparsed(f"{path}: COMPONENTS says {section.group(1)} but lists {len(entries)}")
    return design.group(1), masters


def main():
    parser = argparse.ArgumentParser(description="Hold the share of SLVT cells to its limit.")
    parser.add_argument("design", help="netlist (.v) or DEF (.def)")
    parser.add_argument("--top", help="top module of a netlist, if not clear")
    parser.add_argument("--limit", type=float, default=28.0, help="highest SLVT share, percent")
    parser.add_argument("--macros", nargs="*", default=["fakeregfile_*", "tpf_lane"],
                        help="masters that are macros and are left out")
    parser.add_argument("--with-physical", action="store_true",
                        help="count taps, fill and decap cells as well")
    args = parser.parse_args()

    path = Path(args.design)
    try:
        if not path.is_file():
            raise Unparsed(f"{path}: no such file")
        if path.suffix == ".def":
            name, masters = def_masters(path)
        elif path.suffix in (".v", ".sv"):
            name, masters = netlist_masters(path, args.top)
        else:
            raise Unparsed(f"{path}: neither a netlist nor a DEF")
    except Unparsed as error:
        print(f"VT FAIL: {error}")
        return 1

    flavours = Counter()
    macros = 0
    physical = 0
    unknown = Counter()
    for master, count in masters.items():
        cell = CELL.match(master)
        if any(fnmatch.fnmatchcase(master, pattern) for pattern in args.macros):
            macros += count
        elif not cell:
            unknown[master] += count
        elif not args.with_physical and any(fnmatch.fnmatchcase(master, pattern) for pattern in PHYSICAL):
            physical += count
        else:
            flavours[cell.group(1)] += count

    cells = sum(flavours.values())
    if unknown:
        listed = ", ".join(f"{master} ({count})" for master, count in unknown.most_common(5))
        print(f"VT FAIL {name}: masters that are neither cells nor listed macros: {listed}")
        return 1
    if cells == 0:
        print(f"VT FAIL {name}: no standard cell in {path}")
        return 1

    share = 100.0 * flavours["SL"] / cells
    mix = ", ".join(f"{flavour} {flavours[flavour]}" for flavour in sorted(flavours))
    left_out = f"{macros} macros" + ("" if args.with_physical else f" and {physical} taps, fill and decap cells")
    verdict = "PASS" if share <= args.limit else "FAIL"
    print(f"VT {verdict} {name}: SLVT {share:.2f}% of {cells} standard cells ({mix}), limit {args.limit:g}%, "
          f"{left_out} left out")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
