Trial 5: clock tree changes judged at global route
==================================================

Trial 5 rebuilt the clock tree and global route of final 6 (its placed
database, 4 and 8 threads) with each change below, and read the clock report
(``scripts/clock_report.tcl``) on the global-route estimate with the typical
corner loaded. Final 6 read 0.640 ns of register skew there, against 0.70 ns
at sign-off, so the estimate ranks the changes well enough to choose among
them. Each change was aimed at one of the two causes that final 6's record
names.

Causes
------

* Metal5 is the only signal layer over an SRAM and runs east to west, so no
  clock wire crosses a strip of stacked SRAMs. The tree builder ignores this.
  In final 6, ``clkbuf_6_42_0_clk_regs`` stood in the channel between mom0
  and mom1 and drove seven leaf buffers in the channel between mom3 and mom4.
  Its net ran round the west end of two macros, 270 fF of wire for 624 um of
  reach, and gave 431 ps of slew at the leaf buffers at the typical corner.
  ``clock_split.tcl`` only handled a net whose loads lay on both sides of a
  strip, not one whose loads all lay beyond it.
* The tree under each clock gate is balanced on its own, so the gated
  correlator, candidate FIFO and multiplier registers arrived 0.1 to 0.15 ns
  before the register mean, and the moment bank's lanes between mom3 and
  mom4, the sinks farthest from the root, arrived 0.35 ns after it.

Attempts
--------

.. list-table:: Register skew and clock slew on the global-route estimate
   :header-rows: 1

   * - attempt
     - change
     - skew (ns, slow)
     - register arrivals (ns)
     - worst clock-net slew (ps, typical)
   * - final 6
     - as built
     - 0.640
     - 1.518 to 2.158
     - 412 (``clknet_6_42_0``)
   * - A
     - a buffer at the open end of every channel before the tree, and the
       channel's sinks below it
     - 0.642 (after the tree)
     - 2.226 to 2.868
     - not read
   * - B
     - groups beyond a strip from their own driver re-fed on their side,
       gated trees delayed to within 80 ps of the mean
     - 0.588
     - 1.575 to 2.163
     - 266 (a trunk net)
   * - C
     - B, with moves of sinks limited to 300 um and late leaves moved
     - 0.720
     - 1.626 to 2.346
     - 667 (split buffers)
   * - D
     - B, with early leaves delayed and late leaves moved to earlier nets
     - 0.716
     - 1.304 to 2.021
     - 294 (a trunk net)

Attempt A made each channel a tree of its own below a buffer at its open end.
The tree builder then balanced the 18 new trees against each other with 150
delay buffers (26 in final 6), and the mean arrival rose from 1.71 to 2.52 ns,
over the 1.9 ns insertion target, so it was dropped after the tree stage.

Attempt B keeps the tree builder's tree and re-feeds every group of loads that
a strip separates from its own driver, at any level of the tree, from a net of
the same branch on the loads' side (``clock_split.tcl``). A macro now counts
as separating two points only where it covers every column between them, so
that a route along the open centre band is not counted. The gated trees are
delayed by one ``sg13g2_buf_2`` each, about 0.11 ns
(``clock_balance.tcl``). The worst net slew fell from 412 to 266 ps and the
skew from 0.640 to 0.588 ns, with the lanes between mom3 and mom4 still the
latest.

Attempt C stopped sinks from moving to nets over 300 um away. Nineteen new
split buffers each drove a whole channel's leaves instead, with up to 667 ps
of slew, so the limit was dropped again.

Attempt D added a leaf pass to B. Early leaves get a delay buffer, and a late
leaf's driver moves to a net of its branch that arrives earlier by its excess.
The latest registers came in from 2.163 to 2.021 ns, but one move took a leaf
to a level-2 net, 0.5 ns early (1.304 ns), and one moved a leaf behind
another leaf, later than before. A move is now taken only where the new net
arrives within 60 ps of the aim and the leaf's registers end nearer the mean,
and is undone otherwise. Run final 7 builds with that rule.
