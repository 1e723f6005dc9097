Release 1.2
===========

Release 1.2 is release 1.1's design together with the MIN_COUNT ECO build:
the first change after hand-off, made as a functional ECO on release 1.1's
routed database. A scored contact with fewer pixels than ``MIN_COUNT``
(0x34) is scored and sent as before and leaves its class unchanged. Only
the ECO build has the register, and release 1.1's design reads 0x34 as 0.

The release commit is ``2631e0e``. Both configurations end ``signoff run
--release`` in ``SIGNOFF PASS`` on that build, and the project's own checks
pass on both builds.

Release build
-------------

The build ran in a fresh clone beside the checkout (``/work/release-1.2``,
lock judged), on 8 threads, from an empty build folder:

#. ``make final`` at ``8b8a926``: the base flow from the RTL, 51.7 minutes.
#. ``make signoff SIGNOFF_ARGS=--release`` after the clone moved to
   ``842598d`` redid synthesis and began the floorplan, although every stage
   was kept by content: the flow's ``clock_period.txt``, a synthesis input,
   was dated after the kept results. It was stopped, ``scripts/stage_dates.py``
   now dates kept results from the present (``124c32d``), and the run
   started again with every flow stage kept. Before its ECO stages began,
   the clone moved to ``1e42165``, which fills the sites of removed gates
   (finding E7), so the ECO stages ran with it. ``dubbo_dca`` ended in
   ``SIGNOFF PASS`` (31 passed) and ``dubbo_dca-min_count`` failed only
   ``rebuilt`` and ``record`` (no committed views, no rows in
   ``runs/signoff.csv``). The own checks passed on both builds.
#. The ECO build's Liberty and SDC views were committed (``bb54ea8``), and
   ``signoff run signoff/dubbo_dca_min_count.toml --record`` on the same
   build ended in ``SIGNOFF PASS`` and wrote the rows, committed in
   ``2631e0e``.
#. The clone moved to ``2631e0e`` and ``make signoff
   SIGNOFF_ARGS=--release`` ran again. Every stage of both builds was kept
   by content, and both sign-off runs and all own checks ran again.

Verdicts
--------

``signoff run signoff/dubbo_dca.toml --release`` on ``2631e0e``::

   N/A   frozen       the configuration freezes nothing
   PASS  rebuilt      7 of 7 items passed, 1 s
   PASS  lock         2 of 2 items passed, 1 s
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 23 s
   PASS  structure    7 of 7 items passed, 26 s
   PASS  placement    3 of 3 items passed, 36 s
   PASS  bench        16 of 16 items passed, 38 s
   PASS  antenna      1 of 1 items passed, 60 s
   PASS  crossings    6 of 6 items passed, 66 s
   PASS  parasitics   3 of 3 items passed, 86 s
   PASS  grid         7 of 7 items passed, 88 s
   PASS  electrical   19 of 19 items passed, 88 s
   PASS  slack        36 of 36 items passed, 92 s
   PASS  equiv        6 of 6 items passed, 93 s
   PASS  corners      12 of 12 items passed, 94 s
   PASS  coverage     3 of 3 items passed, 107 s
   PASS  macros       11 of 11 items passed, 110 s
   PASS  constrained  19 of 19 items passed, 152 s
   PASS  clocks       16 of 16 items passed, 152 s
   PASS  mutants      2 of 2 items passed, 152 s
   PASS  sdc          21 of 21 items passed, 153 s
   PASS  exceptions   3 of 3 items passed, 153 s
   PASS  gatesim      24 of 24 items passed, 180 s
   PASS  rtl          6 of 6 items passed, 240 s
   PASS  routing      6 of 6 items passed, 245 s
   PASS  power        4 of 4 items passed, 246 s
   PASS  ir           2 of 2 items passed, 385 s
   PASS  lvs          11 of 11 items passed, 434 s
   PASS  drc          3 of 3 items passed, 468 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS dubbo_dca: 31 passed; not applicable: frozen, levels, faults

``signoff run signoff/dubbo_dca_min_count.toml --release`` on ``2631e0e``::

   PASS  rebuilt      7 of 7 items passed, 1 s
   PASS  lock         1 of 1 items passed, 1 s
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 28 s
   PASS  placement    3 of 3 items passed, 37 s
   PASS  bench        16 of 16 items passed, 38 s
   PASS  structure    7 of 7 items passed, 41 s
   PASS  antenna      1 of 1 items passed, 52 s
   PASS  grid         7 of 7 items passed, 71 s
   PASS  parasitics   3 of 3 items passed, 74 s
   PASS  electrical   19 of 19 items passed, 78 s
   PASS  slack        36 of 36 items passed, 81 s
   PASS  corners      12 of 12 items passed, 81 s
   PASS  crossings    6 of 6 items passed, 82 s
   PASS  equiv        6 of 6 items passed, 109 s
   PASS  macros       11 of 11 items passed, 119 s
   PASS  constrained  19 of 19 items passed, 140 s
   PASS  clocks       16 of 16 items passed, 142 s
   PASS  mutants      2 of 2 items passed, 142 s
   PASS  sdc          21 of 21 items passed, 143 s
   PASS  exceptions   3 of 3 items passed, 144 s
   PASS  frozen       9 of 9 items passed, 177 s
   PASS  coverage     3 of 3 items passed, 182 s
   PASS  gatesim      24 of 24 items passed, 198 s
   PASS  power        4 of 4 items passed, 239 s
   PASS  routing      6 of 6 items passed, 264 s
   PASS  rtl          6 of 6 items passed, 268 s
   PASS  ir           2 of 2 items passed, 393 s
   PASS  lvs          11 of 11 items passed, 471 s
   PASS  drc          3 of 3 items passed, 509 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        7 of 7 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS dubbo_dca-min_count: 32 passed; not applicable: levels, faults

The own checks passed on both builds in the same run: ``xcheck``,
``utilization`` (base), ``clock-report``, ``loop-slack``, ``no-topmetal2``,
the view checks (``make views``, ``make eco-views``) and ``SCAN PASS``
through all eight chains of each final netlist.

The change
----------

``eco/min_count.patch`` holds the whole change, and make applies it to a
copy of ``rtl/``, ``tb/``, ``model/`` and ``design.json`` under
``build/eco/src``, where the patched case generator writes the cases again.
Release 1.1's files stay as they are, and the lock holds ``rtl/`` and
``tb/`` to them.

* RTL (five files): ``MIN_COUNT`` in ``dca_regs`` beside ``FORGET``
  (12 enable flops and a read-mux entry), one registered bit in the scorer
  taken with k at score start (``count < min_count``, on the contact gate),
  and in the class model only the memory enable register held low on a
  kept contact's write steps. Address, write data and the write-data gate's
  enable are unchanged.
* Model and cases: the register and the update rule, two model tests, and a
  ``min_count`` case of five scans (small contacts at a limit of 12,
  back-to-back contacts of one class with and without a ``CLASS_HI`` write
  between them, ``MIN_COUNT`` raised and lowered while a contact is scored,
  n = 4,094 and 4,095 at a limit of 4,095, and the limit back at 0). The
  generator checks each scan against a model with the old rule and stops if
  the two agree. The register case's unmapped read moves from 0x34 to 0x38.
* Testbench: ``+cases=DIR``, ``+stalls`` and a wait for both streams to pass
  a given entry, which places the ``MIN_COUNT`` write 16 to 18 cycles into
  a contact's scoring. The resets run writes ``MIN_COUNT`` before each
  ``rst_n`` in traffic and reads 0 after it.
* Run list: ``+test=stalls +seed=2`` became ``+test=min_count +stalls
  +seed=2``, because the bench allows twelve runs. The new run keeps that
  run's stall pattern and clock phase, and ``stalls.hex`` still runs under
  seed 1.

The new run on release 1.1's RTL
--------------------------------

The patched testbench and cases were run once on release 1.1's RTL. Eleven
runs pass and ``min_count`` fails at the bench's error limit::

   ERROR at 1244.042 ns, cycle 174: register 34 reads 00000000, expected 00000fff
   ERROR at 1644.042 ns, cycle 230: register 36 reads 00000000, expected 00000123
   ERROR at 2244.042 ns, cycle 314: register 34 reads 00000000, expected 00000123
   ERROR at 35856.411 ns, cycle 5021: record 18 is 17f451a55a55500c, expected 07f451a55a55500c
   ERROR at 36349.209 ns, cycle 5090: record 20 is 107c4fe02a580004, expected 007c4fe02a580004
   ERROR at 40005.913 ns, cycle 5602: record 29 is 050d32941a990010, expected 150d32941a990010
   ERROR at 40648.693 ns, cycle 5692: record 30 is 014267665a199005, expected 114267665a199005
   ERROR at 50776.049 ns, cycle 7110: record 41 is 11105ed01912a00c, expected 01105ed01912a00c
   ERROR at 52425.851 ns, cycle 7341: record 45 is 013665b017780004, expected 113665b017780004
   ERROR at 54484.042 ns, cycle 7629: register 1c reads 0002aea1, expected 0002ab54
   BENCH FAIL

The first three are the missing register. The rest are candidate bits and a
class word that differ because release 1.1 updates the class after every
scored contact. On the patched RTL all twelve runs pass, coverage reaches
100% of lines and 99.8% of branches (the one branch left is the scan bypass
of the reset synchronizer, as before), and all 30 and 20 drawn mutants are
caught.

How the ECO is built
--------------------

The ECO starts from the base's final database (``build/flow``, release 1.1's
layout rebuilt by the same make run) and runs as stages of its own
(``eco/eco.mk``). Each saves its database, and ``eco/stage.py`` keeps a
stage whose inputs, and those of every stage before it, have the same
content.

.. list-table:: ECO stages (release build, 8 threads)
   :header-rows: 1

   * - stage
     - work
     - wall time
   * - synthesis
     - the patched copy with the base's synthesis settings
     - 41 s
   * - cones
     - input cones of the 13 new and 13 changed registers (the read data's
       low 12 bits and the class memory enable) in the patched netlist,
       ending at registers, clock gates and ports, ABC's buffers followed
       through: 276 gates
     - 6 s
   * - netlist
     - the cones copied into a copy of the base's final database by register
       name, the old cones' 94 gates removed once they had no load, the new
       flops made scan flops and stitched beside their nearest chain flop,
       each new flop on the nearest leaf of its own tree with room, gate
       inputs tapped from the nearest net of a register's buffer tree, and 24
       loads over 300 um away fed through a buffer of their own
     - 12 s
   * - place
     - fill taken out, every start cell locked, detailed placement of the 313
       new cells, repair of slew, capacitance and fanout with every untouched
       net held (23 buffers), fill put back under its own name
     - 26 s
   * - route
     - wires of the touched nets removed, global route of the nets without
       wires, detailed route with the clock nets' spacing rule lifted
     - 333 s
   * - antennas
     - a diode in place of fill at each violating gate (10 on 10 nets), the
       nets routed again
     - 264 s
   * - final
     - the flow's final report and GDS merge on the routed database
     - 170 s

The ECO's stages took 14.3 minutes (with 3 s for the patched copy), against
51.7 minutes for the base flow from the RTL in the same release build
(``make final``, synthesis to final report).

Router trial
~~~~~~~~~~~~

Run ECO 1 had stopped the router on its own wires read from a saved
database (DRT-1010, 300,000 shorts). Before the first ECO run, the router was
tried on a copy of release 1.1's final database with the wires of nine nets
of the scorer and register file removed (8 threads):

* Incremental global route and detailed route, as the flow runs them: no
  DRT-1010, 255 violations in the first pass and none after the fourth, in
  4.4 minutes. The wires of 163 nets changed, 130 of them clock nets, and 84
  of those in shape: the router took the clock nets' wires for breaks of
  their double-spacing rule (CTS_NDR) and moved them.
* With that rule lifted while the router ran and set again after it: the
  same nine nets routed clean in 3.1 minutes, and no untouched net changed
  shape. The 126 clock nets with the rule were written back with their
  wires marked TAPER in place of the rule, which changes no shape because
  the rule's widths are the layers' own. Sign-off's frozen check counted
  130 nets rerouted. The release build did move untouched nets (see
  `Nets rerouted by the ECO`_).

The ECO therefore routes with the rule lifted, and the ``nets_rerouted``
goal was set from this trial at 2% of the 51,653 nets. In the first ECO run
the incremental global route, started in a new session, had no blockages
loaded and led four count nets over the SRAMs into their supply pins (158
shorts that no pass removed). The full global route, which routes only the
nets without wires, replaced it.

Placement of the change
~~~~~~~~~~~~~~~~~~~~~~~

The first two ECO runs missed setup, and both misses came from where the
new gates stood:

* Each gate at the mean of the cells its nets reach: the comparator of the
  kept-class bit stood between the register file and statistics, in a
  channel between two SRAM pairs, and took its count bits straight off the
  count registers. The kept bit missed by 0.749 ns and the reciprocal's
  divisor registers, behind the now heavier count nets, by up to 0.271 ns
  (timed on the views' extraction).
* Each cone at its own register: the class memory enable's gates stood
  beside that register, so a scorer step flop 806 um away drove them
  directly (190 fF), and ten write-data paths of the class memory missed
  by up to 0.818 ns at sign-off.

The kept bit now starts beside the scorer's copy of the count, on a leaf
of the contact gate with room, a gate takes a register's output from the
nearest net of its buffer tree, and a load that still lies over 300 um away
gets a buffer beside that net. A signed-off net then gains only a short
stub. On release 1.1's layout this gave setup +0.084 ns and hold
+0.029 ns at sign-off before the release build.

The base build
--------------

The base is built by the flow at the release commit, which differs from
release 1.1's in the route ECO's handling of a repair that stops on RSZ-0074
(``d769aeb``), in make variables for the ECO build's scan check, in the
dates of the hand-off GDS and SPEF, and in how kept stages are dated. On this design the repair does not stop,
and every stage result equals release 1.1's: the final netlist, DEF and SDC
of the flow and the LEF, both netlists, the four Liberty models and both
SDC views have release 1.1's checksums (``runs/release-1.1.rst``). The base
is signed off again in the same build.

Hand-off views without a date
-----------------------------

The GDS writer stamps the library and each of its 325 structures with the
time of writing, and the SPEF writer its ``*DATE`` line, so two writes of
one layout differed in checksum. ``scripts/gds_dates.py`` copies the GDS
with one fixed date (1 January 2000) in every date field and checks that the
stream is whole (it fails on a stream cut short, seen on a 1,000-byte copy),
and the SPEF views carry ``*DATE "not recorded"``. Two writes of the base
database show it: release 1.1's build, this release's first pass, and its
second pass, where the flow wrote the final GDS again.

.. list-table::
   :header-rows: 1

   * - view
     - release 1.1's build
     - release 1.2, first pass
     - release 1.2, second pass
   * - final GDS as written
     - ``a028d551...``
     - ``9e0a70e2...``
     - ``4d7107fe...``
   * - hand-off GDS, dates fixed
     - ``5c9cb17d...``
     - ``5c9cb17d...``
     - ``5c9cb17d...``
   * - slow SPEF, date left out
     - ``a96ac766...``
     - ``a96ac766...``
     - ``a96ac766...``

The ECO build
-------------

.. image:: release-1.2.png

The picture marks every added cell in red (``make eco-picture``). The
``MIN_COUNT`` register and the read data's new cones stand in the register
file under the north pins, the kept-class bit and its comparator beside the
scorer's count copy east of the class memory's pins, and the class memory
enable's cone beside its register. The isolation buffers and diodes stand
at the nets they serve.

.. list-table:: Frozen check against release 1.1's final database
   :header-rows: 1

   * - figure
     - goal
     - ECO build
   * - cells moved
     - 0
     - 0
   * - cells added
     - at most 400
     - 336 (13 flops, 276 cone gates, 24 isolation buffers, 23 repair
       buffers; the 10 diodes and fill are not counted)
   * - cells removed
     - at most 150
     - 94 (the old cones' gates, listed in ``frozen.except``)
   * - cells resized
     - --
     - 0
   * - nets rerouted
     - at most 1,033 (2%)
     - 977 (1.9%): 583 routed by the ECO, 94 removed, 123 with new rule
       marks only, 177 moved by the router (see below)
   * - ports, pins, pin order, outline, placement, clock tree, TopMetal1
       and TopVia1
     - unchanged
     - unchanged but for the 13 new clock sinks and the 94 removed gates

Each new flop joined a leaf of its own tree with room (``eco/netlist.tcl``
prints the choice): the 12 ``MIN_COUNT`` bits six ``clk_regs`` leaves of the
register file (115 to 119 and 125, 7 or 8 loads after), and the kept-class
bit the contact gate's leaf ``clknet_3_2_0`` (5 loads after). No leaf buffer
was added.

.. list-table:: Worst slack of the ECO build at sign-off
   :header-rows: 1

   * - mode, corner
     - setup (ns)
     - hold (ns)
     - worst setup path
   * - func, slow
     - +0.084
     - +0.075
     - ``u_stats.moment_a[24]`` to ``u_mult.b_q[24]``
   * - func, typical
     - +1.566
     - +0.111
     - ``cand_tready`` to an entry gate of the candidate FIFO
   * - func, fast
     - +2.376
     - +0.029
     - ``cand_tready`` to ``u_cand_out.cand_room``
   * - shift, slow
     - +5.739
     - +0.222
     - ``u_reg_cdc.held_wdata[3]`` to ``u_reg_cdc.wdata[3]``
   * - shift, typical
     - +6.304
     - +0.111
     - the same
   * - shift, fast
     - +6.628
     - +0.029
     - the same

Recovery is +0.349 ns and removal +0.254 ns (fast corner). The accumulate
loop has +0.288 ns with no exception (``make loop-slack``), against +0.302 ns
in the base.

``make clock-report`` on the ECO build (slow corner unless named)::

   clock    corner sinks       count      min     mean      max     skew
   clk      slow  registers    5119    1.543    1.744    1.971    0.428
   clk      slow  macros         15    1.144    1.171    1.230    0.086
   clk      fast  registers    5119    0.691    0.779    0.890    0.199
   cfg_clk  slow  registers      84    0.430    0.437    0.447    0.017
   SRAM clocks lead the register mean by 0.514 to 0.600 ns at the slow corner

The register skew rose by 2 ps to 0.428 ns of the specification's 0.45 ns,
and every mean arrival by 10 to 13 ps, from the loads that the new flops and
rerouted nets put on the leaves.

The chains hold 730, 729, 742, 729, 730, 729, 730 and 84 flops: the 12
``MIN_COUNT`` bits follow their nearest flop in chain 2, and the kept-class
bit in chain 6. ``make scan-check`` shifted through all eight chains of the
ECO build's netlist (``SCAN PASS``), and the four-state run of the patched
RTL passed (``make xcheck``).

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1 (base)
     - ECO build
   * - setup slack, slow corner
     - +0.090 ns
     - +0.084 ns
   * - hold slack, slow and fast corners
     - +0.076 ns, +0.029 ns
     - +0.075 ns, +0.029 ns
   * - accumulate loop slack
     - +0.302 ns
     - +0.288 ns
   * - register skew, mean insertion
     - 0.426 ns, 1.731 ns
     - 0.428 ns, 1.744 ns
   * - SRAM clock lead
     - 0.511 to 0.598 ns
     - 0.514 to 0.600 ns
   * - clock-pin slew, typical corner
     - 103 ps
     - 104 ps
   * - worst slew, capacitance and fanout
     - 0.556 ns, 296.4 fF, 4
     - 0.525 ns, 296.3 fF, 8 (``u_stats.count[3]``, at the limit of 8)
   * - logic cells, placed cells
     - 41,662, 51,847
     - 41,699, 52,099
   * - flops
     - 5,190
     - 5,203
   * - cell area, utilization
     - 814,165 um2, 61.6%
     - 816,779 um2, 61.7%
   * - wire, vias
     - 2,713 mm, 352,861
     - 2,761 mm, 355,969
   * - power at the workload, typical
     - 89.2 mW
     - 89.3 mW
   * - static drop per rail
     - 0.13% (1.60 mV)
     - 0.13% (1.60 mV)

Nets rerouted by the ECO
~~~~~~~~~~~~~~~~~~~~~~~~

``scripts/route_changes.py`` compares the wiring of every net in two DEF
files. It was run on the start and final layouts that sign-off's frozen check
exported (``frozen/start.def`` and ``frozen/final.def``), with the 583 nets
that ``eco/route.tcl`` removed and routed again (``touched_nets.txt``)::

  python3 scripts/route_changes.py start.def final.def --routed touched_nets.txt

  nets: 51655 in start, 51897 in final (special nets included), 977 changed
  routed list: 583 nets, 0 of them in neither layout
  class        meaning                                        routed not routed      total
  new          net only in the final layout                      336          0        336
  removed      net only in the start layout                        0         94         94
  pins+wires   connections and wiring changed                    236          0        236
  shape        wiring changed in shape                            11        177        188
  marks        same shapes, other taper or rule marks              0        123        123
  all                                                            583        394        977

The five classes add up to sign-off's 977. Sign-off writes no list of its
nets, so the sets were not compared net by net. The 11 routed nets whose
connections did not change are register outputs that ``eco/netlist.tcl``
first tapped and then moved onto an isolation buffer, so they kept their
base loads but were still routed again. DEFs written from the ECO's placed,
routed and antenna databases place each change in a stage:

.. list-table::
   :header-rows: 1

   * - nets
     - change
     - stage
   * - 94
     - the nets of the 94 removed gates are gone
     - netlist
   * - 123
     - rule clock nets written back with every wire marked TAPER, same
       shapes
     - route
   * - 171
     - untouched nets (163 signal, 8 clock nets without a rule) moved by
       the detailed router while it repaired the ECO's wires
     - route
   * - 2
     - rule clock nets (``clk``, ``clknet_0_u_regs.rdata_clk``) moved by the
       router while their rule was lifted
     - route
   * - 4
     - three signal nets and ``clknet_1_0_0_u_back_end.u_cand_out.g_entry[4].entry_clk``
       moved while the antenna stage routed its ten diode nets
     - antennas

The placement stage and the flow's final stage change no wire (the DEF of
the antenna stage's database equals sign-off's final DEF). Of the 177
untouched nets that changed shape, 170 have a changed shape within 1 um of
an ECO net's shape on the same layer and 175 within 5 um, and the first
pass of the ECO's detailed route reported 2,379 violations, so the router's
repair of its new wires is the cause. They changed on Metal2 (155 nets),
Metal3 (152), Metal4 (86) and Metal5 (26), with 75 um of wire and 281 vias
added in all, for example a 6.72 um end of a Metal2 wire of ``_009718_``
moved one track (0.48 um) beside ``eco_net_582``. Two of them
(``_018976_``, ``_046943_``) lie 14 and 30 um from the nearest ECO wire,
and why the router moved them was not traced. Whether the new segments of
``clk`` and ``clknet_0_u_regs.rdata_clk`` keep the rule's spacing was not
checked, because DRC does not check the rule.

The ECO build's wire grew by 48 mm (1.8%). The 583 nets that it routes
again, the cone's new nets among them, were routed from a fresh global
route rather than along their old paths, and the taps and isolation buffers
lengthen some of them. Which nets account for most of it was not traced.

Hand-off views of the ECO build
-------------------------------

``make eco-views`` built the views from the ECO build's final database and
passed its checks (1,552 port slacks of the models within 2.352 ps of the
block). The LEF equals release 1.1's, which the ``rebuilt`` check holds it
to, and the Liberty and SDC views are committed in ``eco/views``. The SDC
views differ from the base's, since another register now serves as the
reference pin of some port budgets.

.. list-table:: ECO build views (``build/eco/flow/views/manifest.txt``)
   :header-rows: 1

   * - view
     - bytes
     - sha256
   * - ``dubbo_dca.gds``
     - 66,572,402
     - ``d8d9a551d66b376767c7f315f758bdf09a4f05ae585656591b6248db2cbbacb4``
   * - ``dubbo_dca.v``
     - 6,391,919
     - ``25a7263be97b879ec424887a1b2625e43d6b797e01c4192093e4f671df55033c``
   * - ``dubbo_dca.pg.v``
     - 20,417,258
     - ``d16e45d17f834ddaa4281aa3c04961e8ece582159b0cc217802a256c6de54324``
   * - ``dubbo_dca_slow.spef``
     - 54,909,754
     - ``351fa366ee9467b09ec7417f2b1ec060338f55212dac55e5fe7f16c26a971d1e``
   * - ``dubbo_dca_fast.spef``
     - 54,909,754
     - ``9eddb29f4b2ade47bc30f5e5b900b2a7b6aaebc872804d927d79824c867745fa``
   * - ``dubbo_dca.lef``
     - 37,822
     - ``dc84eacffe96daccda867049228ea22dd7e93e305948ee896c42064377ba7413``
   * - ``dubbo_dca_func_slow.lib``
     - 282,678
     - ``a7d96b93f72a9d433da15fea44f17be8868030180eb27e5fcbaa75561e16b4e5``
   * - ``dubbo_dca_func_fast.lib``
     - 282,678
     - ``8a7ff93b06d99e0f64309003274994f4b11a99a179a01bb45b24550ea94e0915``
   * - ``dubbo_dca_shift_slow.lib``
     - 282,018
     - ``a1fa00eeb10d8745081a38a1ccde5d24ca62659fcd5ace5942ab0801a7e4c5fa``
   * - ``dubbo_dca_shift_fast.lib``
     - 282,018
     - ``30f51ef9e4fd1ed767bc9ae7d47ca6cd3e12d6e03bbb5dd7410caa53bee31969``
   * - ``dubbo_dca_func.sdc``
     - 7,458
     - ``6b0c8b7d80a6c1337f505a994a84f32e137f8aa31de34d5936558323ec6a54c8``
   * - ``dubbo_dca_shift.sdc``
     - 4,964
     - ``c744f6870af04bf61f4e3efc699f132eeaa56e469aba1d3e905df3fcc9dd4ea7``

Not run or not checked
----------------------

* The kit's extra DRC rules are left out in both configurations
  (``[decks] extra_rules = false``), as in release 1.1.
* The ``min_count`` run places the ``MIN_COUNT`` write clearly inside a
  contact's scoring. A write in the very cycle in which a contact starts
  scoring is specified (the contact keeps the old value) but cannot be
  placed from the ports, and is not tested.
* The bench sees the class words, not the class memory's enable: that the
  enable stays low on a kept contact's write steps rests on ``equiv`` and
  ``rtl`` against the patched RTL, not on a probe.
* ``u_stats.count[3]`` now drives 8 loads, the fanout limit, since the kept
  bit's comparator taps it. It passes, with no margin.
* Before the release build, the ECO was judged by partial sign-off runs on
  a working build of release 1.1's layout. Every figure in this record is
  the release build's.
