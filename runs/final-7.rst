Run final 7: closure of clock slew, skew and electrical at their causes
======================================================================

Run final 7 is ``make signoff`` on 8 threads in a fresh clone beside the
project's checkout, with an empty build folder. Its first build (commit
``aea45e9``, with a clock-pin buffer step in the ECO from ``d58448c``)
stopped in the ECO: ``global_route -end_incremental`` died with signal 11
after the ECO had buffered two register clock pins. The step was moved into
the tree stage (commit ``25883c9``), and ``make signoff`` in the same clone
kept synthesis, floorplan and placement, whose inputs were unchanged in
content, and built the tree and every later stage again. The plain
``signoff run`` of ``make signoff`` was replaced by
``signoff run signoff/dubbo_dca.toml --record`` after the views had been
built and copied into the clone's ``views/``. The views, ``runs/signoff.csv``
and the pending rows of commit ``c89ee7d`` come from this run.

.. image:: final-7.png

Stage times
-----------

.. list-table:: Minutes on 8 threads, from the flow's logs
   :header-rows: 1

   * - stage
     - time
   * - synthesis, floorplan, grid
     - 1.0
   * - placement, chain stitching, repair
     - 5.1
   * - clock tree, split, balance, SRAM clocks and drivers, repair
     - 8.1
   * - global route and repair
     - 5.3
   * - detailed route with the ECO (two rounds)
     - 33.7
   * - fill, report
     - 3.0

Item 1: slew and capacitance
----------------------------

The ECO ran in the routing session (``flow/scripts/route_eco.tcl``) and
rerouted only the nets that it changed::

   eco start: setup -0.261 ns, tns -0.36 ns, hold 0.009 ns, slew 2, capacitance 2
   eco round 1: 51424 nets, 164 wires removed, 31 new nets
   eco routed_1: setup -0.049 ns, tns -0.09 ns, hold 0.009 ns, slew 2, capacitance 2
   eco round 1: 164 wires removed, 1820 nets moved by more than 2%, largest change 74.9% on net25296 (of nets over 10 fF)
   eco round 2: 51428 nets, 45 wires removed, 15 new nets
   eco routed_2: setup 0.048 ns, tns 0.00 ns, hold 0.009 ns, slew 2, capacitance 2
   eco round 2: 45 wires removed, 534 nets moved by more than 2%, largest change 83.2% on _058422_ (of nets over 10 fF)

.. list-table:: The 20 heaviest signal nets before and after the second
   round's routing (slow corner, from ``5_2_eco_heavy_nets_2.txt``)
   :header-rows: 1

   * - net
     - fF before
     - fF after
     - ns before
     - ns after
   * - ``u_back_end.count[5]``
     - 560.4
     - 551.8
     - 1.947
     - 1.914
   * - ``net27197``
     - 468.0
     - 477.0
     - 0.474
     - 0.486
   * - ``u_back_end.count[8]``
     - 467.3
     - 466.9
     - 1.608
     - 1.606
   * - ``net29375``
     - 427.0
     - 427.9
     - 0.945
     - 0.947
   * - ``net29611``
     - 388.1
     - 388.2
     - 0.603
     - 0.603
   * - ``net27224``
     - 395.3
     - 394.9
     - 0.655
     - 0.654
   * - ``net27186``
     - 389.8
     - 401.9
     - 1.335
     - 1.378
   * - ``net27192``
     - 386.9
     - 386.9
     - 1.270
     - 1.270
   * - ``u_back_end.taint``
     - 365.6
     - 365.7
     - 1.236
     - 1.236
   * - ``u_back_end.count[4]``
     - 379.7
     - 372.1
     - 1.296
     - 1.270
   * - ``net25044``
     - 359.9
     - 369.5
     - 0.686
     - 0.704
   * - ``net27188``
     - 360.0
     - 363.8
     - 0.339
     - 0.343
   * - ``u_back_end.count[10]``
     - 370.5
     - 370.4
     - 1.234
     - 1.233
   * - ``net28690``
     - 371.5
     - 371.5
     - 1.224
     - 1.224
   * - ``net28192``
     - 364.1
     - 360.0
     - 0.492
     - 0.487
   * - ``net27225``
     - 359.9
     - 359.9
     - 0.457
     - 0.457
   * - ``u_back_end.count[9]``
     - 365.9
     - 364.2
     - 1.285
     - 1.278
   * - ``u_moment_bank.sbb_lane.f2[31]``
     - 350.1
     - 358.5
     - 1.191
     - 1.219
   * - ``net28300``
     - 343.4
     - 343.3
     - 0.639
     - 0.639
   * - ``u_back_end.count[0]``
     - 360.3
     - 360.7
     - 1.228
     - 1.229

No heavy net moved by more than 3.5%, against up to 25% with the full
reroute of final 6. Sign-off still finds two slew and two capacitance pins::

   fail slew/func/slow_1p08V_125C: 2 pins over; worst u_moment_bank.mom0.u_macro/A_MEN 0.6509 ns (at most 0.5952), u_moment_bank.mom0.u_macro/B_ADDR[0] 0.6335 ns (at most 0.5952)
   fail capacitance/func/slow_1p08V_125C: 2 pins over; worst u_moment_bank.read_slot[1]$_DFF_PN0_/Q 327.5 fF (at most 300), u_moment_bank.sb_lane.captured[16]$_DFF_PN0_/Q 306.8 fF (at most 300)

The buffers on the pin rows (216, ``flow/scripts/sram_drivers.tcl``) and
the capture registers moved to the output pins (67) took the class
memory's outputs off the list and one slew pin. The two slew pins are not
new misses of the reroute. ``mom0/A_MEN`` is driven by a buffer that the
global-route repair added (``wire25044``), 56 um above the pin, whose net
also feeds a buffer in the channel between mom3 and mom4. That net runs round
the strip (360 fF), and the resizer judged it on a Steiner estimate that
crosses the strip. ``read_slot[1]`` drives its five per-macro buffers
through the centre band, 327.5 fF where final 6 had 312.7 fF, so a buffer
on each pin row did not shorten the register's own net. At the typical
corner both classes pass (0.371 ns against 0.476 ns, 294.5 fF against
300 fF).

Item 2: clock-pin slew
----------------------

Closed. Every group of loads that an SRAM strip separated from its driver
was re-fed on its own side (16 buffers added, 6 removed), 28 registers at
the end of wires over 250 um got a buffer beside them, and sign-off reads
84 ps at the typical corner, with no pin over 150 ps::

   pass slew/func/typ_1p20V_25C: 84.127 ps (at most 150), u_moment_bank.sab_lane.increment[3]$_DFF_PN0_/CLK; 0 of 5097 pins over

Item 3: register skew
---------------------

``make clock-report`` on sign-off's extraction, slow corner::

   clk      slow  registers    5013    1.530    1.735    2.019    0.489
   clk      slow  macros         15    1.093    1.145    1.220    0.127
   clk      fast  registers    5013    0.644    0.766    0.927    0.282
   SRAM clocks lead the register mean by 0.514 to 0.641 ns at the slow corner
   FAIL clock-report: clk skew 0.489 ns at the slow corner is over 0.45 ns

The balance delayed four gates, put 19 buffers ahead of early leaves and
moved 14 late leaves to earlier nets. The skew fell from 0.70 ns to
0.489 ns, and the mean insertion stayed at 1.735 ns (target 1.9 ns). The
earliest registers are now those of the correlator's product and sum gates
(1.530 ns, a few below a window-gate leaf that the balance did not reach),
and the latest a single scorer leaf below the contact gate (2.019 ns) and
the ``class_lo`` register group (1.938 ns mean), a gate that the balance
cannot pull in, since it only delays. The hold repair left 218 delay cells
(``sg13g2_dlygate4sd3_1``) in the final netlist, against 290 in final 6 and
517 in final 2.

Worst paths
-----------

.. list-table:: Sign-off's worst setup and hold, each mode and corner
   :header-rows: 1

   * - check
     - slack (ns)
     - path
   * - setup, func, slow
     - +0.048
     - ``u_back_end.u_stats.moment_b[22]`` to ``u_back_end.u_mult.a_q[41]``
   * - hold, func, slow
     - +0.009
     - ``u_moment_bank.count_f1[5]`` to ``mom3/B_DIN[27]``
   * - setup, func, typical
     - +1.504
     - ``cand_tready`` to ``u_back_end.u_cand_out.cand_room``
   * - hold, func, typical
     - +0.099
     - ``u_front_end.u_join.frame_dx[3]`` to ``u_back_end.u_scorer.shift_k[2]/SCD``
   * - setup, func, fast
     - +2.303
     - ``cand_tready`` to ``u_back_end.u_cand_out.cand_room``
   * - hold, func, fast
     - +0.025
     - ``u_regs.class_lo[26]`` to ``u_back_end.u_cand_out.head[60]/SCD``
   * - setup, shift, slow
     - +5.794
     - ``u_reg_cdc.held_wdata[7]`` to ``u_reg_cdc.wdata[7]``
   * - hold, shift, slow
     - +0.188
     - ``u_front_end.u_join.frame_dx[3]`` to ``u_back_end.u_scorer.shift_k[2]/SCD``
   * - hold, shift, fast
     - +0.025
     - ``u_regs.class_lo[26]`` to ``u_back_end.u_cand_out.head[60]/SCD``

Verdict
-------

``signoff run signoff/dubbo_dca.toml --record`` (11 minutes)::

   OPEN  electrical   15 of 19 items passed
   FAIL  clocks       16 of 18 items passed
         fail pending/slew/func/typ_1p20V_25C: nothing fails under the pending row dubbo_dca:clocks:slew/func/typ_1p20V_25C: remove the row
   SIGNOFF FAIL dubbo_dca (not signed off): 28 passed; failed: clocks; open: electrical; not applicable: frozen, levels, faults, record

The clocks group failed only on the two pending rows that no longer had
anything to cover, and they were removed. ``lock`` passed, since the clone
stands beside the project's checkout. Own checks: xcheck, utilization,
clock-slew, loop-slack (+0.314 ns, no exception), no-topmetal2 and the scan
shift pass, and clock-report fails on the skew above.

.. list-table:: Before and after
   :header-rows: 1

   * - figure
     - final 6
     - final 7
   * - setup, hold (sign-off)
     - +0.085, +0.055 ns
     - +0.048, +0.009 ns
   * - slew and capacitance pins over
     - 3 and 4
     - 2 and 2
   * - clock-pin slew, typical
     - 245 ps on 18 pins
     - 84 ps, none over
   * - register skew, slow
     - 0.70 ns
     - 0.489 ns
   * - mean insertion, slow
     - 1.72 ns
     - 1.735 ns
   * - ECO, two rounds
     - 36 min, every net rerouted
     - about 15 min of the route stage, 209 wires removed
   * - hold delay cells in the final netlist
     - 290
     - 218
   * - cell area, placed cells
     - 797,383 um2, 51,495
     - 798,356 um2, 51,630
   * - power at the workload, IR drop
     - 87.7 mW, 0.13%
     - 87.6 mW, 0.12%
