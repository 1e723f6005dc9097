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
