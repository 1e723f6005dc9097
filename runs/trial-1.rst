Trial 1: first global route at LAGS 5
=====================================

The first complete pass from the RTL to global routing, with scan flops
replaced after the floorplan, the designed floorplan and grid, the clock tree
and the flow's repairs after the tree and after global routing. Build
time was about 22 minutes on 8 threads.

Floorplan
---------

``floorplan.py`` sized the core from 667,300 um2 of cells (scan flops, no
synthesis buffers) and 724,356 um2 of macros at 56.00%: a core of 1,872.96 x
1,326.78 um and a die of 1,893.12 x 1,349.46 um (1.403:1). The placed
database reads 56.04%.

.. list-table:: Channels (floorplan.py)
   :header-rows: 1

   * - channel
     - width (um)
     - logic (um2)
     - row density
   * - mom3 / mom4
     - 140.1
     - 17,441
     - 24.8%
   * - mom0 / mom1
     - 173.7
     - 23,298
     - 24.8%
   * - mom2 / model
     - 183.7
     - 25,031
     - 24.8%
   * - lb0 to lb1 (west band rows)
     - 1,012.8
     - registration logic
     - --

The east band is 806 um wide, so the class memory fits with its halo, and the
channels are well below 60% because the column's height is set by the core.

Global route
------------

::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   Metal2          163045         77665           47.63%             0 /  0 /  0
   Metal3          282179        128420           45.51%             0 /  0 /  0
   Metal4          402310         59346           14.75%             0 /  0 /  0
   Metal5          495266         70381           14.21%             0 /  0 /  0
   Total          1342800        335812           25.01%             0 /  0 /  0

No overflow anywhere, including the channel mouths.

Timing
------

From the flow's metrics at global route (slow corner setup, both corners
hold, estimated global-route parasitics):

::

   globalroute__timing__setup__ws -0.829275
   globalroute__timing__setup__tns -72.3107
   globalroute__timing__hold__ws -0.0337389
   globalroute__clock__skew__hold 1.21082

``scripts/timing_report.tcl`` on the same database gave a worst setup slack
of -0.996 ns and -0.740 ns on the accumulate-loop endpoints (153 flops).

Causes
------

* Accumulate loop. The worst loop path, ``sb_lane.select[3]`` to
  ``sb_lane.write_data[4]``, ran through 33 ``rebuffer`` cells in series, all
  within 20 um of each other (4.2 ns of pure delay). repair_timing left them
  and gave up on the path. Without them the loop has 3.4 ns to spare. The
  lane's launch and capture clocks also differ by 0.54 ns.
* Peak search. ``dca_subpixel`` fed its 40-bit compare through the
  lag-indexed read mux in the same cycle (``best[79]``, -0.99 ns).
* Drain. The drain registers took the adder output of lanes that lie up to a
  millimetre apart (``drain_sab[30]``, -1.05 ns).
* Candidate head. ``cand_tready`` (3.2 ns input delay) drove the enable of the
  head register's clock gate (``head[40]``, -0.60 ns).
* Multiplier operands. The scheduled operand select reached ``u_mult.b_q``
  through weak cells on long wires (-1.03 ns).

Fixes for trial 2
-----------------

* The flow removes series of four or more ``rebuffer`` cells inside a 40 um
  box after each setup repair and repairs hold again
  (``flow/scripts/delay_chains.tcl``). On this database that removed 206 cells
  and took TNS from about -120 to -72 ns with the worst slack unchanged.
* The peak search registers each lag's sum before the compare.
* The moment bank takes the drained sums beside the lanes and again towards
  statistics (record latency 49 to 50 cycles).
* The head register uses a plain enable.
* The clock tree balances levels (``CTS_ARGS ... -balance_levels``).

The multiplier operand path was left for the trial-2 result.

.. image:: trial-1-grt.png
   :width: 600
