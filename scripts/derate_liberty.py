import argparse
import re
import sys

TOLERANCE_NS = 0.0005           # 0.5 ps, or 1% of the figure where larger
TIMING_TYPES = {
    "setup_rising": ("check", "setup", "rise"),
    "setup_falling": ("check", "setup", "fall"),
    "hold_rising": ("check", "hold", "rise"),
    "hold_falling": ("check", "hold", "fall"),
    "rising_edge": ("delay", None, "rise"),
    "falling_edge": ("delay", None, "fall"),
    "min_clock_tree_path": ("tree", "min", None),
    "max_clock_tree_path": ("tree", "max", None),
}
TABLES = {
    "rise_constraint": "rise", "fall_constraint": "fall",
    "cell_rise": "rise", "cell_fall": "fall",
    "rise_transition": "rise", "fall_transition": "fall",
}
FIELDS = {"check": 6, "delay": 6, "tree": 4}


def fail(message):
    sys.exit(f"derate_liberty: {message}")


def read_figures(path):
    figures = {"derated": {}, "nominal": {}}
    with open(path) as file:
        for number, line in enumerate(file, 1):
            fields = line.split()
            if not fields:
                continue
            if len(fields) < 2 or fields[0] not in figures or FIELDS.get(fields[1]) != len(fields) - 2:
                fail(f"{path}:{number}: row not understood: {line.strip()}")
            try:
                value = float(fields[-1])
            except ValueError:
                fail(f"{path}:{number}: no number at the end: {line.strip()}")
            figures[fields[0]][tuple(fields[1:-1])] = value
    if not figures["derated"] or figures["derated"].keys() != figures["nominal"].keys():
        fail(f"{path}: derated and nominal rows do not cover the same arcs")
    return figures


class Derater:
    def __init__(self, figures):
        self.figures = figures
        self.used = set()

    def figure(self, timing, key):
        if key not in self.figures[timing]:
            fail(f"the block has no {timing} figure for the model's arc {' '.join(key)}")
        self.used.add(key)
        return self.figures[timing][key]

    # A scalar that the writer wrote must be the nominal figure, or the
    # difference would be added to something else.
    def shift(self, raw, key):
        nominal = self.figure("nominal", key)
        if abs(raw - nominal) > max(TOLERANCE_NS, 0.01 * abs(raw)):
            fail(f"write_timing_model wrote {raw:.5f} ns for {' '.join(key)}, the block gives {nominal:.5f} ns")
        return self.figure("derated", key) - nominal

    def unused(self):
        return sorted(set(self.figures["derated"]) - self.used)


def shifted(line, difference):
    match = re.fullmatch(r'(\s*values\(")([^"]*)("\);)', line)
    if not match:
        fail(f"table values not understood: {line.strip()}")
    numbers = [float(value) + difference for value in match.group(2).split(",")]
    return match.group(1) + ",".join(f"{value:.5f}" for value in numbers) + match.group(3)


# A timing group as its opening line, its attributes, its tables and its
# closing line.
def parse_group(lines, pin):
    attributes = []
    tables = []
    table = None
    for line in lines[1:-1]:
        if table is not None:
            table[1].append(line)
            if line.rstrip().endswith("\\"):
                fail(f"pin {pin}: values over several lines are not handled")
            if line.strip() == "}":
                tables.append(table)
                table = None
            continue
        opening = re.fullmatch(r"\s*(\w+)\(\w*\) \{", line)
        if opening:
            if opening.group(1) not in TABLES:
                fail(f"pin {pin}: table not handled: {opening.group(1)}")
            table = (opening.group(1), [line])
        else:
            attributes.append(line)
    if table is not None:
        fail(f"pin {pin}: table {table[0]} is not closed")
    return attributes, tables


# One timing group of one pin, with every table moved by the difference that
# the derates make. A clock-to-output arc is followed by its early copy, for
# hold at the chip. OpenSTA drops a group that repeats the pins, type and
# transitions of an earlier one, so the copy is split into one group for each
# output transition.
def derate_group(lines, pin, derater):
    attributes, tables = parse_group(lines, pin)
    text = "\n".join(attributes)
    kind_match = re.search(r"^\s*timing_type : (\w+);$", text, re.MULTILINE)
    if not kind_match or kind_match.group(1) not in TIMING_TYPES:
        fail(f"pin {pin}: timing type not handled: {kind_match.group(1) if kind_match else 'none'}")
    kind, side, edge = TIMING_TYPES[kind_match.group(1)]
    related = re.search(r'^\s*related_pin : "([^"]+)";$', text, re.MULTILINE)
    related = related.group(1) if related else pin

    def moved(name, table_lines, version):
        rf = TABLES[name]
        if name.endswith("_transition"):
            return table_lines
        if kind == "check":
            key = ("check", pin, rf, side, related, edge)
        elif kind == "tree":
            key = ("tree", related, rf, side)
        else:
            key = None
        rows = [index for index, line in enumerate(table_lines) if line.strip().startswith("values(")]
        if len(rows) != 1:
            fail(f"pin {pin}: table {name} has {len(rows)} values lines")
        if key:
            raw = float(re.search(r'values\("(-?[\d.]+)', table_lines[rows[0]]).group(1))
            difference = derater.shift(raw, key)
        else:
            late = ("delay", pin, related, edge, rf, "max")
            target = ("delay", pin, related, edge, rf, "min") if version == "early" else late
            difference = derater.figure("derated", target) - derater.figure("nominal", late)
        return [shifted(line, difference) if index == rows[0] else line for index, line in enumerate(table_lines)]

    indent = lines[1][:len(lines[1]) - len(lines[1].lstrip())]
    written = [lines[0], *attributes]
    for name, table_lines in tables:
        written.extend(moved(name, table_lines, "late"))
    written.append(lines[-1])
    if kind == "delay":
        if sorted(TABLES[name] for name, _ in tables) != ["fall", "fall", "rise", "rise"]:
            fail(f"pin {pin}: clock-to-output arc without both transitions")
        for rf in ("rise", "fall"):
            written.extend([lines[0], *attributes, indent + "min_delay_flag : true;"])
            for name, table_lines in tables:
                if TABLES[name] == rf:
                    written.extend(moved(name, table_lines, "early"))
            written.append(lines[-1])
    return written


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("model", help="write_timing_model output")
    parser.add_argument("figures", help="block figures from scripts/timing_model.tcl")
    parser.add_argument("liberty", help="Liberty file to write")
    parser.add_argument("--mode", required=True)
    parser.add_argument("--corner", required=True)
    arguments = parser.parse_args()

    derater = Derater(read_figures(arguments.figures))
    with open(arguments.model) as file:
        lines = file.read().split("\n")
    if not any(re.fullmatch(r'\s*time_unit\s*: "1ns";', line) for line in lines):
        fail(f"{arguments.model}: the time unit is not 1ns")

    # TIMING GROUPS
    written = []
    pin = None
    group = None
    depth = 0
    for line in lines:
        if group is not None:
            group.append(line)
            depth += line.count("{") - line.count("}")
            if depth == 0:
                written.extend(derate_group(group, pin, derater))
                group = None
            continue
        named = re.fullmatch(r'\s*pin\("([^"]+)"\) \{', line)
        if named:
            pin = named.group(1)
        if re.fullmatch(r"\s*timing\(\) \{", line):
            if pin is None:
                fail("timing group outside a pin")
            group = [line]
            depth = 1
            continue
        written.append(line)
        if re.fullmatch(r"library \(\w+\) \{", line):
            written.append('  define ("min_delay_flag", "timing", "boolean");')
    if group is not None:
        fail(f"{arguments.model}: the file ends inside a timing group of pin {pin}")

    left = derater.unused()
    if left:
        fail(f"the model has no arc for {len(left)} block figures, first {' '.join(left[0])}")

    header = (f"/* Generated by scripts/derate_liberty.py from the write_timing_model (OpenROAD) model of the block "
              f"in {arguments.mode} mode at the {arguments.corner} corner. The writer leaves out the timing "
              f"derates of the SDC, so every arc is moved by the difference that they make to the block's own paths, "
              f"and each clock-to-output arc has an early copy (min_delay_flag) for hold. */")
    with open(arguments.liberty, "w") as file:
        file.write(header + "\n" + "\n".join(written))


main()
