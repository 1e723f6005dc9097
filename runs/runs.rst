Runs
====

Each row is one build of the full design from the RTL. Slack is setup at the
slow corner and hold at both corners, from the flow's metrics at the stage
reached, or from sign-off where it ran. Area is standard-cell area at that
stage. DRC counts the router's markers, and is blank before detailed
routing. Threads is the flow's thread count.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS (ns)
     - TNS (ns)
     - hold (ns)
     - overflow
     - DRC
     - area (um2)
     - threads
     - record
   * - trial synthesis
     - 076a8e8
     - synthesis, LAGS 5, 9, 15
     - --
     - --
     - --
     - --
     - --
     - 568,000 / 638,000 / 714,000
     - 8
     - ``trial-synthesis.rst``
   * - trial 1
     - 076a8e8
     - global route
     - -0.829
     - -72.31
     - -0.034
     - 0
     - --
     - 799,116
     - 8
     - ``trial-1.rst``
   * - trial 2
     - 31aca30
     - global route
     - -0.724
     - -3.87
     - +0.005
     - 0
     - --
     - 823,206
     - 8
     - ``trial-2.rst``
   * - trial 3
     - bae90e6
     - global route
     - -0.081
     - -0.23
     - -0.017
     - 0
     - --
     - 806,905
     - 8
     - ``trial-3.rst``
   * - final 1
     - b7e664c
     - GDS and full sign-off
     - -2.896 (sign-off)
     - -28.93 (sign-off)
     - -0.082 (sign-off)
     - 0
     - 0
     - 817,946
     - 8
     - ``final-1.rst``
   * - ECO 1
     - b0e2906
     - ECO on final 1, GDS and full sign-off
     - -0.491 (sign-off)
     - -2.08 (sign-off)
     - -0.052 (sign-off)
     - 0
     - 0
     - 821,400
     - 14 (ECO), 8 (flow)
     - ``eco-1.rst``
   * - trial 4
     - 11d5ae6
     - global route, stopped with overflow
     - -1.048 (after the tree)
     - -95.5 (after the tree)
     - --
     - not cleared after 340 extra iterations
     - --
     - --
     - 4
     - ``trial-4.rst``
   * - final 2
     - 11d5ae6
     - GDS, ECO and full sign-off
     - -0.030 (sign-off)
     - -0.04 (sign-off)
     - +0.053 (sign-off)
     - 0
     - 0
     - 795,631
     - 8
     - ``final-2.rst``
   * - final 3
     - ca937b0
     - global route, stopped for final 4
     - -0.269
     - -1.07
     - +0.056
     - 0
     - --
     - --
     - 8
     - ``final-2.rst``
   * - final 4
     - 78fd59f
     - global route, stopped for the release candidate
     - -0.303
     - -3.36
     - +0.059
     - 0
     - --
     - --
     - 8
     - ``final-2.rst``
   * - final 5
     - 9bcbd46
     - clean ``make signoff``, views and full sign-off
     - +0.043 (sign-off)
     - 0.00 (sign-off)
     - +0.028 (sign-off)
     - 0
     - 0
     - 798,289
     - 8
     - ``final-5.rst``
   * - final 6 (release attempt, failed)
     - 6539011, ECO from c4684aa
     - clean ``make signoff``, views, ``--release`` ended in FAIL
     - +0.085 (sign-off)
     - 0.00 (sign-off)
     - +0.055 (sign-off)
     - 0
     - 0
     - 797,383
     - 8
     - ``final-6.rst``
   * - ECO 2
     - aea45e9
     - final 6's global route, routed again with the ECO in the routing session
     - +0.012 (flow's extraction)
     - 0.00
     - +0.018
     - 0
     - 0
     - --
     - 8
     - ``eco-2.rst``
   * - trial 5
     - working states before aea45e9
     - final 6's placement, tree and global route in four attempts
     - -0.139 (attempt D)
     - -0.5
     - +0.060
     - 0
     - --
     - --
     - 4 and 8
     - ``trial-5.rst``
   * - final 7
     - 25883c9 (first build aea45e9, stopped in the ECO)
     - ``make signoff`` in a fresh clone, views, ``--record``
     - +0.048 (sign-off)
     - 0.00 (sign-off)
     - +0.009 (sign-off)
     - 0
     - 0
     - 798,356
     - 8
     - ``final-7.rst``
   * - trial 6
     - working state after c89ee7d
     - final 7's global route, routed again with SRAM pins isolated in the ECO
     - -0.009 (sign-off)
     - -0.01
     - +0.013 (sign-off)
     - 0
     - 0
     - --
     - 6
     - ``trial-6.rst``
   * - release 1.0
     - c89ee7d
     - clean ``make signoff`` with ``--release`` in a fresh clone, ``SIGNOFF FAIL`` on electrical alone
     - +0.048 (sign-off)
     - 0.00 (sign-off)
     - +0.009 (sign-off)
     - 0
     - 0
     - 798,356
     - 8
     - ``release-1.0.rst``
   * - release 1.1, first build
     - 6b509b0
     - clean ``make signoff`` with ``--release``, stopped in the third ECO round (RSZ-0074)
     - -0.009 (ECO's extraction)
     - -0.01
     - +0.013 (ECO's extraction)
     - 0
     - --
     - --
     - 8
     - ``release-1.1.rst``
   * - release 1.1
     - 23bc955, 2a7680f
     - clean ``make signoff`` with ``--release`` in a fresh clone, ``SIGNOFF PASS`` on 2a7680f
     - +0.090 (sign-off)
     - 0.00 (sign-off)
     - +0.029 (sign-off)
     - 0
     - 0
     - 814,165
     - 8
     - ``release-1.1.rst``
   * - trial 7 A
     - be95b2f
     - release 1.1's first global route, routed again; stopped in the third ECO round (RSZ-0074)
     - -0.009 (ECO's extraction)
     - -0.01
     - +0.013 (ECO's extraction)
     - 0
     - --
     - --
     - 8
     - ``trial-7.rst``
   * - trial 7 B
     - d769aeb
     - the same, the stopped repair repeated without buffering; fill, report and five sign-off groups
     - +0.004 (sign-off)
     - 0.00 (sign-off)
     - +0.013 (sign-off)
     - 0
     - 0
     - --
     - 8
     - ``trial-7.rst``
   * - release 1.2, base
     - 2631e0e
     - sign-off, release 1.1's layout rebuilt with equal views
     - +0.090 (sign-off)
     - 0.00 (sign-off)
     - +0.029 (sign-off)
     - 0
     - 0
     - 814,165
     - 8
     - ``release-1.2.rst``
   * - release 1.2, MIN_COUNT ECO
     - 2631e0e
     - sign-off, functional ECO on the base's final database
     - +0.084 (sign-off)
     - 0.00 (sign-off)
     - +0.029 (sign-off)
     - 0
     - 0
     - 816,779
     - 8
     - ``release-1.2.rst``
   * - low-power reference
     - before b005ef7
     - global route, MIN_COUNT design on the base's floorplan with the base's clock steps
     - -0.041
     - --
     - +0.059
     - 0
     - --
     - --
     - 7
     - ``lp-1.rst``
   * - low-power attempt 2
     - before b005ef7
     - global route, register leaves sized
     - -0.150
     - --
     - +0.060
     - 0
     - --
     - --
     - 7
     - ``lp-1.rst``
   * - low-power attempt 3
     - before b005ef7
     - global route, with early gates, a buf_8 trunk level and load cells
     - -1.674
     - --
     - +0.055
     - 0
     - --
     - --
     - 7
     - ``lp-1.rst``
   * - low-power attempt 4
     - 5f59b4d
     - global route
     - -0.079
     - --
     - +0.060
     - 0
     - --
     - --
     - 7
     - ``lp-1.rst``
   * - low-power build 1, first route
     - 5f59b4d
     - routed ECO, stopped by a crash in its third round (signal 11)
     - -0.028 (ECO's extraction)
     - -0.03
     - +0.019 (ECO's extraction)
     - 0
     - 0
     - --
     - 7
     - ``lp-1.rst``
   * - low-power build 1, second route
     - 5f59b4d, third setup repair without buffer removal
     - sign-off, failed electrical (6 slew pins, 1 capacitance pin)
     - +0.116 (sign-off)
     - 0.00 (sign-off)
     - +0.013 (sign-off)
     - 0
     - 0
     - 787,034
     - 7
     - ``lp-1.rst``
   * - low-power build 1
     - 3a50425
     - sign-off (SIGNOFF PASS, not a release build), 78.76 mW
     - +0.061 (sign-off)
     - 0.00 (sign-off)
     - +0.019 (sign-off)
     - 0
     - 0
     - 787,118
     - 7
     - ``lp-1.rst``
   * - release 1.3, three builds
     - ec5afd5
     - sign-off of the base, MIN_COUNT ECO and low-power builds in one clean
       build (SIGNOFF PASS under ``--release``), the first two equal to
       release 1.2 and the third to low-power build 1, at 78.76 mW
     - +0.061 (low-power; +0.090 base, +0.084 ECO)
     - 0.00 (sign-off)
     - +0.019 (low-power; +0.029 both others)
     - 0
     - 0
     - 787,118 (low-power)
     - 8 and 7
     - ``release-1.3.rst``
   * - 150 MHz trial 1
     - --
     - global route, MIN_COUNT design at 6.666 ns
     - -0.560
     - -1.41
     - +0.060
     - 0
     - --
     - 790,115
     - 7
     - ``g150-1.rst``
   * - 150 MHz trial 2
     - --
     - global route, speed patch 1
     - -0.665
     - -10.11
     - -0.048
     - 0
     - --
     - 810,465
     - 7
     - ``g150-1.rst``
   * - 150 MHz trial 3
     - --
     - global route, speed patch 2, this build's clock scripts
     - -0.355
     - -4.77
     - +0.056
     - 0
     - --
     - 797,525
     - 7
     - ``g150-1.rst``
   * - 150 MHz trial 4
     - 7dd0f05
     - global route, leaf window 0.12 ns
     - -1.356
     - -59.51
     - +0.059
     - 0
     - --
     - 797,415
     - 7
     - ``g150-1.rst``
   * - 150 MHz trial 5
     - 7f2e760
     - global route, speed patch 3
     - -0.723
     - -10.81
     - +0.061
     - 0
     - --
     - 808,295
     - 7
     - ``g150-1.rst``
   * - 150 MHz routed attempts 1 to 3
     - 7f2e760
     - detailed route, then a router crash (signal 11 in pin access) in the
       routed ECO's first incremental route, the same in all three
     - -0.802 (ECO start)
     - -10.65
     - +0.019
     - 0
     - 0 (before the ECO)
     - --
     - 7
     - ``g150-2.rst``
   * - 150 MHz replay of the routed ECO
     - 7f2e760
     - routed ECO rounds 1 and 2 in a session of their own on the saved
       routed database, no violation after each incremental route
     - -0.552 (ECO extraction)
     - -5.96
     - +0.021
     - 0
     - 0
     - --
     - 7
     - ``g150-2.rst``
   * - 150 MHz routed attempt 4
     - 29665cf
     - sign-off (SIGNOFF FAIL on slack, rebuilt and record), the routed ECO
       in a session of its own, 83.85 mW
     - -0.587 (sign-off)
     - -6.46
     - +0.021 (sign-off)
     - 0
     - 0
     - 809,130
     - 7
     - ``g150-2.rst``
   * - final 8, attempts 1 to 6
     - 4214c9c to fdf7056
     - CTS or global route, the correlator's structure, the stream handshakes and the floorplan's channels traced (``final-8.rst``)
     - -2.21 to -0.093
     - --
     - --
     - --
     - --
     - 680,770 to 728,893 (synthesis)
     - 8
     - ``final-8.rst``
   * - final 8, base
     - 67a8399
     - sign-off (``SIGNOFF FAIL`` on views and record rows only), own clock report and utilization missed
     - +0.108 (sign-off)
     - 0.00 (sign-off)
     - +0.024 (sign-off)
     - 0
     - 0
     - 852,050
     - 8
     - ``final-8.rst``
   * - final 8, low-power build 2
     - 67a8399
     - sign-off (``SIGNOFF FAIL`` on slack, power goal, views and record), own clock report and utilization missed
     - -0.056 (sign-off)
     - -0.06 (sign-off)
     - +0.029 (sign-off)
     - 0
     - 0
     - 833,194
     - 7
     - ``final-8.rst``
   * - final 9, tree experiments
     - 3d1269a
     - CTS on final 8's placements: the balance's load-cell fault, cluster diameters 50 to 125 um, sum trees sized (``final-9.rst``)
     - -0.286 to -0.242
     - --
     - --
     - --
     - --
     - --
     - 3, 4
     - ``final-9.rst``
   * - final 9, first routed builds
     - 3b0d224 to 0ba68a7
     - sign-off on the third ECO round (after a signal 11 in it, and the ECO run again), clock report missed
     - -0.209 (base), -0.163 (low-power, sign-off)
     - --
     - +0.038, +0.029 (sign-off)
     - 0
     - 0
     - 820,930 and 800,980
     - 8, 7
     - ``final-9.rst``
   * - final 9, base
     - f7d36c0
     - sign-off (``SIGNOFF PASS`` with its views and record), own clock report missed on skew
     - +0.034 (sign-off)
     - 0.00 (sign-off)
     - +0.039 (sign-off)
     - 0
     - 0
     - 820,613
     - 8
     - ``final-9.rst``
   * - final 9, low-power build 3
     - f7d36c0
     - sign-off (``SIGNOFF OPEN`` on setup), own clock report missed on skew
     - -0.064 (sign-off)
     - -0.14 (sign-off)
     - +0.029 (sign-off)
     - 0
     - 0
     - 800,785
     - 7
     - ``final-9.rst``
   * - final 10, tree stages
     - 144971d to 7abc84b
     - CTS: stub-step crash (EST-0104), then register means of 2.134, 2.488 and 1.854 ns with the high-bit gates on the root, nested and one a row
     - -0.068 to +0.010 (CTS)
     - --
     - --
     - --
     - --
     - --
     - 8
     - ``final-10.rst``
   * - final 10, base
     - 6e4021c
     - sign-off (``SIGNOFF PASS`` with its views and record), own clock report missed on skew
     - +0.146 (sign-off)
     - 0.00 (sign-off)
     - +0.037 (sign-off)
     - 0
     - 0
     - 796,104
     - 8
     - ``final-10.rst``
   * - final 10, low-power build 4
     - 6e4021c
     - sign-off (``SIGNOFF PASS`` with its views and record), every own check passes
     - +0.126 (sign-off)
     - 0.00 (sign-off)
     - +0.035 (sign-off)
     - 0
     - 0
     - 783,777
     - 7
     - ``final-10.rst``
   * - trial synthesis, registration mend
     - 6e4021c
     - synthesis, LAGS 5, 9, 15
     - --
     - --
     - --
     - --
     - --
     - 593,570 / 736,715 / 876,937
     - 1
     - ``trial-synthesis.rst``
   * - final 10, clean rebuild
     - 9557a8e
     - ``make signoff SIGNOFF_ARGS=--release`` in a fresh clone: both builds' views as in development, base ``SIGNOFF PASS``, low-power build ``SIGNOFF PASS`` at ``3425f3a``
     - +0.146 / +0.126 (sign-off)
     - 0.00 (sign-off)
     - +0.037 / +0.035 (sign-off)
     - 0
     - 0
     - 796,104 / 783,777
     - 8 / 7
     - ``final-10.rst``
