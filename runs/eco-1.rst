ECO 1: repair on the routed database
====================================

Final 1 met timing at global route (-0.042 ns) and missed it by 2.896 ns at
sign-off, with 79 slew and 37 capacitance misses: weak cells drove long
routed wires that the flow's estimate had not seen. ``make eco``
(``flow/scripts/eco_repair.tcl``) repairs the routed database of final 1
against its own extraction and routes it again, and ``make final`` streams
the result.

Method
------

* Extraction as sign-off does it. The database carries setRC.tcl's via
  resistances, a tenth of the LEF's, and sign-off scales capacitance by 1.12
  at the slow corner and 0.88 at the fast one. With both matched the ECO's
  own first figure equals sign-off's (-2.896 ns, 79, 37).
* ``repair_design``, ``repair_timing -setup``, removal of local ``rebuffer``
  series, and hold repair. Changed nets are estimated from placement and
  every other net keeps its extracted values.
* Incremental global routing after the repair, then every signal net is
  detail-routed again from its guide. Rerouting only the changed nets
  stopped the router on its own earlier wires (DRT-1010) and left over
  300,000 markers. One antenna repair and a second route followed.

It took 13.7 minutes on 14 threads; the ORFS finish and sign-off were rerun
on the result (``build/flow``).

::

   eco before: setup -2.896 ns, tns -28.58 ns, hold -0.082 ns, slew 79, capacitance 37
   eco after: setup -0.491 ns, tns -2.04 ns, hold -0.052 ns, slew 12, capacitance 26

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - figure
     - final 1
     - ECO 1
   * - worst setup slack, slow corner (ns)
     - -2.896
     - -0.491
   * - failing setup endpoints
     - 109
     - 19
   * - setup TNS (ns)
     - -28.93
     - -2.08
   * - worst hold slack (ns)
     - -0.082 (18 endpoints)
     - -0.052 (1 endpoint)
   * - slew / capacitance misses, slow corner
     - 79 / 37
     - 12 / 26
   * - antenna nets
     - 0
     - 2
   * - accumulate loop, ``make loop-slack`` (ns)
     - -0.354
     - +0.080
   * - clock-pin slew at typical (ps)
     - 560
     - 533
   * - DRC markers, LVS, router violations
     - 0, clean, 0
     - 0, clean, 0
   * - standard-cell area (um2)
     - 817,946
     - 821,400

::

   SIGNOFF FAIL dubbo_dca (not signed off): 25 passed; failed: antenna, slack, record; open: clocks, electrical

The record check failed only because ``runs/signoff.csv`` still held final
1's slack; it was renewed with ``--only slack --record``.

The accumulate loop now closes at the slow corner with the extracted
parasitics, +0.080 ns, and no exception in either SDC covers it, which is
the first additional deliverable.

What is left
------------

* Setup: 19 endpoints, all on the shared multiplier's operand registers,
  whose select gathers registers from statistics and the scorer across the
  east band. An operand stage ahead of the multiplier would remove it.
* Two antenna nets that the reroute made, and one SRAM data input 52 ps short
  of hold at the fast corner.
* One gated clock branch (20 pins, 533 ps at typical), and the long nets left
  over the slew and capacitance limits.

The ECO was run once, on final 1, with 14 threads rather than the flow's 8.
``make final`` now includes it, and that whole sequence has not been run from
a clean build.
