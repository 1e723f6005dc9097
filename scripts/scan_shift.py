#!/usr/bin/env python3
import argparse
import collections
import os
import pathlib
import random
import re
import shutil
import subprocess
import sys
import time

CHAINS = 8
TESTBENCH = pathlib.Path(__file__).resolve().parent / "scan_shift_tb.sv"

# The Liberty reader leaves out cells described by a state table, so the
# clock gate is written here.
CLOCK_GATE = """
module sg13g2_slgcp_1 (input CLK, input GATE, input SCE, output GCLK);
  reg enable;
  always @(CLK or GATE or SCE)
    if (!CLK)
      enable = GATE | SCE;
  assign GCLK = CLK & enable;
endmodule
"""


def fail(message):
    print(f"SCAN FAIL {message}")
    sys.exit(1)


def run(command, log, what):
    with open(log, "w") as stream:
        result = subprocess.run(command, stdout=stream, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        fail(f"{what} stopped with code {result.returncode}, see {log}")


parser = argparse.ArgumentParser(description="Scan shift simulation of a dubbo_dca netlist.")
parser.add_argument("netlist", help="gate-level Verilog written from the layout database")
parser.add_argument("chains", help="chain list from the stitch (chain, position, clock, instance)")
parser.add_argument("--work", default="build/scan", help="folder for the models and the Verilator build")
parser.add_argument("--seed", type=int, default=None)
args = parser.parse_args()

# TOOLS AND FILES
for tool in ("yosys", "verilator", "make", "c++"):
    if shutil.which(tool) is None:
        fail(f"{tool} is not on PATH")
if "PDK_ROOT" not in os.environ:
    fail("PDK_ROOT is not set")
kit = pathlib.Path(os.environ["PDK_ROOT"]) / "ihp-sg13g2" / "libs.ref"
cell_liberty = kit / "sg13g2_stdcell" / "lib" / "sg13g2_stdcell_typ_1p20V_25C.lib"
for path in (pathlib.Path(args.netlist), pathlib.Path(args.chains), cell_liberty, TESTBENCH):
    if not path.is_file():
        fail(f"{path} is missing")
netlist = pathlib.Path(args.netlist).read_text()
macro_liberties = []
for macro in sorted(set(re.findall(r"^\s*(RM_IHPSG13_\w+)\s", netlist, re.M))):
    path = kit / "sg13g2_sram" / "lib" / f"{macro}_typ_1p20V_25C.lib"
    if not path.is_file():
        fail(f"{path} is missing")
    macro_liberties.append(path)

# EXPECTED CHAINS
lengths = collections.Counter()
for line in pathlib.Path(args.chains).read_text().splitlines():
    fields = line.split()
    if len(fields) != 4:
        fail(f"bad line in {args.chains}: {line}")
    lengths[int(fields[0])] += 1
if sorted(lengths) != list(range(CHAINS)):
    fail(f"{args.chains} holds chains {sorted(lengths)}, not 0 to {CHAINS - 1}")
scan_flops = len(re.findall(r"^\s*sg13g2_sdf\w+\s", netlist, re.M))
if scan_flops != sum(lengths.values()):
    fail(f"the netlist has {scan_flops} scan flops and the chains hold {sum(lengths.values())}")

# CELL MODELS
# Each SRAM is an empty box, since scan mode keeps the macros disabled.
work = pathlib.Path(args.work).resolve()
work.mkdir(parents=True, exist_ok=True)
models = work / "cells.v"
boxes = work / "macros.v"
commands = [f"read_liberty -ignore_miss_func {cell_liberty}"]
commands += [f"read_liberty -lib {path}" for path in macro_liberties]
commands += [f"write_verilog -noattr {models}", f"write_verilog -noattr -blackboxes {boxes}"]
start = time.time()
run(["yosys", "-q", "-p", "; ".join(commands)], work / "cells.log", "yosys")
with open(models, "a") as stream:
    stream.write(CLOCK_GATE)

# BUILD AND RUN
build = work / "obj_dir"
shutil.rmtree(build, ignore_errors=True)
run(["verilator", "--binary", "--timing", "-j", "4", "-Wno-fatal", "-Wno-lint", "-Wno-style",
     "--top-module", "scan_shift_tb", "--Mdir", str(build), "-o", "scan_shift",
     str(TESTBENCH), str(models), str(boxes), str(pathlib.Path(args.netlist).resolve())],
    work / "verilator.log", "verilator")
built = time.time()
seed = args.seed if args.seed is not None else random.randrange(1, 1 << 30)
plusargs = [f"+seed={seed}"] + [f"+length{chain}={lengths[chain]}" for chain in range(CHAINS)]
run([str(build / "scan_shift")] + plusargs, work / "simulation.log", "the simulation")
finished = time.time()

# RESULT
failing = []
reported = set()
for line in (work / "simulation.log").read_text().splitlines():
    found = re.match(r"chain (\d+) length (\d+) checked (\d+) errors (\d+) first (-?\d+)", line)
    if not found:
        continue
    chain, length, checked, errors, first = (int(value) for value in found.groups())
    reported.add(chain)
    print(f"chain {chain}: {length} flops, {checked} bits shifted, {errors} wrong"
          + (f", first at bit {first}" if errors else ""))
    if errors:
        failing.append(chain)
if reported != set(range(CHAINS)):
    fail(f"the simulation reported chains {sorted(reported)}, see {work / 'simulation.log'}")
print(f"seed {seed}, build {built - start:.0f} s, simulation {finished - built:.1f} s")
if failing:
    fail("chain " + ", ".join(str(chain) for chain in failing))
print("SCAN PASS")
