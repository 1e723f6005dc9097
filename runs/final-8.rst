Final 8: the mended RTL
=======================

This run implements anew the RTL that carries five mends: registration
searches all 25 lag pairs together (squared differences on the lattice of
the specification), a scan keeps its geometry from its first accepted pair
to its flush's end, a flush ends any drop, and each clock domain takes both
resets in step with its clock. ``MIN_COUNT`` is part of ``rtl/``, so the base
and the low-power build are built from the same RTL and no ECO build is
made. Both builds ran in the main checkout's build folder, the base on 8
threads and the low-power build on 7 beside it, from an empty folder on a
new machine. The runs before the last one were stopped at CTS or global
route once their cause was found. The release build in a fresh clone was
not run.

Attempts at CTS
---------------

Each attempt was judged at CTS with ``scripts/slack_classes.tcl`` (placement
parasitics, slow corner). On the same flow, release 1.3's RTL has 5
endpoints below zero at CTS, the worst at -0.164 ns.

.. list-table::
   :header-rows: 1

   * - attempt
     - change
     - finding at CTS
   * - 1
     - products on the lattice, one shared adder a row behind a mux
       selected by the square's position or the fit's address
     - the fit's read address ran through the select and the adder
       (-2.21 ns), and the lattice phase through a modulo (-1.58 ns)
   * - 2
     - squared differences, the phase by conditional subtraction, a
       register for the differences, one adder a sum
     - starting utilization 58.20%: 25 adders cost 1.7 points
   * - 3
     - shared adders behind an AND-OR mux with a registered one-hot select
     - 56.19%, but ``map_tready`` missed its 3.6 ns budget by 1.32 ns
       through the AND gate that masked the stream handshakes on ``rst_n``,
       and the fit's best compare by 0.77 ns
   * - 4
     - port flops for the handshakes and ``reg_ack``, the column minimum
       split over two registers
     - 668 endpoints below zero in every class (loop -1.23 ns, scorer
       -1.36 ns, operands -1.13 ns), in logic that did not change
   * - 5
     - the class memory's input registers reset from a registered copy of
       the compute reset
     - 579 endpoints, worst -0.70 ns
   * - 6
     - the channels between facing SRAMs frozen at release 1.1's logic
       areas, the region end over two cycles, the correlator's next phases
       in registers
     - 45 endpoints, worst -0.269 ns; the flow's repair left -0.105 ns
       at CTS and -0.093 ns at global route

The cause of attempt 4's failures was in the floorplan, not in the logic.
Timed without wires, the synthesized netlist of attempt 4 was no slower
than release 1.3's (the loop's adder ended +1.55 ns against +1.09 ns), but
``floorplan.py`` sizes the channels between facing SRAMs from the logic it
traces from their pins, and that logic included the buffers that synthesis
inserts and the flow removes. The new netlist had fewer of them in the
lanes' cones (75 ``buf_1`` against 188 for ``mom0``), so the mom0/mom1
channel came out 161.1 um high against 175.8 um, and the lanes' loops were
placed apart. The channels now keep release 1.1's logic areas
(``DCA_FROZEN_CHANNELS`` in ``flow/flow.mk``), which gives release 1.1's
macro sites exactly.

Attempt 5 answers a second effect: with the compute reset net in the data
path of the class memory's input registers (a synchronous reset), that net
of over 5,000 loads became the longest path that synthesis saw. Its own
cost was small, but attempts 4 and 5 are not enough to say how much of the
change from 668 to 579 endpoints it made.

Routing
-------

In the first routed build the routed ECO's first incremental detailed
route crashed in the routing session after 21 minutes::

   eco round 1: 51652 nets, 232 wires removed, 43 new nets
   Signal 11 received
   3# drt::FlexGCWorker::Impl::initDesign(drt::frDesign const*, bool)
   8# drt::FlexPA::genInstRowPattern(std::vector<drt::frInst*, ...>&)

as it had in the 150 MHz grade's routed attempts. The router and the
routed ECO now run in sessions of their own (``flow/scripts/route_session.tcl``)
in both builds. In the base's next build the ECO's third round stopped on
RSZ-0074 twice, first with buffering and then without::

   eco round 3: repair_timing stopped (RSZ-0074), repeated without buffering
   Error: route_session.tcl, 11 RSZ-0074

``flow/scripts/route_eco.tcl`` now repeats such a repair with sizing and pin
swaps only, and keeps the moves made so far if that stops too. The ECO
session was run again on the saved routed database.

The low-power build went through two routed builds. The first sized the
correlator's 25 sum trees with the other trees clocked in over 10% of the
cycles; three of them arrived 0.35 ns after the register mean, and the
tree ended at 0.604 ns of skew, 1.983 ns of mean insertion and 82.9 mW. The
second keeps the builder's buffers on those trees and sizes the distance
tree (63%) with the squares. Before its sign-off the routing stage was
redone once more, because the routing scripts changed under it (the
electrical repair moved into the base's routed ECO, in the same place in
the round); the figures below are from that last route.

Results
-------

``signoff run`` on each build, before its views were committed and its
``runs/signoff.csv`` rows recorded, and the own checks (``make own-checks``,
``make lp-checks``). With the views committed, ``signoff run
signoff/dubbo_dca.toml --record`` ended in ``SIGNOFF PASS dubbo_dca: 30
passed``, and ``signoff run signoff/dubbo_dca_lp.toml --record`` in
``SIGNOFF OPEN dubbo_dca-lp (not signed off): 28 passed; open: slack,
goals``::

   SIGNOFF FAIL dubbo_dca (not signed off): 29 passed; failed: rebuilt, record
   SIGNOFF FAIL dubbo_dca-lp (not signed off): 27 passed; failed: slack, rebuilt, goals, record
     fail setup/func/slow_1p08V_125C: -0.056089 ns (at least 0), cand_tready to
       u_back_end.u_cand_out.g_entry[4].u_entry_gate.u_cell/GATE; 1 of 12183 endpoints miss
     fail power_mw: 83.195 (at most 80)
   FAIL utilization: utilization 57.12 % is not 56 +- 1 %
   FAIL clock-report: clk skew 0.570 ns at the slow corner is over 0.45 ns; clk mean arrival 1.952 ns at the slow corner is over 1.9 ns
   FAIL clock-report: clk skew 0.559 ns at the slow corner is over 0.45 ns; clk mean arrival 1.975 ns at the slow corner is over 1.9 ns
   PASS loop-slack: worst setup slack 0.212 ns (base), 0.264 ns (low-power build)
   PASS xcheck, no-topmetal2, reset crossings, SCAN PASS (both builds)

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.3 base / low-power
     - final 8 base
     - final 8 low-power
   * - setup slack, slow corner
     - +0.090 / +0.061 ns
     - +0.108 ns
     - -0.056 ns
   * - hold slack, fast corner
     - +0.029 / +0.019 ns
     - +0.024 ns
     - +0.029 ns
   * - loop slack
     - +0.302 / +0.177 ns
     - +0.212 ns
     - +0.264 ns
   * - register skew, mean insertion (slow)
     - 0.426, 1.731 / 0.440, 1.760 ns
     - 0.570, 1.952 ns
     - 0.559, 1.975 ns
   * - SRAM lead, slow corner
     - 0.511-0.598 / 0.521-0.643 ns
     - 0.629-0.719 ns
     - 0.526-0.754 ns
   * - starting utilization, cell area after repair
     - 56.60%, 814,165 / 787,118 um2
     - 57.12%, 852,050 um2
     - 57.12%, 833,194 um2
   * - power at the workload (clock network)
     - 89.2 (25.0) / 78.8 (14.8) mW
     - 93.5 (28.8) mW
     - 83.2 (18.6) mW
   * - static drop
     - 0.13% / 0.09%
     - 0.144%
     - 0.128%

Both trees are deeper than release 1.3's on the same floorplan. In the
low-power build the trunk holds 430 ``buf_16`` against 298, and the clock
network draws 3.8 mW more, which is most of the miss of the power goal.
Why the builder and the balance made the trunk larger was not traced; the
new RTL adds 26 gated trees (a sum tree for each lag pair and the distance
tree) and 50 flops on the ungated tree (the sums' one-hot selects and stale flags).

Not run or not checked
----------------------

* The release build in a fresh clone was not run; both builds ran in the
  main checkout's build folder, with the route stage of the base run a second
  time after the ECO script changed.
* ``scripts/compare_liberty.py --budgets`` was not run on the new models.
* The surviving mutant ``u_pix_fifo.ready`` never reset (29 of 30 caught)
  cannot be told apart by any test within the interface's rules: while a
  reset is low the clock runs and the moment bank's sweep flag holds the
  FIFO's accept low, so the flop loads 0 at every edge of the reset.
* ``make reset-crossings`` reads the RTL and was not run on a final netlist.
