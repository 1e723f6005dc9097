Run ECO 2: repair in the routing session
========================================

Run ECO 2 routed final 6's global-route database again (commit of this
record's first landing, 8 threads) with the post-route repair moved into
the routing session (``flow/scripts/route_eco.tcl`` as the flow's
``POST_DETAIL_ROUTE_TCL``). The clock tree, placement and global route are
final 6's. Every other stage was left alone, so the run shows what the new
ECO does on a known layout.

Cause
-----

Final 6's ECO wrote the routed database, read it back in a new session,
repaired it, removed every signal wire and routed the whole design again.
The router misreads its own wires from a saved database (DRT-1010 and
300,000 shorts in its first pass), so a full reroute was the only way that
it ran. The reroute moved the nets that the repair had just fixed by up to
25%, against a repair margin of 15%, and two rounds took 36 minutes.

Fix
---

The repair now runs in the session that routed the design, after the flow's
own antenna rounds. Extraction runs in a child session on a copy of the
database (``flow/scripts/extract.tcl``), because it drops the router's
patches from the wires that it reads. The repair is the same as before
(``repair_design`` with 15% margins, setup to 0.12 ns, delay-chain removal,
hold), and only the wires of nets whose pins or cells changed are removed.
The router then routes those nets and clears the violations around them.

Result
------

::

   eco start: setup -0.232 ns, tns -0.37 ns, hold 0.018 ns, slew 3, capacitance 5
   eco round 1: 51191 nets, 90 wires removed, 30 new nets
   eco routed_1: setup -0.085 ns, tns -0.20 ns, hold 0.018 ns, slew 3, capacitance 6
   eco round 1: 90 wires removed, 1264 nets moved by more than 2%, largest change 96.8% on u_front_end.column[2] (of nets over 10 fF)
   eco round 2: 51196 nets, 90 wires removed, 16 new nets
   eco routed_2: setup 0.012 ns, tns 0.00 ns, hold 0.018 ns, slew 3, capacitance 6
   eco round 2: 90 wires removed, 485 nets moved by more than 2%, largest change 51.9% on _008342_ (of nets over 10 fF)

.. list-table:: The 20 heaviest signal nets before and after the second
   round's routing (slow corner, total capacitance and worst load slew)
   :header-rows: 1

   * - net
     - fF before
     - fF after
     - ns before
     - ns after
   * - ``u_back_end.count[8]``
     - 542.9
     - 542.6
     - 1.896
     - 1.896
   * - ``u_back_end.count[5]``
     - 497.6
     - 497.6
     - 1.710
     - 1.710
   * - ``net27197``
     - 460.7
     - 460.8
     - 0.476
     - 0.476
   * - ``u_back_end.count[0]``
     - 412.8
     - 413.2
     - 1.427
     - 1.428
   * - ``u_back_end.count[9]``
     - 412.7
     - 419.0
     - 1.431
     - 1.454
   * - ``net27186``
     - 396.7
     - 396.6
     - 1.335
     - 1.335
   * - ``_078501_``
     - 378.2
     - 378.2
     - 2.438
     - 2.438
   * - ``u_back_end.count[6]``
     - 379.1
     - 377.5
     - 1.326
     - 1.320
   * - ``u_back_end.slot[2]``
     - 311.9
     - 311.1
     - 1.977
     - 1.972

The other eleven of the 20 moved by less than 0.5%
(``5_2_eco_heavy_nets_2.txt`` in the build's reports). The round removed 90
wires, and the router moved 485 other nets by more than 2% while it cleared
the violations around them, where the full reroute moved all 51,196. The
ECO took 23 minutes for two rounds, with three flow runs sharing the
machine, against 36 minutes in final 6.

What it did not fix
-------------------

The three slew and the capacitance misses stayed exactly as they were.
``repair_design`` reported 8 slew and 24 capacitance violations and
inserted 13 buffers, but the pins that sign-off names did not move:

::

   u_moment_bank.mom0.u_macro/B_MEN        0.60    0.65   -0.06 (VIOLATED)
   u_moment_bank.mom0.u_macro/A_MEN        0.60    0.63   -0.04 (VIOLATED)
   u_moment_bank.mom2.u_macro/B_ADDR[7]    0.60    0.63   -0.03 (VIOLATED)
   u_back_end.u_stats.slot[2]$_DFF_PN0_/Q    0.30    0.31   -0.01 (VIOLATED)
   u_moment_bank.read_slot[1]$_DFF_PN0_/Q    0.30    0.31   -0.01 (VIOLATED)
   u_back_end.u_class_model.model.u_macro/A_DOUT[25]    0.06    0.07   -0.01 (VIOLATED)

Each of these nets runs along a channel to an SRAM pin row, some round the
end of a strip, and the resizer judges its repairs from a Steiner estimate
that does not see the detour. They are fixed before routing instead: SRAM
inputs get a buffer on the pin row (``flow/scripts/sram_drivers.tcl``),
and the registers that take an SRAM output are moved beside its pins
(``flow/scripts/pre_cts.tcl``). Run final 7 records the result.
