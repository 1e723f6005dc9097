150 MHz grade, routed builds
============================

The tree and netlist of trial 5 (``runs/g150-1.rst``, commit ``7f2e760``)
were routed in the main checkout's build folder on 7 threads
(``make g150-route``): detailed routing, then the low-power build's routed
ECO (``lp/scripts/route_eco.tcl`` over ``flow/scripts/route_eco.tcl``), which
repairs against the project's extraction in up to three rounds and routes
the nets that each round changed.

Routed attempts 1 and 2: router crash
-------------------------------------

In both attempts detailed routing ended with no violation in 22 minutes, and
the routed ECO started from::

   eco start: setup -0.802 ns, tns -10.65 ns, hold 0.019 ns, slew 0, capacitance 3

Round 1 repaired 31 nets (3 slew, 11 fanout and 18 capacitance misses),
reached -0.463 ns on ``sab_lane.total[27]`` with the ECO's margin, and
removed the wires of 252 changed nets. The first incremental detailed route
then stopped in pin access, in the same place both times::

   eco round 1: 52436 nets, 252 wires removed, 57 new nets
   Signal 11 received
    3# drt::FlexGCWorker::Impl::initDesign(drt::frDesign const*, bool)
    4# drt::FlexGCWorker::Impl::initPA0(drt::frDesign const*)
    5# drt::FlexPA::genPatternsGC(...)
    8# drt::FlexPA::genInstRowPattern(...)

The crash repeats exactly, so a plain retry does not help. The legalization
before it moved one cell by 177.4 um, against at most 30.5 um in the
low-power build's rounds.

Routed attempt 3 and the replay
-------------------------------

The one thing that the grade's routed ECO does that the low-power build's
does not is to lift the case analysis on ``scan_en`` around
``repair_design`` (``g150/scripts/route_eco.tcl``). Attempt 3 ran the
low-power build's ECO unchanged and crashed in the same place, after 238
wires removed and 52 new nets, so the scan-enable repair is not the cause.

Beside it, the same route ran with a hook that saved the routed database
before the ECO. A replay in a new session (the flow's ``run`` target on that
database, sourcing ``g150/scripts/route_eco.tcl``) repeated round 1 exactly
(252 wires removed, 57 new nets) and its incremental route passed pin access
and ended with no violation::

   [INFO DRT-0199]   Number of violations = 1281.
   [INFO DRT-0199]   Number of violations = 388.
   [INFO DRT-0199]   Number of violations = 374.
   [INFO DRT-0199]   Number of violations = 23.
   [INFO DRT-0199]   Number of violations = 0.

The grade's route stage therefore routes first and runs the routed ECO in a
session of its own on ``5_2_route.odb`` (``g150/scripts/route_session.tcl``).
The base runs the ECO in the routing session because the router once misread
its own wires from a saved database (DRT-1010 and about 300,000 shorts in
ECO 1). The replay showed no DRT-1010.
