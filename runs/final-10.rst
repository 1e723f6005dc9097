Final 10: the registration mend laid out
========================================

Tests at the ports showed two faults of the lattice correlator of run final
9: a frame's fit could take the previous frame's broken flag, and sparse
short or narrow frames were misregistered or not registered at all. The
correlator now sums absolute differences over every lag pair and every
pixel of R, takes out the detectors' brightness offset measured on the frame
before, and keeps an axis of ``OFFSET`` where the frame has no distinct
minimum (``doc/specification.rst``, review rows N1 to N21). This run laid
the new RTL out as the base (8 threads) and the low-power build (7 threads,
beside it), in the main checkout's build folder, emptied first, with the
clock balance's two changes below.

Synthesis
---------

The first syntheses of the new correlator came out at 87,000 to 90,000
cells against 51,000 for run final 9, and at 57.03% to 57.89% starting
utilization. ABC's own timing report (``stime -p``) showed the cause. The
slow library picks its wire-load model from the mapped area, and the mapped
logic had grown past the 317,520 um2 bound of the 100k model::

   ABC: WireLoad = "100k"  Gates = 36417  Area = 320511.00  Delay = 123654.60 ps
   ABC: WireLoad = "100k"  Gates = 81607  Area = 904994.56  Delay =  18625.80 ps

With that model every net looks slow, and ``buffer -c`` and ``upsize -c``
buffered and upsized the whole netlist. The buffers are removed at the
floorplan, but the upsized gates stay. Three RTL changes brought the mapped
logic to 310,344 um2 under the 50k model:

* the absolute difference and the low sum of each lag pair are written out
  as ripple-carry chains (the flow's Kogge-Stone mapping of these 50 short
  adders cost about 14,000 um2),
* the high bits of each sum count carries through a written-out ripple
  incrementer,
* the brightness offset is a shift of a sum over a power-of-two block
  instead of a nine-step division.

The fit's column reduction now registers the two pair minima and reduces
them with row 2 in the next stage (same cycle count), and the line buffer
keeps one first flag for each row of sums, since one flag would drive about
800 loads. Starting utilization is 56.15%.

Clock tree
----------

The first tree stage stopped in the balance's new stub step::

   [ERROR EST-0104] inconsistent parasitics state

It inserted a stub buffer after moving other registers between leaf nets,
and the resizer refuses to insert over moves that it has not estimated. The
moves are now estimated before the buffers go in.

The high bits of each of the 25 sums first had a clock gate of their own on
the root. The gate level of the tree then carried 71 sinks with an average
wire of 1,749 um and grew from four levels to five, and the register tree,
which is balanced to it, came to a mean insertion of 2.134 ns at CTS (1.848
ns in run final 9). With each high gate hung below its row's term gate the
gate level kept 46 sinks in three levels, but the nested gates set the
register mean at 2.488 ns. The five sums of a row now share one gate on the
root, opened in the cycle after a step in which any of them carried, and
each sum adds its own registered carry as the first bit of its ripple
chain:

.. list-table:: Tree stage, placement estimate, slow corner
   :header-rows: 1

   * - high-bit gates
     - gate level sinks, levels
     - register mean
     - skew
   * - one a sum, on the root
     - 71, 5
     - 2.134 ns
     - 0.469 ns
   * - one a sum, below the term gate
     - 46, 3
     - 2.488 ns
     - --
   * - one a row, on the root (this run)
     - 51, 3
     - 1.854 ns (low-power 1.866 ns)
     - 0.423 ns (low-power 0.373 ns)

The balance now moves a register at the end of a clock wire over 250 um to
a nearer leaf of its own branch (16 moved and 23 still buffered in the
base), and moves or delays leaves further than 0.10 ns from the mean (0.18
ns before).

Routing and ECO
---------------

Both builds routed with no violation left, and the routed ECO closed setup
in its first or second round::

   eco start: setup -0.216 ns, tns -0.22 ns, hold 0.022 ns, slew 2, capacitance 3
   eco routed_1: setup -0.204 ns, tns -0.41 ns, hold 0.030 ns, slew 0, capacitance 0
   eco routed_2: setup 0.166 ns, tns 0.00 ns, hold 0.035 ns, slew 0, capacitance 0   (base)
   eco start: setup -0.560 ns, tns -0.56 ns, hold 0.027 ns, slew 13, capacitance 0
   eco routed_1: setup 0.126 ns, tns 0.00 ns, hold 0.035 ns, slew 0, capacitance 0   (low-power)

Results
-------

``signoff run --record`` on each build with its views committed, and the
own checks (``make own-checks``, ``make lp-checks``, ``make scan-check`` on
each final netlist)::

   SIGNOFF PASS dubbo_dca: 30 passed; not applicable: frozen, levels, faults, record
   FAIL clock-report: clk skew 0.522 ns at the slow corner is over 0.45 ns
   PASS utilization: 56.15 % of the core, die 1896.96 x 1353.24 um (1.4018:1) in floorplan.odb
   PASS loop-slack: worst setup slack 0.314 ns at the slow corner (base), 0.251 ns (low-power build)
   PASS xcheck, no-topmetal2, reset crossings, SCAN PASS (both builds)

The low-power build's first run failed only on its pending row for the
setup of ``cand_tready``, which no longer fails; with the row removed::

   SIGNOFF PASS dubbo_dca-lp: 30 passed; not applicable: frozen, levels, faults, record
   PASS clock-report: every clock reaches its registers at both corners, skew within 0.45 ns,
     mean arrival within 1.9 ns, SRAM lead within 0.5 to 0.8 ns

.. list-table::
   :header-rows: 1

   * - figure
     - final 9 base / low-power
     - final 10 base
     - final 10 low-power
   * - setup slack, slow corner
     - +0.034 / -0.064 ns
     - +0.146 ns
     - +0.126 ns
   * - hold slack, fast corner
     - +0.039 / +0.029 ns
     - +0.037 ns
     - +0.035 ns
   * - loop slack
     - +0.140 / +0.238 ns
     - +0.314 ns
     - +0.251 ns
   * - register skew, mean insertion (slow)
     - 0.483, 1.828 / 0.554, 1.841 ns
     - 0.522, 1.856 ns
     - 0.420, 1.888 ns
   * - SRAM lead, slow corner
     - 0.560-0.711 / 0.528-0.746 ns
     - 0.543-0.756 ns
     - 0.507-0.679 ns
   * - starting utilization, cell area after repair
     - 56.61%, 820,613 / 800,785 um2
     - 56.15%, 796,104 um2
     - 56.15%, 783,777 um2
   * - power at the workload (clock network)
     - 85.6 (21.0) / 78.4 (13.9) mW
     - 84.1 (20.7) mW
     - 77.7 (14.4) mW
   * - static drop
     - 0.124% / 0.113%
     - 0.107% (1.28 mV)
     - 0.103% (1.24 mV)

The base's latest registers are ungated leaves at 2.255 ns and its earliest
ungated leaves at 1.733 ns, 0.10 ns wider than at CTS (0.423 ns). Routing
still spreads the leaves, and no step balances them on the routed
extraction.

Clean rebuild
-------------

``make signoff SIGNOFF_ARGS=--release`` ran on a fresh clone of ``9557a8e``
with an empty build folder, the base on 8 threads and the low-power build
beside it on 7, in 80 minutes to the end of both sign-off runs::

   SIGNOFF PASS dubbo_dca: 31 passed; not applicable: frozen, levels, faults
   FAIL clock-report: clk skew 0.522 ns at the slow corner is over 0.45 ns
   SIGNOFF FAIL dubbo_dca-lp (not signed off): 30 passed; failed: rebuilt; not applicable: frozen, levels, faults
     fail lp/views/dubbo_dca_func_fast.lib: 12 entries differ from build/lp/flow/views/dubbo_dca_func_fast.lib:
       dubbo_dca/cfg_rst_n/timing/related_pin (clk against cfg_clk), ...

Every view of both builds came out the same as in the development builds,
GDS, netlists and SPEF included, but for the low-power build's two
functional Liberty files, whose writer put the two timing groups of
``cfg_rst_n`` (to ``clk`` and to ``cfg_clk``) in the other order. Sorted
line by line the files are the same, and sign-off's record group matched
all 18 figures. The clean build's files were committed in ``lp/views``
(``3425f3a``) and the low-power build's sign-off was run again on the clean
build at that commit::

   SIGNOFF PASS dubbo_dca-lp: 31 passed; not applicable: frozen, levels, faults

The own checks of the clean builds gave the figures of the development
builds (base skew 0.522 ns, low-power build skew 0.420 ns).

Not checked
-----------

* The clock power script's per-tree figures were not made for these builds
  (the earlier workload's activity file lacks the new correlator's nets).
* The low-power build's list of sized trees (``lp/scripts/post_cts.tcl``)
  still names the earlier correlator's gates. The new term and high-bit
  gates were not sized, and the build meets its power goal without them.
* ``compare_liberty.py --budgets`` was not run on the new models.
* Why the Liberty writer orders the two ``cfg_rst_n`` arcs differently
  from one build to the next was not traced.
* The low-power build's mean insertion, 1.888 ns, is 12 ps inside the 1.9 ns
  target.
