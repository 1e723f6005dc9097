# Dubbo-DCA

Dubbo-DCA is a dual-detector contrast analyzer for an e-beam inspection ASIC.
It registers the backscatter image to the secondary-electron image,
accumulates exact statistics for every contact that the layout renderer
marks, scores each finished contact by Mahalanobis distance against a model
of its class, and sends one 64-bit record per contact. It is one flat hard
macro, `dubbo_dca`, in IHP SG13G2 at 140 MHz, with eight SRAM macros and
about 41,000 logic cells.

![Layout of run final 1](runs/layout-small.png)

The block is **not signed off**. Run final 1 built it from the RTL to GDS,
and run ECO 1 repaired the routed database against its extraction. `signoff`
in full then passes 25 checks, DRC, LVS, gate simulation, equivalence and IR
drop among them. Setup misses by 0.491 ns on 19 endpoints, and hold, clock
slew, the electrical limits and two antenna nets still fail
(`signoff/pending` lists each miss with its figure).

## RTL freeze and outline

The RTL is frozen as it stands since commit `bae90e6`. Later RTL changes need a reason from a
report, a review or a failing test. The frozen netlist (673,897 um2 of cells
with scan flops, 724,356 um2 of macros, run final 1) gives at 56% a core of
1,876.80 x 1,330.56 um and a die of **1,896.96 x 1,353.24 um (1.402:1),
2,567,042 um2**. The flow now takes this core as fixed.

## Targets

Figures are from run ECO 1 (sign-off with the extracted layout) unless a run
is named. Runs are recorded in `runs/`.

| target | specification | measured | run |
|---|---|---|---|
| compute clock, slow corner | 7.142 ns, 0.21 ns setup uncertainty, 5% OCV | setup slack -0.491 ns on 19 endpoints (-2.896 ns before the ECO) | ECO 1 |
| hold, both corners | 0.05 ns uncertainty | -0.052 ns at the fast corner on one SRAM input | ECO 1 |
| configuration clock | 20 ns | met | ECO 1 |
| accumulate loop, no exception | slack >= 0 at the slow corner | +0.080 ns, no exception covers it (`make loop-slack`) | ECO 1 |
| throughput | 1 pixel pair a cycle | 1000 pairs per 1000 cycles | bench `workload` |
| record latency | at most 64 cycles | 50 cycles | bench `workload` |
| directed run against the model | bit for bit, no dropped pixel | passes, RTL and both netlists | bench `directed`, gatesim |
| outline | 1.4 to 1, 56% starting utilization | 1,896.96 x 1,353.24 um, 55.99% | final 1 |
| pin edges | pixels and map west, candidates east, register port and scan north | held by `scripts/check_floorplan.py` | final 1 |
| layers | signals Metal1 to Metal5, grid Metal5 and TopMetal1, no TopMetal2 | routing check passes; no TopMetal2 shape | ECO 1 |
| static IR drop | 3% per rail | 0.28% (3.3 mV), fed at assumed TopMetal2 crossings | final 1 |
| scan | full scan, eight chains | 5,097 flops in 8 chains, shift simulation passes | final 1 |
| DRC and LVS | clean, no waiver | 0 markers, LVS clean | ECO 1 |
| size | about 32,000 cells planned | 41,477 logic cells at LAGS 5 (plan corrected) | final 1 |

## Tools

The project needs these tools on the path: `signoff` (the installed sign-off
command, which is the project's sign-off), OpenROAD-flow-scripts with
OpenROAD and Yosys (with `read_slang`), Verilator, Icarus Verilog, KLayout and
Python 3 with pytest. The kit is IHP SG13G2 under `$PDK_ROOT`.

## Use

The test command is `make ci`, which `.ci/run` calls. It runs the reciprocal
proof and the model tests, `signoff run signoff/dubbo_dca.toml --only
lock,design,bench,coverage,mutants`, the flow through global placement, `signoff run
--early` on the placed database, `scripts/check_floorplan.py` and the scan shift
simulation on the placed netlist.

| command | result |
|---|---|
| `make model` | reciprocal proof and model tests |
| `make cases` | regenerates `tests/cases/` from the model |
| `make bench` | the testbench through `signoff` |
| `make place` | synthesis, floorplan, scan flops, grid and global placement under `build/flow` |
| `make final` | the full flow to GDS |
| `make signoff` | the full flow, the hand-off views, `signoff run` and the project's own checks |
| `make scan-check` | scan shift simulation through all eight chains |

## Status

- Closed: specification, interface and review, reference model with the
  reciprocal proof, RTL at LAGS 5 (frozen), testbench with twelve runs,
  coverage (100% of lines, 99.8% of branches), mutants, constraints for both
  modes, floorplan, grid, scan chains, clock tree, routing with no DRC
  marker, GDS, LVS, IR drop and the hand-off views.
- Open (each in `signoff/pending` with its figure): setup on the shared
  multiplier's operand registers (-0.491 ns), one SRAM input short of hold,
  clock slew on one gated branch, slew and capacitance on a few long nets,
  and two antenna nets from the ECO's reroute.

## Layout of the repository

| folder | contents |
|---|---|
| `doc/` | specification, interface, design review |
| `rtl/` | SystemVerilog, one module a file |
| `model/` | reference model, reciprocal proof, case generator |
| `tb/`, `tests/` | testbench and generated cases |
| `flow/` | constraints, flow settings and stage scripts |
| `scripts/` | the project's own checks and reports |
| `signoff/` | sign-off configuration and limits |
| `runs/` | run table and records |
