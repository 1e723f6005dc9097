# Dubbo-DCA

Dubbo-DCA is a dual-detector contrast analyzer for an e-beam inspection ASIC.
It registers the backscatter image to the secondary-electron image,
accumulates exact statistics for every contact that the layout renderer
marks, scores each finished contact by Mahalanobis distance against a model
of its class, and sends one 64-bit record per contact. It is one flat hard
macro, `dubbo_dca`, in IHP SG13G2 at 140 MHz, with eight SRAM macros and
about 41,000 logic cells.

![Layout of release 1.1, the base of release 1.2](runs/layout-small.png)

Release 1.3 is commit `ec5afd5`. It holds three builds, all signed off in
one clean build (`make signoff SIGNOFF_ARGS=--release` in a fresh clone
beside this checkout, the low-power build on 7 threads beside the other two
on 8, `runs/release-1.3.rst`):

- the base, release 1.1's design, rebuilt from the frozen RTL and flow with
  the same views as release 1.1 (`2a7680f`, `runs/release-1.1.rst`),
- the MIN_COUNT ECO build of release 1.2, which adds the `MIN_COUNT`
  register (0x34) as a functional ECO on the base's routed database
  (`eco/`), with ports, pins, outline, placement, clock tree and the
  TopMetal1 grid kept, rebuilt with release 1.2's views
  (`runs/release-1.2.rst`), and
- the low-power build (`lp/`), the MIN_COUNT design implemented anew from
  its RTL on the base's floorplan files, with the leaves of its clock tree
  sized for their loads. It has the same abstract and function as the ECO
  build at 78.8 mW against 89.3 mW at the workload (`runs/lp-1.rst`).

`signoff run --release` ends in `SIGNOFF PASS` for `dubbo_dca`,
`dubbo_dca-min_count` and `dubbo_dca-lp`, no row of `signoff/pending`
names them, and the project's own checks pass on all three builds.
The chip should take the low-power build: `MIN_COUNT` resets to 0, which
leaves every class update as in the base, and its LEF is release 1.1's, but
its Liberty and SDC views (`lp/views`) differ by port from the other two,
so the chip times it against them (integration notes). Release 1.0
(`c89ee7d`) was not signed off (`runs/release-1.0.rst`).

A fourth build, the 150 MHz grade (`g150/`, `signoff/dubbo_dca_150.toml`),
is in development and not signed off. It is the MIN_COUNT design with a
speed patch of its own (`g150/speed.patch`), on the base's floorplan files
and the low-power build's clock sizing, at 6.666 ns and a power goal of
85.7 mW. Five trials at global route (`runs/g150-1.rst`) closed the
multiplier operands, `cand_tready` and the clock tree. Routed, with the
routed ECO in a session of its own (the detailed router crashed when it ran
in the routing session), only the ab lane's accumulate loop is below zero
(-0.587 ns at sign-off, 16 endpoints), because that lane's selects are
placed across two SRAM strips from its capture registers. Its sign-off
fails on that slack alone, besides the views and record rows that wait for
the grade to close, at 83.85 mW, and its register skew of 0.498 ns misses
the 0.45 ns target (`runs/g150-2.rst`, `signoff/pending`). A 150 MHz chip
has no signed-off build yet.

## Targets

The base column is release 1.1's record and the ECO column release 1.2's
build, which release 1.3's build reproduced view for view. The low-power
column is release 1.3's build, which gave the figures of low-power build 1.

| target | specification | base (release 1.1 design) | MIN_COUNT ECO build | low-power build |
|---|---|---|---|---|
| compute clock, slow corner | 7.142 ns, 0.21 ns setup uncertainty, 5% OCV | setup slack +0.090 ns | setup slack +0.084 ns | setup slack +0.061 ns |
| hold, all corners | 0.05 ns uncertainty | +0.076 ns (slow corner), +0.029 ns (fast) | +0.075 ns (slow), +0.029 ns (fast) | +0.081 ns (slow), +0.019 ns (fast) |
| configuration clock | 20 ns | met | met | met |
| accumulate loop, no exception | slack >= 0 at the slow corner | +0.302 ns, no exception covers it (`make loop-slack`) | +0.288 ns, no exception | +0.177 ns, no exception |
| throughput | 1 pixel pair a cycle | 1000 pairs per 1000 cycles (bench `workload`) | 1000 pairs per 1000 cycles | 1000 pairs per 1000 cycles |
| record latency | at most 64 cycles | 50 cycles (bench `workload`) | 50 cycles | 50 cycles |
| directed run against the model | bit for bit, no dropped pixel | passes on the RTL and the final netlist (bench `directed`, gatesim) | passes on the patched RTL and the ECO netlist | passes on the patched RTL and its netlist |
| outline | 1.4 to 1, 56% starting utilization, die at most 2,567,043 um2 | 1,896.96 x 1,353.24 um, 2,567,042 um2, 56.60% | unchanged (frozen check) | the base's (same LEF) |
| pin edges | pixels and map west, candidates east, register port and scan north | held by `scripts/check_floorplan.py` and the view check | unchanged (frozen check, LEF equal to the base) | the base's (LEF equal to release 1.1's) |
| layers | signals Metal1 to Metal5, grid Metal5 and TopMetal1, no TopMetal2 | routing check passes, no TopMetal2 shape | routing check passes, TopMetal1 unchanged (frozen check), no TopMetal2 shape | routing check passes, no TopMetal2 shape |
| static IR drop | 3% per rail | 0.13% (1.60 mV), fed at assumed TopMetal2 crossings | 0.13% (1.60 mV) | 0.09% (1.13 mV) |
| clock tree | skew at most 0.45 ns, insertion at most 1.9 ns, SRAM lead 0.5 to 0.8 ns | skew 0.426 ns, insertion 1.731 ns, lead 0.511 to 0.598 ns | skew 0.428 ns, insertion 1.744 ns, lead 0.514 to 0.600 ns | skew 0.440 ns, insertion 1.760 ns (16 ps over the ECO build's), lead 0.521 to 0.643 ns |
| clock-pin slew | at most 150 ps at the typical corner | 103 ps, no pin over | 104 ps, no pin over | 64 ps, no pin over |
| port skew | within 0.5 ns of the mean | 0.176 ns (`clk`), 0.007 ns (`cfg_clk`) | 0.173 ns (`clk`), 0.009 ns (`cfg_clk`) | 0.215 ns (`clk`) |
| slew, capacitance, fanout | Liberty's limits | met: worst 0.556 of 0.595 ns, 296.4 of 300 fF, fanout 4 of 8 | met: worst 0.525 of 0.595 ns, 296.3 of 300 fF, fanout 8 of 8 | met: worst 0.589 of 0.595 ns (`mom0` `B_ADDR[4]`), 63.0 of 64 fF (class memory `A_DOUT[43]`), fanout 8 of 8 |
| scan | full scan, eight chains | 5,190 flops in 8 chains, shift simulation passes | 5,203 flops in 8 chains, shift simulation passes | 5,203 flops in 8 chains, shift simulation passes |
| DRC and LVS | clean, no waiver | 0 markers, LVS clean | 0 markers, LVS clean | 0 markers, LVS clean |
| hand-off views | GDS, LEF, netlist, SPEF, Liberty, SDC | built and checked by `make views`, LEF, Liberty and SDC committed and rebuilt equal | built and checked by `make eco-views`, LEF equal to the base, Liberty and SDC in `eco/views` | built and checked by `make lp-views`, LEF equal to the base, Liberty and SDC in `lp/views` |
| size | about 32,000 cells planned | 41,662 logic cells at LAGS 5, 51,847 placed cells, 814,165 um2 | 41,699 logic cells, 52,099 placed cells, 816,779 um2 | 41,699 logic cells, 52,043 placed cells, 787,118 um2 |
| power at the workload | (reported) | 89.2 mW at the typical corner | 89.3 mW at the typical corner | 78.8 mW at the typical corner (goal at most 80.0 mW) |
| ECO change (ECO build only) | no start cell moved, a few hundred cells, under 2% of the nets rerouted | -- | 0 cells moved, 336 added, 94 removed, 0 resized, 977 of 51,653 nets rerouted (1.9%) | -- |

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
2,567,042 um2), which the locked limits now hold.

## Tools

The project needs these tools on the path: `signoff` (the installed sign-off
command, which is the project's sign-off), OpenROAD-flow-scripts with
OpenROAD and Yosys (with `read_slang`), Verilator, Icarus Verilog, KLayout and
Python 3 with pytest and NumPy. The kit is IHP SG13G2 under `$PDK_ROOT`.

The project's own checks cover what `signoff` does not measure: the
accumulate-loop slack with no exception (`make loop-slack`), the clock tree's
skew, insertion and SRAM lead with each gate's insertion and each clock net's
slew (`make clock-report`), starting utilization,
the absence of TopMetal2, a four-state simulation after reset, the scan shift
through all eight chains, and the hand-off views against each other and
against the block's timing (`make views`). They run on the base, on the
ECO build (`make eco-checks`), where the four-state run takes the patched RTL
and the scan shift the chains with the new flops, and on the low-power build
(`make lp-checks`), whose clock report also holds its mean `clk` arrival
within 50 ps of the ECO build's at both corners.

## Use

The test command is `make ci`, which `.ci/run` calls. It runs the reciprocal
proof and the model tests, `signoff run signoff/dubbo_dca.toml --only
lock,design,bench,coverage,mutants`, the lock and design checks of the
low-power build (`make lp-ci`), the reset-crossing check on the RTL
(`make reset-crossings`), the flow through global placement, `signoff run
--early` on the placed database, `scripts/check_floorplan.py` and the scan
shift simulation on the placed netlist.

| command | result |
|---|---|
| `make model` | reciprocal proof and model tests |
| `make cases` | regenerates `tests/cases/` from the model |
| `make bench` | the testbench through `signoff` |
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
