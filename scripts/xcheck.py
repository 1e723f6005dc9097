import json
import os
import subprocess
import sys
from pathlib import Path

project = Path(__file__).resolve().parent.parent
bench = Path(sys.argv[1]) if len(sys.argv) > 1 else project / "tests/xcheck_tb.sv"
work = Path(sys.argv[2]) if len(sys.argv) > 2 else project / "build/xcheck"
design_file = Path(sys.argv[3]) if len(sys.argv) > 3 else project / "design.json"


def verdict(passed, message):
    print(f"{'PASS' if passed else 'FAIL'} xcheck: {message}")
    sys.exit(0 if passed else 1)


# SOURCES
design = json.loads((project / design_file).read_text())
kit = Path(os.environ.get("PDK_ROOT", "")) / "ihp-sg13g2/libs.ref"
sram = kit / "sg13g2_sram/verilog"
cells = kit / "sg13g2_stdcell/verilog"
sources = [bench] + [project / name for name in design["files"]]
sources += [sram / f"{macro}.v" for macro in design["macros"]]
sources += [
    sram / "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v",
    sram / "RM_IHPSG13_1P_core_behavioral_bm_bist.v",
    cells / "sg13g2_stdcell.v",
    cells / "sg13g2_udp.v",
]
missing = [str(path) for path in sources if not path.is_file()]
if missing:
    verdict(False, f"missing sources: {' '.join(missing)}")

# COMPILE
work.mkdir(parents=True, exist_ok=True)
image = work / "xcheck.vvp"
image.unlink(missing_ok=True)
command = ["iverilog", "-g2012", "-DFUNCTIONAL", "-s", "xcheck_tb", "-o", str(image)]
command += [f"-I{project / folder}" for folder in design.get("inc", [])]
compiled = subprocess.run(command + [str(path) for path in sources], capture_output=True, text=True)
(work / "compile.log").write_text(compiled.stdout + compiled.stderr)
if compiled.returncode != 0 or not image.is_file():
    print(compiled.stderr[-3000:])
    verdict(False, f"iverilog failed, see {work / 'compile.log'}")

# SIMULATE
try:
    run = subprocess.run(["vvp", "-n", str(image)], capture_output=True, text=True, timeout=900)
except subprocess.TimeoutExpired:
    verdict(False, "vvp ran past 15 minutes")
(work / "simulation.log").write_text(run.stdout + run.stderr)
lines = [line for line in run.stdout.splitlines() if line.startswith("xcheck:")]
print("\n".join(lines))
if run.returncode != 0:
    verdict(False, f"vvp exited with {run.returncode}")
if "xcheck: PASS" not in lines:
    verdict(False, "a control output was unknown or the bench did not finish")
verdict(True, "no control output was unknown after reset")
