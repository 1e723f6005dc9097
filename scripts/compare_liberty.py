"""Compare the port timing arcs of two Liberty timing models of the block.

Every table of every arc that both files have is compared value by value,
and the differences (second file minus first) are summed up by kind of arc:
input setup and hold, output delay and output slew, each clock's tree path.
With --budgets, one model is held to the port budgets of a limits file.
"""

import argparse
import fnmatch
import re
import sys
import tomllib
from collections import defaultdict

GROUP = re.compile(r'(\w+)\s*\(\s*"?([^")]*)"?\s*\)\s*\{')
ATTRIBUTE = re.compile(r'(\w+)\s*:\s*"?([^";]*)"?\s*;')
VALUES = re.compile(r'values\s*\(\s*"([^)]*)"\s*\)')
INDEX = re.compile(r'index_1\s*\(\s*"([^)]*)"\s*\)')


def numbers_of(text):
    return [float(value) for value in text.replace('"', "").split(",")]


def read_arcs(path, indexes=None):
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
        match_index = INDEX.match(text, position)
        if match_index and "table" in timing:
            timing["index"] = numbers_of(match_index.group(1))
            position = match_index.end()
            continue
        match_values = VALUES.match(text, position)
        if match_values and "table" in timing and pin:
            key = (pin, direction, timing.get("related_pin"), timing.get("timing_type"),
                   timing.get("min_delay_flag", "false"), timing["table"])
            if key in arcs:
                sys.exit(f"compare_liberty: {path}: arc {key} appears twice")
            arcs[key] = numbers_of(match_values.group(1))
            if indexes is not None:
                indexes[key] = timing.pop("index", None)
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


def interpolate(index, values, load):
    if index is None or len(index) != len(values):
        sys.exit("compare_liberty: an output delay table has no index of its size")
    if load <= index[0]:
        lower = 0
    elif load >= index[-1]:
        lower = len(index) - 2
    else:
        lower = max(position for position, value in enumerate(index) if value <= load)
    upper = lower + 1
    step = (load - index[lower]) / (index[upper] - index[lower])
    return values[lower] + step * (values[upper] - values[lower])


def port_budget(limits, port, mode, period):
    """Tightest (min, max) delay outside the block that the limits give the port."""
    found = []
    for entry in limits["timing"]["port"]:
        names = entry["name"] if isinstance(entry["name"], list) else [entry["name"]]
        if mode not in entry.get("modes", [mode]) or not any(fnmatch.fnmatchcase(port, name) for name in names):
            continue
        for unit, scale in (("ns", 1.0), ("pct", period / 100.0)):
            for side in ("input", "output"):
                if f"{side}_{unit}" in entry:
                    low, high = entry[f"{side}_{unit}"]
                    found.append((side, low * scale, high * scale))
    return found


def check_budgets(path, limits_path, mode, insertion, derate):
    """Slack of each port of one model against the budgets outside the block.

    A budget counts from the mean clock arrival at the block's registers,
    which the model does not hold, so it is given per clock (--insertion)
    and taken 5% late or early, whichever is worse for the check.
    """
    indexes = {}
    arcs = read_arcs(path, indexes)
    with open(limits_path, "rb") as stream:
        limits = tomllib.load(stream)
    periods = {}
    for entry in limits["timing"]["clock"]:
        if "period_ns" in entry and mode in entry.get("modes", [mode]):
            periods.setdefault(entry["name"], entry["period_ns"])
    hold_margin, setup_margin = next(entry["uncertainty_ns"] for entry in limits["timing"]["clock"]
                                     if "uncertainty_ns" in entry)
    load = next(entry["load_ff"] for entry in limits["timing"]["port"] if "load_ff" in entry) / 1000.0

    requirements = defaultdict(dict)
    for key, values in arcs.items():
        pin, direction, related, timing_type, early, table = key
        if related not in periods and "*" not in periods or timing_type is None:
            continue
        if timing_type.startswith("setup"):
            slot = requirements[(pin, direction, related)]
            slot["setup"] = max(slot.get("setup", -1e9), *values)
        elif timing_type.startswith("hold"):
            slot = requirements[(pin, direction, related)]
            slot["hold"] = max(slot.get("hold", -1e9), *values)
        elif table in ("cell_rise", "cell_fall") and timing_type.endswith("edge"):
            slot = requirements[(pin, direction, related)]
            delay = interpolate(indexes[key], values, load)
            if early == "true":
                slot["min_delay"] = min(slot.get("min_delay", 1e9), delay)
            else:
                slot["max_delay"] = max(slot.get("max_delay", -1e9), delay)

    worst = {}
    missing = []
    for (pin, direction, clock), slot in sorted(requirements.items()):
        if clock not in insertion:
            sys.exit(f"compare_liberty: no --insertion for {clock}")
        period = periods.get(clock, periods.get("*"))
        late = insertion[clock] * (1 + derate)
        early = insertion[clock] * (1 - derate)
        side = "input" if direction == "input" else "output"
        budgets = [(low, high) for kind, low, high in port_budget(limits, pin, mode, period) if kind == side]
        if not budgets:
            missing.append(f"{pin} ({clock})")
            continue
        needed = ("setup", "hold") if side == "input" else ("max_delay", "min_delay")
        if any(name not in slot for name in needed):
            sys.exit(f"compare_liberty: {pin} has no {' or '.join(name for name in needed if name not in slot)} arc to {clock}")
        outside_min = min(low for low, _ in budgets)
        outside_max = max(high for _, high in budgets)
        if side == "input":
            checks = {"setup": period - slot["setup"] - setup_margin - late - outside_max,
                      "hold": early + outside_min - slot["hold"] - hold_margin}
        else:
            checks = {"setup": period + early - setup_margin - outside_max - slot["max_delay"],
                      "hold": slot["min_delay"] + outside_min - late - hold_margin}
        group = f"{side}s on {clock}, {outside_max:g} ns"
        for check, slack in checks.items():
            if (group, check) not in worst or slack < worst[(group, check)][0]:
                worst[(group, check)] = (slack, pin)

    print(f"{'ports':34} {'check':6} {'worst slack':>12}  at")
    for (group, check), (slack, pin) in sorted(worst.items()):
        print(f"{group:34} {check:6} {slack:+11.3f}   {pin}")
    if missing:
        print(f"no budget: {' '.join(missing)}")
    failed = [(group, check) for (group, check), (slack, _) in worst.items() if slack < 0]
    print("FAIL" if failed else "PASS", f"{len(worst)} port groups and checks, {len(failed)} below zero")
    return 1 if failed else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("first")
    parser.add_argument("second", nargs="?")
    parser.add_argument("--budgets", metavar="LIMITS", help="hold the first model to this limits file's port budgets")
    parser.add_argument("--mode", default="func")
    parser.add_argument("--insertion", action="append", default=[], metavar="CLOCK=NS",
                        help="mean register insertion of a clock at the model's corner")
    parser.add_argument("--derate", type=float, default=0.05)
    args = parser.parse_args()
    if args.budgets:
        insertion = {name: float(value) for name, value in (item.split("=") for item in args.insertion)}
        sys.exit(check_budgets(args.first, args.budgets, args.mode, insertion, args.derate))
    if not args.second:
        parser.error("two models to compare, or --budgets")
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
