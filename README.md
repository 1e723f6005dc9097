# Dubbo-DCA

Dubbo-DCA is a dual-detector contrast analyzer for an e-beam inspection ASIC.
It registers the backscatter image to the secondary-electron image,
accumulates exact statistics for every contact that the layout renderer
marks, scores each finished contact by Mahalanobis distance against a model
of its class, and sends one 64-bit record per contact. It is one flat hard
macro, `dubbo_dca`, in IHP SG13G2 at 140 MHz, with eight SRAM macros and
about 41,000 logic cells.

![Layout after global routing, trial 3](runs/layout-small.png)

The block is **not signed off**. The design has been built through global
routing with timing within 5% of the period. Detailed routing, the full
`signoff` run and scan stitching are the next work (see Status).

## Targets

Figures are from commit `bae90e6` unless a run names another. Runs are
recorded in `runs/`.

| target | specification | measured | run |
|---|---|---|---|
| compute clock, slow corner | 7.142 ns, 0.21 ns setup uncertainty, 5% OCV | worst setup slack -0.081 ns (flow), -0.352 ns (own report), global-route parasitics | trial 3 |
| hold, both corners | 0.05 ns uncertainty | -0.017 ns (flow), SRAM address pins -0.052 ns at the fast corner | trial 3 |
| configuration clock | 20 ns | met | trial 3 |
| accumulate loop, no exception | slack >= 0 at the slow corner | -0.240 ns (`scripts/loop_slack.tcl`) | trial 3 |
| throughput | 1 pixel pair a cycle | 1000 pairs per 1000 cycles | bench `workload` |
| record latency | at most 64 cycles | 50 cycles | bench `workload` |
| directed run against the model | bit for bit, no dropped pixel | passes | bench `directed` |
| outline | 1.4 to 1, 56% starting utilization | 1,893.12 x 1,349.46 um (1.403:1), 56.04% | trial 3 |
| pin edges | pixels and map west, candidates east, register port and scan north | held by `scripts/check_floorplan.py` | trial 3 |
| layers | signals Metal1 to Metal5, grid Metal5 and TopMetal1, no TopMetal2 | set in the flow; GDS not yet checked | -- |
| static IR drop | 3% per rail | not measured yet | -- |
| size | about 32,000 cells planned | 40,856 logic cells at LAGS 5 (plan corrected) | trial synthesis |
| global-route overflow | none | 0 | trial 3 |

## Tools

The project needs these tools on the path: `signoff` (the installed sign-off
command, which is the project's sign-off), OpenROAD-flow-scripts with
OpenROAD and Yosys (with `read_slang`), Verilator, Icarus Verilog, KLayout and
Python 3 with pytest. The kit is IHP SG13G2 under `$PDK_ROOT`.

## Use

The test command is `make ci`, which `.ci/run` calls. It runs the reciprocal
proof and the model tests, `signoff run signoff/dubbo_dca.toml --only
lock,design,bench,mutants`, the flow through global placement, `signoff run
--early` on the placed database and `scripts/check_floorplan.py`.

| command | result |
|---|---|
| `make model` | reciprocal proof and model tests |
| `make cases` | regenerates `tests/cases/` from the model |
| `make bench` | the testbench through `signoff` |
| `make place` | synthesis, floorplan, scan flops, grid and global placement under `build/flow` |
| `make final` | the full flow to GDS |
| `make signoff` | the full flow, `signoff run` and the project's own checks |

## Status

- Closed: specification and interface, reference model with the reciprocal
  proof, full RTL at LAGS 5, testbench with twelve runs, coverage (100% of
  lines, 99.8% of branches), mutants (29 of 30 and 20 of 20), constraints for
  both modes, floorplan, grid, scan flops, and a trial to global routing with
  no overflow.
- Open: detailed routing and GDS, the full `signoff` run, scan chain
  stitching and the scan shift simulation, the early SRAM clocks of the plan,
  IR drop, and the accumulate loop at -0.24 ns. Each open item is listed in
  `signoff/pending` with its figure once the full run has measured it.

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
