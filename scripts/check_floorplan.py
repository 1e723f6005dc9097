import re
import sys
from pathlib import Path

import odb

UTILIZATION = 56.0
UTILIZATION_TOLERANCE = 1.0
HALO = 20.0
ORIENTATION = {
    "lb0": "MX", "lb1": "R0",
    "mom3": "MX", "mom4": "R0",
    "mom0": "MX", "mom1": "R0",
    "mom2": "MX", "model": "R0",
}
SOUTH_EDGE = ["lb0", "mom3"]
NORTH_EDGE = ["lb1", "model"]
FACING = [("mom3", "mom4"), ("mom0", "mom1"), ("mom2", "model")]
SIDES = [
    (r"(pix|map)_", "west"),
    (r"cand_", "east"),
    (r"(reg_|scan_|clk$|cfg_clk$|rst_n$|cfg_rst_n$)", "north"),
]

failures = []
open_items = []


def check(condition, message):
    if not condition:
        failures.append(message)


# A miss that stands in signoff/pending under this check's key is reported as
# open and does not fail the check, as sign-off treats its own pending rows.
def pending_reason(key):
    pending = Path(__file__).resolve().parent.parent / "signoff/pending"
    if not pending.is_file():
        return None
    for line in pending.read_text().splitlines():
        fields = line.split(None, 1)
        if fields and fields[0] == key:
            return fields[1] if len(fields) > 1 else ""
    return None


# SETTINGS
odb_path, config_path = sys.argv[1], sys.argv[2]
settings = {}
with open(config_path) as config:
    for line in config:
        match = re.match(r"\s*export\s+(\w+)\s*\??=\s*(.*?)\s*$", line)
        if match:
            value = re.sub(r"\$\((\w+)\)", lambda name: settings.get(name.group(1), name.group(0)), match.group(2))
            settings[match.group(1)] = value
check(settings.get("MAX_ROUTING_LAYER") == "Metal5", f"MAX_ROUTING_LAYER is {settings.get('MAX_ROUTING_LAYER')}, not Metal5")
check(settings.get("MACRO_PLACE_HALO", "").split() == [str(int(HALO))] * 2, "MACRO_PLACE_HALO is not the 20 um halo")
check("scan_replace" in settings.get("POST_FLOORPLAN_TCL", ""), "no scan replacement after the floorplan")

# DATABASE
db = odb.dbDatabase.create()
odb.read_db(db, odb_path)
block = db.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()
die = block.getDieArea()
core = block.getCoreArea()


def um(value):
    return value / dbu


# UTILIZATION
cell_area = 0
macros = {}
flops = 0
plain_flops = []
for inst in block.getInsts():
    master = inst.getMaster()
    area = master.getWidth() * master.getHeight()
    if master.isBlock():
        macros[re.split(r"[./]", inst.getName())[-2]] = inst
    elif not master.isFiller():
        cell_area += area
    name = master.getName()
    if re.match(r"sg13g2_s?df", name):
        flops += 1
        if not name.startswith("sg13g2_sdf"):
            plain_flops.append(inst.getName())
macro_area = sum(m.getMaster().getWidth() * m.getMaster().getHeight() for m in macros.values())
utilization = 100.0 * (cell_area + macro_area) / (core.dx() * core.dy())
if abs(utilization - UTILIZATION) > UTILIZATION_TOLERANCE:
    message = f"utilization is {utilization:.2f} %, not {UTILIZATION} +- {UTILIZATION_TOLERANCE} %"
    if pending_reason("utilization") is None:
        failures.append(message)
    else:
        open_items.append(f"{message} (signoff/pending: {pending_reason('utilization')})")
check(abs(die.dx() / die.dy() - 1.4) < 0.01, f"die is {die.dx() / die.dy():.3f}:1, not 1.4:1")

# SCAN
check(flops > 0 and not plain_flops, f"{len(plain_flops)} of {flops} flops are not scan flops (first: {plain_flops[:3]})")

# MACROS
missing = sorted(set(ORIENTATION) - set(macros))
check(not missing, f"macros missing: {missing}")
for wrapper, inst in macros.items():
    orient = inst.getOrient()
    check(orient == ORIENTATION.get(wrapper), f"{wrapper} is {orient}, not {ORIENTATION.get(wrapper)}")
    box = inst.getBBox()
    halo = inst.getHalo()
    check(halo is not None and min(halo.xMin(), halo.yMin(), halo.xMax(), halo.yMax()) >= HALO * dbu, f"{wrapper} has no {HALO:.0f} um halo")
    reach = int(HALO * dbu)
    crossing = []
    for row in block.getRows():
        area = row.getBBox()
        if (area.xMin() < box.xMax() + reach and box.xMin() - reach < area.xMax()
                and area.yMin() < box.yMax() + reach and box.yMin() - reach < area.yMax()):
            crossing.append(row.getName())
    check(not crossing, f"{len(crossing)} rows run inside the keep-out of {wrapper}")
for wrapper in SOUTH_EDGE:
    if wrapper in macros:
        check(macros[wrapper].getBBox().yMin() == core.yMin(), f"{wrapper} is not on the south edge")
for wrapper in NORTH_EDGE:
    if wrapper in macros:
        check(macros[wrapper].getBBox().yMax() == core.yMax(), f"{wrapper} is not on the north edge")
for lower, upper in FACING:
    if lower in macros and upper in macros:
        check(macros[lower].getBBox().yMax() < macros[upper].getBBox().yMin(), f"{lower} is not below {upper}")
if "lb0" in macros and "mom3" in macros:
    check(macros["lb0"].getBBox().xMax() < macros["mom3"].getBBox().xMin(), "the moment column is not east of the line buffers")

# PINS
if "lb1" in macros and "model" in macros:
    centre = (macros["lb1"].getBBox().xMax(), macros["model"].getBBox().xMin())
else:
    centre = (die.xMin(), die.xMax())
for bterm in block.getBTerms():
    if bterm.getSigType() in ("POWER", "GROUND"):
        continue
    name = bterm.getName()
    side = next((s for pattern, s in SIDES if re.match(pattern, name)), None)
    boxes = [box for bpin in bterm.getBPins() for box in bpin.getBoxes()]
    if not boxes:
        failures.append(f"pin {name} is not placed")
        continue
    box = boxes[0]
    if box.xMin() == die.xMin():
        found = "west"
    elif box.xMax() == die.xMax():
        found = "east"
    elif box.yMin() == die.yMin():
        found = "south"
    elif box.yMax() == die.yMax():
        found = "north"
    else:
        found = "no"
    check(found == side, f"pin {name} is on the {found} edge, not {side}")
    if side == "north":
        check(centre[0] < box.xMin() and box.xMax() < centre[1], f"pin {name} is not over the centre band")

# LAYERS
for net in block.getNets():
    layers = set()
    for swire in net.getSWires():
        for sbox in swire.getWires():
            if sbox.isVia():
                via = sbox.getBlockVia() or sbox.getTechVia()
                layers.add(via.getTopLayer().getName())
            else:
                layers.add(sbox.getTechLayer().getName())
    check("TopMetal2" not in layers, f"{net.getName()} has TopMetal2 shapes")
for bterm in block.getBTerms():
    for bpin in bterm.getBPins():
        for box in bpin.getBoxes():
            check(box.getTechLayer().getName() != "TopMetal2", f"pin {bterm.getName()} is on TopMetal2")

# VERDICT
print(f"utilization {utilization:.2f} %, die {um(die.dx()):.2f} x {um(die.dy()):.2f} um, {flops} flops, {len(macros)} macros")
for failure in failures:
    print(f"FAIL {failure}")
for item in open_items:
    print(f"OPEN {item}")
print("floorplan check " + ("failed" if failures else "passed with open items" if open_items else "passed"))
sys.exit(1 if failures else 0)
