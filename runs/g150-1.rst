150 MHz grade, trials at global route
=====================================

The 150 MHz grade implements the MIN_COUNT design at 6.666 ns with the
low-power build's clock sizing (``g150/``, ``signoff/dubbo_dca_150.toml``).
This record covers the trials that decided its speed patch
(``g150/speed.patch``) and its clock scripts, each judged at global route in
the main checkout's build folder on 7 threads. The routed builds are in
``runs/g150-2.rst``.

Each trial was judged with ``make g150-judge``: endpoints below zero at the
slow corner by class of path (``scripts/slack_classes.tcl``), the worst paths
and the loop (``scripts/timing_report.tcl``), the clock report and the power
at the workload. For the power, sign-off's power check is run on the judged
database. It simulates the workload on that netlist at 6.666 ns and writes
the activity, then stops at the extraction, which finds no routed net, and
``scripts/clock_power.tcl`` takes the activity by name with the global-route
estimate. On release 1.3's low-power build the same estimate read 80.18 mW
against 78.76 mW at sign-off, so global route reads about 1.8% high.
Placement figures were not used to judge.

Starting point
--------------

Release 1.3's low-power layout, built for 7.142 ns, timed at 6.666 ns with
sign-off's extraction and ``g150/sdc/func.sdc`` (``scripts/slack_classes.tcl``
on ``build/lp`` of that release):

.. list-table::
   :header-rows: 1

   * - class
     - endpoints
     - worst (ns)
     - worst path
   * - multiplier operands
     - 13
     - -0.415
     - ``u_stats.step[25]`` to ``u_mult.b_q[25]``
   * - ``cand_tready``
     - 18
     - -0.324
     - to ``u_cand_out.cand_room``
   * - scorer
     - 26
     - -0.301
     - ``u_scorer.at_step[30]`` to ``u_scorer.difference[27]``
   * - accumulate loop
     - 10
     - -0.299
     - ``sab_lane.captured[3]`` to ``sab_lane.total[26]``
   * - reset recovery
     - 8
     - -0.298
     - ``u_compute_reset.held`` to ``u_stats.sum_ab[16]/RESET_B``
   * - multiplier tree
     - 11
     - -0.247
     - ``u_mult.b_q[5]`` to ``u_mult.sum_q[57]``
   * - class memory write data, increments, correlator, subpixel
     - 11
     - -0.225 to -0.049
     -

In all, 97 endpoints are below zero with a total of -12.27 ns.

Trials
------

.. list-table::
   :header-rows: 1

   * - trial
     - RTL
     - clock scripts
     - loop (ns)
     - ``cand_tready`` (ns)
     - operands (ns)
     - endpoints, total (ns)
     - hold (ns)
     - skew (ns)
     - mean insertion (ns)
     - SRAM lead (ns)
     - power (mW)
   * - 1
     - MIN_COUNT design
     - low-power build's
     - -0.095
     - -0.560
     - -0.451
     - 11, -1.41
     - +0.060
     - 0.486
     - 1.841
     - 0.571 to 0.737
     - 85.0
   * - 2
     - speed patch 1
     - low-power build's
     - +0.020
     - -0.665
     - --
     - 38, -10.11
     - -0.048
     - 0.752
     - 1.922
     - 0.640 to 0.749
     - 85.7
   * - 3
     - speed patch 2
     - this build's
     - -0.138
     - -0.355
     - --
     - 40, -4.77
     - +0.056
     - 0.582
     - 1.837
     - 0.564 to 0.673
     - 85.5
   * - 4
     - speed patch 2
     - as 3, leaf window 0.12 ns, late gates moved
     - -0.728
     - -0.148
     - --
     - 98, -59.51
     - +0.059
     - 0.541
     - 1.832
     - 0.566 to 0.674
     - 85.5
   * - 5
     - speed patch 3
     - as 4, late gates from 80 ps
     - -0.723
     - --
     - --
     - 35, -10.81
     - +0.061
     - 0.433
     - 1.818
     - 0.555 to 0.696
     - 85.5

Global routing had no overflow in any trial. The power of trials 1 and 2
was measured by hand with the two commands that ``make g150-judge`` now
runs, and the other figures by the judge itself. Power scales to about
84 mW at sign-off against the goal of 85.7 mW.

Trial 1
~~~~~~~

The MIN_COUNT design with the low-power flow unchanged, at 6.666 ns. The
flow's repair at 6.666 ns closes most of release 1.3's misses, and three
classes stay more than 0.1 ns below zero or near it.

* Multiplier operands (-0.451 ns). The statistics unit's step flops select
  seven operands for 33 bits, so each step bit drives a buffer tree into
  the AND-OR select, and ``b_q``'s setup is 0.65 ns at the slew it leaves.
* ``cand_tready`` (-0.560 ns). The port reaches the room flag and the
  entry-gate enables through the write decision.
* Accumulate loop (-0.095 ns, two endpoints). On ``sab_lane.total[26]`` the
  select flop and its fanout into the AND-OR select take 1.42 ns, the add
  takes 4.0 ns over 16 levels of a ripple carry (the area-mapped adder
  keeps no carry lookahead), and the capture register is clocked 0.156 ns
  before the launch. The capture wire from the SRAM's pins, 1.22 ns on
  release 1.3's layout, is not on the worst path here.

Trial 2
~~~~~~~

Speed patch 1: the statistics unit selects its b operand a step ahead
into a register of its own, its a selects become flops decoded a step
ahead, each lane adds in 8-bit carry-select blocks, and the candidate FIFO
writes a new record to its queue whenever the head is held, so that the
entry enables and the room flag come from registered state. The operands
left the list and the loop reached +0.020 ns. ``cand_tready`` got worse:
the FIFO's head now took the queue's read mux on both of its inputs, and
the gate ahead of the head register drove 130 fF across the channel (1.61 ns
of 8.41 ns of arrival). A cycle without ``cand_tvalid`` after some
transfers came with it.

The skew of 0.752 ns came from the low-power build's leaf balance::

   clock balance: leaf clknet_leaf_10_clk delayed by 3 buffers, now -0.822 ns from the mean

``clknet_leaf_10_clk`` drives the window, sum and product gates and no
register, and an inverter load cell on it was taken for a register. The
three ``buf_2`` ahead of it made those gated trees 0.35 to 0.66 ns late.
This is the trace of release 1.3 on a larger scale.

Trial 3
~~~~~~~

Speed patch 2 changes only the candidate FIFO. When the head is taken
from an empty queue, the record that arrives in the same cycle goes to the
head as well as to the queue, and the read pointer passes over its entry,
so the head's inputs are those of the MIN_COUNT design and no bubble is
left. The clock scripts are this build's own (specification, the 150 MHz
grade): gates beside their roots, only register clock pins counted, a
register on a trunk net delayed at its own pin, the gate pass repeated
after the leaf pass and case analysis on ``scan_en`` lifted around every
``repair_design``. The correlator's product gate moved from 186.7 um to
18.2 um from its root. The skew fell to 0.582 ns, set by four small gated
trees at 2.04 to 2.21 ns (the scorer's contact and limit gates, the class
register gate and the statistics mean gate) and ungated registers at
1.628 ns. ``cand_tready`` to the head register missed by 0.355 ns, with the
head registers clocked 0.25 ns before the mean and the last but one gate
again driving 121 fF.

Trial 4
~~~~~~~

The leaf window was narrowed from 0.18 to 0.12 ns and gates late by more
than the leaf window take their clock from an earlier net. The balance added
57 buffers ahead of early leaves (25 in trial 3) and moved the scorer's
variance gates, and the skew fell to 0.541 ns, but the contact and class
register gates were not late at CTS by the window and stayed at 2.22 and
2.11 ns. The global route's repair stopped with weak gates on long wires
in the subpixel fit (a ``nand3b_1`` into 123 fF, 1.37 ns) and the loop
(an ``inv_16`` into 296 fF at the select), so its timing ranks below trial
3. The same placement gave -0.138 ns on the loop in trial 3, which shows
how far the global route's repair moves from one tree to the next.

Trial 5
~~~~~~~

Speed patch 3 keeps the head register's select as one library cell per bit
beside the register (``dca_late_select``), so that ``cand_tready`` only
crosses that cell and the queue's read mux stays ahead of it, and the
late-gate pass moves gates from 80 ps after the mean. ``cand_tready`` left
the list, five late gates moved (the scorer's mean and limit gates and
three register gates), and the clock report passed: skew 0.433 ns, mean
insertion 1.818 ns, SRAM lead 0.555 to 0.696 ns. Three classes were still
more than 0.1 ns below zero, each on a weak gate at the end of a long wire
that the global route's repair left:

* loop (-0.723 ns, 16 endpoints): in ``sab_lane`` the carry of one 8-bit
  block, a ``nor2b_2``, drives 308 fF to the next block's selects
  (1.44 ns). The lane's bits follow the SRAM's pins across its 703 um, so
  a block carry spans a quarter of the macro;
* scorer (-0.424 ns): the 27-bit increment of the class variance read from
  the class memory (``plus_b``) is mapped as a chain, 40 cells and 6.0 ns
  from the read data's register;
* increments (-0.219 ns): the 10 x 10 product of the ab lane ends in a
  ``nand3_1`` driving 89 fF.

With ``cand_tready`` and the clock closed and no overflow, this build was
routed, so that the routed ECO's repair on the extraction could be judged
on these three classes (``runs/g150-2.rst``).

Not checked
-----------

* The global-route power estimate was compared with sign-off on one build
  only (release 1.3's low-power build).
* The judge's slack and clock figures rest on the global-route estimate,
  which in the low-power build read 0.03 ns less skew than sign-off.
