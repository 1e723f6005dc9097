Final 5: first clean `make signoff`
===================================

Final 5 is the first build made by ``make signoff SIGNOFF_ARGS=--record``
from a clean checkout (commit ``9bcbd46``) with an empty build folder, on 8
threads. It took 65 minutes 50 seconds for the flow, the views, sign-off,
the project's own checks and the scan simulation.

.. list-table:: Stage times (minutes)
   :header-rows: 1

   * - synthesis
     - floorplan
     - placement
     - clock tree
     - global route
     - detailed route
     - ECO
     - finish and report
   * - 0.6
     - 0.4
     - 4.6
     - 3.5
     - 5.7
     - 18.6
     - about 16
     - 2.2

What changed since final 2
--------------------------

* Each SRAM clock buffer stands beside its tree buffer (final 3).
* Every ``repair_design`` keeps 15% from the slew and capacitance limits,
  and the ECO repairs setup to 0.12 ns.
* Sinks that a macro separates from their driver move to a net of their own
  branch, or get a buffer fed from their own side (final 4 and after).

Results
-------

::

   eco before: setup -0.218 ns, tns -0.57 ns, hold 0.022 ns, slew 3, capacitance 5
   eco after: setup 0.043 ns, tns 0.00 ns, hold 0.028 ns, slew 3, capacitance 2

   FAIL  electrical   9 of 19 items passed
         fail fanout/func/slow_1p08V_125C: 4 pins over; worst clkbuf_0_cfg_clk/X 16 (at most 8),
              clkbuf_0_u_back_end.u_mult.operand_clk/X 16 (at most 8)
         fail slew/func/slow_1p08V_125C: 3 pins over; worst u_moment_bank.mom0.u_macro/B_MEN 0.6295 ns (at most 0.5952)
         fail capacitance/func/slow_1p08V_125C: 2 pins over; worst _085892_/Y 330.4 fF (at most 300)
   OPEN  clocks       14 of 16 items passed
         fail slew/func/typ_1p20V_25C: 250.29 ps (at most 150), u_back_end.u_stats.sum_ab[21]$_DFF_PN0_/CLK; 18 of 5097 pins over
   SIGNOFF FAIL dubbo_dca (not signed off): 24 passed; failed: antenna, slack, electrical; open: clocks

   PASS loop-slack: worst setup slack 0.385 ns at the slow corner, no exception in func.sdc covers the loop
   FAIL clock-report: clk skew 0.676 ns at the slow corner is over 0.45 ns
   SCAN PASS

The antenna and slack groups failed only on pending rows that no longer
matched a miss: setup, hold and antennas are met.

.. list-table::
   :header-rows: 1

   * - figure
     - final 2
     - final 5
   * - setup at sign-off, slow corner (ns)
     - -0.030
     - +0.043
   * - hold at sign-off, fast corner (ns)
     - +0.053
     - +0.028
   * - accumulate loop (ns)
     - +0.226
     - +0.385
   * - mean register insertion, slow corner (ns)
     - 1.65
     - 1.65 (sign-off), 1.73 (own report, late arrival)
   * - register skew, slow corner (ns, own report)
     - 0.87
     - 0.68
   * - port skew, clk (ns, limit 0.5)
     - 0.541
     - 0.273
   * - SRAM lead over the register mean, slow corner (ns)
     - 0.50 to 0.77
     - 0.59 to 0.73
   * - clock-pin slew at typical (ps)
     - 405
     - 250
   * - slew, capacitance and fanout misses
     - 9, 17, 4
     - 3, 2, 4
   * - power (mW), static drop
     - 86.1, 0.17%
     - 87.7, 0.13% (1.62 mV)
   * - standard-cell area (um2)
     - 795,631
     - 798,289

Correlation
-----------

On final 5 the flow's global-route figure was -0.290 ns and sign-off's
extraction of the routed database before the ECO -0.218 ns, 0.072 ns apart
(``rc_correlation.tcl``). With the platform's ``setRC.tcl`` the same global
route reads +0.005 ns. Per endpoint the estimate still errs by up to 0.2 ns
either way::

   endpoint (slow corner setup slack, ns)                     setRC   project  extracted
   u_back_end.u_cand_out.g_entry[4].u_entry_gate.u_cell/GATE  0.584   -0.069   -0.218
   u_back_end.u_cand_out.cand_room$_DFF_PN1_/D                0.248   -0.127   -0.129
   u_back_end.u_mult.b_q[21]$_DFF_PN0_/D                      0.137   -0.290   -0.124
   u_back_end.u_mult.b_q[22]$_DFF_PN0_/D                      0.375   -0.236   -0.043

   net (slow corner wire capacitance, fF)                     setRC   project  extracted
   u_back_end.count[7]                                        301.8   469.3    586.2
   u_back_end.count[8]                                        328.6   449.6    443.4
   clknet_split_128876                                        149.2   243.8    334.6

The hand-off views built and passed their checks: both hand-off SDCs give
the working SDCs' slacks (878 and 876 compared, 0.000 ps apart), the
abstract matches the database, and the Liberty views agree with the block
within 1% or 0.5 ps without on-chip variation, which takes up to 0.234 ns off
the block's port slacks.

Causes of what is left
----------------------

* Fanout. The root buffer of a small tree (``cfg_clk``, the multiplier's
  operand, product and accumulator gates) drives 16 leaf buffers directly,
  because with trunk buffers 200 um apart such a tree has no level between
  root and leaves. The 60 um cluster limit of final 2 was not the cause.
* Clock slew. The drain branch of statistics had no net on the far side of
  ``mom1`` in its arrival window, so its split buffer stood beside its
  driver and drove the wire round the strip (250 ps at typical).
* Slew and capacitance. The ECO's full reroute moved the repaired nets by up
  to 25%, past the 15% margin, on three SRAM inputs and two nets.
* Skew. The earliest registers are the gated correlator sums (1.43 ns) and
  the latest the count lane of the moment bank (2.11 ns).

Final 6 cuts clock nets over 8 loads behind extra buffers, lets a split
buffer take a feeder up to 0.3 ns early, and gives the ECO a second round
where slew, capacitance or setup still miss.
