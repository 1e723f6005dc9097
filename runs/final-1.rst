Final 1: first routed layout and full sign-off
==============================================

The first build from the RTL to GDS, at the frozen RTL: scan flops replaced
after the floorplan, eight chains stitched after global placement, the
clock tree, repair at global route, detailed routing, fill and the hand-off
views, then ``signoff run signoff/dubbo_dca.toml`` with every group. The
build took 55 minutes on 8 threads and sign-off 11 minutes.

Layout
------

* Die 1,896.96 x 1,353.24 um (2.567 mm2), core 1,876.80 x 1,330.56 um,
  55.99% at the start of the floorplan and 61.8% after repair.
* Scan: chains 0 to 6 hold 717, 716, 716, 716, 716, 716 and 716 ``clk``
  flops, chain 7 holds the 84 ``cfg_clk`` flops. ``make scan-check`` on the
  final netlist: SCAN PASS.
* Global route: 27.3% usage, no overflow. Detailed route: 0 violations.
* 52,358 placed cells, 41,477 logic cells, 817,946 um2 of standard cells.

Sign-off
--------

::

   PASS  structure    7 of 7 items passed
   PASS  equiv        6 of 6 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  rtl          6 of 6 items passed
   PASS  crossings    6 of 6 items passed
   PASS  routing      6 of 6 items passed
   PASS  ir           2 of 2 items passed
   PASS  lvs          11 of 11 items passed
   PASS  drc          3 of 3 items passed
   FAIL  electrical   7 of 19 items passed
   FAIL  slack        32 of 36 items passed
         fail setup/func/slow_1p08V_125C: -2.8964 ns, u_back_end.u_stats.sum_a[21]$_DFF_PN0_/Q
              to u_back_end.u_mult.b_q[21]$_DFF_PN0_/D; 109 of 10645 endpoints miss, by 28.93 ns in all
   FAIL  clocks       14 of 16 items passed
         fail slew/func/typ_1p20V_25C: 559.97 ps (at most 150), u_moment_bank.drain_sab[25]$_DFFE_PN0P_/CLK
   SIGNOFF FAIL dubbo_dca (not signed off): 26 passed; failed: slack, clocks, electrical, record

The record check failed because ``runs/signoff.csv`` did not exist yet. A
second full run with ``--record`` wrote it.

.. list-table:: Figures
   :header-rows: 1

   * - figure
     - global route (flow)
     - sign-off
   * - worst setup slack, slow corner (ns)
     - -0.042
     - -2.896
   * - worst hold slack (ns)
     - +0.056
     - -0.082 (fast corner)
   * - accumulate loop (ns, ``make loop-slack``)
     - --
     - -0.354
   * - clock skew, ``clk`` (ns)
     - --
     - 0.692
   * - static IR drop
     - --
     - 0.28% (3.3 mV)
   * - power, workload (mW)
     - --
     - 91.4

The project's own checks (``make own-checks``): xcheck, utilization,
clock-report, clock-slew (no clock-path slew limit is set) and no-topmetal2
pass, and loop-slack fails at -0.354 ns.

Cause
-----

At global route the flow read -0.042 ns, and sign-off reads -2.896 ns on the
same placement. The worst paths now hold weak cells (``sg13g2_buf_1``,
``a221oi_1``) that drive 130 to 500 fF of routed wire, with slews up to
3.9 ns. The flow's last repair works on estimated wires, and nothing repairs
after detailed routing. The multiplier's operand select, which gathers
registers from statistics and the scorer across the east band, has the
longest such wires.

The clock-slew miss is one gated branch whose clock gate drives its
registers without a buffer, and the hold misses are SRAM data and address
inputs, because the SRAM clocks are not taken early as the plan says.

Next
----

* A scripted ECO on the routed database: repair design and timing with the
  extracted parasitics, incremental global and detailed routing, fill.
* The operand select of the shared multiplier is the first RTL candidate
  for a pipeline stage, if the ECO cannot close it.
* Take the SRAM clock pins early, and buffer the gated clock branches.

.. image:: final-1.png
   :width: 600
