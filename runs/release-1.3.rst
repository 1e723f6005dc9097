Release 1.3
===========

Release 1.3 adds the low-power build to release 1.2's two builds. It is the
MIN_COUNT design implemented anew from its RTL on the base's floorplan
files, with the leaves of its clock tree sized for their loads (``lp/``),
and it replaces the MIN_COUNT ECO build with the same abstract at 78.8 mW
against 89.3 mW at the workload. Its development is recorded in
``runs/lp-1.rst``.

The release commit is ``ec5afd5``. One clean build of that commit signed off
all three builds: ``signoff run --release`` ends in ``SIGNOFF PASS`` for
``dubbo_dca``, ``dubbo_dca-min_count`` and ``dubbo_dca-lp``, and the own
checks pass on all three. Later commits add this record, documents and a
port budget option to ``scripts/compare_liberty.py``, and change no build
input.

Release build
-------------

The build ran in a fresh clone of ``ec5afd5`` beside the checkout
(``/work/release-1.3``, lock copied in), from an empty build folder, with
``make signoff SIGNOFF_ARGS=--release``. That target makes the floorplan
files and the patched copy first, then runs the low-power build on 7
threads beside the base and the MIN_COUNT ECO build on 8, so the machine's
15 cores were in use and nothing else ran on it but short OpenSTA sessions
for the traces below. It started at 14:16 and ended at 16:11 (115 minutes),
with exit status 0.

.. list-table:: Stage times of the release build (wall clock)
   :header-rows: 1

   * - stage
     - base (8 threads)
     - MIN_COUNT ECO (8 threads)
     - low-power build (7 threads)
   * - synthesis
     - 0.7 min
     - 0.7 min (patched copy 3 s)
     - 0.8 min
   * - floorplan
     - 0.4 min
     - --
     - 0.5 min
   * - placement
     - 5.3 min
     - 0.3 min (cones, netlist) and 0.4 min
     - 5.5 min
   * - clock tree
     - 6.8 min
     - --
     - 7.7 min
   * - global route
     - 5.4 min
     - --
     - 6.9 min
   * - detailed route with the routed ECO
     - 38.6 min
     - 6.1 min, and 4.9 min for antennas
     - 53.1 min
   * - final report and GDS
     - 2.8 min
     - 2.7 min
     - 2.6 min
   * - RTL to GDS
     - 59.9 min
     - 15.1 min on the base's final database
     - 77.1 min
   * - views, ``signoff run``, own checks
     - 23 min (15:14 to 15:37)
     - 19 min (15:52 to 16:11)
     - 19 min (15:35 to 15:53)

The base's times come from the flow's logs, the others from the stage lists
(``build/eco/stages/times.txt`` and ``build/lp/stages/times.txt``). The
low-power build's detailed route (53 minutes against 49 in its development
build) ran while the base's routing and sign-off shared the machine. The
three builds took under two hours together, against the four hours of three
builds in series that review finding L5 expected.

Verdicts
--------

``signoff run signoff/dubbo_dca.toml --release``::

   N/A   frozen       the configuration freezes nothing
   PASS  rebuilt      7 of 7 items passed, 1 s
   PASS  lock         3 of 3 items passed, 1 s
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 23 s
   PASS  structure    7 of 7 items passed, 30 s
   PASS  placement    3 of 3 items passed, 38 s
   PASS  bench        16 of 16 items passed, 46 s
   PASS  antenna      1 of 1 items passed, 56 s
   PASS  grid         7 of 7 items passed, 86 s
   PASS  crossings    6 of 6 items passed, 90 s
   PASS  parasitics   3 of 3 items passed, 102 s
   PASS  electrical   19 of 19 items passed, 104 s
   PASS  slack        36 of 36 items passed, 105 s
   PASS  corners      12 of 12 items passed, 107 s
   PASS  equiv        6 of 6 items passed, 109 s
   PASS  coverage     3 of 3 items passed, 116 s
   PASS  macros       11 of 11 items passed, 117 s
   PASS  constrained  19 of 19 items passed, 164 s
   PASS  clocks       16 of 16 items passed, 164 s
   PASS  sdc          21 of 21 items passed, 165 s
   PASS  mutants      2 of 2 items passed, 165 s
   PASS  exceptions   3 of 3 items passed, 166 s
   PASS  gatesim      24 of 24 items passed, 214 s
   PASS  routing      6 of 6 items passed, 267 s
   PASS  power        4 of 4 items passed, 272 s
   PASS  rtl          6 of 6 items passed, 278 s
   PASS  ir           2 of 2 items passed, 401 s
   PASS  lvs          11 of 11 items passed, 465 s
   PASS  drc          3 of 3 items passed, 510 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS dubbo_dca: 31 passed; not applicable: frozen, levels, faults

``signoff run signoff/dubbo_dca_min_count.toml --release``::

   PASS  rebuilt      7 of 7 items passed, 0 s
   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 1 s
   PASS  placement    3 of 3 items passed, 32 s
   PASS  bench        16 of 16 items passed, 32 s
   PASS  size         2 of 2 items passed, 40 s
   PASS  structure    7 of 7 items passed, 41 s
   PASS  antenna      1 of 1 items passed, 51 s
   PASS  parasitics   3 of 3 items passed, 72 s
   PASS  grid         7 of 7 items passed, 73 s
   PASS  electrical   19 of 19 items passed, 75 s
   PASS  slack        36 of 36 items passed, 76 s
   PASS  crossings    6 of 6 items passed, 78 s
   PASS  corners      12 of 12 items passed, 80 s
   PASS  equiv        6 of 6 items passed, 110 s
   PASS  macros       11 of 11 items passed, 119 s
   PASS  mutants      2 of 2 items passed, 131 s
   PASS  clocks       16 of 16 items passed, 134 s
   PASS  constrained  19 of 19 items passed, 134 s
   PASS  sdc          21 of 21 items passed, 139 s
   PASS  exceptions   3 of 3 items passed, 139 s
   PASS  frozen       9 of 9 items passed, 164 s
   PASS  coverage     3 of 3 items passed, 180 s
   PASS  gatesim      24 of 24 items passed, 194 s
   PASS  routing      6 of 6 items passed, 242 s
   PASS  rtl          6 of 6 items passed, 248 s
   PASS  power        4 of 4 items passed, 252 s
   PASS  ir           2 of 2 items passed, 400 s
   PASS  lvs          11 of 11 items passed, 454 s
   PASS  drc          3 of 3 items passed, 494 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        7 of 7 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS dubbo_dca-min_count: 32 passed; not applicable: levels, faults

``signoff run signoff/dubbo_dca_lp.toml --release``::

   N/A   frozen       the configuration freezes nothing
   PASS  rebuilt      7 of 7 items passed, 0 s
   PASS  lock         3 of 3 items passed, 1 s
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 23 s
   PASS  placement    3 of 3 items passed, 24 s
   PASS  structure    7 of 7 items passed, 28 s
   PASS  bench        16 of 16 items passed, 36 s
   PASS  antenna      1 of 1 items passed, 48 s
   PASS  grid         7 of 7 items passed, 65 s
   PASS  crossings    6 of 6 items passed, 72 s
   PASS  parasitics   3 of 3 items passed, 78 s
   PASS  electrical   19 of 19 items passed, 80 s
   PASS  equiv        6 of 6 items passed, 81 s
   PASS  slack        36 of 36 items passed, 82 s
   PASS  corners      12 of 12 items passed, 84 s
   PASS  macros       11 of 11 items passed, 104 s
   PASS  coverage     3 of 3 items passed, 133 s
   PASS  constrained  19 of 19 items passed, 151 s
   PASS  clocks       16 of 16 items passed, 151 s
   PASS  sdc          21 of 21 items passed, 152 s
   PASS  exceptions   3 of 3 items passed, 152 s
   PASS  mutants      2 of 2 items passed, 181 s
   PASS  gatesim      24 of 24 items passed, 184 s
   PASS  routing      6 of 6 items passed, 239 s
   PASS  power        4 of 4 items passed, 249 s
   PASS  rtl          6 of 6 items passed, 251 s
   PASS  ir           2 of 2 items passed, 393 s
   PASS  lvs          11 of 11 items passed, 441 s
   PASS  drc          3 of 3 items passed, 486 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        4 of 4 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS dubbo_dca-lp: 31 passed; not applicable: frozen, levels, faults

The own checks passed on all three builds in the same run: ``xcheck``, the
clock report, ``loop-slack`` and ``no-topmetal2`` on each, ``utilization``
on the base (56.60%) and the low-power build (56.25%), the view checks
(``make views``, ``make eco-views``, ``make lp-views``: every hand-off SDC
within 0.000 ps of the working one, and the black-box check of each build's
models within 2.290, 2.352 and 2.730 ps) and ``SCAN PASS`` through all
eight chains of each final netlist. ``runs/signoff.csv`` did not change:
the ``record`` group of each configuration found every figure equal to its
rows, those of the low-power build included, which its development build
wrote.

Reproduced builds
-----------------

Every view of the three builds has the checksum of the build it repeats
(``manifest.txt`` of each views folder): the base and the MIN_COUNT build
those of release 1.2's build (``runs/release-1.2.rst``), GDS and SPEF
included, and the low-power build those of its development build 1
(``runs/lp-1.rst`` gives the GDS, Liberty and SDC, and the development
build's folder, still on this machine, the netlists and SPEF). The
development build had
run in the main checkout beside release 1.2's base and MIN_COUNT databases.
Its stages read only the patched copy and the base's floorplan files, which
this build made again from the committed files with the same content.
Every figure of ``runs/lp-1.rst`` therefore holds for the release, and the
power report of ``make lp-power`` on this build equals the development
build's line by line.

The table is written from the three manifests by ``scripts/checksum_table.py``
(``python3 scripts/checksum_table.py base=build/flow/views/manifest.txt ...``).
It replaces a typed table whose base ``dubbo_dca.pg.v`` entry ended in 0
instead of d.

.. list-table:: View checksums (sha256, first 16 digits)
   :header-rows: 1

   * - view
     - base
     - MIN_COUNT ECO build
     - low-power build
   * - ``dubbo_dca.gds`` (dates fixed)
     - ``5c9cb17d3079eaf7``
     - ``d8d9a551d66b3767``
     - ``454bc10e466cafde``
   * - ``dubbo_dca.v``
     - ``311cc3e8adc9df86``
     - ``25a7263be97b879e``
     - ``acb7415467c7faf5``
   * - ``dubbo_dca.pg.v``
     - ``3ba0560a25a7303d``
     - ``d16e45d17f834dda``
     - ``f8a1f68d5e085c95``
   * - ``dubbo_dca_slow.spef``
     - ``a96ac766e697124c``
     - ``351fa366ee9467b0``
     - ``2ede70e9bbb0a71b``
   * - ``dubbo_dca_fast.spef``
     - ``e6af79b2fd604c77``
     - ``9eddb29f4b2ade47``
     - ``4664410a35e43480``
   * - ``dubbo_dca.lef``
     - ``dc84eacffe96dacc``
     - ``dc84eacffe96dacc``
     - ``dc84eacffe96dacc``
   * - ``dubbo_dca_func_slow.lib``
     - ``c75fad58d0f88e65``
     - ``a7d96b93f72a9d43``
     - ``dfbea355de62ebb4``
   * - ``dubbo_dca_func_fast.lib``
     - ``8b7d04d96b592872``
     - ``8a7ff93b06d99e0f``
     - ``ceae9523346ab217``
   * - ``dubbo_dca_shift_slow.lib``
     - ``8ac621f6aa56016e``
     - ``a1fa00eeb10d8745``
     - ``a8d96e8a89428a25``
   * - ``dubbo_dca_shift_fast.lib``
     - ``8ac67a85b3390487``
     - ``30f51ef9e4fd1ed7``
     - ``50965cc1feac1c96``
   * - ``dubbo_dca_func.sdc``
     - ``b11f2bd22e4b4dbf``
     - ``6b0c8b7d80a6c133``
     - ``56a107dafa885109``
   * - ``dubbo_dca_shift.sdc``
     - ``adb3df3e72583538``
     - ``c744f6870af04bf6``
     - ``43e93eae684d3aa6``

The base's fast SPEF was not listed in release 1.2's record, but equals
release 1.2's build folder, which is still on this machine. The three LEFs
are one file, release 1.1's ``views/dubbo_dca.lef``.

Timing
------

.. list-table:: Worst slack at sign-off (ns), setup and hold
   :header-rows: 1

   * - mode, corner
     - base
     - MIN_COUNT ECO build
     - low-power build
   * - func, slow
     - +0.090, +0.076
     - +0.084, +0.075
     - +0.061, +0.081
   * - func, typical
     - +1.551, +0.112
     - +1.566, +0.111
     - +1.546, +0.084
   * - func, fast
     - +2.360, +0.029
     - +2.376, +0.029
     - +2.366, +0.019
   * - shift, slow
     - +5.803, +0.213
     - +5.739, +0.222
     - +5.549, +0.210
   * - shift, typical
     - +6.339, +0.112
     - +6.304, +0.111
     - +6.199, +0.116
   * - shift, fast
     - +6.648, +0.029
     - +6.628, +0.029
     - +6.570, +0.034

The worst paths, from each configuration's ``timing/<mode>/<corner>/sta.tsv``:

* Setup, func, slow: ``cand_tready`` to an entry gate of the candidate FIFO
  (base), ``u_stats.moment_a[24]`` to ``u_mult.b_q[24]`` (MIN_COUNT) and
  ``u_stats.step[25]`` to ``u_mult.b_q[25]`` (low-power). At the typical and
  fast corners ``cand_tready`` to ``u_cand_out.cand_room`` or the entry gate
  in all three.
* Hold, func, fast: ``u_stats.sum_ab[11]`` to the moment bank's scan input
  ``drain_sab[2]/SCD`` (base and MIN_COUNT) and
  ``u_moment_bank.sb_lane.total[10]`` to ``mom4``'s ``B_DIN[10]``
  (low-power). At the slow corner the worst holds are SRAM data inputs of
  ``mom3`` (base and MIN_COUNT, ``count_f1[4]`` to ``B_DIN[26]``) and
  ``mom4`` (low-power, ``taint_f1`` to ``B_DIN[24]``).
* Shift: ``u_reg_cdc.held_wdata`` to ``u_reg_cdc.wdata`` for setup in all
  three, and scan inputs for hold.
* Recovery is +0.343, +0.349 and +0.178 ns at the slow corner, and removal
  +0.254, +0.254 and +0.273 ns at the fast corner.

The accumulate loop has +0.302, +0.288 and +0.177 ns with no exception
(``make loop-slack``). The hold repair placed 242 delay cells in the base,
which the MIN_COUNT build keeps, and 273 in the low-power build.

Clock tree
----------

The clock report of each build (``make clock-report``, ``eco-checks`` and
``lp-checks``, on sign-off's extraction)::

   build       clock    corner sinks       count      min     mean      max     skew
   base        clk      slow  registers    5106    1.533    1.731    1.959    0.426
   base        clk      fast  registers    5106    0.684    0.771    0.882    0.198
   base        cfg_clk  slow  registers      84    0.425    0.433    0.439    0.014
   MIN_COUNT   clk      slow  registers    5119    1.543    1.744    1.971    0.428
   MIN_COUNT   clk      fast  registers    5119    0.691    0.779    0.890    0.199
   MIN_COUNT   cfg_clk  slow  registers      84    0.430    0.437    0.447    0.017
   low-power   clk      slow  registers    5119    1.562    1.760    2.002    0.440
   low-power   clk      fast  registers    5119    0.688    0.775    0.918    0.230
   low-power   cfg_clk  slow  registers      84    0.422    0.428    0.434    0.012

The low-power build's mean ``clk`` insertion is 16 ps over the MIN_COUNT
build's at the slow corner and 4 ps under it at the fast corner, within the
50 ps that its clock report holds it to. Each SRAM's lead over the register
mean at the slow corner (the earlier of its two clock pins, from an OpenSTA
session on each sign-off database and extraction):

.. list-table:: SRAM clock lead, slow corner (ns)
   :header-rows: 1

   * - macro
     - base
     - MIN_COUNT ECO build
     - low-power build
   * - ``lb0``
     - 0.575
     - 0.577
     - 0.622
   * - ``lb1``
     - 0.591
     - 0.594
     - 0.642
   * - ``mom0``
     - 0.597
     - 0.600
     - 0.624
   * - ``mom1``
     - 0.596
     - 0.597
     - 0.621
   * - ``mom2``
     - 0.590
     - 0.590
     - 0.633
   * - ``mom3``
     - 0.511
     - 0.514
     - 0.521
   * - ``mom4``
     - 0.518
     - 0.521
     - 0.525
   * - class memory
     - 0.598
     - 0.599
     - 0.532
   * - range, fast corner
     - 0.211 to 0.263
     - 0.212 to 0.264
     - 0.195 to 0.283

Every lead lies within the specification's 0.5 to 0.8 ns. ``mom3`` and
``mom4`` have the least in all three builds. The class memory's lead is
67 ps smaller in the low-power build than in the MIN_COUNT build (0.532
against 0.599 ns), and why was not traced.

Scan chains
-----------

All eight chains shifted with no wrong bit in each build (``make
scan-check``): 730, 729, 730, 729, 730, 729, 729 and 84 flops in the base
(5,190), 730, 729, 742, 729, 730, 729, 730
and 84 in the MIN_COUNT build (5,203), and 732, 731, 731, 732, 731, 731, 731 and 84
in the low-power build (5,203), whose chains are stitched anew at its
placement.

Power
-----

``make lp-power`` on this build gives the MIN_COUNT build and the
low-power build at their own sign-off extraction and workload activity
(``scripts/clock_power.tcl``, 0.2 mW under sign-off's totals because it
leaves the ports unloaded).

.. list-table:: Power at the workload, typical corner (mW)
   :header-rows: 1

   * - group
     - MIN_COUNT build
     - low-power build
   * - clock network
     - 25.02
     - 14.76
   * - sequential
     - 20.22
     - 20.07
   * - combinational
     - 6.30
     - 6.12
   * - macros
     - 37.62
     - 37.62
   * - total
     - 89.16
     - 78.56
   * - total at sign-off (``power_mw``)
     - 89.34
     - 78.76

.. list-table:: Clock network by tree (mW)
   :header-rows: 1

   * - tree
     - workload rate
     - MIN_COUNT build
     - low-power build
   * - ``clk`` ungated
     - 1.00
     - 19.39
     - 11.26
   * - window
     - 0.74
     - 2.54
     - 1.52
   * - correlator sums
     - 0.65
     - 1.47
     - 0.99
   * - correlator products
     - 0.65
     - 0.74
     - 0.38
   * - divider
     - 0.21
     - 0.18
     - 0.09
   * - multiplier (three trees)
     - 0.16
     - 0.37
     - 0.19
   * - other gated trees, each under 5%
     - --
     - 0.15
     - 0.14
   * - ``cfg_clk``
     - 50 MHz
     - 0.20
     - 0.20

.. list-table:: Clock network by role and buffer size (cells, mW)
   :header-rows: 1

   * - role
     - MIN_COUNT build
     - low-power build
   * - leaves
     - 1,076 buf_16, 32 buf_8, 3 buf_2: 17.31
     - 422 buf_16, 60 buf_8, 634 buf_4, 4 buf_2: 8.39
   * - trunk
     - 286 buf_16, 10 buf_2: 5.79
     - 298 buf_16, 2 buf_4, 18 buf_2: 5.51
   * - load cells
     - 47 buf_16, 70 buf_8, 390 inverters: 1.82
     - 22 buf_16, 1 buf_8, 1 buf_1, 509 inverters: 0.76
   * - clock gates
     - 42: 0.11
     - 42: 0.11
   * - total
     - 25.04
     - 14.77

The sizing rule (specification, clock tree of the low-power build) made 634
leaves ``buf_4`` and 60 ``buf_8``, shrank the leaf nets' load cells to
inverters, and kept the trunk, the SRAM feeders and the rarely clocked gated
trees. It saved 10.3 mW of clock power: 8.9 mW in the leaves, 1.1 mW in the
load cells and 0.3 mW in the trunk's lighter loads. The total fell from
89.3 to 78.8 mW against the goal of 80.0 mW.

Picture
-------

.. image:: lp-1.png

The GDS equals the development build's, so the picture of ``runs/lp-1.rst``
stands for the release (``make lp-picture``, clock network in red and its
nets as straight runs in blue).


Port budgets of the low-power models
------------------------------------

``scripts/compare_liberty.py --budgets`` holds one Liberty model to the
port budgets of a limits file: each input's setup and hold requirement and
each output's clock-to-output delay at the 10 fF port load, with the clock
uncertainty, against the budget counted from the block's mean register
insertion, which is taken 5% late or early, whichever is worse for the
check. It was run on the four ``func`` and the two ``shift`` models of the
low-power build with the mean insertions of its clock report (``clk``
1.760 and 0.775 ns, ``cfg_clk`` 0.428 and 0.189 ns)::

   python3 scripts/compare_liberty.py --budgets signoff/dubbo_dca.limits.toml \
       --insertion clk=1.760 --insertion cfg_clk=0.428 lp/views/dubbo_dca_func_slow.lib

   inputs on clk, 3.2 ns              setup       +0.037   cand_tready
   outputs on clk, 3.2 ns             hold        +0.129   cand_tdata[11]
   no budget: cfg_rst_n (cfg_clk) cfg_rst_n (clk) rst_n (cfg_clk) rst_n (clk)
   PASS 24 port groups and checks, 0 below zero

Every port passes at both corners and in both modes. The least margins are
``cand_tready``'s setup at the slow corner (+0.037 ns) and the candidate
outputs' hold at the fast corner (+0.034 ns at ``cand_tdata[11]``). The
MIN_COUNT build's models give +0.020 and +0.048 ns there. A copy of the
limits file with the candidate budget at 3.3 ns made the check fail on
``cand_tready`` (-0.063 ns, exit status 1), and a run without the
``cfg_clk`` insertion stopped with an error. The integration notes give the
margins of each interface. The two reset inputs have no budget in the
limits and are not checked.

Causes traced
-------------

Three causes that ``runs/lp-1.rst`` left open were traced on the databases
of low-power build 1 and release 1.2, with OpenSTA sessions that load each
stage's database with its own parasitics (the placement estimate at CTS,
the global route's estimate, and the routed ECO's first extraction of the
routed layout, read onto the global route's database, whose netlist is the
same but for the 18 antenna diodes of the detailed route).

Correlator products early after routing
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The mean ``clk`` arrival of the 146 registers under the correlator's
product gate, against the mean of all 5,134 ``clk`` registers (slow
corner):

.. list-table::
   :header-rows: 1

   * - database, parasitics
     - all registers
     - product registers
     - offset
   * - CTS, placement estimate
     - 1.753 ns
     - 1.660 ns
     - -0.092 ns
   * - global route, its estimate
     - 1.813 ns
     - 1.702 ns
     - -0.111 ns
   * - routed, before the ECO (first extraction)
     - 1.752 ns
     - 1.566 ns
     - -0.187 ns
   * - sign-off, after the ECO's delay buffer
     - 1.758 ns
     - 1.676 ns
     - -0.082 ns

Two things add up to the shift.

* The balance step at CTS judges the gates first and the leaves after, and
  its leaf pass delayed 18 leaves, which raised the register mean from
  1.729 to 1.747 ns. The product gate was within 80 ps of the first mean
  and was left alone, so it was already 92 ps early when the stage ended.
* The product gate, a ``sg13g2_slgcp_1``, stands 195 um from the root
  buffer of its tree, which the tree builder put at the middle of the
  product registers. Its output net is estimated at 34.3 fF of wire and
  extracted at 25.0 fF, so once routed the gate is 45 ps faster, the root
  buffer 27 ps faster with the sharper slew, and the path from the clock
  root to the gate 21 ps faster. The net runs straight on Metal2 under the
  tree's double-spacing rule and extracts at 0.13 fF/um, against the
  0.177 fF/um of the flow's clock wire estimate, which was fitted on signal
  nets. Summed over the 1,435 buffer-driven clock nets the estimate and the
  extraction agree (33.46 and 33.49 pF), but the 42 clock gate nets
  extract at 0.73 of their estimate. Only the product gate's net is long (the other gate nets are 4
  to 13 um), and at a slew of 0.33 ns from a size-1 gate the error counts.

The fix we would make is in the clock stage: place each clock gate beside
the root buffer of its own tree, so that no size-1 gate drives a long wire,
and run the balance's gate pass again after its leaf pass against the new
mean. A clock wire estimate fitted on the tree's own nets would remove the
rest. The routed ECO's balance (``lp/scripts/route_eco.tcl``) now puts a
delay buffer ahead of the gate on the extraction, which left the products
82 ps early at sign-off, and the register skew at 0.440 ns.

Scan-enable net left over the slew limit
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The net is ``net24725``: ``fanout24726``, a ``sg13g2_buf_1``, drives four
scan-enable buffers and one flop's ``SCE`` pin, from y = 1,245 um across
the ``mom0`` strip to y = 750 um, with 418 fF of load at the slow corner. Its
loads see 2.69 ns of slew against the limit of 2.507 ns.

The functional SDC holds ``scan_en`` at 0 by case analysis (the shift SDC
at 1), and ``repair_design`` leaves a net that the SDC holds constant
alone. ``flow/scripts/scan_stitch.tcl`` builds the scan-enable tree at
placement with the case analysis lifted for that reason, but no later
repair sees the net, while sign-off's slew check counts every pin. On the
routed database with its first extraction, ``repair_design`` with the ECO's
margins found 5 slew violations and left the net at 2.69 ns; with
``unset_case_analysis`` on ``scan_en`` it found 6, made ``fanout24726`` a
``buf_2`` and brought the slew at ``fanout24651/A`` to 0.66 ns (on the
placement estimate for the changed net, which reads 0.19 pF where the
routed wire, which runs round the strip, read 0.41 pF).

The fix we would make is to lift the case analysis on ``scan_en`` around
every ``repair_design`` after placement, in the global route stage and in
each round of the routed ECO, as the scan stitch does. Build 1 makes the
driver a ``buf_8`` after the repair instead.

Load cells on trunk nets in the balance
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The leaf pass of ``flow/scripts/clock_balance.tcl`` treats any clock net
with a register load as a leaf, and it counts every load that is not a
buffer, a clock gate or a macro as a register, so the tree builder's
inverter load cells count too. It then delays the net's driver, which moves
every register below the net.

The base and the MIN_COUNT build have the same 390 inverter load cells: 357
on leaf nets, 31 on nets that also drive buffers, and 2 alone on a net. The
base's leaf pass delayed 10 nets by one ``buf_2`` each (138 to 197 ps):

.. list-table::
   :header-rows: 1

   * - nets
     - loads the pass took for registers
     - effect at sign-off (base)
   * - ``clknet_6_63_0_clk_regs``, ``clknet_6_53_0_clk_regs``
     - one inverter load cell, the net's only load
     - no register moved, two buffers spent
   * - ``clknet_4_7__leaf`` of the window gate
     - one inverter load cell, beside five buffers
     - the 35 window registers below arrive at 1.818 ns, 88 ps after the
       mean (1.730 ns), where they would be about 54 ps before it
   * - three window and split nets
     - an inverter load cell and one to three registers, beside three or
       four buffers
     - the registers on the net stand on the inverter's net and arrive with
       it, so the decision was theirs, and the registers below moved too
   * - four window and split nets
     - one or two registers, beside four to six buffers, no inverter
     - the same

So one inverter did move real leaves, 35 registers by 142 ps, in both
released builds, and the same pass moves a whole subtree for a register on
a trunk net. The 26 registers under ``clknet_split_1128125`` arrive at
1.902 ns on average, 57 ps before the latest register of the block.
Neither case breaks a limit: the skew is 0.426 ns in the base and 0.428 ns
in the MIN_COUNT build, of 0.45 ns. The fix we would
make is to count only sequential cells as registers, and to delay a
register on a trunk net by a buffer ahead of its own clock pin rather than
ahead of the net's driver. The low-power build keeps load cells on trunk
nets as built (28 of its 509 inverters), so the same pass applies there.

Not run or not checked
----------------------

* The kit's extra DRC rules are left out in all three configurations
  (``[decks] extra_rules = false``), as in releases 1.1 and 1.2.
* The low-power build's thinnest margins are the register skew (0.440 ns of
  0.45 ns), fast hold (+0.019 ns), the class memory's ``A_DOUT[43]`` at
  63.04 of 64 fF, ``mom0``'s ``B_ADDR[4]`` at 0.589 of 0.595 ns of slew,
  and ``cand_tready``'s setup against its budget in the models (+0.037 ns
  with the insertion taken 5% late).
* The three causes above were traced, and the fixes that they suggest were
  not made in this release: no flow file changed. The trace sessions are
  not part of the flow, and their scripts are not committed.
* The SRAM leads by macro come from a session of the same kind, not from
  ``make clock-report``, which gives only the range.
* The budget check counts each budget from the mean insertion that the
  clock report gives. How the chip's own tree reaches the four copies'
  ``clk`` pins, and whether a chip timer reads ``min_delay_flag``, is not
  checked here.
