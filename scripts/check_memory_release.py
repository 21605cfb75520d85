#!/usr/bin/env python3
import argparse
import gzip
import sys
from pathlib import Path

# Shapes that the current memory release no longer ships. This file is the one place
# that names them, so it leaves itself out of the search.
WITHDRAWN = ("fakeregfile_128x64",)

# Netlists, abstracts, Liberty, constraints and scripts of every level.
SUFFIXES = {
    ".v", ".sv", ".vh", ".svh", ".lef", ".def", ".lib", ".sdc", ".tcl",
    ".mk", ".py", ".sh", ".json", ".toml", ".yaml", ".yml", ".cfg", ".f",
}
NAMES = {"Makefile", "GNUmakefile"}


def wanted(path):
    name = path.name
    if name.endswith(".gz"):
        name = name[:-3]
    return name in NAMES or Path(name).suffix in SUFFIXES


def files_under(paths):
    for path in paths:
        if path.is_dir():
            for found in sorted(path.rglob("*")):
                if found.is_file() and wanted(found):
                    yield found
        elif path.is_file():
            yield path
        else:
            raise FileNotFoundError(f"{path} does not exist")


def read_text(path):
    if path.name.endswith(".gz"):
        with gzip.open(path, "rb") as stream:
            return stream.read().decode("utf-8", "replace")
    return path.read_text(encoding="utf-8", errors="replace")


def main():
    parser = argparse.ArgumentParser(
        description="Fail if a netlist, abstract, Liberty file or script names a withdrawn memory shape.")
    parser.add_argument("paths", nargs="+", type=Path, help="files and folders to search")
    args = parser.parse_args()

    own = Path(__file__).resolve()
    hits = []
    searched = 0
    try:
        for path in files_under(args.paths):
            if path.resolve() == own:
                continue
            searched += 1
            for number, line in enumerate(read_text(path).splitlines(), start=1):
                for shape in WITHDRAWN:
                    if shape in line:
                        hits.append(f"{path}:{number}: {shape}: {line.strip()[:120]}")
    except FileNotFoundError as error:
        print(f"check_memory_release: {error}", file=sys.stderr)
        return 2

    if searched == 0:
        print("check_memory_release: no file to search", file=sys.stderr)
        return 2
    for hit in hits:
        print(hit)
    if hits:
        print(f"FAIL: {len(hits)} references to withdrawn memory shapes in {searched} files")
        return 1
    print(f"PASS: no withdrawn memory shape in {searched} files")
    return 0


if __name__ == "__main__":
    sys.exit(main())
