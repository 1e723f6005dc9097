"""Compare the port timing arcs of two Liberty timing models of the block.

Every table of every arc that both files have is compared value by value,
and the differences (second file minus first) are summed up by kind of arc:
input setup and hold, output delay and output slew, each clock's tree path.
"""

import argparse
import re
import sys
from collections import defaultdict

GROUP = re.compile(r'(\w+)\s*\(\s*"?([^")]*)"?\s*\)\s*\{')
ATTRIBUTE = re.compile(r'(\w+)\s*:\s*"?([^";]*)"?\s*;')
VALUES = re.compile(r'values\s*\(\s*"([^)]*)"\s*\)')


def read_arcs(path):
    with open(path) as stream:
        text = stream.read()
    arcs = {}
    stack = []
    pin = direction = None
    timing = {}
    position = 0
    while position < len(text):
        match_group = GROUP.match(text, position)
        if match_group:
            kind, name = match_group.groups()
            stack.append(kind)
            if kind == "pin":
                pin, direction = name, None
            elif kind == "timing":
                timing = {}
            elif stack[-2:-1] == ["timing"]:
                timing["table"] = kind
            position = match_group.end()
            continue
        if text[position] == "}":
            kind = stack.pop() if stack else sys.exit(f"compare_liberty: {path}: unbalanced braces")
            if kind == "pin":
                pin = None
            position += 1
            continue
        match_values = VALUES.match(text, position)
        if match_values and "table" in timing and pin:
            numbers = [float(value) for value in match_values.group(1).replace('"', "").split(",")]
            key = (pin, direction, timing.get("related_pin"), timing.get("timing_type"),
                   timing.get("min_delay_flag", "false"), timing["table"])
            if key in arcs:
                sys.exit(f"compare_liberty: {path}: arc {key} appears twice")
            arcs[key] = numbers
            position = match_values.end()
            continue
        match_attribute = ATTRIBUTE.match(text, position)
        if match_attribute:
            name, value = match_attribute.groups()
            if pin and name == "direction" and stack[-1] == "pin":
                direction = value
            elif stack and stack[-1] == "timing":
                timing[name] = value
            position = match_attribute.end()
            continue
        position += 1
    if stack:
        sys.exit(f"compare_liberty: {path}: file ends inside {stack[-1]}")
    if not arcs:
        sys.exit(f"compare_liberty: {path}: no timing arc found")
    return arcs


def kind_of(key):
    pin, direction, related, timing_type, early, table = key
    if timing_type in ("min_clock_tree_path", "max_clock_tree_path"):
        return f"{pin} {timing_type.replace('_', ' ')}"
    if timing_type.startswith("setup") or timing_type.startswith("recovery"):
        return f"input setup to {related}"
    if timing_type.startswith("hold") or timing_type.startswith("removal"):
        return f"input hold to {related}"
    if "transition" in table:
        return f"output slew from {related}"
    return f"output delay from {related}" + (", early copy" if early == "true" else "")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("first")
    parser.add_argument("second")
    args = parser.parse_args()
    first, second = read_arcs(args.first), read_arcs(args.second)

    only = sorted(set(first) ^ set(second))
    rows = defaultdict(list)
    for key in sorted(set(first) & set(second)):
        if len(first[key]) != len(second[key]):
            sys.exit(f"compare_liberty: tables of {key} differ in size")
        for before, after in zip(first[key], second[key]):
            rows[kind_of(key)].append((after - before, key[0]))

    print(f"{'arcs':40} {'values':>7} {'mean ns':>9} {'min ns':>9} {'max ns':>9}  largest at")
    for kind in sorted(rows):
        differences = rows[kind]
        mean = sum(value for value, _ in differences) / len(differences)
        low = min(differences)
        high = max(differences)
        largest = max(differences, key=lambda item: abs(item[0]))
        print(f"{kind:40} {len(differences):7} {mean:+9.4f} {low[0]:+9.4f} {high[0]:+9.4f}  {largest[1]}")
    print(f"{len(set(first) & set(second))} tables compared, {len(only)} in one file only")
    for key in only:
        print(f"only in {'first' if key in first else 'second'}: {key}")


if __name__ == "__main__":
    main()
