import os
import re
import sys
from pathlib import Path

import klayout.db as kdb


def verdict(passed, message):
    print(f"{'PASS' if passed else 'FAIL'} no-topmetal2: {message}")
    sys.exit(0 if passed else 1)


if len(sys.argv) != 2:
    verdict(False, "usage: check_topmetal2.py LAYOUT.gds")
gds = Path(sys.argv[1])
if not gds.is_file():
    verdict(False, f"no layout at {gds}")

# LAYER NUMBERS
# Every purpose of TopMetal2 in the kit's layer properties is taken, so pins,
# labels and fill count as much as drawn metal.
properties = Path(os.environ.get("PDK_ROOT", "")) / "ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp"
if not properties.is_file():
    verdict(False, f"no layer properties at {properties}")
entries = re.findall(r"<name>TopMetal2\.(\w+)</name>\s*<source>(\d+)/(\d+)</source>", properties.read_text())
numbers = {int(number) for _, number, _ in entries}
if len(numbers) != 1:
    verdict(False, f"TopMetal2 has layer numbers {sorted(numbers)} in {properties.name}, expected one")
number = numbers.pop()

# SHAPES
layout = kdb.Layout()
layout.read(str(gds))
tops = layout.top_cells()
if not tops:
    verdict(False, f"{gds.name} has no top cell")
reachable = set()
for top in tops:
    reachable.add(top.cell_index())
    reachable.update(top.called_cells())
found = []
for info in layout.layer_infos():
    if info.layer != number:
        continue
    index = layout.layer(info)
    for cell_index in sorted(reachable):
        count = layout.cell(cell_index).shapes(index).size()
        if count:
            found.append(f"{count} on {info.layer}/{info.datatype} in {layout.cell_name(cell_index)}")

names = ", ".join(top.name for top in tops)
if found:
    for line in found[:20]:
        print(f"  {line}")
    verdict(False, f"{gds.name} ({names}) has TopMetal2 shapes")
verdict(True, f"{gds.name} ({names}) has no shape on layer {number} (TopMetal2, {len(entries)} purposes)")
