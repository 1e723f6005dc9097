Release 1.0
===========

Release 1.0 is commit ``c89ee7d``. It was cloned into a fresh folder beside
the project's checkout, so that the ``lock`` check compares the locked
limits, and built by ``make signoff SIGNOFF_ARGS=--release`` on the flow's 8
threads with an empty build folder. No stage was run by hand and nothing was
changed after the build started. ``make signoff`` builds the layout, the
views, runs ``signoff run signoff/dubbo_dca.toml --release`` and then the
project's own checks and the scan shift simulation. Run trial 6 and a
second routing trial (not finished, so not recorded) ran on the same machine
at the same time with 6 threads, so the wall times below are longer than on
an idle machine. The results do not depend on that: the
routed database has the same checksum as run final 7's
(``557b5fa7ae4473d7e570`` in the flow's log), and so do the netlists, the
LEF, the Liberty models and the SDCs.

.. image:: final-7.png

The picture is drawn from this build's final database, and equals final 7's.

Wall time
---------

.. list-table:: Minutes on 8 threads
   :header-rows: 1

   * - stage
     - time
   * - synthesis
     - 0.7
   * - floorplan, grid, scan flops
     - 0.4
   * - placement and chain stitching
     - 4.6
   * - clock tree, split, balance, SRAM clocks and drivers, repair
     - 9.0
   * - global route and repair
     - 5.6
   * - detailed route with the ECO (two rounds)
     - 36.7
   * - fill, report, GDS
     - 3.0
   * - hand-off views and their checks
     - 8
   * - ``signoff run --release``
     - 11
   * - own checks and scan simulation
     - 6

Verdict
-------

``signoff run signoff/dubbo_dca.toml --release``::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      7 of 7 items passed, 1 s
   FAIL  electrical   15 of 19 items passed, 92 s
           fail slew/func/slow_1p08V_125C: 2 pins over; worst u_moment_bank.mom0.u_macro/A_MEN 0.6509 ns (at most 0.5952), u_moment_bank.mom0.u_macro/B_ADDR[0] 0.6335 ns (at most 0.5952)
           fail capacitance/func/slow_1p08V_125C: 2 pins over; worst u_moment_bank.read_slot[1]$_DFF_PN0_/Q 327.5 fF (at most 300), u_moment_bank.sb_lane.captured[16]$_DFF_PN0_/Q 306.8 fF (at most 300)
           fail slew/shift/slow_1p08V_125C: 2 pins over (the same pins)
           fail capacitance/shift/slow_1p08V_125C: 2 pins over (the same pins)
   PASS  slack        36 of 36 items passed, 95 s
   PASS  clocks       16 of 16 items passed, 170 s
   PASS  lvs          11 of 11 items passed, 482 s
   PASS  drc          3 of 3 items passed, 542 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF FAIL dubbo_dca (not signed off): 30 passed; failed: electrical; not applicable: frozen, levels, faults

The release is not signed off. It fails on the electrical group alone,
which ``signoff/pending`` lists with its three attempts (runs final 6, ECO 2
and final 7). Every other check that the release bars judge passes: the
locked limits, the committed views against the ones just built, and the
figures against ``runs/signoff.csv``, which ``--record`` wrote on final 7.
The fix for the electrical miss was found during this build (run trial 6)
and is not in the release.

Own checks::

   PASS xcheck: no control output was unknown after reset
   PASS utilization: 55.99 % of the core, die 1896.96 x 1353.24 um (1.4018:1) in floorplan.odb
   FAIL clock-report: clk skew 0.489 ns at the slow corner is over 0.45 ns
   PASS clock-slew: func.sdc sets no max_transition on clock paths (0 set_max_transition calls in all), so nothing is measured
   PASS clock-slew: shift.sdc sets no max_transition on clock paths (0 set_max_transition calls in all), so nothing is measured
   PASS loop-slack: worst setup slack 0.314 ns at the slow corner, no exception in func.sdc covers the loop
   PASS no-topmetal2: 6_final.gds (dubbo_dca) has no shape on layer 134 (TopMetal2, 14 purposes)
   SCAN PASS

The clock report of this build, the worst paths at each corner and mode, and
the figures of the ECO are those of run final 7 (``final-7.rst``), since the
layout is the same.

Figures against the targets
---------------------------

.. list-table::
   :header-rows: 1

   * - target
     - specification
     - release 1.0
   * - setup, slow corner, 7.142 ns
     - slack at least 0
     - +0.048 ns
   * - hold, every corner
     - slack at least 0
     - +0.009 ns (slow), +0.025 ns (fast)
   * - accumulate loop, no exception
     - slack at least 0
     - +0.314 ns (``make loop-slack``)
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
     - 0.12% (1.44 mV)
   * - mean register insertion, slow corner
     - at most 1.9 ns
     - 1.735 ns (own report), 1.652 ns (sign-off)
   * - register skew, slow corner
     - at most 0.45 ns
     - 0.489 ns (own report), missed
   * - SRAM clock lead, slow corner
     - 0.5 to 0.8 ns
     - 0.514 to 0.641 ns
   * - port skew, ``clk``
     - within 0.5 ns of the mean
     - 0.212 ns
   * - clock-pin slew, typical
     - at most 150 ps
     - 84 ps
   * - slew and capacitance, slow corner
     - Liberty's limits
     - 2 and 2 pins over, missed
   * - power at the workload
     - (reported)
     - 87.6 mW
   * - coverage, mutants
     - 90% lines and branches, 85% and 70% of mutants
     - 100% lines, 99.8% branches, 100% and 100% of mutants

Hand-off views
--------------

``make views`` built every view and passed both checks::

   PASS dubbo_dca_func.sdc: 878 slacks compared, largest difference 0.000 ps
   PASS dubbo_dca_shift.sdc: 876 slacks compared, largest difference 0.000 ps
   PASS views: 217 signal pins on their edges and layers, 50 TopMetal1 straps, Metal1-Metal5 obstructed over 1896.96 x 1353.24 um
   PASS black box: 1552 port slacks of the Liberty models (func, shift at slow, fast) within 1% or 0.5 ps of the block with its on-chip variation, largest difference 2.841 ps, 160 untimed in both

.. list-table:: Built views (``build/flow/views/manifest.txt``)
   :header-rows: 1

   * - view
     - bytes
     - sha256
   * - ``dubbo_dca.gds``
     - 65,982,142
     - ``77e8266c31d19c53d16fede505b21448d98d02b9e2898f1ce316f3e3e5eb2339``
   * - ``dubbo_dca.v``
     - 6,315,158
     - ``8d84bf266e2aac28272f678e93d1c94489c9fce4315b14aced1d7d255228dbc9``
   * - ``dubbo_dca.pg.v``
     - 20,564,089
     - ``e123d5580aa413be84161ce52c48e43be2862ab923b3cdf31aa57f28c92262c1``
   * - ``dubbo_dca_slow.spef``
     - 54,088,162
     - ``5c0702ff8f3bc0f2802571852580bcd780ac057be0f1e6472763c927a64ec02e``
   * - ``dubbo_dca_fast.spef``
     - 54,088,162
     - ``bb68ac2a0d33331523c45185d57a8c088b318a106eb667f200cbdebfe36473c0``
   * - ``dubbo_dca.lef``
     - 37,822
     - ``5cce3c4423ccdfcab81d337e7cc1bd93db73cc9a5f363faa7af460bd429854e0``
   * - ``dubbo_dca_func_slow.lib``
     - 282,680
     - ``20c5bfcc39223b9a6b138c1b1c68cb4cdb0fcde2b3925497973171334c79dd62``
   * - ``dubbo_dca_func_fast.lib``
     - 282,677
     - ``f87caf3bcdefbd35fa05c6c85dad49d4af318d62a4e716da097be7f25c0a2ff6``
   * - ``dubbo_dca_shift_slow.lib``
     - 282,020
     - ``d6f742162651e887a1d6e447f6c47e590834e0b595156aa3d8a8ef995039b430``
   * - ``dubbo_dca_shift_fast.lib``
     - 282,017
     - ``50951f821e12538f58000a4107227cf2df90aa196e798985a763f9d5c35cdf33``
   * - ``dubbo_dca_func.sdc``
     - 7,458
     - ``d1e355db06289108fb3a955964e1c15b4a634a217eb54e3a2cc6b00eff460583``
   * - ``dubbo_dca_shift.sdc``
     - 4,964
     - ``00aa467b9535a94aba5042639977d312a3750d292d1816f61b7ba0a20afcb453``

The GDS and the SPEFs differ from final 7's only in their date stamps.
