Low-power build 1
=================

The low-power build implements the MIN_COUNT design (release 1.1's RTL with
``eco/min_count.patch``) anew from its RTL, on the base's floorplan files,
with the leaves of its clock tree sized for their loads (``lp/``,
``signoff/dubbo_dca_lp.toml``). Its purpose is to replace the MIN_COUNT ECO
build of release 1.2 with the same abstract at under 80.0 mW at the
workload, against 89.3 mW. This record covers its development in the main
checkout's build folder on 7 threads, from four trees judged at global route
to three routed builds. The release build of the three configurations
together was not run in this work.

Sizing rule
-----------

The rule is given in the specification (clock tree of the low-power
build). In short: the leaves of the ungated ``clk`` tree and of the gated
trees clocked in at least 15% of the workload's cycles become the smallest
of ``buf_4``, ``buf_8`` and ``buf_16`` with at most 0.10 ns of slew at their
loads (slow corner, placement estimate), every trunk buffer, SRAM feeder and
gated tree below 5% keeps its cell, and load cells on leaf nets become
inverters of no larger input pin. In build 1 this made 634 leaves ``buf_4``
and 60 ``buf_8``.

Attempts at CTS and global route
--------------------------------

Each attempt was judged at global route (or stopped at CTS) with ``make
lp-judge LP_JUDGE=grt``: the clock report with the global-route estimate,
the clock network's power at the typical corner with each gated tree at its
gate's rate in the MIN_COUNT build's sign-off workload run
(``scripts/clock_power.tcl``), and the worst paths with ``cand_tready`` to
the entry gates. The reference is the same placement with the base's clock
steps and no sizing. On release 1.2's base the judge read 1.788 ns, 0.464 ns
and 25.97 mW at global route against 1.744 ns, 0.428 ns and 25.0 mW at
sign-off.

.. list-table::
   :header-rows: 1

   * - attempt
     - rule
     - mean insertion (ns)
     - skew (ns)
     - SRAM lead (ns)
     - clock network (mW)
     - WNS (ns)
   * - reference
     - no sizing
     - 1.802
     - 0.446
     - 0.527 to 0.675
     - 26.32
     - -0.041
   * - 1
     - every buffer of the sized trees to the smallest size within 0.20 ns
       (leaves) or 0.25 ns (trunk)
     - 2.645 at CTS, stopped
     - --
     - --
     - --
     - --
   * - 2
     - leaves that drive only registers, within 0.10 ns
     - 1.850
     - 0.547
     - 0.492 to 0.667
     - 18.90
     - -0.150
   * - 3
     - as 2, with early gates, a last trunk level of buf_8 and load cells
       shrunk
     - 1.843
     - 0.629
     - 0.560 to 0.673
     - 15.45
     - -1.674
   * - 4
     - as 3 without the trunk level, divider and multiplier trees added
     - 1.815
     - 0.412
     - 0.540 to 0.708
     - 15.67
     - -0.079

* Attempt 1 made all 762 buffers of the sized trees ``buf_4``, because the
  slews stay within 0.25 ns even so. The register mean before the balance
  was 2.645 ns against 1.716 ns for the reference, since the tree is up to
  twelve buffers deep, so the trunk keeps its size from then on.
* Attempt 2 sized 465 leaves. Its load cells stayed buffers, because
  ``replace_cell`` does not put an inverter in a buffer's place and said
  nothing. The lead of one macro fell to 0.492 ns and the skew rose to
  0.547 ns, and 18.9 mW left the total at about 82 mW.
* Attempt 3 also sized the leaves of early gates and made the last trunk
  level ``buf_8``, and replaces each load cell by a new inverter. Its first
  run was stopped at CTS: the balance step takes an inverter on a trunk net
  for a register, took ``clknet_1_1_0_clk`` for a leaf 0.66 ns early and
  delayed it by three buffers. Load cells on trunk nets now keep their cell.
  In the second run ``clkbuf_6_54_0_clk_regs``, a ``buf_8`` at the end of a
  432 fF net, took 0.541 ns against 0.345 ns as ``buf_16`` and left its
  registers 0.26 ns late. Its WNS of -1.674 ns was the global route's
  repair stopping at -1.27 ns on the multiplier's operand paths with two
  weak gates left at 3.6 ns of slew. On its database ``repair_design``
  followed by ``repair_timing`` with the ECO's margin reached +0.007 ns,
  which is the order of the route-stage ECO's rounds.
* Attempt 4 keeps every trunk buffer. The divider and multiplier trees were
  added, because their leaves can move their registers by tens of ps
  without harm and save about 0.2 mW. It was judged twice, first with a
  second sizing pass after the splits, which changed no buffer, and then
  with the base's ``post_cts.tcl`` sourced whole after the sizing, which is
  the figure above (the first read 1.810 ns, 0.417 ns, 15.70 mW and
  -0.722 ns). Its ``cand_tready`` to the entry gates was +0.866 ns and the
  loop +0.044 ns at global route. It was routed.

Routed builds
-------------

The tree of attempt 4 was routed three times. Detailed routing ended with
no violation each time, and the routed ECO (``flow/scripts/route_eco.tcl``)
then repaired against the project's extraction in three rounds.

* First build. The rounds took setup from -0.267 to -0.195 and -0.028 ns
  (the ECO's extraction), and the third round's repair crashed the tool::

     rsz::Resizer::estimateSlewsAfterBufferRemoval(...)
     rsz::BaseMove::estimatedSlackOK(...)
     rsz::UnbufferMove::doMove(sta::Path const*, float)
     Command terminated by signal 11

  From the third setup repair on, buffer removal is now skipped
  (``lp/scripts/route_eco.tcl`` wraps ``repair_timing``).
* Second build. The third round reached +0.116 ns. ``signoff run`` failed
  only ``electrical`` (29 passed, power 78.7 mW against the goal of 80.0
  mW)::

     fail slew/func/slow_1p08V_125C: 6 pins over; worst fanout24651/A 2.65 ns (at most 2.507)
     fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_back_end.u_class_model.model.u_macro/A_DOUT[42] 72.72 fF (at most 64)

  The six pins are the loads of one scan-enable fanout net, a ``buf_1``
  driving 418 fF across the ``mom0`` strip, and the ECO's ``repair_design``
  left them in all three rounds. The class memory output drove a long-wire
  buffer 256 um away. The own clock report failed on the skew, 0.462 ns:
  the correlator's product registers arrived 0.20 ns before the register
  mean at sign-off, though within 80 ps of it at CTS, where the balance
  step judges them on the placement estimate.
* Third build. Before the first round's repair, each gate whose registers
  arrive over 80 ps before the register mean on the extraction now gets a
  delay buffer ahead of its clock pin, as at CTS (the multiplier's tree, the
  scorer's accumulator and the correlator's products), and after each
  ``repair_design`` the driver of a net with a slew miss becomes a
  ``buf_8`` and a cell that loads a macro output over its limit stands
  beside the pin row. The first round ended with no slew or capacitance
  miss, the second at +0.061 ns, and no third round was needed.

Attempts 1 to 3 and the reference ran on versions of the scripts before
``b005ef7`` that are described above and were not committed. Attempt 4 is
``5f59b4d``, the first and second routes ``5f59b4d`` and the second with
the first part of ``lp/scripts/route_eco.tcl``, and the third route
``3a50425``. The stage times of the third build on 7 threads were 0.6 min
for synthesis, 0.3 for the floorplan, 4.4 for placement, 7.3 for CTS, 5.7
for global route, 49.1 for detailed route with the ECO, and 2.8 for the
final report and GDS.

Sign-off
--------

``signoff run signoff/dubbo_dca_lp.toml --record`` on build 1 (``3a50425``
with the views of ``549801e``)::

   PASS  rebuilt      7 of 7 items passed, 1 s
   PASS  lock         3 of 3 items passed, 1 s
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 21 s
   PASS  structure    7 of 7 items passed, 26 s
   PASS  placement    3 of 3 items passed, 30 s
   PASS  bench        16 of 16 items passed, 42 s
   PASS  antenna      1 of 1 items passed, 61 s
   PASS  crossings    6 of 6 items passed, 77 s
   PASS  grid         7 of 7 items passed, 81 s
   PASS  parasitics   3 of 3 items passed, 84 s
   PASS  electrical   19 of 19 items passed, 86 s
   PASS  equiv        6 of 6 items passed, 87 s
   PASS  slack        36 of 36 items passed, 89 s
   PASS  corners      12 of 12 items passed, 90 s
   PASS  macros       11 of 11 items passed, 116 s
   PASS  mutants      2 of 2 items passed, 141 s
   PASS  constrained  19 of 19 items passed, 151 s
   PASS  clocks       16 of 16 items passed, 151 s
   PASS  sdc          21 of 21 items passed, 152 s
   PASS  exceptions   3 of 3 items passed, 152 s
   PASS  coverage     3 of 3 items passed, 156 s
   PASS  gatesim      24 of 24 items passed, 201 s
   PASS  power        4 of 4 items passed, 254 s
   PASS  routing      6 of 6 items passed, 260 s
   PASS  rtl          6 of 6 items passed, 272 s
   PASS  ir           2 of 2 items passed, 415 s
   PASS  lvs          11 of 11 items passed, 488 s
   PASS  drc          3 of 3 items passed, 536 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        4 of 4 items passed, 0 s
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS dubbo_dca-lp: 30 passed; not applicable: frozen, levels, faults, record

This was a run without ``--release`` in the main checkout's build folder,
whose base and MIN_COUNT databases are release 1.2's. The own checks passed
on the same build (``make lp-checks``): the four-state run of the patched
RTL, utilization 56.25% of the core, the clock report with the mean
``clk`` arrival held within 50 ps of the MIN_COUNT build's, loop slack
+0.177 ns with no exception, no TopMetal2 shape, and ``SCAN PASS`` through
chains of 732, 731, 731, 732, 731, 731, 731 and 84 flops.

.. list-table:: Worst slack of build 1 at sign-off
   :header-rows: 1

   * - mode, corner
     - setup (ns)
     - hold (ns)
     - worst setup path
   * - func, slow
     - +0.061
     - +0.081
     - ``u_stats.step[25]`` to ``u_mult.b_q[25]``
   * - func, typical
     - +1.546
     - +0.084
     - ``cand_tready`` to ``u_cand_out.cand_room``
   * - func, fast
     - +2.366
     - +0.019
     - the same
   * - shift, slow
     - +5.549
     - +0.210
     - ``u_reg_cdc.held_wdata[7]`` to ``u_reg_cdc.wdata[7]``
   * - shift, typical
     - +6.199
     - +0.116
     - the same
   * - shift, fast
     - +6.570
     - +0.034
     - the same

The worst fast hold is ``u_moment_bank.sb_lane.total[10]`` to ``mom4``'s
``B_DIN[10]`` (+0.019 ns, against +0.029 ns in the MIN_COUNT build).
Recovery is +0.178 ns and removal +0.273 ns. The hold repair placed 273
delay cells (242 in the MIN_COUNT build).

Clock tree
----------

``make clock-report`` on build 1 with sign-off's extraction::

   clock    corner sinks       count      min     mean      max     skew
   clk      slow  registers    5119    1.562    1.760    2.002    0.440
   clk      slow  macros         15    1.117    1.165    1.238    0.121
   clk      fast  registers    5119    0.688    0.775    0.918    0.230
   clk      fast  macros         15    0.491    0.528    0.579    0.088
   cfg_clk  slow  registers      84    0.422    0.428    0.434    0.012
   SRAM clocks lead the register mean by 0.521 to 0.643 ns at the slow corner
   SRAM clocks lead the register mean by 0.195 to 0.283 ns at the fast corner

.. list-table::
   :header-rows: 1

   * - figure
     - target
     - MIN_COUNT build
     - build 1
   * - mean register insertion, slow
     - at most 1.9 ns, within 50 ps of 1.744 ns
     - 1.744 ns
     - 1.760 ns (+16 ps)
   * - mean register insertion, fast
     - within 50 ps of 0.779 ns
     - 0.779 ns
     - 0.775 ns (-4 ps)
   * - register skew, slow
     - at most 0.45 ns
     - 0.428 ns
     - 0.440 ns
   * - SRAM lead, slow
     - 0.5 to 0.8 ns for each macro
     - 0.514 to 0.600 ns
     - 0.521 to 0.643 ns
   * - clock-pin slew, typical (sign-off)
     - at most 150 ps
     - 104 ps
     - 64 ps
   * - port skew (sign-off)
     - within 0.5 ns of the mean
     - 0.173 ns
     - 0.215 ns

The balance step of the routed ECO delayed the multiplier's tree, the
scorer's accumulator and the correlator's products, and the skew margin is
10 ps. The clock-pin slew fell because the smaller leaves carry lighter
nets.

Power
-----

``make lp-power`` runs ``scripts/clock_power.tcl`` on each build's sign-off
database and extraction, with every pin annotated from that build's own
workload run. Its totals are 0.2 mW under sign-off's (89.16 against 89.34
and 78.56 against 78.76 mW) because it leaves the output ports unloaded.

.. list-table:: Power at the workload, typical corner (mW)
   :header-rows: 1

   * - group
     - MIN_COUNT build
     - build 1
   * - clock network
     - 25.02
     - 14.76
   * - sequential
     - 20.22
     - 20.07
   * - combinational
     - 6.30
     - 6.12
   * - macros
     - 37.62
     - 37.62
   * - total
     - 89.16
     - 78.56
   * - total at sign-off
     - 89.34
     - 78.76

.. list-table:: Clock network by tree (mW)
   :header-rows: 1

   * - tree
     - workload rate
     - MIN_COUNT build
     - build 1
   * - ``clk`` ungated
     - 1.00
     - 19.39
     - 11.26
   * - window
     - 0.74
     - 2.54
     - 1.52
   * - correlator sums
     - 0.65
     - 1.47
     - 0.99
   * - correlator products
     - 0.65
     - 0.74
     - 0.38
   * - divider
     - 0.21
     - 0.18
     - 0.09
   * - multiplier (three trees)
     - 0.16
     - 0.37
     - 0.19
   * - other gated trees, each under 5%
     - --
     - 0.15
     - 0.14
   * - ``cfg_clk``
     - 50 MHz
     - 0.20
     - 0.20

.. list-table:: Clock network by role and cell (mW)
   :header-rows: 1

   * - role
     - MIN_COUNT build
     - build 1
   * - leaves
     - 1,076 buf_16, 32 buf_8, 3 buf_2: 17.31
     - 422 buf_16, 60 buf_8, 634 buf_4, 4 buf_2: 8.39
   * - trunk
     - 286 buf_16, 10 buf_2: 5.79
     - 298 buf_16, 2 buf_4, 18 buf_2: 5.51
   * - load cells
     - 47 buf_16, 70 buf_8, 390 inverters: 1.82
     - 22 buf_16, 1 buf_8, 1 buf_1, 509 inverters: 0.76
   * - clock gates
     - 42: 0.11
     - 42: 0.11
   * - total
     - 25.04
     - 14.77

Most of the 10.3 mW comes from the leaves (8.9 mW), a little from the load
cells (1.1 mW) and the trunk's lighter loads (0.3 mW). Of the 422 leaves
that keep ``buf_16``, 354 are in the gated trees under 5%, which draw
0.15 mW together, and the rest feed clock gates, the SRAMs or
``cfg_clk`` registers.

Views and picture
-----------------

``make lp-views`` built the views, and their checks passed (``PASS views``
and ``PASS black box``, 1,552 port slacks within 2.73 ps). The LEF equals
release 1.1's ``views/dubbo_dca.lef``. The Liberty models differ from the
MIN_COUNT build's by port, which the integration notes give.

.. list-table::
   :header-rows: 1

   * - view
     - sha256
   * - ``dubbo_dca.lef``
     - ``dc84eacffe96daccda867049228ea22dd7e93e305948ee896c42064377ba7413``
   * - ``dubbo_dca_func_slow.lib``
     - ``dfbea355de62ebb4b49e9975ae6db49ea4a88fcf8bff10fc64c02971034113dd``
   * - ``dubbo_dca_func_fast.lib``
     - ``ceae9523346ab21781342983f196a41e36d5589031e9b8b2e4f0b025a5972be9``
   * - ``dubbo_dca_shift_slow.lib``
     - ``a8d96e8a89428a25f673cb150897babe1dca3965283d4b29179a0e6a7f7ddf87``
   * - ``dubbo_dca_shift_fast.lib``
     - ``50965cc1feac1c965ece2fd2f0725ff9d8c76979da5db25008f8f27d9f794d68``
   * - ``dubbo_dca_func.sdc``
     - ``56a107dafa8851095f2e77f9e9c92564f5add4eaee1edccc116f1f8565ae5851``
   * - ``dubbo_dca_shift.sdc``
     - ``43e93eae684d3aa6e56d17da39c7019d3a61b3a3da3d6012577b15932af952f6``
   * - ``dubbo_dca.gds``
     - ``454bc10e466cafde352c55cdebd7961602711a2b51a77ef6b4b30cbc9d072026``

.. image:: lp-1.png

The picture (``make lp-picture``) marks every cell of the clock network in
red and draws each clock net from its driver to its loads in blue, as
straight runs rather than the routed wires. The trunk runs from the root
at the north pins, and the leaves cluster over the registration logic in
the west band, the centre band and the channels of the moment column.

Not run or not checked
----------------------

* The release build of the three configurations together, with
  ``--release``, was not run. Build 1 shares the base and MIN_COUNT
  databases of release 1.2, and whether a clean build reproduces it
  exactly was not checked.
* The register skew has 10 ps of margin and fast hold 19 ps.
* The routed ECO's gate balance runs before the first repair and only in
  the first round, and the product registers' shift between CTS and
  sign-off (0.20 ns) was not traced to a cause.
* The electrical repair after ``repair_design`` only treats a small buffer
  driving a slow net and a macro output with one load. Why the ECO's
  ``repair_design`` left the scan-enable net was not traced.
* The kit's extra DRC rules stay off, as in the other builds.
