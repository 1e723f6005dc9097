Release 1.1
===========

Release 1.1 is commit ``2a7680f``, the first release that ``signoff run
signoff/dubbo_dca.toml --release`` signs off (``SIGNOFF PASS``). Its layout
is the clean build of commit ``23bc955``: a fresh clone beside the
project's checkout, so that the ``lock`` check compares the locked limits,
an empty build folder, and ``make signoff SIGNOFF_ARGS=--release`` on the
flow's 8 threads, with no stage run by hand. Commit ``2a7680f`` adds only
the views of that build, ``runs/signoff.csv`` written by ``signoff run
--record`` on it, the emptied ``signoff/pending`` and two paragraphs of
documentation, none of which a flow stage reads. The same clone was moved to
``2a7680f`` and ``make signoff SIGNOFF_ARGS=--release`` ran again: every
stage was kept by content (``stage_dates: synth kept`` ... ``final kept``),
the GDS was merged again, and the view checks, ``signoff run --release``,
the own checks and the scan simulation ran on it. The machine was shared:
during the first pass a CI run of the same commit (5.5 minutes, with the
flow's 8 threads in placement) and timing probes of 2 threads ran beside
it, and during the second pass three timing probes of 3 threads each, so
the wall times below are longer than on an idle machine. The results do not
depend on it, since the flow's thread count is fixed.

.. image:: release-1.1.png

The picture is drawn from this build's final database (``make picture``).

First build (commit ``6b509b0``)
--------------------------------

The first clean build of release 1.1 was commit ``6b509b0``, the flow of
run trial 6 with three ECO rounds, cloned beside the project's checkout and
built by ``make signoff SIGNOFF_ARGS=--release`` on 8 threads. Its stages
up to global routing gave the same results as release 1.0 (the clock tree
database has the same checksum), and the route stage's ECO repeated trial
6's two rounds line for line::

   eco start: setup -0.261 ns, tns -0.36 ns, hold 0.009 ns, slew 2, capacitance 2
   eco: u_moment_bank.mom0.u_macro/A_MEN driven by a buffer of its own
   eco: u_moment_bank.mom0.u_macro/B_ADDR[0] driven by a buffer of its own
   eco: u_moment_bank.read_slot[1]$_DFF_PN0_/Q drives 3 of 4 loads through a buffer
   eco: u_moment_bank.sb_lane.captured[16]$_DFF_PN0_/Q drives 2 of 2 loads through a buffer
   eco round 1: 51429 nets, 189 wires removed, 36 new nets
   eco routed_1: setup -0.063 ns, tns -0.26 ns, hold 0.013 ns, slew 0, capacitance 0
   eco round 1: 189 wires removed, 2022 nets moved by more than 2%, largest change 99.8% on u_moment_bank.sb_lane.captured[16] (of nets over 10 fF)
   eco round 2: 51439 nets, 52 wires removed, 22 new nets
   eco routed_2: setup -0.009 ns, tns -0.01 ns, hold 0.013 ns, slew 0, capacitance 0
   eco round 2: 52 wires removed, 428 nets moved by more than 2%, largest change 99.3% on net29855 (of nets over 10 fF)

The third round stopped in the resizer, and with it the build::

   [WARNING EST-0026] Missing route to pin rebuffer30097/A in net _057927_.
   [ERROR RSZ-0074] Failed to build tree from global routes for pin '_134939_/Y' and net '_057927_' at grid (1011600, 982800): found route to 1 pins, expected 2
   Error: detail_route.tcl, 73 RSZ-0074

Diagnosis
~~~~~~~~~

* The crash: the repair put ``rebuffer30097`` on net ``_057927_`` and,
  later in the same repair, built a buffer tree for that net from its
  global route, which does not hold the new buffer. The release commit
  sets the resizer's parasitics source to placement before each repair, on
  the reading that the source had become the global routes; run trial 7
  showed that this changes nothing and that the third round still stops.
  The release build needed one round and did not meet it. After the
  release the ECO repeats a stopped repair without buffering (trial 7 B).
* The setup miss: the one endpoint left, ``u_mult.b_q[22]``, is fed from
  ``u_scorer.var_b[0]`` through the 27-bit increment B = Vbb + 1, an
  AND-OR select and 480 um of wire; release 1.0's last path ran from
  ``u_stats.moment_b[22]`` through the 19-bit difference dy and its sign
  extension to ``u_mult.a_q[41]``. Both adders stand between a register and
  the operand registers, and two ECO rounds traded this path against the
  electrical buffers. At global route this path was the block's worst
  (-0.15 ns, flow report) and at placement the operand registers' worst
  was -2.476 ns (placement estimate, before any repair).

Fix
~~~

The scorer registers the increments as the variances are read (step 16)
and the differences the step before their first product (steps 27 and 28),
so only registers and the select feed the operand registers. The schedule
is unchanged: each register equals the sum it replaced at every issue that
reads it (the reasoning is in the RTL's comment), and the bench, coverage
and mutants pass on it with the same record latency of 50 cycles. This is
an RTL change after freeze, with this path report as its reason. The
change is ``3c2c82d``; ``23bc955`` is the release build's commit.

Wall time of the first build (8 threads, with only one-thread probes beside it):
synthesis 0.6 min, floorplan 0.3, placement 3.9, clock tree 7.3, global
route 4.7, route with two ECO rounds and the failed third 33.3.

Release build
-------------

Wall time
~~~~~~~~~

.. list-table:: Minutes on 8 threads, first pass on ``23bc955``
   :header-rows: 1

   * - stage
     - time
   * - synthesis
     - 0.5
   * - floorplan, grid, scan flops
     - 0.3
   * - placement and chain stitching
     - 4.6
   * - clock tree, split, balance, SRAM clocks and drivers, repair
     - 5.0
   * - global route and repair
     - 4.2
   * - detailed route with the ECO (one round)
     - 30.1
   * - fill, report, GDS
     - 2.4
   * - hand-off views and their checks
     - 7.3
   * - ``signoff run --release``
     - 7.4
   * - own checks and scan simulation
     - 1.5
   * - whole build
     - 63.4

The second pass on ``2a7680f`` took 10.9 minutes.

ECO
~~~

The route stage's ECO (``flow/scripts/route_eco.tcl``) read its own
extraction of the routed layout, buffered the three misses that it named,
and needed one round; the second and third did not run, since setup, slew
and capacitance all passed after the first::

   eco start: setup -0.651 ns, tns -1.67 ns, hold 0.030 ns, slew 3, capacitance 2
   eco: u_moment_bank.mom0.u_macro/B_ADDR[0] driven by a buffer of its own
   eco: fanout26417/X drives 4 of 6 loads through a buffer
   eco: fanout26421/X drives 4 of 7 loads through a buffer
   eco round 1: 51653 nets, 124 wires removed, 26 new nets
   eco routed_1: setup 0.071 ns, tns 0.00 ns, hold 0.029 ns, slew 0, capacitance 0
   eco round 1: 124 wires removed, 1635 nets moved by more than 2%, largest change 97.6% on net26405 (of nets over 10 fF)

The start's -0.651 ns is ``cand_tready`` to the candidate FIFO's entry
gates, a port path whose last gate drove 80 fF of wire with a 1.5 ns slew
at global route (-0.30 ns in the flow's report); the ECO repaired it to
+0.090 ns at sign-off, where it is the block's worst setup path. The 20
heaviest nets moved by less than 3.2% in the round
(``5_2_eco_heavy_nets_1.txt``). The router's DRC report is empty.

The operand path
~~~~~~~~~~~~~~~~

Worst setup slack into the multiplier's operand registers (``u_mult.a_q``
and ``u_mult.b_q``), before and after the RTL change. Placement: the
project's timing script on ``3_place.odb`` with the flow's placement
estimate and no repair yet. Global route: the same script on
``5_1_grt.odb``, routed again in the probe and estimated from the global
routes (for the first build this equals the flow's own report, -0.15 ns).
Sign-off: sign-off's path report, or, where the operand registers are not
the block's worst path, the project's timing script on sign-off's
extraction.

.. list-table::
   :header-rows: 1

   * - stage
     - first build (``6b509b0``)
     - release build (``23bc955``)
   * - placement
     - -2.476 ns, ``u_stats.moment_a[23]`` to ``a_q[41]``
     - -1.487 ns, ``u_stats.step[23]`` to ``b_q[18]``
   * - global route
     - -0.150 ns, ``u_scorer.var_b[0]`` to ``b_q[22]``
     - +0.076 ns, ``u_scorer.at_step[28]`` to ``a_q[31]``
   * - routed, before the ECO
     - -0.261 ns, ``var_b[0]`` to ``b_q[22]``
     - not among the 20 worst endpoints of the start report
   * - sign-off
     - -0.009 ns after two ECO rounds (the same ECO in run trial 6)
     - +0.116 ns, ``u_stats.moment_a[24]`` to ``b_q[24]`` (the script
       reads the block's worst as +0.071 ns where sign-off reads +0.090 ns)

Verdict
-------

``signoff run signoff/dubbo_dca.toml --release`` on ``2a7680f``::

   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      7 of 7 items passed, 0 s
   PASS  design       14 of 14 items passed, 1 s
   PASS  size         2 of 2 items passed, 17 s
   PASS  structure    7 of 7 items passed, 18 s
   PASS  placement    3 of 3 items passed, 29 s
   PASS  bench        16 of 16 items passed, 33 s
   PASS  antenna      1 of 1 items passed, 45 s
   PASS  crossings    6 of 6 items passed, 46 s
   PASS  grid         7 of 7 items passed, 65 s
   PASS  equiv        6 of 6 items passed, 69 s
   PASS  parasitics   3 of 3 items passed, 75 s
   PASS  electrical   19 of 19 items passed, 76 s
   PASS  slack        36 of 36 items passed, 77 s
   PASS  corners      12 of 12 items passed, 81 s
   PASS  macros       11 of 11 items passed, 93 s
   PASS  coverage     3 of 3 items passed, 93 s
   PASS  clocks       16 of 16 items passed, 130 s
   PASS  constrained  19 of 19 items passed, 130 s
   PASS  sdc          21 of 21 items passed, 131 s
   PASS  exceptions   3 of 3 items passed, 131 s
   PASS  mutants      2 of 2 items passed, 132 s
   PASS  gatesim      24 of 24 items passed, 155 s
   PASS  rtl          6 of 6 items passed, 210 s
   PASS  power        4 of 4 items passed, 217 s
   PASS  routing      6 of 6 items passed, 218 s
   PASS  ir           2 of 2 items passed, 345 s
   PASS  lvs          11 of 11 items passed, 386 s
   PASS  drc          3 of 3 items passed, 418 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS dubbo_dca: 31 passed; not applicable: frozen, levels, faults

The tool's notes on what it left out stand in ``report.json``; among them:
the kit's extra DRC rules were not run (a release of over 10,000 cells, as
``[decks]`` sets), density was not checked, the SRAM macros are black boxes
to DRC and LVS, equivalence and the RTL comparison hold ``scan_en`` and
``scan_mode`` at 0, IR drop is static with ideal supplies, and power leaves
out glitches.

The first pass on ``23bc955`` ended ``SIGNOFF FAIL`` with 29 passed: the
``rebuilt`` group failed because the committed views were still release
1.0's, and the ``electrical`` group because its two pending rows no longer
covered a failing pin (``nothing fails under the pending row ...: remove
the row``). ``signoff run --record`` on the same build, after the views
were committed and the rows removed, ended ``SIGNOFF PASS dubbo_dca: 30
passed; not applicable: frozen, levels, faults, record`` and wrote
``runs/signoff.csv``.

Worst paths
~~~~~~~~~~~

.. list-table:: Sign-off's worst path of each kind
   :header-rows: 1

   * - mode, corner
     - setup
     - hold
   * - func, slow
     - +0.090 ns, ``cand_tready`` to ``u_cand_out.g_entry[6].u_entry_gate``
     - +0.076 ns, ``u_moment_bank.count_f1[4]`` to ``mom3`` ``B_DIN[26]``
   * - func, typical
     - +1.551 ns, ``cand_tready`` to ``u_cand_out.cand_room``
     - +0.112 ns, ``u_stats.sum_ab[11]`` to ``u_moment_bank.drain_sab[2]`` (scan data)
   * - func, fast
     - +2.360 ns, ``cand_tready`` to ``u_cand_out.cand_room``
     - +0.029 ns, ``u_stats.sum_ab[11]`` to ``u_moment_bank.drain_sab[2]`` (scan data)
   * - shift, slow
     - +5.803 ns, ``u_reg_cdc.held_wdata[2]`` to ``u_reg_cdc.wdata[2]``
     - +0.213 ns, ``u_cand_out.g_entry[0].entry[16]`` to ``sab_lane.f2[11]`` (scan data)
   * - shift, typical
     - +6.339 ns, the same path
     - +0.112 ns, ``u_stats.sum_ab[11]`` to ``drain_sab[2]``
   * - shift, fast
     - +6.648 ns, the same path
     - +0.029 ns, ``u_stats.sum_ab[11]`` to ``drain_sab[2]``

Recovery is +0.343 ns and removal +0.254 ns at worst. Slew, capacitance and
fanout pass at every corner and mode: worst slew 0.556 ns on ``mom0``
``B_ADDR[4]`` against 0.595 ns, worst capacitance 296.4 fF on
``fanout27412/X`` against 300 fF, worst fanout 4 against 8.

Clocks
~~~~~~

Sign-off: 5,205 clock pins, clock-pin slew 103 ps at the typical corner (0
of 5,190 pins over 150 ps), port skew 0.176 ns for ``clk`` and 0.007 ns for
``cfg_clk`` at the slow corner, mean register arrival 1.649 ns.

``make clock-report`` (slow corner unless stated)::

   clock    corner sinks       count      min     mean      max     skew
   clk      slow  registers    5106    1.533    1.731    1.959    0.426
   clk      slow  macros         15    1.133    1.161    1.220    0.087
   clk      fast  registers    5106    0.684    0.771    0.882    0.198
   clk      fast  macros         15    0.508    0.527    0.561    0.052
   cfg_clk  slow  registers      84    0.425    0.433    0.439    0.014
   cfg_clk  fast  registers      84    0.185    0.193    0.200    0.015
   SRAM clocks lead the register mean by 0.511 to 0.598 ns at the slow corner
   PASS clock-report: every clock reaches its registers at both corners, skew within 0.45 ns, mean arrival within 1.9 ns, SRAM lead within 0.5 to 0.8 ns

The register skew meets the specification's 0.45 ns for the first time
(0.489 ns in release 1.0). The clock flow did not change; the earliest
group is the line buffer's window gate (1.533 ns) and the latest the
statistics' drain gate and the ungated registers (1.959 and 1.933 ns). The
highest clock-net slew at the typical corner is 243 ps on
``clknet_leaf_5_clk`` (8 loads over 931 um); sign-off's clock-pin slew item
measures the register clock pins, where the worst is 103 ps.

Own checks
~~~~~~~~~~

::

   PASS views: 217 signal pins on their edges and layers, 50 TopMetal1 straps, Metal1-Metal5 obstructed over 1896.96 x 1353.24 um
   PASS black box: 1552 port slacks of the Liberty models (func, shift at slow, fast) within 1% or 0.5 ps of the block with its on-chip variation, largest difference 2.290 ps, 160 untimed in both
   PASS xcheck: no control output was unknown after reset
   PASS utilization: 56.60 % of the core, die 1896.96 x 1353.24 um (1.4018:1) in floorplan.odb
   PASS clock-report: every clock reaches its registers at both corners, skew within 0.45 ns, mean arrival within 1.9 ns, SRAM lead within 0.5 to 0.8 ns
   PASS loop-slack: worst setup slack 0.302 ns at the slow corner, no exception in func.sdc covers the loop
   PASS loop-slack: no exception in shift.sdc covers the loop (slack not measured in this mode)
   PASS no-topmetal2: 6_final.gds (dubbo_dca) has no shape on layer 134 (TopMetal2, 14 purposes)
   SCAN PASS

The scan simulation shifted all eight chains (730, 729, 730, 729, 730,
729, 729 and 84 flops) with no wrong bit. ``make clock-slew`` no longer
runs: neither SDC sets a clock-path ``max_transition``, so it measured
nothing, and sign-off's own clock-pin slew item measures those pins.

Figures against the targets
---------------------------

.. list-table::
   :header-rows: 1

   * - target
     - specification
     - release 1.1
   * - setup, slow corner, 7.142 ns
     - slack at least 0
     - +0.090 ns
   * - hold, every corner
     - slack at least 0
     - +0.076 ns (slow), +0.029 ns (fast)
   * - accumulate loop, no exception
     - slack at least 0
     - +0.302 ns (``make loop-slack``)
   * - record latency
     - at most 64 cycles
     - 50 cycles (bench ``workload``)
   * - throughput
     - 1 pixel pair a cycle
     - 1,000 pairs in 1,000 cycles
   * - directed run against the model
     - bit for bit, no dropped pixel
     - passes on the RTL and the final netlist (``bench``, ``gatesim``)
   * - die area
     - at most 2,567,043 um2
     - 2,567,042 um2, 56.60% starting utilization
   * - static drop
     - 3% per rail
     - 0.13% (1.60 mV)
   * - mean register insertion, slow corner
     - at most 1.9 ns
     - 1.731 ns (own report), 1.649 ns (sign-off)
   * - register skew, slow corner
     - at most 0.45 ns
     - 0.426 ns (own report)
   * - SRAM clock lead, slow corner
     - 0.5 to 0.8 ns
     - 0.511 to 0.598 ns
   * - port skew, ``clk``
     - within 0.5 ns of the mean
     - 0.176 ns
   * - clock-pin slew, typical
     - at most 150 ps
     - 103 ps
   * - slew and capacitance, slow corner
     - Liberty's limits
     - met (0.556 ns of 0.595 ns, 296.4 fF of 300 fF)
   * - power at the workload
     - (reported)
     - 89.2 mW at the typical corner
   * - coverage, mutants
     - 90% lines and branches, 85% and 70% of mutants
     - passed (``coverage`` 3 of 3, ``mutants`` 2 of 2)

Size: 41,662 logic cells in the synthesized netlist (41,477 at freeze),
5,190 flops, 51,847 placed cells, 814,165 um2 of standard cells, 242 hold
delay cells (218 in release 1.0), 2,713,199 um of wire.

Hand-off views
--------------

``make views`` built every view and passed its checks (above).

.. list-table:: Built views (``build/flow/views/manifest.txt``, second pass)
   :header-rows: 1

   * - view
     - bytes
     - sha256
   * - ``dubbo_dca.gds``
     - 66,143,372
     - ``a028d55136b18d89dc9f5cf3893b66f3f3cb98e1c392c0489b009b7e4985f07b``
   * - ``dubbo_dca.v``
     - 6,363,754
     - ``311cc3e8adc9df86e45498955f1f5aa0492d76f9d9587eb39677abdad6c6b60d``
   * - ``dubbo_dca.pg.v``
     - 20,422,035
     - ``3ba0560a25a7303db4ec44478a62ef70f5bb4181293ec52c03cd0ecacdfbe8c6``
   * - ``dubbo_dca_slow.spef``
     - 54,434,035
     - ``699745bd5e5edd29456dc1c15c39b7e9803ceca2096ccc18671747c07f7ea893``
   * - ``dubbo_dca_fast.spef``
     - 54,434,035
     - ``95243c1b7a11cb2be5341e9c8d6ccb3d2dc3d076759b625167f804452ea226ba``
   * - ``dubbo_dca.lef``
     - 37,822
     - ``dc84eacffe96daccda867049228ea22dd7e93e305948ee896c42064377ba7413``
   * - ``dubbo_dca_func_slow.lib``
     - 282,678
     - ``c75fad58d0f88e654d7dc7e767899ef7a13481cdbd2f8306ec5a78b20f1ee7ce``
   * - ``dubbo_dca_func_fast.lib``
     - 282,678
     - ``8b7d04d96b592872152618d3d4746fc166e52e0c7b405e033e61c5df0c845071``
   * - ``dubbo_dca_shift_slow.lib``
     - 282,018
     - ``8ac621f6aa56016e42a8858f347c503e644cff69bf7384a6c84f363d912cb425``
   * - ``dubbo_dca_shift_fast.lib``
     - 282,018
     - ``8ac67a85b3390487ea9992f3bdbe34fa3e058a0ed442964f3550f44c18460629``
   * - ``dubbo_dca_func.sdc``
     - 7,554
     - ``b11f2bd22e4b4dbfababf2b3b426a9ae3762aa1a29fb89bac5b9906182dec65b``
   * - ``dubbo_dca_shift.sdc``
     - 5,004
     - ``adb3df3e72583538653333d7923c9a7945e6045b0d4e499a301351c95aaefb50``

The LEF, Liberty and SDC views are committed in ``views/``, and the
``rebuilt`` check holds them equal to the built ones. Against release 1.0
the east pins (``cand_*``) stand 1.26 um lower, since the model SRAM's site
moved with the larger netlist, and the SDC views take another register as
the reference pin of the port budgets.
