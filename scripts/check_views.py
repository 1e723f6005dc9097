import re
import sys

import odb

SIGNAL_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
SUPPLY_LAYER = "TopMetal1"
CHIP_LAYER = "TopMetal2"
EDGE_DIRECTION = {"north": "VERTICAL", "south": "VERTICAL", "west": "HORIZONTAL", "east": "HORIZONTAL"}

failures = []


def check(condition, message):
    if not condition:
        failures.append(message)


def finish(summary):
    if failures:
        print(f"FAIL views: {'; '.join(failures[:8])}" + (f" (and {len(failures) - 8} more)" if len(failures) > 8 else ""))
        sys.exit(1)
    print(f"PASS views: {summary}")


def bits(name, width):
    return [name] if width == 1 else [f"{name}[{index}]" for index in range(width)]


lef_path, netlist_path, odb_path, interface_path = sys.argv[1:5]

# ABSTRACT
# Each pin and the obstruction block as a list of (layer, rectangle).
macro = {"size": None, "pins": {}, "obs": []}
with open(lef_path) as lef:
    section, pin, layer = None, None, None
    for number, line in enumerate(lef, 1):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if words[0] == "SIZE":
            macro["size"] = (float(words[1]), float(words[3]))
        elif words[0] == "PIN":
            section, pin = "pin", words[1]
            macro["pins"][pin] = {"direction": None, "use": None, "shapes": []}
        elif words[0] == "OBS":
            section = "obs"
        elif words[0] == "END" and section == "pin" and words[1:] == [pin]:
            section = None
        elif words[0] == "END" and section == "obs" and len(words) == 1:
            section = None
        elif words[0] == "DIRECTION" and section == "pin":
            macro["pins"][pin]["direction"] = words[1]
        elif words[0] == "USE" and section == "pin":
            macro["pins"][pin]["use"] = words[1]
        elif words[0] == "LAYER":
            layer = words[1]
        elif words[0] == "RECT":
            shape = (layer, tuple(round(float(value), 3) for value in words[1:5]))
            if section == "pin":
                macro["pins"][pin]["shapes"].append(shape)
            elif section == "obs":
                macro["obs"].append(shape)
            else:
                check(False, f"{lef_path}:{number}: a rectangle outside a pin or the obstructions")
        elif words[0] == "VIA":
            check(False, f"{lef_path}:{number}: a via in the abstract")
check(macro["size"] is not None, "the abstract has no SIZE")
check(macro["pins"], "the abstract has no pins")

# NETLIST
ports = {}
with open(netlist_path) as netlist:
    for line in netlist:
        match = re.match(r"\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;", line)
        if match:
            direction, high, low, name = match.groups()
            width = abs(int(high) - int(low)) + 1 if high else 1
            for bit in bits(name, width):
                ports[bit] = direction.upper()
check(ports, f"no ports in {netlist_path}")

# INTERFACE
# The edge of every port, from the port table of the interface document.
edges = {}
with open(interface_path) as interface:
    rows, row = [], None
    for line in interface:
        if re.match(r"\s*\* - ", line):
            row = [line.split("- ", 1)[1].strip()]
            rows.append(row)
        elif row is not None and re.match(r"\s+- ", line):
            row.append(line.split("- ", 1)[1].strip())
        elif row is not None and line.strip() and not line.startswith(" "):
            row = None
header = next((index for index, row in enumerate(rows) if row[:1] == ["port"] and "edge" in row), None)
check(header is not None, f"no port table with an edge column in {interface_path}")
if header is not None:
    columns = rows[header]
    for row in rows[header + 1:]:
        if len(row) != len(columns) or not row[0].startswith("``"):
            break
        entry = dict(zip(columns, row))
        for bit in bits(entry["port"].strip("`"), int(entry["width"])):
            edges[bit] = entry["edge"]

# DATABASE
db = odb.dbDatabase.create()
odb.read_db(db, odb_path)
block = db.getChip().getBlock()
tech = db.getTech()
dbu = block.getDbUnitsPerMicron()
die = block.getDieArea()
width, height = die.dx() / dbu, die.dy() / dbu


def rect(box):
    return tuple(round(value / dbu, 3) for value in (box.xMin(), box.yMin(), box.xMax(), box.yMax()))


check(die.xMin() == 0 and die.yMin() == 0, "the die does not start at the origin")
if macro["size"]:
    check(macro["size"] == (round(width, 3), round(height, 3)), f"SIZE {macro['size'][0]} BY {macro['size'][1]} is not the die {width} x {height}")

# SIGNAL PINS
signal_pins = {name: pin for name, pin in macro["pins"].items() if pin["use"] not in ("POWER", "GROUND")}
check(set(signal_pins) == set(ports), f"pins and netlist ports differ: {sorted(set(signal_pins) ^ set(ports))[:6]}")
check(set(ports) == set(edges), f"netlist ports and the interface's ports differ: {sorted(set(ports) ^ set(edges))[:6]}")
terminals = {bterm.getName(): bterm for bterm in block.getBTerms()}


def side(box):
    x1, y1, x2, y2 = box
    touching = [name for name, hit in (("west", x1 == 0), ("east", x2 == round(width, 3)),
                                      ("south", y1 == 0), ("north", y2 == round(height, 3))) if hit]
    return touching[0] if len(touching) == 1 else "inside" if not touching else "corner"


for name in sorted(set(signal_pins) & set(ports)):
    pin = signal_pins[name]
    shapes = pin["shapes"]
    check(pin["direction"] == ports[name], f"{name} is {pin['direction']} in the abstract and {ports[name]} in the netlist")
    check(len(shapes) > 0, f"{name} has no shape")
    terminal = terminals.get(name)
    check(terminal is not None, f"{name} is no port of the database")
    if terminal is not None:
        placed = sorted((box.getTechLayer().getName(), rect(box)) for bpin in terminal.getBPins() for box in bpin.getBoxes())
        check(sorted(shapes) == placed, f"{name} is not where the database has it")
    for layer, box in shapes:
        check(layer in SIGNAL_LAYERS, f"{name} is on {layer}")
        expected = edges.get(name)
        found = side(box)
        check(found == expected, f"{name} is on the {found} edge, not {expected}")
        layer_object = tech.findLayer(layer)
        if expected in EDGE_DIRECTION and layer_object is not None:
            check(layer_object.getDirection() == EDGE_DIRECTION[expected],
                  f"{name} on the {expected} edge is on {layer}, which runs {layer_object.getDirection().lower()}")

# CHIP LAYER
shapes = [shape for pin in macro["pins"].values() for shape in pin["shapes"]] + macro["obs"]
check(not [shape for shape in shapes if shape[0] == CHIP_LAYER], f"the abstract has {CHIP_LAYER} shapes")

# OBSTRUCTIONS
# Each signal layer is covered over the whole die. Coordinates are compressed to
# the rectangle edges, and every cell of that grid must lie under a rectangle.
for layer in SIGNAL_LAYERS:
    boxes = [box for name, box in macro["obs"] if name == layer]
    xs = sorted({0.0, round(width, 3)} | {value for box in boxes for value in (box[0], box[2]) if 0 < value < width})
    ys = sorted({0.0, round(height, 3)} | {value for box in boxes for value in (box[1], box[3]) if 0 < value < height})
    open_cells = [(x1, y1) for x1, x2 in zip(xs, xs[1:]) for y1, y2 in zip(ys, ys[1:])
                  if not any(box[0] <= x1 and x2 <= box[2] and box[1] <= y1 and y2 <= box[3] for box in boxes)]
    check(not open_cells, f"{layer} is open from ({open_cells[0][0]}, {open_cells[0][1]})" if open_cells else "")
above = sorted({name for name, _ in macro["obs"] if name not in SIGNAL_LAYERS})
check(not above, f"obstructions on {', '.join(above)}, which the chip routes")

# SUPPLY PINS
# The pins of each supply net are exactly its TopMetal1 straps in the database.
supply_count = 0
for net in block.getNets():
    if net.getSigType() not in ("POWER", "GROUND"):
        continue
    straps = sorted(rect(box) for wire in net.getSWires() for box in wire.getWires()
                    if not box.isVia() and box.getTechLayer().getName() == SUPPLY_LAYER)
    pin = macro["pins"].get(net.getName())
    check(pin is not None, f"no supply pin {net.getName()}")
    if pin is None:
        continue
    check(pin["use"] == net.getSigType(), f"{net.getName()} is USE {pin['use']}, not {net.getSigType()}")
    layers = sorted({layer for layer, _ in pin["shapes"]})
    check(layers == [SUPPLY_LAYER], f"{net.getName()} has shapes on {layers}")
    check(straps and sorted(box for _, box in pin["shapes"]) == straps,
          f"{net.getName()} has {len(pin['shapes'])} rectangles against {len(straps)} {SUPPLY_LAYER} straps in the database")
    supply_count += len(straps)
check(supply_count > 0, "no supply straps")

finish(f"{len(signal_pins)} signal pins on their edges and layers, {supply_count} {SUPPLY_LAYER} straps, "
       f"{'-'.join([SIGNAL_LAYERS[0], SIGNAL_LAYERS[-1]])} obstructed over {width} x {height} um")
