#!/usr/bin/env python3
"""Reset-domain crossings in a flat netlist of dubbo_dca.

A crossing is an input pin of a sequential element (flop, latch, clock gate
or macro) that is reached through combinational logic by a flop whose
asynchronous clear or preset follows a reset port, while that reset does not
also clear the receiver asynchronously. The receiver keeps its clock during
the reset, so it can sample a path that changes between its clock edges.

Rules, for each reset port R taken alone:

1. Event. Asserting R changes the port and everything that it reaches through
   combinational logic. A flop or latch whose clear or preset pin is reached
   is a source, and its outputs change in turn. A path is blocked only at a
   gate whose other inputs are constant (tie cells and the --tie ports) and
   make its output independent of the changing input. A reset asserted
   through a synchronizer is therefore asserted at once, and a clear driven
   from a flop that R does not clear changes only at a clock edge.
2. Cleared receiver. A receiver is accepted when three-valued evaluation with
   R asserted, the other resets unknown and every flop unknown until its own
   clear or preset is shown active, proves its own clear or preset active.
   This covers the flops of a reset synchronizer.
3. Synchronizer stage. A flop is accepted when its data pin is a plain wire
   (buffers and inverters only) from the source and its output drives only
   the data pin of one flop on the same clock net.
4. Gated clock. A clock gate is accepted when every clock pin below it,
   through buffers, inverters and further clock gates, belongs to a flop or
   latch that rule 2 accepts. Its glitches reach only elements held in reset.
5. Discarded contents. A macro type given with --discard TYPE=R is accepted
   for R. This is for memories whose words are rewritten after R before any
   is read, which no structure shows, so each use needs its written reason.

A synchronous copy of R cannot block a path, because the first clock edge
after R is asserted comes before that copy changes. Every input pin of an
element except its clear and preset is a receiver. A netlist that cannot be
read, a cell type that is neither a Yosys gate nor a Liberty cell that the
script understands, or a netlist without flops fails.
"""

import argparse
import itertools
import json
import os
import re
import subprocess
import sys
from collections import defaultdict, deque
from pathlib import Path

project = Path(__file__).resolve().parent.parent
flow_home = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
pdk_root = Path(os.environ.get("PDK_ROOT", "/opt/pdk"))
cell_liberty = flow_home / "platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib"
sram_liberty = pdk_root / "ihp-sg13g2/libs.ref/sg13g2_sram/lib"


def verdict(passed, message):
    print(f"{'PASS' if passed else 'FAIL'} reset crossings: {message}")
    sys.exit(0 if passed else 1)


class Failure(Exception):
    pass


# LIBERTY

LIBERTY_TOKEN = re.compile(
    r'\s*(?:(\})|([A-Za-z_][\w.]*)\s*\(([^)]*)\)\s*(\{|;)?|([A-Za-z_][\w.]*)\s*:\s*("[^"]*"|[^;\n]*)\s*;?)'
)


def read_liberty(path):
    """Cells with their pin attributes and their ff, latch and statetable groups."""
    text = path.read_text(errors="replace")
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = text.replace("\\\n", " ")
    cells = {}
    stack = []
    position = 0
    while True:
        match = LIBERTY_TOKEN.match(text, position)
        if not match or match.end() == position:
            if text[position:].strip():
                raise Failure(f"{path}: cannot parse near {text[position:position + 60]!r}")
            break
        position = match.end()
        close, group, arguments, opener, key, value = match.groups()
        if close:
            if not stack:
                raise Failure(f"{path}: unbalanced braces")
            stack.pop()
            continue
        if group and opener == "{":
            name = arguments.strip().strip('"')
            record = None
            kinds = [entry[0] for entry in stack]
            if group == "cell" and kinds == ["library"]:
                record = {"pins": {}, "groups": {}, "attributes": {}}
                cells[name] = record
            elif group in ("pin", "bus") and len(stack) >= 2 and stack[-1][0] == "cell":
                record = {"attributes": {}, "bus": group == "bus"}
                stack[-1][1]["pins"][name] = record
            elif group == "pin" and len(stack) >= 3 and stack[-1][0] == "bus":
                record = None
            elif group in ("ff", "latch", "statetable") and stack and stack[-1][0] == "cell":
                record = {"attributes": {}, "arguments": name}
                stack[-1][1]["groups"][group] = record
            stack.append((group, record))
            continue
        if group:
            continue
        if key and stack and stack[-1][1] is not None:
            stack[-1][1]["attributes"][key] = value.strip().strip('"')
    if stack:
        raise Failure(f"{path}: unterminated group {stack[-1][0]}")
    return cells


# BOOLEAN FUNCTIONS

def parse_function(text):
    """Liberty function syntax to a Python expression over a values tuple."""
    tokens = re.findall(r"[A-Za-z_][\w\[\]]*|[01]|[()!'*&+|^]", text)
    joined = "".join(tokens)
    if len(joined) != len(re.sub(r"\s", "", text)):
        raise Failure(f"cannot parse function {text!r}")
    names = []
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == "(":
            inner = disjunction()
            if take() != ")":
                raise Failure(f"unbalanced function {text!r}")
            result = f"({inner})"
        elif token in ("0", "1"):
            result = token
        elif token == "!":
            result = f"(1-{primary()})"
        elif token and re.match(r"[A-Za-z_]", token):
            if token not in names:
                names.append(token)
            result = f"v[{names.index(token)}]"
        else:
            raise Failure(f"cannot parse function {text!r}")
        while peek() == "'":
            take()
            result = f"(1-{result})"
        return result

    def exclusive():
        result = primary()
        while peek() == "^":
            take()
            result = f"({result}^{primary()})"
        return result

    def conjunction():
        result = exclusive()
        while peek() in ("*", "&") or (peek() is not None and peek() not in ("+", "|", ")")):
            if peek() in ("*", "&"):
                take()
            result = f"({result}&{exclusive()})"
        return result

    def disjunction():
        result = conjunction()
        while peek() in ("+", "|"):
            take()
            result = f"({result}|{conjunction()})"
        return result

    expression = disjunction()
    if peek() is not None:
        raise Failure(f"cannot parse function {text!r}")
    return names, eval(f"lambda v: {expression}")


def truth_table(names, function):
    return tuple(function(bits) for bits in itertools.product((0, 1), repeat=len(names)))


def evaluate(table, values):
    """Three-valued evaluation, exact: every unknown input is tried both ways."""
    unknown = [index for index, value in enumerate(values) if value is None]
    if len(unknown) > 8:
        return None
    seen = set()
    for trial in itertools.product((0, 1), repeat=len(unknown)):
        bits = list(values)
        for index, bit in zip(unknown, trial):
            bits[index] = bit
        address = 0
        for bit in bits:
            address = address * 2 + bit
        seen.add(table[address])
        if len(seen) > 1:
            return None
    return seen.pop()


def sensitive(table, values, index):
    """True when input index can change the output with the others as given."""
    low = list(values)
    low[index] = 0
    high = list(values)
    high[index] = 1
    unknown = [position for position, value in enumerate(values) if value is None and position != index]
    for trial in itertools.product((0, 1), repeat=len(unknown)):
        for position, bit in zip(unknown, trial):
            low[position] = bit
            high[position] = bit
        if evaluate(table, low) != evaluate(table, high):
            return True
    return False


# Yosys fine-grained gates in Liberty syntax
GATES = {
    "$_BUF_": {"Y": "A"},
    "$_NOT_": {"Y": "A'"},
    "$_AND_": {"Y": "A*B"},
    "$_NAND_": {"Y": "(A*B)'"},
    "$_OR_": {"Y": "A+B"},
    "$_NOR_": {"Y": "(A+B)'"},
    "$_XOR_": {"Y": "A^B"},
    "$_XNOR_": {"Y": "(A^B)'"},
    "$_ANDNOT_": {"Y": "A*B'"},
    "$_ORNOT_": {"Y": "A+B'"},
    "$_MUX_": {"Y": "(A*S')+(B*S)"},
    "$_NMUX_": {"Y": "((A*S')+(B*S))'"},
    "$_AOI3_": {"Y": "((A*B)+C)'"},
    "$_OAI3_": {"Y": "((A+B)*C)'"},
    "$_AOI4_": {"Y": "((A*B)+(C*D))'"},
    "$_OAI4_": {"Y": "((A+B)*(C+D))'"},
    "$_MUX4_": {"Y": "(A*S'*T')+(B*S*T')+(C*S'*T)+(D*S*T)"},
}

FLOP_TYPE = re.compile(
    r"\$_(DFF|DFFE|DFFSR|DFFSRE|SDFF|SDFFE|SDFFCE|DLATCH|DLATCHSR)_([PN01]+)_$"
)


def yosys_sequential(kind, letters):
    """Pin roles of a Yosys fine-grained flop or latch, or None."""
    latch = kind.startswith("DLATCH")
    clock = "E" if latch else "C"
    data = ["D"]
    asynchronous = []
    if kind in ("DFF", "DLATCH") and len(letters) == 3:
        active = "1" if letters[1] == "P" else "0"
        asynchronous.append(("R", active, int(letters[2])))
    elif kind in ("DFF", "DLATCH") and len(letters) != 1:
        return None
    elif kind == "DFFE":
        data.append("E")
        if len(letters) == 4:
            asynchronous.append(("R", "1" if letters[1] == "P" else "0", int(letters[2])))
        elif len(letters) != 2:
            return None
    elif kind in ("DFFSR", "DFFSRE", "DLATCHSR"):
        asynchronous.append(("S", "1" if letters[1] == "P" else "0", 1))
        asynchronous.append(("R", "1" if letters[2] == "P" else "0", 0))
        if kind == "DFFSRE":
            data.append("E")
    elif kind in ("SDFF", "SDFFE", "SDFFCE"):
        data.append("R")
        if kind != "SDFF":
            data.append("E")
    return {"clock": [clock], "data": data, "asynchronous": asynchronous, "outputs": {"Q": False}}


class Library:
    def __init__(self, paths):
        self.cells = {}
        for path in paths:
            if not path.is_file():
                raise Failure(f"missing Liberty file {path}")
            self.cells.update(read_liberty(path))
        self.tables = {}

    def table(self, key, text):
        if key not in self.tables:
            names, function = parse_function(text)
            self.tables[key] = (names, truth_table(names, function))
        return self.tables[key]

    def describe(self, cell_type):
        """Role of a cell type: combinational functions or sequential pins."""
        if cell_type in GATES:
            functions = {pin: self.table((cell_type, pin), text) for pin, text in GATES[cell_type].items()}
            return {"kind": "logic", "functions": functions}
        match = FLOP_TYPE.match(cell_type)
        if match:
            roles = yosys_sequential(match.group(1), match.group(2))
            if roles is None:
                return None
            roles["kind"] = "latch" if match.group(1).startswith("DLATCH") else "flop"
            roles["asynchronous"] = [
                (pin, self.table(("pin", active), "A" if active == "1" else "A'"), state)
                for pin, active, state in roles["asynchronous"]
            ]
            return roles
        cell = self.cells.get(cell_type)
        if cell is None:
            return None
        pins = cell["pins"]
        inputs = [name for name, pin in pins.items() if pin["attributes"].get("direction") == "input"]
        outputs = [name for name, pin in pins.items() if pin["attributes"].get("direction") == "output"]
        clocks = [name for name in inputs if pins[name]["attributes"].get("clock") == "true"
                  or pins[name]["attributes"].get("clock_gate_clock_pin") == "true"]
        groups = cell["groups"]
        if "clock_gating_integrated_cell" in cell["attributes"]:
            return {"kind": "gate", "clock": clocks, "data": [name for name in inputs if name not in clocks],
                    "asynchronous": [], "outputs": {name: False for name in outputs}}
        for group in ("ff", "latch"):
            if group not in groups:
                continue
            attributes = groups[group]["attributes"]
            state, inverse = [name.strip() for name in groups[group]["arguments"].split(",")]
            asynchronous = []
            for key, forced in (("clear", 0), ("preset", 1)):
                if key in attributes:
                    names, table = self.table((cell_type, key), attributes[key])
                    asynchronous.append((names, table, forced))
            data_key = "next_state" if group == "ff" else "data_in"
            clock_key = "clocked_on" if group == "ff" else "enable"
            data = parse_function(attributes[data_key])[0]
            clock = parse_function(attributes[clock_key])[0]
            result = {}
            for name in outputs:
                function = pins[name]["attributes"].get("function", "")
                if function.strip() not in (state, inverse):
                    return None
                result[name] = function.strip() == inverse
            return {"kind": "latch" if group == "latch" else "flop", "clock": clock, "data": data,
                    "asynchronous": asynchronous, "outputs": result}
        if "statetable" in groups or any("three_state" in pins[name]["attributes"] for name in outputs):
            return None
        if outputs and all("function" in pins[name]["attributes"] for name in outputs):
            functions = {name: self.table((cell_type, name), pins[name]["attributes"]["function"])
                         for name in outputs}
            return {"kind": "logic", "functions": functions}
        if any(pin["bus"] for pin in pins.values()) or outputs:
            return {"kind": "macro", "clock": clocks, "data": [name for name in inputs if name not in clocks],
                    "asynchronous": [], "outputs": {name: False for name in outputs}}
        return {"kind": "empty"}


# NETLIST

def synthesize(design, libraries, work, log):
    sources = [project / name for name in design["files"]]
    missing = [str(path) for path in libraries + sources if not path.is_file()]
    if missing:
        raise Failure(f"missing inputs: {' '.join(missing)}")
    netlist = work / "netlist.json"
    netlist.unlink(missing_ok=True)
    script = [f"read_liberty -lib {path}" for path in libraries]
    includes = " ".join(f"-I {project / folder}" for folder in design.get("inc", []))
    script.append(f"read_slang {includes} --top {design['top']} {' '.join(str(path) for path in sources)}")
    script.append(f"synth -top {design['top']} -flatten -noabc")
    script.append(f"write_json {netlist}")
    (work / "synth.ys").write_text("\n".join(script) + "\n")
    run = subprocess.run(["yosys", "-q", "-l", str(log), "-s", str(work / "synth.ys")],
                         capture_output=True, text=True)
    if run.returncode != 0 or not netlist.is_file():
        print(run.stdout[-2000:] + run.stderr[-2000:])
        raise Failure(f"yosys failed, see {log}")
    return netlist


def convert(design, libraries, verilog, work, log):
    if not verilog.is_file():
        raise Failure(f"missing netlist {verilog}")
    netlist = work / "netlist.json"
    netlist.unlink(missing_ok=True)
    script = [f"read_liberty -lib {path}" for path in libraries]
    script += [f"read_verilog {verilog}", f"hierarchy -check -top {design['top']}", "flatten", f"write_json {netlist}"]
    (work / "read.ys").write_text("\n".join(script) + "\n")
    run = subprocess.run(["yosys", "-q", "-l", str(log), "-s", str(work / "read.ys")],
                         capture_output=True, text=True)
    if run.returncode != 0 or not netlist.is_file():
        print(run.stdout[-2000:] + run.stderr[-2000:])
        raise Failure(f"yosys could not read {verilog}, see {log}")
    return netlist


class Netlist:
    def __init__(self, path, top, library):
        self.assigned = {}
        try:
            modules = json.loads(path.read_text())["modules"]
        except (OSError, ValueError, KeyError) as error:
            raise Failure(f"cannot parse {path}: {error}")
        if top not in modules:
            raise Failure(f"{path} has no module {top}")
        module = modules[top]
        self.ports = {name: port["bits"] for name, port in module.get("ports", {}).items()}
        self.port_bits_out = {bit for port in module.get("ports", {}).values()
                              if port.get("direction") != "input" for bit in port["bits"]}
        self.names = self.name_bits(module.get("netnames", {}))
        self.logic = []       # (output bit, input bits, table)
        self.elements = []    # sequential elements
        self.driver = {}
        unknown = set()
        for name, cell in module.get("cells", {}).items():
            kind = cell["type"]
            if kind in modules and modules[kind].get("cells"):
                raise Failure(f"{path} is not flat, {name} is a {kind}")
            role = library.describe(kind)
            if role is None:
                unknown.add(kind)
                continue
            connections = cell["connections"]
            if role["kind"] == "empty":
                continue
            if role["kind"] == "logic":
                for output, (names, table) in role["functions"].items():
                    bits = connections.get(output, [])
                    if len(bits) != 1:
                        raise Failure(f"{name}: output {output} has {len(bits)} bits")
                    inputs = []
                    for pin in names:
                        if len(connections.get(pin, [])) != 1:
                            raise Failure(f"{name}: input {pin} is not one bit")
                        inputs.append(connections[pin][0])
                    self.add_driver(bits[0], ("logic", len(self.logic)))
                    self.logic.append((bits[0], tuple(inputs), (names, table)))
                continue
            self.add_element(name, cell, role)
        if unknown:
            raise Failure(f"unknown cell types: {' '.join(sorted(unknown))}")
        self.fanout = defaultdict(list)
        for index, (_, inputs, _) in enumerate(self.logic):
            for position, bit in enumerate(inputs):
                self.fanout[bit].append((index, position))
        self.pin_loads = defaultdict(list)
        for element in self.elements:
            for group in ("data", "clock"):
                for pin, bit in element[group]:
                    self.pin_loads[bit].append((element, group, pin))
            for index, (pins, _, _) in enumerate(element["asynchronous"]):
                for pin, bit in pins:
                    self.pin_loads[bit].append((element, "asynchronous", index))

    def add_driver(self, bit, source):
        if isinstance(bit, str):
            raise Failure(f"constant {bit} is driven by a cell")
        if bit in self.driver:
            raise Failure(f"net bit {bit} has two drivers")
        self.driver[bit] = source

    def add_element(self, name, cell, role):
        connections = cell["connections"]

        def pins(names):
            result = []
            for pin in names:
                for index, bit in enumerate(connections.get(pin, [])):
                    label = pin if len(connections[pin]) == 1 else f"{pin}[{index}]"
                    result.append((label, bit))
            return result

        element = {
            "cell": name,
            "type": cell["type"],
            "kind": role["kind"],
            "source": cell.get("attributes", {}).get("src", ""),
            "data": pins(role["data"]),
            "clock": pins(role["clock"]),
            "asynchronous": [],
            "outputs": [],
        }
        for names, table, forced in role["asynchronous"]:
            if isinstance(names, str):
                names, table = [names], table[1]
            bits = pins(names)
            if len(bits) != len(names):
                raise Failure(f"{name}: reset pin of {cell['type']} is unconnected")
            element["asynchronous"].append((bits, table, forced))
        for pin, inverted in role["outputs"].items():
            for bit in connections.get(pin, []):
                if isinstance(bit, str):
                    continue
                self.add_driver(bit, ("element", len(self.elements)))
                element["outputs"].append((bit, inverted))
        element["index"] = len(self.elements)
        self.elements.append(element)

    @staticmethod
    def name_bits(netnames):
        names = defaultdict(list)
        for name, net in netnames.items():
            if net.get("hide_name"):
                continue
            offset = net.get("offset", 0)
            width = len(net["bits"])
            upto = net.get("upto", 0)
            source = net.get("attributes", {}).get("src", "")
            for index, bit in enumerate(net["bits"]):
                if isinstance(bit, str):
                    continue
                number = offset + (width - 1 - index if upto else index)
                label = name if width == 1 else f"{name}[{number}]"
                names[bit].append((label, source))
        return names

    def targets(self, source):
        """Names assigned with <= in the block that starts at a source location."""
        if source not in self.assigned:
            names = set()
            match = re.match(r"([^:|]+):(\d+)", source)
            path = project / match.group(1) if match else None
            if path and path.is_file():
                lines = path.read_text(errors="replace").splitlines()[int(match.group(2)) - 1:]
                for number, line in enumerate(lines[:200]):
                    if number and re.match(r"\s*(always|assign|end\s*module|endmodule)\b", line):
                        break
                    names.update(re.findall(r"(\w+)\s*(?:\[[^]]*\]\s*)*<=", line))
            self.assigned[source] = names
        return self.assigned[source]

    def own_names(self, element):
        """Aliases of the output that the element's own block assigns."""
        candidates = [name for name, _ in self.names.get(element["outputs"][0][0], [])]
        assigned = self.targets(element["source"])
        own = [name for name in candidates if re.sub(r"\[\d+\]$", "", name).rsplit(".", 1)[-1] in assigned]
        return own or candidates

    def label(self, element):
        """Flop by the name of its output inside its own block, in the instance
        that holds most flops of that source file."""
        if element["kind"] in ("macro", "gate") or not element["outputs"]:
            return element["cell"]
        if not hasattr(self, "scopes"):
            self.scopes = defaultdict(int)
            for other in self.elements:
                if other["kind"] in ("flop", "latch") and other["outputs"]:
                    file = other["source"].split(":")[0]
                    for name in self.own_names(other):
                        self.scopes[(file, name.rsplit(".", 1)[0] if "." in name else "")] += 1
        candidates = self.own_names(element)
        if not candidates:
            return element["cell"]
        file = element["source"].split(":")[0]

        def weight(name):
            return self.scopes[(file, name.rsplit(".", 1)[0] if "." in name else "")]

        return min(candidates, key=lambda name: (-weight(name), -name.count("."), name))


# ANALYSIS

def value_of(values, bit):
    if bit == "0":
        return 0
    if bit == "1":
        return 1
    if isinstance(bit, str):
        return None
    return values.get(bit)


def propagate(netlist, values, forced=None):
    """Three-valued evaluation to a fixed point. With forced, flops whose clear
    or preset is proven active take their reset state and are recorded there."""
    pending = deque(range(len(netlist.logic)))
    queued = set(pending)

    def known(bit):
        changed = [bit]
        while changed:
            bit = changed.pop()
            for load, _ in netlist.fanout.get(bit, []):
                if load not in queued:
                    queued.add(load)
                    pending.append(load)
            if forced is None:
                continue
            for element, group, _ in netlist.pin_loads.get(bit, []):
                if group != "asynchronous" or element["index"] in forced:
                    continue
                state = asserted_state(element, values)
                if state is None:
                    continue
                forced[element["index"]] = state
                if state == "unknown":
                    continue
                for output_bit, inverted in element["outputs"]:
                    if values.get(output_bit) is None:
                        values[output_bit] = state ^ inverted
                        changed.append(output_bit)

    for bit in list(values):
        known(bit)
    if forced is not None:
        for element in netlist.elements:
            for pins, _, _ in element["asynchronous"]:
                for _, bit in pins:
                    if isinstance(bit, str):
                        known(bit)
    while pending:
        index = pending.popleft()
        queued.discard(index)
        output, inputs, (_, table) = netlist.logic[index]
        if values.get(output) is not None:
            continue
        result = evaluate(table, [value_of(values, bit) for bit in inputs])
        if result is not None:
            values[output] = result
            known(output)
    return values


def asserted_state(element, values):
    """Forced state when a clear or preset is proven active, else None."""
    states = set()
    for pins, table, forced in element["asynchronous"]:
        if evaluate(table, [value_of(values, bit) for _, bit in pins]) == 1:
            states.add(forced)
    if not states:
        return None
    return states.pop() if len(states) == 1 else "unknown"


def cleared(element, values):
    return asserted_state(element, values) is not None


def single_input(netlist, index):
    """The one input of a cell whose other inputs are constant, or None."""
    _, inputs, (_, table) = netlist.logic[index]
    side = [value_of(netlist.static, bit) for bit in inputs]
    free = [bit for position, bit in enumerate(inputs) if side[position] is None and sensitive(table, side, position)]
    return free[0] if len(free) == 1 else None


def through_buffers(netlist, bit):
    """Walk back through buffers and inverters to the bit that drives them."""
    while True:
        driver = netlist.driver.get(bit)
        if driver is None or driver[0] != "logic" or single_input(netlist, driver[1]) is None:
            return bit
        bit = single_input(netlist, driver[1])


def buffered_loads(netlist, bit):
    """Element pins reached through buffers and inverters, and whether anything else was reached."""
    loads = []
    other = False
    stack = [bit]
    seen = set()
    while stack:
        bit = stack.pop()
        if bit in seen:
            continue
        seen.add(bit)
        loads.extend(netlist.pin_loads.get(bit, []))
        for index, _ in netlist.fanout.get(bit, []):
            output = netlist.logic[index][0]
            if value_of(netlist.static, output) is not None:
                continue
            if single_input(netlist, index) == bit:
                stack.append(output)
            else:
                other = True
        if bit in netlist.port_bits_out:
            other = True
    return loads, other


def synchronizer_stage(netlist, element, pin_bit, source_bits):
    if element["kind"] != "flop":
        return False
    if through_buffers(netlist, pin_bit) not in source_bits:
        return False
    if len(element["outputs"]) != 1 or len(element["clock"]) != 1:
        return False
    loads, other = buffered_loads(netlist, element["outputs"][0][0])
    if other or len(loads) != 1:
        return False
    load, group, _ = loads[0]
    if group != "data" or load["kind"] != "flop" or len(load["clock"]) != 1:
        return False
    return through_buffers(netlist, load["clock"][0][1]) == through_buffers(netlist, element["clock"][0][1])


def gate_held(netlist, element, values, seen=None):
    seen = set() if seen is None else seen
    if element["index"] in seen:
        return True
    seen.add(element["index"])
    for bit, _ in element["outputs"]:
        loads, other = buffered_loads(netlist, bit)
        if other or not loads:
            return False
        for load, group, _ in loads:
            if group != "clock":
                return False
            if load["kind"] == "gate":
                if not gate_held(netlist, load, values, seen):
                    return False
            elif load["kind"] not in ("flop", "latch") or not cleared(load, values):
                return False
    return True


def check_reset(netlist, reset, active, ties, discarded):
    """Crossings for one reset port: a list of (source, receiver label, pin)."""
    port = netlist.ports[reset]
    if len(port) != 1:
        raise Failure(f"reset port {reset} is not one bit")
    port_bit = port[0]

    static = netlist.static

    asserted = dict(ties)
    asserted[port_bit] = active
    propagate(netlist, asserted, {})

    # Rule 1: everything that changes when the reset is asserted
    changing = {port_bit}
    sources = {}
    stack = [port_bit]
    while stack:
        bit = stack.pop()
        for index, position in netlist.fanout.get(bit, []):
            output, inputs, (_, table) = netlist.logic[index]
            if output in changing:
                continue
            side = [value_of(static, other) for other in inputs]
            side[position] = None
            if sensitive(table, side, position):
                changing.add(output)
                stack.append(output)
        for element, group, which in netlist.pin_loads.get(bit, []):
            if group != "asynchronous" or element["index"] in sources:
                continue
            pins, table, _ = element["asynchronous"][which]
            if evaluate(table, [value_of(asserted, other) for _, other in pins]) == 0:
                continue
            sources[element["index"]] = element
            for output, _ in element["outputs"]:
                if output not in changing:
                    changing.add(output)
                    stack.append(output)

    source_bits = {port_bit}
    origin = {port_bit: f"{reset} (port)"}
    for element in sources.values():
        for bit, _ in element["outputs"]:
            source_bits.add(bit)
            origin[bit] = netlist.label(element)

    memo = {}

    def origins(bit):
        if bit in memo:
            return memo[bit]
        result = set()
        stack = [bit]
        visited = set()
        while stack:
            current = stack.pop()
            if current in visited:
                continue
            visited.add(current)
            if current in memo:
                result |= memo[current]
                continue
            if current in source_bits:
                result.add(origin[current])
                continue
            driver = netlist.driver.get(current)
            if driver is None or driver[0] != "logic":
                continue
            _, inputs, (_, table) = netlist.logic[driver[1]]
            for position, other in enumerate(inputs):
                if other not in changing:
                    continue
                side = [value_of(static, entry) for entry in inputs]
                side[position] = None
                if sensitive(table, side, position):
                    stack.append(other)
        memo[bit] = frozenset(result)
        return memo[bit]

    crossings = []
    for element in netlist.elements:
        hits = [(pin, bit) for pin, bit in element["data"] + element["clock"] if bit in changing]
        if not hits:
            continue
        if element["kind"] in ("flop", "latch") and cleared(element, asserted):
            continue
        if element["kind"] == "gate" and gate_held(netlist, element, asserted):
            continue
        if element["kind"] == "macro" and element["type"] in discarded:
            continue
        for pin, bit in hits:
            if synchronizer_stage(netlist, element, bit, source_bits):
                continue
            label = netlist.label(element)
            if element["kind"] in ("macro", "gate"):
                label = f"{label}/{pin}"
            for source in sorted(origins(bit)):
                crossings.append((source, label, pin))
    return crossings, len(sources)


def bus(label):
    return re.sub(r"\[\d+\]", "", label)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("work", type=Path, help="output folder")
    parser.add_argument("--design", type=Path, default=project / "design.json")
    parser.add_argument("--netlist", type=Path, help="flat netlist (.json or .v) instead of the RTL")
    parser.add_argument("--tie", action="append", default=[], metavar="PORT=VALUE",
                        help="input port held constant, for example scan_en=0")
    parser.add_argument("--discard", action="append", default=[], metavar="TYPE=RESET",
                        help="macro type whose contents the reset discards")
    arguments = parser.parse_args()

    work = arguments.work
    work.mkdir(parents=True, exist_ok=True)
    design = json.loads(arguments.design.read_text())
    resets = [design["reset"]] + design.get("more_resets", [])

    libraries = [cell_liberty] + [sram_liberty / f"{macro}_slow_1p08V_125C.lib" for macro in design["macros"]]
    if arguments.netlist is None:
        netlist_path = synthesize(design, libraries, work, work / "yosys.log")
    elif arguments.netlist.suffix == ".json":
        netlist_path = arguments.netlist
    else:
        netlist_path = convert(design, libraries, arguments.netlist, work, work / "yosys.log")

    library = Library(libraries)
    netlist = Netlist(netlist_path, design["top"], library)
    ties = {}
    for entry in arguments.tie:
        name, _, value = entry.partition("=")
        if name not in netlist.ports or value not in ("0", "1"):
            raise Failure(f"bad tie {entry}")
        for bit in netlist.ports[name]:
            ties[bit] = int(value)

    reset_bits = {}
    for reset in resets:
        if reset["port"] not in netlist.ports:
            raise Failure(f"no reset port {reset['port']}")
        reset_bits[reset["port"]] = netlist.ports[reset["port"]][0]
        if reset_bits[reset["port"]] in ties:
            raise Failure(f"reset {reset['port']} is tied")
    discards = []
    for entry in arguments.discard:
        kind, _, port = entry.partition("=")
        if port not in reset_bits or not any(element["type"] == kind for element in netlist.elements):
            raise Failure(f"bad discard {entry}")
        discards.append((kind, port))

    flops = [element for element in netlist.elements if element["kind"] in ("flop", "latch")]
    macro_pins = sum(len(element["data"]) for element in netlist.elements if element["kind"] == "macro")
    gates = sum(1 for element in netlist.elements if element["kind"] == "gate")
    if not flops:
        raise Failure("no flops found")
    netlist.static = propagate(netlist, dict(ties))

    report = []
    total = []
    source_counts = []
    for reset in resets:
        active = 0 if reset["active"] == "low" else 1
        discarded = {kind for kind, port in discards if port == reset["port"]}
        crossings, sources = check_reset(netlist, reset["port"], active, ties, discarded)
        source_counts.append(f"{reset['port']} clears {sources}")
        for source, receiver, _ in crossings:
            total.append((reset["port"], source, receiver))

    report.append(f"examined {len(flops)} flops and latches, {gates} clock gates, {macro_pins} macro input pins")
    report.append("elements cleared asynchronously: " + ", ".join(source_counts))
    groups = defaultdict(lambda: defaultdict(list))
    for reset, source, receiver in total:
        groups[(reset, bus(source))][bus(receiver)].append((source, receiver))
    lines = []
    for (reset, source), receivers in sorted(groups.items()):
        flops_out = {entry[0] for entries in receivers.values() for entry in entries}
        count = sum(len({entry[1] for entry in entries}) for entries in receivers.values())
        lines.append(f"{reset}: {source} ({len(flops_out)} bits) reaches {count} receiver bits")
        for receiver, entries in sorted(receivers.items()):
            lines.append(f"    {receiver} ({len({entry[1] for entry in entries})})")
    (work / "crossings.txt").write_text("\n".join(report + lines + [
        f"{reset}: {source} -> {receiver}" for reset, source, receiver in sorted(total)]) + "\n")
    print("\n".join(report))
    if total:
        print("\n".join(lines))
        verdict(False, f"{len(total)} crossings from {len(groups)} source groups, see {work / 'crossings.txt'}")
    verdict(True, f"no crossing in {len(flops)} flops and latches, {gates} clock gates and {macro_pins} macro input pins")


if __name__ == "__main__":
    try:
        main()
    except Failure as error:
        verdict(False, str(error))
