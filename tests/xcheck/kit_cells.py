#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

MODULE = re.compile(r"^\s*module\s+(\w+)", re.MULTILINE)
CELL = re.compile(r"^\s*(\w+_ASAP7_75t_(\w+))\s+[\\\w]", re.MULTILINE)


def own_modules(models):
    names = set()
    for path in models:
        names.update(MODULE.findall(Path(path).read_text()))
    return names


def netlist_cells(netlists):
    cells = set()
    for path in netlists:
        cells.update(name for name, _ in CELL.findall(Path(path).read_text()))
    return cells


def drop_modules(text, names):
    for name in names:
        text = re.sub(rf"^\s*module\s+{name}\b.*?^\s*endmodule\b", "", text, flags=re.MULTILINE | re.DOTALL)
    return text


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--kit", required=True, help="folder of the kit's RVT cell models")
    parser.add_argument("--models", nargs="*", default=[], help="own models that replace kit cells")
    parser.add_argument("--netlists", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    sources = sorted(Path(args.kit).glob("asap7sc7p5t_*_RVT_TT_*.v"))
    if not sources:
        print(f"no RVT cell models in {args.kit}")
        return 1

    # The kit models its RVT cells alone. LVT and SLVT cells have the same functions, so
    # each threshold that the netlists use gets a renamed copy.
    used = netlist_cells(args.netlists)
    suffixes = sorted({name.rsplit("_", 1)[1] for name in used})
    replaced = own_modules(args.models)

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    written = []
    defined = set()
    for suffix in suffixes:
        for source in sources:
            text = re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{suffix}", source.read_text())
            text = drop_modules(text, replaced)
            defined.update(MODULE.findall(text))
            target = out / source.name.replace("_RVT_", f"_{suffix}_")
            target.write_text(text)
            written.append(str(target))

    missing = sorted(used - defined - replaced)
    if missing:
        print("cells without a model: " + " ".join(missing))
        return 1
    print("\n".join(written))
    return 0


if __name__ == "__main__":
    sys.exit(main())
