Trial 2: chains removed, search and drain registered
====================================================

The second pass from the RTL to global routing carried the fixes of trial 1:
a registered compare in the peak search, a second drain stage, a plain enable
on the candidate head, level-balanced clock tree, and the removal of local
``rebuffer`` series after each setup repair.

The flow removed 76 ``rebuffer`` cells after the repair following the clock
tree, and 23 after the repair at global route, then repaired hold again.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure (global route, slow corner setup)
     - trial 1
     - trial 2
   * - worst setup slack, flow metrics (ns)
     - -0.829
     - -0.724
   * - total negative slack, flow metrics (ns)
     - -72.31
     - -3.87
   * - worst hold slack, flow metrics (ns)
     - -0.034
     - +0.005
   * - accumulate loop, ``timing_report.tcl`` (ns)
     - -0.740
     - -0.093
   * - worst setup slack, ``timing_report.tcl`` (ns)
     - -0.996
     - -0.901
   * - global-route overflow
     - 0
     - 0
   * - standard-cell area (um2)
     - 799,116
     - 823,206

TNS fell by a factor of 19, and the loop is within 0.1 ns. Our own report
reads about 0.2 ns worse than the flow's, because it estimates parasitics
with the platform's RC in a fresh session.

Remaining paths
---------------

::

   u_moment_bank.ended_sb[20]/D               -0.901
   u_front_end.u_correlator.sums_h[39]/D      -0.598
   u_back_end.u_cand_out.head[8]/D            -0.333
   u_back_end.u_scorer.difference[22]/D       -0.271

* ``ended_sb`` still took the lane adder's output, now one register further
  from statistics, and its placement was pulled between the two.
* The correlator's ``product_first`` flag loaded all 560 sum bits, so 1.8 ns
  of fanout tree sat in front of each 40-bit add.
* ``cand_tready`` reached the head register through four gates and a hold
  buffer on the shared select.
* The scorer decoded its 6-bit step counter in front of the update muxes.

Fixes for trial 3
-----------------

* The loop no longer holds the clear gate. f1 takes the sum, the written value
  is cleared after f1, and a pixel right behind a last pixel of its slot
  selects nothing. The drain registers then take f1 with a full cycle for the
  wire.
* Every correlator sum has its own restart flag.
* The candidate head register selects between two values formed without
  ``cand_tready``.
* The scorer's step decode is registered a cycle ahead.

The moment bank's unit bench (same-slot distances 1 to 4+, about 11,700
reuses right after a drain at distance 1) and the top-level bench pass with
these changes. The record latency stays at 50 cycles.

Not checked
-----------

Both trials stop at global route: there is no detailed route, extraction or
sign-off timing yet. The SRAM clock pins arrive with the registers (2.43 to
2.70 ns at the slow corner in trial 1), not 0.5 ns early as the
specification plans, and hold on their inputs was met with delay cells.
