Integration notes
=================

``dubbo_dca`` is delivered as one flat hard macro. The chip places four
copies, one for each beamlet group. These notes give what the chip's
top-level owner needs beyond the interface.

Views
-----

.. list-table::
   :header-rows: 1

   * - view
     - made by
     - file under ``build/flow/results/ihp-sg13g2/dubbo_dca/base``
   * - GDS
     - ``make final``
     - ``6_final.gds``
   * - netlist
     - ``make final``
     - ``6_final.v``
   * - abstract LEF
     - ``make views``
     - ``dubbo_dca.lef``
   * - Liberty, slow and fast
     - ``make views``, one session a corner
     - ``dubbo_dca_slow.lib``, ``dubbo_dca_fast.lib``
   * - SDC
     - committed
     - ``flow/sdc/func.sdc``, ``flow/sdc/shift.sdc``
   * - SPEF
     - ``make final``
     - ``6_final.spef``

Each Liberty view is written in an OpenROAD session with only its own corner
loaded. With both corners loaded, the fast view takes the slow clock-to-output
delays and hides hold misses at the chip.

Outline and pins
----------------

The die is 1,896.96 x 1,353.24 um (1.402:1, 2,567,042 um2), frozen at RTL
freeze from the netlist of run final 1. Pixel and
map pins are on the west edge, candidate pins on the east edge, and the
register port, clocks, resets and scan pins on the north edge over the centre
band. Signals use Metal1 to Metal5 only, so the chip may route over the block
on TopMetal1 between the supply straps and on TopMetal2 everywhere.

Power
-----

The block's supply pins are its TopMetal1 straps: 2.2 um wide, VDD and VSS
alternating every 75.6 um, running the full core height. The block draws no
TopMetal2, because TopMetal2 belongs to the chip.

We assume that the chip runs horizontal TopMetal2 straps across the block,
one VDD strap every 100 um (first at 25 um from the bottom edge) and one VSS
strap every 100 um (first at 75 um), with a via at every crossing of a
TopMetal1 strap of the same net. The static-drop check feeds the block at
exactly those crossings (``signoff/dubbo_dca.sources.toml``, written by
``scripts/power_sources.py``). A wider chip pitch raises the block's drop.

The limit is 3% per rail. The drop in the chip's own TopMetal2 grid adds to
the block's, so the chip must keep its share of the budget to 3% less the
block's measured drop.

Clocks and resets
-----------------

* ``clk`` (7.142 ns) and ``cfg_clk`` (20 ns) are asynchronous. The block's
  port budgets count from the mean clock arrival at its port registers, so
  the chip times its side of each interface against the budgets in the
  specification, not against the clock pin.
* Both resets are asserted asynchronously and held low for at least two
  cycles of their own clock and at least 40 ns. Their release is
  synchronized inside the block.
* In shift mode both clocks run at 40 ns with ``scan_mode`` and ``scan_en``
  high. Chains 0 to 6 run on ``clk`` and chain 7 on ``cfg_clk``.

Timing across the hierarchy
---------------------------

The block is flat: it contains no hardened partition. Flat timing across a
hierarchy, which the sign-off flow asks for where partitions are nested,
therefore does not apply inside the block. At the chip, the block is timed
through its Liberty views.
