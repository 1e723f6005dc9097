Run final 6, a failed release attempt
=====================================

Run final 6 was built as the release by ``make signoff`` on 8 threads from a
clean checkout of commit ``6539011`` with an empty build folder. It is not a
release: ``signoff run --release`` ended in ``SIGNOFF FAIL`` (below), and its
ECO was redone on the clean build's routed database. Its first
ECO round left setup at -0.071 ns, and the second round's extraction
dropped the router's patches before the database was written, so sign-off
found 9,570 minimum-area markers. The ECO was fixed (commit ``c4684aa``,
which writes the database before each extraction), and ``make final`` then
redid only the ECO and the stages after it, because the inputs of every
earlier stage were unchanged in content (``scripts/stage_dates.py``). The
routed database that the ECO starts from is the clean build's. The views
were committed from this build (commit ``be123cb``), then
``signoff run signoff/dubbo_dca.toml --record`` renewed ``runs/signoff.csv``
and ``signoff run signoff/dubbo_dca.toml --release`` judged the release.

.. image:: final-6.png

Wall time
---------

.. list-table:: Minutes on 8 threads
   :header-rows: 1

   * - stage
     - time
   * - synthesis
     - 0.5
   * - floorplan, grid, scan flops
     - 0.3
   * - placement and chain stitching
     - 3.8
   * - clock tree and repair
     - 3.7
   * - global route and repair
     - 4.8
   * - detailed route
     - 18.4
   * - ECO, two rounds of repair and full reroute
     - 36
   * - fill, GDS and report
     - 3.2
   * - hand-off views and their checks
     - 7
   * - ``signoff run`` (each)
     - 11
   * - own checks and scan simulation
     - 7

ECO
---

::

   eco round_1: setup -0.232 ns, tns -0.37 ns, hold 0.018 ns, slew 3, capacitance 5
   eco routed_1: setup -0.071 ns, tns -0.14 ns, hold 0.054 ns, slew 2, capacitance 2
   eco routed_2: setup 0.085 ns, tns 0.00 ns, hold 0.055 ns, slew 3, capacitance 4

Each round reroutes every signal net, which moves the nets that the round
repaired. The second round closed setup and left three slew and four
capacitance misses.

Sign-off
--------

``signoff run signoff/dubbo_dca.toml --record`` on this build (9.3 minutes)::

   PASS  rebuilt      5 of 5 items passed
   PASS  bench        16 of 16 items passed
   PASS  antenna      1 of 1 items passed
   OPEN  electrical   15 of 19 items passed
         fail slew/func/slow_1p08V_125C: 3 pins over; worst u_moment_bank.mom0.u_macro/B_MEN 0.6516 ns (at most 0.5952)
         fail capacitance/func/slow_1p08V_125C: 4 pins over; worst u_moment_bank.read_slot[1]$_DFF_PN0_/Q 312.7 fF (at most 300)
   PASS  slack        36 of 36 items passed
   OPEN  clocks       14 of 16 items passed
         fail slew/func/typ_1p20V_25C: 245.31 ps (at most 150), u_back_end.u_cand_out.head[23]$_DFFE_PN0P_/CLK; 18 of 5097 pins over
   PASS  gatesim      24 of 24 items passed
   PASS  routing      6 of 6 items passed
   PASS  ir           2 of 2 items passed
   PASS  lvs          11 of 11 items passed
   PASS  drc          3 of 3 items passed
   SIGNOFF OPEN dubbo_dca (not signed off): 27 passed; open: clocks, electrical;
   not applicable: lock, frozen, levels, faults, record

``lock`` was not applicable because the build's checkout had no copy of the
locked limits beside it. ``signoff run signoff/dubbo_dca.toml --release``,
which allows nothing open, then ended in::

   PASS  rebuilt      5 of 5 items passed
   FAIL  electrical   15 of 19 items passed
   FAIL  clocks       14 of 16 items passed
   PASS  record       18 of 18 items passed
   SIGNOFF FAIL dubbo_dca (not signed off): 28 passed; failed: clocks, electrical;
   not applicable: lock, frozen, levels, faults

Run final 6 is not signed off. Everything else that the release bars judge
passes, the committed views equal the ones just built, and the figures equal
the record.


Figures against the targets
---------------------------

.. list-table::
   :header-rows: 1

   * - target
     - specification
     - final 6
   * - setup, slow corner, 7.142 ns
     - slack at least 0
     - +0.085 ns
   * - hold, both corners
     - slack at least 0
     - +0.055 ns (fast corner)
   * - accumulate loop, no exception
     - slack at least 0
     - +0.338 ns (``make loop-slack``)
   * - record latency
     - at most 64 cycles
     - 50 cycles (bench ``workload``)
   * - throughput
     - 1 pixel pair a cycle
     - 1,000 pairs in 1,000 cycles
   * - directed run against the model
     - bit for bit, no dropped pixel
     - passes on the RTL and the final netlist (``bench``, ``gatesim``)
   * - die area
     - at most 2,567,043 um2
     - 2,567,042 um2
   * - static drop
     - 3% per rail
     - 0.13% (1.62 mV)
   * - mean register insertion, slow corner
     - at most 1.9 ns
     - 1.72 ns (own report), 1.63 ns (sign-off)
   * - register skew, slow corner
     - at most 0.45 ns
     - 0.70 ns (own report), missed
   * - SRAM clock lead, slow corner
     - 0.5 to 0.8 ns
     - 0.59 to 0.72 ns
   * - port skew, ``clk``
     - within 0.5 ns of the mean
     - 0.21 ns
   * - clock-pin slew, typical
     - at most 150 ps
     - 245 ps on 18 pins, missed
   * - slew and capacitance, slow corner
     - Liberty's limits
     - 3 and 4 pins over, missed
   * - power at the workload
     - (reported)
     - 87.7 mW
   * - coverage, mutants
     - 90% lines and branches, 85% and 70% of mutants
     - 100% lines, 99.8% branches, 100% and 100% of mutants

Own checks (they read the extraction of the first sign-off of this build,
whose setup, hold and power figures equal the --release run's to the last digit)::

   PASS xcheck: no control output was unknown after reset
   PASS utilization: 55.99 % of the core, die 1896.96 x 1353.24 um (1.4018:1) in floorplan.odb
   FAIL clock-report: clk skew 0.700 ns at the slow corner is over 0.45 ns
   PASS loop-slack: worst setup slack 0.338 ns at the slow corner, no exception in func.sdc covers the loop
   PASS no-topmetal2: 6_final.gds (dubbo_dca) has no shape on layer 134 (TopMetal2, 14 purposes)
   SCAN PASS

Hand-off views
--------------

``make views`` built every view and passed both checks::

   PASS dubbo_dca_func.sdc: 878 slacks compared, largest difference 0.000 ps
   PASS dubbo_dca_shift.sdc: 876 slacks compared, largest difference 0.000 ps
   PASS views: 217 signal pins on their edges and layers, 50 TopMetal1 straps, Metal1-Metal5 obstructed over 1896.96 x 1353.24 um
   PASS black box: 1552 port slacks of the Liberty within 1% or 0.5 ps of the block without on-chip variation

.. list-table:: Built views (``build/flow/views/manifest.txt``)
   :header-rows: 1

   * - view
     - bytes
     - sha256
   * - ``dubbo_dca.gds``
     - 65,795,854
     - ``cbe884da21af884deb0b4ad5344ca1ab1c7af0f0943d4d4c7d4ad2d25c56931b``
   * - ``dubbo_dca.v``
     - 6,297,832
     - ``eb096898261dd028b55041ab57c00f6a39dadf09b74c17841119b5ba3b5c2c50``
   * - ``dubbo_dca.pg.v``
     - 20,556,387
     - ``284dd8e786248ff0497ff83a30da14ea0a9cbce07cc826c5c631f47f52c3302d``
   * - ``dubbo_dca_slow.spef``
     - 53,939,965
     - ``df06ad514ec262d564040b3b05339b6bd513223ded398aaa59c889cf300ec534``
   * - ``dubbo_dca_fast.spef``
     - 53,939,965
     - ``0b7683948f6632ffe6a479b77c9eb4d50c53c8c41e95415b292ee02ae94c740d``
   * - ``dubbo_dca.lef``
     - 37,822
     - ``5cce3c4423ccdfcab81d337e7cc1bd93db73cc9a5f363faa7af460bd429854e0``
   * - ``dubbo_dca_slow.lib``
     - 167,662
     - ``7fca26c1d141988d737e7e2255bf41789d56298e76a0b69351c86e224345f7d0``
   * - ``dubbo_dca_fast.lib``
     - 167,662
     - ``6a3f2206eb3848ec4321980de14e847bb2a039cee0bd623737c63b5eb5cb7bcd``
   * - ``dubbo_dca_func.sdc``
     - 7,324
     - ``88fdc334a4e43b8f9137adf9149d823ab712a559843e9ae5eff7e843f0af7582``
   * - ``dubbo_dca_shift.sdc``
     - 4,929
     - ``8827175ddb83763bcc2cd323a08bf36e44556b17d834bb9d3710e042feac7185``

What is open
------------

Each miss is in ``signoff/pending`` after three recorded attempts.

* Slew and capacitance on 3 and 4 pins (SRAM enable and address inputs, two
  register outputs). The ECO reroutes every net, which moves the repaired
  nets by up to 25% against a 15% margin. Attempts: final 2 (9 and 17),
  final 5 (3 and 2), final 6 with a second ECO round (3 and 4).
* Clock-pin slew, 245 ps on 18 pins. Their split buffer is fed from a net
  whose wire runs round an SRAM strip, because no net of their branch on
  their side arrives in time. Attempts: final 2 (405 ps), final 5 (250 ps),
  final 6 with earlier feeders allowed (245 ps).
* Register skew 0.70 ns against the specification's 0.45 ns. The gated
  correlator sums arrive first (1.43 ns) and the count lane of the moment
  bank last (2.13 ns). Attempts: SRAM buffers beside the tree (final 5),
  sinks beyond macros moved (final 5), clock nets over 8 loads split
  (final 6).

Not done: the kit's extra DRC rules are not run at this size, and the ECO
was rerun on the clean build's routed database rather than in a second
clean build.
