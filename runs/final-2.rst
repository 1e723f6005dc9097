Final 2: correlated parasitics and an early SRAM clock
======================================================

Final 1 met timing at global route and missed it by 2.9 ns at sign-off.
Final 2 is the same frozen RTL and floorplan with three changes: the flow's
parasitics come from a project file fitted to sign-off's extraction, the
clock tree has fewer levels and takes the SRAM clocks early, and the ECO
repeats antenna repair after its reroute. It was built on 8 threads at
commit ``11d5ae6`` and signed off with
``signoff run signoff/dubbo_dca.toml -j 8``.

Correlation between the flow and sign-off
-----------------------------------------

We looked for every difference between the flow's estimate and sign-off's
extraction on final 1's layout.

* Wire resistance. The platform's ``setRC.tcl`` gives 2.54, 1.54, 0.63 and
  0.68 ohm/um on Metal2 to Metal5. Sign-off's extraction of final 1 gives
  0.44 ohm/um on every layer (0.103 ohm per square at 0.21 um).
* Via resistance. ``setRC.tcl`` gives 2 ohm a cut, and the technology LEF
  and sign-off 20 ohm.
* Capacitance. ``setRC.tcl`` gives Metal5 0.086 fF/um and Metal1 none; the
  extraction gives 0.15 to 0.18 fF/um on Metal2 to Metal5. Sign-off scales
  capacitance by 1.12 at the slow corner and by 0.88 at the fast one, and the
  flow scaled nothing.
* Layers. Global route puts most demand on Metal2 and Metal3 (53% and 49%
  of their capacity, 17% and 14% on Metal4 and Metal5). Detailed routing of
  final 2 used 673, 992, 500 and 500 mm on Metal2 to Metal5. Over a macro
  only Metal5 is free and no vertical wire crosses a strip, so a net with
  loads on both sides of a strip runs round its end. The fitted values differ
  little between layers, so the layer split moves the estimate by less than
  the coupling does.
* Libraries. The project's own timing scripts read the kit's cell Liberty
  (revision 0.1.4), while the flow and sign-off read the flow platform's
  (0.1.3). On final 2 the same extraction read -0.468 ns with the first and
  -0.207 ns with the second. ``scripts/load_design.tcl`` now reads the
  platform's.

``scripts/fit_layer_rc.py`` fits resistance and capacitance per layer, and
via resistance per cut, to the nets of ECO 1's routed DEF and typical SPEF
(20,914 signal nets, median error 11% on capacitance and 0.1% on
resistance). It writes ``flow/scripts/parasitics.tcl`` with one setting per
corner, each with sign-off's capacitance scale, and the flow reads it from
the floorplan on (``LAYER_PARASITICS_FILE``). ``scripts/rc_correlation.tcl``
compares the global-route estimate with both files against the extraction of
the same run.

.. list-table:: Worst setup slack at the slow corner (ns)
   :header-rows: 1

   * - run
     - estimate, ``setRC.tcl``
     - estimate, project file
     - sign-off extraction
   * - final 1
     - -0.042
     - -3.137
     - -2.896
   * - final 2
     - -0.289
     - -0.450
     - -0.207

On final 2, estimate and extraction now differ by 0.24 ns, and the estimate
is the pessimistic one. The aim of 0.1 ns is not met. Per endpoint the error
is up to 0.25 ns either way (``rc_correlation.tcl`` on final 2)::

   endpoint (slow corner setup slack, ns)           before     after extracted
   u_back_end.u_mult.a_q[21]$_DFF_PN0_/D             0.939     0.021    -0.207
   u_back_end.u_mult.b_q[22]$_DFF_PN0_/D             0.391    -0.228    -0.130
   u_back_end.u_cand_out.head[6]$_DFFE_PN0P_/D       0.824     0.128    -0.123
   u_back_end.u_mult.b_q[19]$_DFF_PN0_/D             0.414    -0.228     0.024

   net (slow corner wire capacitance, fF)           before     after extracted
   clknet_5_26_0_u_back_end.u_stats.drain_clk        221.5     353.1     413.3
   clknet_6_62_0_clk_regs                            238.2     385.3     397.6
   drain_n[10]                                       168.6     286.6     370.9
   u_back_end.count[7]                               267.0     390.8     340.7

The heaviest nets extract 10 to 25% above the project file's estimate, from
coupling and detours round the strips. The next run keeps 15% from the slew
and capacitance limits in every ``repair_design`` for that reason.

Clock tree
----------

* Trunk buffers stand 200 um apart (100 um in final 1), and the SRAM clock
  pins are taken off the clock net before the tree is built and fed from the
  tree afterwards. The mean register insertion fell from 2.30 to 1.65 ns at
  the slow corner, and the SRAMs lead the register mean by 0.50 to 0.77 ns.
* Skew rose to 0.87 ns. The latest registers (2.30 ns: the candidate head,
  ``drain_sab`` and the ``sab`` lane) all hang below one level-2 tree net
  that also fed four SRAMs over long wires. Each SRAM now gets its own buffer
  beside its tree buffer, which takes the long wire off the tree net (0.39 ns
  of skew before repair in a test on this run's tree).
* A leaf cluster limit of 60 um did not remove the clock slew on the
  ``drain_clk`` branch (405 ps against 150 ps at typical on 18 pins): the
  net ``clknet_5_26_0`` serves sinks above and below ``mom1`` and ``mom2``.
  The limit left two root buffers with 16 loads (fanout limit 8). It is
  dropped, and sinks that a macro separates from their driver move to a net
  of their own branch on their side (``flow/scripts/clock_split.tcl``).

Sign-off
--------

::

   eco before: setup -0.207 ns, tns -1.03 ns, hold 0.009 ns, slew 12, capacitance 13
   eco after: setup -0.030 ns, tns -0.03 ns, hold 0.053 ns, slew 9, capacitance 17

   FAIL  electrical   5 of 19 items passed
         fail fanout/func/slow_1p08V_125C: 4 pins over; worst clkbuf_0_cfg_clk/X 16 (at most 8)
         fail slew/func/slow_1p08V_125C: 9 pins over; worst u_moment_bank.mom2.u_macro/A_ADDR[7] 0.785 ns (at most 0.5952)
         fail capacitance/func/slow_1p08V_125C: 17 pins over; worst u_moment_bank.drain_n[10]$_DFFE_PN0P_/Q 376.8 fF (at most 300)
   FAIL  slack        35 of 37 items passed
         fail setup/func/slow_1p08V_125C: -0.030338 ns (at least 0), u_back_end.u_scorer.var_b[1]$_DFF_PN0_/Q
              to u_back_end.u_mult.b_q[21]$_DFF_PN0_/D; 2 of 10645 endpoints miss
   FAIL  clocks       13 of 16 items passed
         fail port_skew/func/slow_1p08V_125C/clk: 0.54064 ns (at most 0.5), u_back_end.u_cand_out.head[51]$_DFFE_PN0P_/CLK
         fail slew/func/typ_1p20V_25C: 404.75 ps (at most 150), u_back_end.u_stats.sum_ab[23]$_DFF_PN0_/CLK
   SIGNOFF FAIL dubbo_dca (not signed off): 25 passed; failed: antenna, slack, clocks, electrical, record

The antenna and hold groups failed only because their pending rows had
nothing left to match.

.. list-table::
   :header-rows: 1

   * - figure
     - ECO 1
     - final 2
   * - setup before the ECO, slow corner (ns)
     - -2.896
     - -0.207
   * - setup at sign-off (ns), failing endpoints
     - -0.491, 19
     - -0.030, 2
   * - hold at sign-off, fast corner (ns)
     - -0.052
     - +0.053
   * - accumulate loop, ``make loop-slack`` (ns)
     - +0.080
     - +0.226
   * - delay cells (count, um2)
     - 1,307, 21,343
     - 517, 8,442
   * - SRAM input pins driven by a hold cell
     - 84
     - 14
   * - clock buffers (count, um2)
     - 1,593, 72,258
     - 1,279, 58,015
   * - mean register insertion, slow corner (ns)
     - 2.30
     - 1.65
   * - register skew, slow corner (ns)
     - 0.69
     - 0.87
   * - clock-pin slew at typical (ps)
     - 533
     - 405
   * - slew and capacitance misses, slow corner
     - 12, 26
     - 9, 17
   * - antenna nets
     - 2
     - 0
   * - power at the workload (mW), static drop
     - 91.4, 0.28%
     - 86.1, 0.17%
   * - detailed route (minutes)
     - 30
     - 16

The accumulate loop closes without the ECO too: ``make loop-slack`` reads the
final database, and the ECO touched no loop endpoint.

Shared multiplier operands
--------------------------

The two setup misses are the multiplier's operand registers, which sit with
the multiplier 400 to 600 um west of statistics and the scorer (register
centroids x = 537, 1138 and 902 um at global placement). Of the 6.5 ns path
from ``u_stats.sum_a[21]`` to ``u_mult.b_q[21]`` in ECO 1, 4.1 ns was weak
cells driving long wires (292 fF on the register, 126 fF on a ``nand4_1``).
With correlated parasitics the flow buffers those wires, and the path
starts the ECO at -0.21 ns instead of -2.90 ns. The rest is the distance.
Trial 4 tried a fence for the back end in the centre band and failed on
congestion (``trial-4.rst``).

The ECO of this run repaired setup to +0.059 ns on estimated parasitics for
the changed nets, and the reroute took 0.09 ns of it back. The ECO now
repairs to 0.12 ns.

Not done
--------

* The own checks of this run were made with the platform's cell Liberty,
  a change committed after the build (``ca937b0``).
* ``make signoff`` was not run as one target, so the views of this run were
  not built.

Final 3
-------

Final 3 (commit ``ca937b0``) added the SRAM buffers beside their tree
buffers and the 15% repair margins. At global route the flow read -0.269 ns
and -1.07 ns TNS (final 2: -0.450 and -3.80), hold +0.056 ns and no
overflow. It was stopped during detailed routing so that final 4, with the
clock-tree changes above, could use the cores.

Final 4
-------

Final 4 added the move of sinks beyond a macro (commit ``3f521b1``, then
``78fd59f`` from the tree on). Its first tree moved 29 loads onto one net,
past the fanout limit of 8, and was stopped at once. With the limit, the
second tree moved 2 groups and buffered 11, and global route read -0.303 ns,
-3.36 ns TNS and +0.059 ns hold. The project's clock report at global route
still gave 0.77 ns of skew::

   clk      slow  registers    5013    1.517    1.790    2.283    0.766
   SRAM clocks lead the register mean by 0.584 to 0.766 ns at the slow corner

The latest registers (candidate head, ``sab`` lane) sat behind a split
buffer that was fed from the far side of ``mom2`` through 393 fF of wire
(0.45 ns in the buffer's stage). A split buffer is now fed from a net on
its group's side one level up, and only where there is none it stands
beside its driver. In a test on final 2's tree this kept the latest register
at 1.87 ns against 1.97 ns. Final 4 was stopped during detailed routing, and
the release candidate started from a clean checkout with that change.
