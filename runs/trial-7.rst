Trial 7: the ECO's third round
==============================

Release 1.1's first build (``runs/release-1.1.rst``) stopped in the ECO's
third round on ``RSZ-0074``. Trial 7 routed that build's global-route
database (the RTL before ``3c2c82d``) again twice, on the flow's 8 threads
with the machine otherwise idle, each time with the flow of the checkout
(``make -C $FLOW_HOME ... do-5_2_route`` on a copy of the build folder).
Rounds 1 and 2 repeated the first build line for line both times::

   eco start: setup -0.261 ns, tns -0.36 ns, hold 0.009 ns, slew 2, capacitance 2
   eco routed_1: setup -0.063 ns, tns -0.26 ns, hold 0.013 ns, slew 0, capacitance 0
   eco routed_2: setup -0.009 ns, tns -0.01 ns, hold 0.013 ns, slew 0, capacitance 0

A: parasitics source set to placement
-------------------------------------

Release 1.1's commit sets the resizer's parasitics source to placement
before each round's repair, on the reading that the resizer took its buffer
trees from global routes because the source had become the global routes.
The third round stopped in the same place (33 minutes)::

   [WARNING EST-0026] Missing route to pin rebuffer30097/A in net _057927_.
   [ERROR RSZ-0074] Failed to build tree from global routes for pin '_134939_/Y' and net '_057927_' at grid (1011600, 982800): found route to 1 pins, expected 2

So the source was not the cause, and the line did nothing: rounds 1 and 2
were the same with it and without it. The repair put ``rebuffer30097`` on
net ``_057927_`` and, later in the same repair, built a buffer tree for that
net from its global route, which does not hold the new buffer. The release
build did not meet this, since it needed one round.

B: the stopped repair repeated without buffering
------------------------------------------------

``flow/scripts/route_eco.tcl`` now catches a stop of ``repair_timing``,
says so, and repeats the repair with ``-skip_buffering``, which builds no
buffer tree. Every move made before the stop is kept. The line that set
the source is removed. The route stage completed (36.7 minutes)::

   [ERROR RSZ-0074] Failed to build tree from global routes for pin '_134939_/Y' and net '_057927_' at grid (1011600, 982800): found route to 1 pins, expected 2
   eco round 3: repair_timing stopped (RSZ-0074), repeated without buffering
   eco round 3: 51439 nets, 0 wires removed, 11 new nets
   eco routed_3: setup 0.004 ns, tns 0.00 ns, hold 0.013 ns, slew 0, capacitance 0
   eco round 3: 0 wires removed, 130 nets moved by more than 2%, largest change 28.9% on _043944_ (of nets over 10 fF)

The repeated repair started at -0.024 ns by the resizer's estimate (the
stopped one had reached -0.006 ns) and resized two cells and swapped the
pins of one. The flow's fill and report stages then ran, and sign-off
judged five groups (``signoff run --only
slack,electrical,clocks,routing,antenna`` with its own ``--out``)::

   PASS  antenna      1 of 1 items passed, 33 s
   PASS  electrical   19 of 19 items passed, 59 s
   PASS  slack        36 of 36 items passed, 59 s
   PASS  clocks       16 of 16 items passed, 111 s
   PASS  routing      6 of 6 items passed, 144 s
   SIGNOFF PARTIAL dubbo_dca (not signed off): 5 passed; not run: lock, design, bench, ...

Setup is +0.004 ns (``u_scorer.var_b[0]`` to ``u_mult.b_q[22]``), hold
+0.013 ns at the slow corner and +0.026 ns at the fast one, the worst slew
0.576 ns of 0.595 ns and the worst capacitance 297.5 fF of 300 fF, with no
open or short. DRC, LVS and the rest were not run on this trial, and it is
not a release: its RTL is the one before the operand registers.

The round's count of removed wires is 0 although the repairs changed nets:
those nets had no wire left when the round compared the layout, so they
were among the 11 rebuilt and routed as new nets. In the routed result
``rebuffer30097`` and both of its nets (``_057927_`` and ``net30096``) are
routed, and the routing group finds no open or short. Which step dropped
their wires was not traced.
