# Dubbo-DCA

Dubbo-DCA is a dual-detector contrast analyzer for an e-beam inspection ASIC.
It registers the backscatter image to the secondary-electron image,
accumulates exact statistics for every contact that the layout renderer
marks, scores each finished contact by Mahalanobis distance against a model
of its class, and sends one 64-bit record per contact. It is one flat hard
macro, `dubbo_dca`, in IHP SG13G2 at 140 MHz, with eight SRAM macros and
about 41,000 logic cells.

![Layout of low-power build 4 (final 10), with its clock tree](runs/layout-small.png)

This commit carries the mends of the RTL. Registration sums absolute
differences over every lag pair and every pixel of a frame's region, with the
detectors' brightness offset taken out, and fits along the row and the
column through the minimum after the frame's last step. A scan keeps its
geometry from its first accepted pair to its flush's end, a flush ends any
drop of pairs, and each clock domain takes both resets in step with its
clock, so that no register or SRAM input changes between edges when a reset
falls. `MIN_COUNT`, which release 1.2 added as an ECO, is part of `rtl/`.
Two builds of this RTL were implemented anew on release 1.1's floorplan in
run final 10 (`runs/final-10.rst`): the base (`flow/`) and the low-power
build (`lp/`), whose clock tree leaves are sized for their loads.

The low-power build is signed off and is the build that the chip should
take: `signoff run signoff/dubbo_dca_lp.toml` ends in `SIGNOFF PASS` (30
passed, with this commit's views and `runs/signoff.csv` rows), every own
check passes on it, and it meets its power goal (77.7 mW against at most
80.0 mW). The base also ends `signoff run` in `SIGNOFF PASS`, but its clock
report misses the register skew (0.522 ns against 0.45 ns), as in the two
builds before it, so it is not signed off and the miss stands in
`signoff/pending` with its figure and cause. A clean rebuild of both in a
fresh clone (`make signoff SIGNOFF_ARGS=--release`) gave the same views, GDS
included, and `signoff run --release` ends in `SIGNOFF PASS` on each (31
passed), the low-power build's once its Liberty files, whose two
`cfg_rst_n` arcs the writer had put in the other order, were committed from
that rebuild (`runs/final-10.rst`). The builds of release 1.3 (`ec5afd5`) do not carry the
mends and are no longer offered. Release 1.0 (`c89ee7d`) and release 1.1
(`2a7680f`) are described in their records.

## Targets

Both columns are run final 10's builds, from sign-off and the project's own
checks.

| target | specification | base | low-power build |
|---|---|---|---|
| compute clock, slow corner | 7.142 ns, 0.21 ns setup uncertainty, 5% OCV | setup slack +0.146 ns | setup slack +0.126 ns |
| hold, all corners | 0.05 ns uncertainty | +0.132 ns (slow corner), +0.037 ns (fast) | +0.125 ns (slow corner), +0.035 ns (fast) |
| configuration clock | 20 ns | met | met |
| accumulate loop, no exception | slack >= 0 at the slow corner | +0.314 ns, no exception covers it (`make loop-slack`) | +0.251 ns, no exception |
| throughput | 1 pixel pair a cycle | 1000 pairs per 1000 cycles (bench `workload`) | the same RTL |
| record latency | at most 64 cycles | 50 cycles (bench `workload`) | the same RTL |
| directed run against the model | bit for bit, no dropped pixel | passes on the RTL and the final netlist (bench `directed`, gatesim 24 of 24) | passes on the final netlist (gatesim 24 of 24) |
| outline | 1.4 to 1, 56% starting utilization, die at most 2,567,043 um2 | 1,896.96 x 1,353.24 um, 2,567,042 um2, 56.15% | the base's floorplan files, 56.15% |
| pin edges | pixels and map west, candidates east, register port and scan north | held by `scripts/check_floorplan.py` and the view check, LEF equal to release 1.1's | LEF equal to release 1.1's |
| layers | signals Metal1 to Metal5, grid Metal5 and TopMetal1, no TopMetal2 | routing check passes, no TopMetal2 shape | routing check passes, no TopMetal2 shape |
| static IR drop | 3% per rail | 0.107% (1.28 mV), fed at assumed TopMetal2 crossings | 0.103% (1.24 mV) |
| clock tree | skew at most 0.45 ns, insertion at most 1.9 ns, SRAM lead 0.5 to 0.8 ns | skew 0.522 ns (missed), insertion 1.856 ns, lead 0.543 to 0.756 ns | skew 0.420 ns, insertion 1.888 ns, lead 0.507 to 0.679 ns |
| slew, capacitance, fanout | Liberty's limits | met (sign-off `electrical`) | met |
| scan | full scan, eight chains | 5,580 flops, shift simulation (`make scan-check`) | 5,580 flops |
| DRC and LVS | clean, no waiver | 0 markers, LVS clean | 0 markers, LVS clean |
| hand-off views | GDS, LEF, netlist, SPEF, Liberty, SDC | built and checked by `make views`, LEF, Liberty and SDC committed | built and checked by `make lp-views`, Liberty and SDC in `lp/views` |
| size | about 32,000 cells planned | 40,603 logic cells, 48,792 placed cells, 796,104 um2 | 40,603 logic cells, 48,871 placed cells, 783,777 um2 |
| power at the workload | (reported) | 84.1 mW at the typical corner (clock network 20.7 mW) | 77.7 mW (goal at most 80.0 mW), clock network 14.4 mW |
| reset crossings | no register or SRAM input changed between edges by another reset | none (`make reset-crossings`) | the same RTL |

## RTL freeze and outline

The RTL was frozen at commit `bae90e6`. One change was made after the
freeze, with the sign-off path report as its reason: the scorer registers
the variance increments and the mean differences before their first issue,
so that no adder stands between a register and the shared multiplier's
operand registers (`3c2c82d`; the first build of release 1.1 ended its ECO
9 ps short on `u_scorer.var_b[0]` to `u_mult.b_q[22]` through the
increment). The schedule and the record latency did not change, and the
bench, coverage and mutants were run again on it. The frozen netlist (673,897 um2 of cells with scan
flops, 724,356 um2 of macros, run final 1) gives at 56% a core of
1,876.80 x 1,330.56 um and a die of 1,896.96 x 1,353.24 um (1.402:1,
2,567,042 um2), which the locked limits now hold. The channels between
facing SRAMs keep the logic areas of release 1.1's netlist, so the macro
sites are release 1.1's too (`flow/flow.mk`).

Later RTL changes are made in the frozen outline: `MIN_COUNT` (release 1.2,
now part of `rtl/`), the geometry, flush and reset mends (final 8), and the
registration mend (final 10). Tied SRAM pins share tie cells by eight
(`flow/scripts/macro_ties.tcl`), and the starting utilization is 56.15%.
Synthesis must keep ABC's mapped logic under the slow library's 317,520 um2
bound between its 50k and 100k wire-load models (310,344 um2 now): above it
ABC buffers and upsizes the whole netlist (specification, Size).

## Tools

The project needs these tools on the path: `signoff` (the installed sign-off
command, which is the project's sign-off), OpenROAD-flow-scripts with
OpenROAD and Yosys (with `read_slang`), Verilator, Icarus Verilog, KLayout and
Python 3 with pytest and NumPy. The kit is IHP SG13G2 under `$PDK_ROOT`.

The project's own checks cover what `signoff` does not measure: the
accumulate-loop slack with no exception (`make loop-slack`), the clock tree's
skew, insertion and SRAM lead with each gate's insertion and each clock net's
slew (`make clock-report`), starting utilization, the absence of TopMetal2,
a four-state simulation after reset, the reset crossings of the RTL
(`make reset-crossings`), the scan shift through all eight chains, and the
hand-off views against each other and against the block's timing
(`make views`). They run on the base and on the low-power build
(`make lp-checks`).

## Use

The test command is `make ci`, which `.ci/run` calls. It runs the reciprocal
proof and the model tests, `signoff run signoff/dubbo_dca.toml --only
lock,design,bench,coverage,mutants`, the registration cases at `LAGS` 15
(`make bench-lags`), the lock and design checks of the
low-power build (`make lp-ci`), the reset-crossing check on the RTL
(`make reset-crossings`), the flow through global placement, `signoff run
--early` on the placed database, `scripts/check_floorplan.py` and the scan
shift simulation on the placed netlist.

| command | result |
|---|---|
| `make model` | reciprocal proof and model tests |
| `make cases` | regenerates `tests/cases/` from the model |
| `make bench` | the testbench through `signoff` |
| `make bench-lags` | the registration cases generated at `LAGS` 15 into `tests/cases/lags15` and run on a `LAGS` 15 build of the RTL |
| `make reset-crossings` | every register, clock gate enable or SRAM input that a register cleared asynchronously by another reset can change between clock edges, listed from the RTL (or `RESET_CROSSINGS_NETLIST`) |
| `make place` | synthesis, floorplan, scan flops, grid and global placement under `build/flow` |
| `make final` | the full flow to GDS, with the routed ECO in a session of its own |
| `make views` | the hand-off views in `build/flow/views`, with their checks |
| `make views-commit` | copies the LEF, Liberty and SDC views into `views/` |
| `make signoff` | the base and the low-power build from the RTL, their views, `signoff run` and the project's own checks on each (`SIGNOFF_ARGS=--release` for a release) |
| `make scan-check` | scan shift simulation through all eight chains |
| `make lp-final` | the low-power build from the RTL to GDS, under `build/lp` |
| `make lp-signoff` | its views, `signoff run signoff/dubbo_dca_lp.toml` and the own checks on it |
| `make lp-judge LP_JUDGE=grt` | clock report, clock power and worst paths of its tree at CTS or global route |
| `make lp-power`, `make lp-picture` | power by group, tree and cell for the base and the low-power build, and the layout with the clock tree drawn |
| `python3 scripts/checksum_table.py` | a record's view checksum table from the views' manifests |
| `python3 scripts/compare_liberty.py` | two Liberty models compared arc by arc, or with `--budgets` one model held to the port budgets of a limits file |

A flow stage is redone when the content of its inputs changes
(`scripts/stage_dates.py`), so a fresh checkout keeps the results of a build
folder that it shares.

## Layout of the repository

| folder | contents |
|---|---|
| `doc/` | specification, interface, design review, integration notes |
| `rtl/` | SystemVerilog, one module a file |
| `model/` | reference model, reciprocal proof, case generator |
| `tb/`, `tests/` | testbench and generated cases |
| `flow/` | constraints, flow settings, parasitics and stage scripts |
| `scripts/` | the project's own checks and reports, and the stage keeper of the low-power build |
| `signoff/` | sign-off configuration, limits and open items |
| `views/` | the committed hand-off views (LEF, Liberty, SDC) |
| `lp/` | the low-power build: its configuration, stages, clock sizing, routed ECO changes and Liberty and SDC views |
| `eco/` | the MIN_COUNT ECO of release 1.2, outside the build and CI: its patch is part of `rtl/`, and its stages run at release 1.3's commit `ec5afd5` (`make eco-signoff` there) |
| `g150/` | the 150 MHz grade's trials, outside the build and CI: they run at commit `769d8a8` (`make g150-signoff` there) |
| `runs/` | run table and records |
