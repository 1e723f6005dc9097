Trial 3: placed timing within 5% of the period
==============================================

The third pass to global routing, with the loop's clear gate moved after f1,
the drain taken from f1, one restart flag for each correlator sum, the
candidate head selected by ``cand_tready`` alone and the scorer's steps
decoded a cycle ahead. The flow removed 55 and 26 local ``rebuffer`` cells
after its two setup repairs.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure (global route)
     - trial 2
     - trial 3
   * - worst setup slack, flow metrics (ns)
     - -0.724
     - -0.081
   * - total negative slack, flow metrics (ns)
     - -3.87
     - -0.23
   * - worst hold slack, flow metrics (ns)
     - +0.005
     - -0.017
   * - worst setup slack, ``timing_report.tcl`` (ns)
     - -0.901
     - -0.352
   * - accumulate loop, ``loop_slack.tcl`` (ns)
     - -0.093
     - -0.240
   * - worst hold on SRAM inputs, fast corner (ns)
     - --
     - -0.052 (``mom1`` A_ADDR[2])
   * - global-route overflow
     - 0
     - 0
   * - Metal2 / Metal3 usage
     - 47.7% / 44.6%
     - 47.4% / 44.3%
   * - standard-cell area (um2)
     - 823,206
     - 806,905

The worst setup slack is within 5% of the 7.142 ns period (-0.36 ns) by both
measures, which was the aim of the trial. The worst remaining path is the
multiplier's final add (``u_mult.sum_q[66]``, -0.352 ns in our report).

The accumulate loop
-------------------

Our report puts the loop at -0.240 ns (``sb_lane.select[2]`` to
``sb_lane.total[21]``). The path holds no buffer chain now, but the 22-bit add
maps to about 20 gate levels (6.4 ns with wires), and the capture clock
arrives 0.29 ns before the launch clock. The flow's own metrics show no loop
endpoint among its violations. The first additional deliverable asks for
non-negative slack on these endpoints at sign-off, so the loop stays open
until the routed and extracted figure is known.

::

   Startpoint: u_moment_bank.sb_lane.select[2]$_DFF_PN0_
   Endpoint: u_moment_bank.sb_lane.total[21]$_DFF_PN0_
                               2.625    2.625   clock network delay (propagated)
                                        9.405   data arrival time
                               2.333    9.475   clock network delay (propagated)
                                       -0.240   slack (VIOLATED)

Not checked
-----------

Global-route parasitics only. Scan chains are replaced but not stitched, so
shift-mode timing is not judged. Hold at the fast corner misses by up to
52 ps on three SRAM address pins.

.. image:: trial-3-grt.png
   :width: 600
