#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[{}();:,]|[^\s{}();:,"]+')
CLOCKED_CHECK = re.compile(r"setup|hold|recovery|removal|nochange")
# Tables that every faster corner must lower
CORNER_TABLES = {"rising_edge": ("cell_rise", "cell_fall"), "falling_edge": ("cell_rise", "cell_fall"),
                 "minimum_period": ("rise_constraint", "fall_constraint")}


class Unparsed(Exception):
    pass


class Group:
    def __init__(self, kind, names):
        self.kind = kind
        self.names = names
        self.attributes = {}
        self.values = []
        self.children = []

    def find(self, kind):
        for child in self.children:
            if child.kind == kind:
                yield child
            yield from child.find(kind)


def unquote(word):
    return word[1:-1] if word.startswith('"') else word


def parse(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"\\\r?\n", " ", text)
    tokens = TOKEN.findall(text)
    root = Group("file", [])
    stack = [root]
    index = 0

    def expect(word):
        nonlocal index
        if index >= len(tokens) or tokens[index] != word:
            found = " ".join(tokens[index:index + 4]) or "end of file"
            raise Unparsed(f"expected '{word}' at '{found}'")
        index += 1

    while index < len(tokens):
        word = tokens[index]
        index += 1
        if word == "}":
            if len(stack) == 1:
                raise Unparsed("unbalanced '}'")
            stack.pop()
            continue
        if word == ";":
            continue
        if index >= len(tokens):
            raise Unparsed(f"file ends after '{word}'")
        if tokens[index] == ":":
            index += 1
            start = index
            while index < len(tokens) and tokens[index] not in (";", "}", "{"):
                index += 1
            stack[-1].attributes[word] = " ".join(unquote(item) for item in tokens[start:index])
            continue
        expect("(")
        arguments = []
        while index < len(tokens) and tokens[index] != ")":
            if tokens[index] != ",":
                arguments.append(unquote(tokens[index]))
            index += 1
        expect(")")
        if index < len(tokens) and tokens[index] == "{":
            index += 1
            group = Group(word, arguments)
            stack[-1].children.append(group)
            stack.append(group)
        elif word == "values":
            stack[-1].values = [float(value) for row in arguments for value in row.split(",")]
        else:
            stack[-1].attributes[word] = arguments
    if len(stack) != 1:
        raise Unparsed(f"group '{stack[-1].kind}' is not closed")
    return root


def read_view(path):
    if not Path(path).is_file():
        raise Unparsed(f"{path}: no such file")
    try:
        root = parse(Path(path).read_text())
    except (ValueError, Unparsed) as error:
        raise Unparsed(f"{path}: {error}")
    cells = [cell for cell in root.find("cell") if list(cell.find("pin"))]
    if len(cells) != 1:
        raise Unparsed(f"{path}: {len(cells)} cells with pins, where a timing model has one")
    libraries = list(root.find("library"))
    unit = libraries[0].attributes.get("time_unit") if libraries else None
    if not unit:
        raise Unparsed(f"{path}: no time_unit")
    pins = {}
    for pin in cells[0].find("pin"):
        if not pin.names:
            raise Unparsed(f"{path}: a pin without a name")
        pins[pin.names[0]] = pin
    return cells[0].names[0], unit, pins


def clocked_checks(pin):
    found = []
    for timing in pin.find("timing"):
        kind = timing.attributes.get("timing_type", "combinational")
        if CLOCKED_CHECK.search(kind):
            found.append(f"{kind} to {timing.attributes.get('related_pin', 'no pin')}")
    return found


def corner_delays(pins):
    # The least entry of each table, over every arc of one pin, clock and edge
    delays = {}
    for name, pin in pins.items():
        for timing in pin.find("timing"):
            kind = timing.attributes.get("timing_type")
            for table in timing.children:
                if table.kind in CORNER_TABLES.get(kind, ()) and table.values:
                    key = (name, timing.attributes.get("related_pin"), kind, table.kind)
                    delays[key] = min(delays.get(key, float("inf")), min(table.values))
    return delays


def main():
    parser = argparse.ArgumentParser(description="Hold a block's Liberty views to its asynchronous inputs and corners.")
    parser.add_argument("views", nargs="+", help="views of one block, from the slowest corner to the fastest")
    parser.add_argument("--asynchronous", action="append", default=[], metavar="PORT",
                        help="an input that must carry no setup, hold, recovery or removal check")
    args = parser.parse_args()
    if len(args.views) < 2:
        print("VIEWS FAIL: a slow and a fast view are needed")
        return 1

    try:
        views = [(Path(path).name, *read_view(path)) for path in args.views]
    except Unparsed as error:
        print(f"VIEWS FAIL: {error}")
        return 1

    misses = 0
    block = views[0][1]
    for view, cell, unit, pins in views:
        if cell != block or unit != views[0][2]:
            print(f"MISS: {view} holds {cell} in {unit}, {views[0][0]} holds {block} in {views[0][2]}")
            misses += 1
        for port in args.asynchronous:
            if port not in pins:
                print(f"MISS: {view} has no pin {port}")
                misses += 1
                continue
            for check in clocked_checks(pins[port]):
                print(f"MISS: {view} {port} carries {check}")
                misses += 1

    compared = 0
    for (slow_view, _, _, slow_pins), (fast_view, _, _, fast_pins) in zip(views, views[1:]):
        slow = corner_delays(slow_pins)
        fast = corner_delays(fast_pins)
        for key in sorted(slow.keys() ^ fast.keys()):
            print(f"MISS: {' '.join(key)} is in only one of {slow_view} and {fast_view}")
            misses += 1
        same = sorted(slow.keys() & fast.keys())
        if not same:
            print(f"MISS: no clock-to-output arc or minimum period to compare in {slow_view} and {fast_view}")
            misses += 1
        slower = [key for key in same if fast[key] >= slow[key]]
        for key in slower[:10]:
            print(f"MISS: {fast_view} {key[0]} {key[2]} from {key[1]} {key[3]} {fast[key]:g}, "
                  f"not faster than {slow[key]:g} in {slow_view}")
        misses += len(slower)
        compared += len(same)

    verdict = "FAIL" if misses else "PASS"
    print(f"VIEWS {verdict} {block}: {len(views)} views, {len(args.asynchronous)} asynchronous inputs, "
          f"{compared} clock-to-output and period tables compared, {misses} misses")
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
