150 MHz grade, routed builds
============================

The tree and netlist of trial 5 (``runs/g150-1.rst``, commit ``7f2e760``)
were routed in the main checkout's build folder on 7 threads
(``make g150-route``): detailed routing, then the low-power build's routed
ECO (``lp/scripts/route_eco.tcl`` over ``flow/scripts/route_eco.tcl``), which
repairs against the project's extraction in up to three rounds and routes
the nets that each round changed.

Routed attempts 1 and 2: router crash
-------------------------------------

In both attempts detailed routing ended with no violation in 22 minutes, and
the routed ECO started from::

   eco start: setup -0.802 ns, tns -10.65 ns, hold 0.019 ns, slew 0, capacitance 3

Round 1 repaired 31 nets (3 slew, 11 fanout and 18 capacitance misses),
reached -0.463 ns on ``sab_lane.total[27]`` with the ECO's margin, and
removed the wires of 252 changed nets. The first incremental detailed route
then stopped in pin access, in the same place both times::

   eco round 1: 52436 nets, 252 wires removed, 57 new nets
   Signal 11 received
    3# drt::FlexGCWorker::Impl::initDesign(drt::frDesign const*, bool)
    4# drt::FlexGCWorker::Impl::initPA0(drt::frDesign const*)
    5# drt::FlexPA::genPatternsGC(...)
    8# drt::FlexPA::genInstRowPattern(...)

The crash repeats exactly, so a plain retry does not help. The legalization
before it moved one cell by 177.4 um, against at most 30.5 um in the
low-power build's rounds.

Routed attempt 3 and the replay
-------------------------------

The one thing that the grade's routed ECO does that the low-power build's
does not is to lift the case analysis on ``scan_en`` around
``repair_design`` (``g150/scripts/route_eco.tcl``). Attempt 3 ran the
low-power build's ECO unchanged and crashed in the same place, after 238
wires removed and 52 new nets, so the scan-enable repair is not the cause.

Beside it, the same route ran with a hook that saved the routed database
before the ECO. A replay in a new session (the flow's ``run`` target on that
database, sourcing ``g150/scripts/route_eco.tcl``) repeated round 1 exactly
(252 wires removed, 57 new nets) and its incremental route passed pin access
and ended with no violation::

   [INFO DRT-0199]   Number of violations = 1281.
   [INFO DRT-0199]   Number of violations = 388.
   [INFO DRT-0199]   Number of violations = 374.
   [INFO DRT-0199]   Number of violations = 23.
   [INFO DRT-0199]   Number of violations = 0.

The grade's route stage therefore routes first and runs the routed ECO in a
session of its own on ``5_2_route.odb`` (``g150/scripts/route_session.tcl``,
commit ``29665cf``). Routed attempt 4, ``make g150-route`` with that stage,
repeated the replay's rounds figure for figure, passed every incremental
route and ended the stage in 51 minutes. Its third round, without buffering
after RSZ-0074, ended at -0.587 ns (TNS -6.46 ns, hold +0.021 ns, no slew
or capacitance miss), with the same 16 endpoints of ``sab_lane`` below zero
and ``plus_b[24]`` next at +0.099 ns.
The base runs the ECO in the routing session because the router once misread
its own wires from a saved database (DRT-1010 and about 300,000 shorts in
ECO 1). The replay showed no DRT-1010.

The replay went on through the rounds, on the ECO's own extraction with its
margin of 0.12 ns:

=============  ==========  ==========  ========  ===============
stage          setup (ns)  TNS (ns)    hold (ns) wires rerouted
=============  ==========  ==========  ========  ===============
routed         -0.802      -10.65      +0.019    --
round 1        -0.613      -6.94       +0.021    252
round 2        -0.552      -5.96       +0.021    13
round 3        -0.587      -6.46       +0.021    0
=============  ==========  ==========  ========  ===============

Round 3 is routed attempt 4's, through the new route stage.

Rounds 2 and 3 stopped on RSZ-0074 and repeated without buffering, as the
base's ECO provides for. After round 2 every endpoint below zero is in one
lane, ``sab_lane.total[16]`` to ``total[31]`` (16 endpoints, -0.552 ns on
``total[27]``), and the next worst are the scorer's ``plus_b`` at +0.103 ns
and the candidate FIFO's ``queued[2]`` at +0.126 ns. The replay was stopped
in round 3, once the route stage had been changed and started again.

Why one lane
------------

The ab lane belongs in the channel between ``mom2`` (y 957 to 1094 um, pins
up) and the class memory (y 1278 um), where its capture registers stand
(y 1074 to 1130 um in trial 5). Its four select flops and part of its write
registers are placed elsewhere: in trial 5 the select flops stand at
y 692 to 711 um, in the channel between ``mom0`` and ``mom1`` with the other
lanes' select flops, and the write registers reach down to y 692 um, so the
lane's select and carries cross ``mom1`` and ``mom2`` on Metal5 (the select
flop's first buffer drove 274 fF). The released low-power build has the same
split (select flops at y 714 to 1115 um, write registers from y 903 um), where
7.142 ns left the loop +0.177 ns. The select flops of every lane are fed by
one copy of the slot compares, whose other loads are the lower lanes, and
the placer pulls the ab lane's flops towards them. Where that copy stands
was not measured. This is the cause of the loop's last 0.55 ns, and the
next change is to hold the ab lane's logic in its own channel, either by
computing the selects a stage earlier and registering them twice, the second
time in each lane, or by a placement region for the lane.

Sign-off of routed attempt 4
----------------------------

``make g150-signoff`` on routed attempt 4 built the views and ran
``signoff run signoff/dubbo_dca_150.toml`` and the own checks. Sign-off
failed on the loop alone, and on the two groups that wait for the grade to
close::

   FAIL  slack        35 of 36 items passed, 80 s
           fail setup/func/slow_1p08V_125C: -0.5868 ns (at least 0), u_moment_bank.sab_lane.select[0]$_DFF_PN0_/Q to u_moment_bank.sab_lane.total[27]$_DFF_PN0_/D; 16 of 10926 endpoints miss, by 6.464 ns in all
   ERROR rebuilt      1 of 2 items passed, 0 s
           error run: rebuilt.committed: there is no file g150/views/dubbo_dca_*.lib
   ERROR record       0 of 1 items passed, 0 s
   figures: bench_pixels_per_kcycle=1000 bench_record_latency_max=50 ... cell_area_um2=8.0913e+05 wire_length_um=2.7474e+06 power_mw=83.845 period_ns=6.666 setup_slack_ns=-0.5868 hold_slack_ns=0.020895
   SIGNOFF FAIL dubbo_dca-150 (not signed off): 28 passed; failed: slack, rebuilt, record; not applicable: frozen, levels, faults

Every other group passed, among them ``gatesim`` (24 of 24, the bench's runs
on the final netlist), ``electrical``, ``clocks``, ``equiv``, ``power``,
``ir``, ``drc``, ``lvs`` and ``goals`` (4 of 4), and the LEF was rebuilt
equal to release 1.1's. Of the own checks the four-state run, utilization,
TopMetal2 and the scan shift through all eight chains passed, and the clock
report and loop slack failed::

   clk      slow  registers    5153    1.604    1.772    2.102    0.498
   SRAM clocks lead the register mean by 0.554 to 0.673 ns at the slow corner
   FAIL clock-report: clk skew 0.498 ns at the slow corner is over 0.45 ns
   FAIL loop-slack: worst setup slack -0.587 ns is negative

.. list-table::
   :header-rows: 1

   * - figure
     - target
     - routed attempt 4
   * - setup slack, slow corner
     - at least 0
     - -0.587 ns (16 endpoints in ``sab_lane``)
   * - hold slack
     - at least 0
     - +0.021 ns
   * - power at the workload
     - at most 85.7 mW
     - 83.85 mW
   * - register skew, slow corner
     - at most 0.45 ns
     - 0.498 ns (0.433 ns at global route)
   * - mean register insertion, slow corner
     - at most 1.9 ns
     - 1.772 ns
   * - SRAM clock lead, slow corner
     - 0.5 to 0.8 ns
     - 0.554 to 0.673 ns
   * - throughput, record latency
     - 1,000 pairs per 1,000 cycles, at most 64 cycles
     - 1,000, 50 cycles (netlist and RTL)
   * - standard-cell area, wire
     - --
     - 809,130 um2, 2,747 mm

The misses stand in ``signoff/pending``. A later ``signoff run --only
lock,design`` of the same configuration without ``--out`` emptied its
report folder, so this record keeps the run's lines from its log only.

Not checked
-----------

* Why the detailed router crashes in pin access in the routing session was
  not traced.
* The skew's rise from 0.433 ns at global route to 0.498 ns at sign-off was
  not traced to its registers.

