import re
import subprocess
import sys
from pathlib import Path

UTILIZATION = 56.0              # percent of the core
UTILIZATION_TOLERANCE = 1.0     # points
ASPECT = 1.4                    # die width over height
ASPECT_TOLERANCE = 0.01         # relative

project = Path(__file__).resolve().parent.parent
database = Path(sys.argv[1]) if len(sys.argv) > 1 else project / "build/flow/floorplan.odb"


def verdict(passed, message):
    print(f"{'PASS' if passed else 'FAIL'} utilization: {message}")
    sys.exit(0 if passed else 1)


if not database.is_file():
    verdict(False, f"no database at {database}")

# MEASURE
# The floorplan check measures the area, and its own verdict on the other
# floorplan targets is left to it, so only its summary line is read here.
command = ["openroad", "-exit", "-no_init", "-python",
           str(project / "scripts/check_floorplan.py"), str(database), str(project / "flow/config.mk")]
result = subprocess.run(command, capture_output=True, text=True)
summary = re.search(r"^utilization ([\d.]+) %, die ([\d.]+) x ([\d.]+) um", result.stdout, re.MULTILINE)
if not summary:
    print(result.stdout[-2000:] + result.stderr[-2000:])
    verdict(False, f"no utilization from check_floorplan.py on {database}")
utilization, width, height = (float(value) for value in summary.groups())
aspect = width / height

# JUDGE
problems = []
if abs(utilization - UTILIZATION) > UTILIZATION_TOLERANCE:
    problems.append(f"utilization {utilization:.2f} % is not {UTILIZATION:.0f} +- {UTILIZATION_TOLERANCE:.0f} %")
if abs(aspect / ASPECT - 1.0) > ASPECT_TOLERANCE:
    problems.append(f"die aspect {aspect:.4f} is not {ASPECT} +- {ASPECT_TOLERANCE:.0%}")
figures = f"{utilization:.2f} % of the core, die {width:.2f} x {height:.2f} um ({aspect:.4f}:1) in {database.name}"
verdict(not problems, "; ".join(problems + [figures]) if problems else figures)
