Integration notes
=================

``dubbo_dca`` is the dual-detector contrast analyzer of the image ASIC, one
flat hard macro in IHP SG13G2 with eight SRAM macros. The chip places four
copies, one for each beamlet group. Each copy takes pixels and the contact
map on its west edge, sends one record per contact on its east edge and is
configured through a register port on its north edge, as the Interface note
specifies. This commit holds the RTL with the registration, geometry, flush
and reset mends and two builds of it, the base and the low-power build, each
implemented anew on release 1.1's floorplan (run final 10 and low-power
build 4, ``runs/final-10.rst``). The low-power build is signed off and is
the build that the chip should take. The base misses the register skew of
its clock tree (``signoff/pending``). The builds of release 1.3 do not carry
the mends and are not offered. Unless a run is named, figures below are the
low-power build's. The last section lists what is not delivered or not
checked.

Hand-off views
--------------

``make views`` builds every view from the final database into
``build/flow/views``, with ``manifest.txt`` giving the size and sha256 of each
file. ``make views-commit`` copies the LEF, Liberty and SDC views into
``views/``. The netlists, the GDS and the SPEF are built, not committed.

=============  =============================  ==================================================
view           file                           how it is made
=============  =============================  ==================================================
layout         ``dubbo_dca.gds``              copy of the final GDS
abstract       ``dubbo_dca.lef``              ``write_abstract_lef``, obstructions replaced by
                                              the whole die on each of Metal1 to Metal5
netlist        ``dubbo_dca.v``                ``write_verilog`` without fill cells
LVS netlist    ``dubbo_dca.pg.v``             ``write_verilog`` with fill cells and supply pins
parasitics     ``dubbo_dca_slow.spef``        one extraction as in sign-off, capacitance scaled
               ``dubbo_dca_fast.spef``        by 1.12 (slow) and 0.88 (fast)
timing models  ``dubbo_dca_func_slow.lib``    ``write_timing_model`` on the SDC of the mode,
               ``dubbo_dca_func_fast.lib``    each arc moved by what the derates change on
               ``dubbo_dca_shift_slow.lib``   the block (``scripts/derate_liberty.py``), one
               ``dubbo_dca_shift_fast.lib``   session for each mode and corner
constraints    ``dubbo_dca_func.sdc``         the working SDC of each mode, resolved on the
               ``dubbo_dca_shift.sdc``        final database
=============  =============================  ==================================================

The SDCs stand alone. Every port delay counts from a named register clock pin
(``-reference_pin``) whose arrival lies nearest the mean of its clock's
registers at each corner, and ``make views`` fails if a hand-off SDC moves any
slack by over 1 ps from the working one.

The chip times function with the ``func`` models and scan shift with the
``shift`` models. The function models hold ``scan_mode`` and ``scan_en`` at 0,
and the shift models time every port at the 40 ns shift clock, as the SDC of
each mode does. Each corner has a session of its own because with both loaded
the fast model took the slow clock-to-output delays.

The models carry the block's on-chip variation. ``write_timing_model`` sets
the derates of the SDC aside (5% early and late on cells and nets), so the
same session times the block with and without them, and every arc is moved by
the difference between the two. Setup and hold values are those of the
derated block. Each clock-to-output arc gives the late delay and is followed by
an early copy for hold, marked ``min_delay_flag`` for a timer that reads the
flag. OpenSTA ignores it and takes the earlier of the two arcs for hold and
the later for setup. The chip must leave the four copies out of its own cell
derates (``set_timing_derate -cell_delay`` of 1.0 on the instances), or the
variation is counted twice.

``make views`` times every budgeted port on each model against the block with
its derates, and fails if a setup or hold slack differs by over 0.5 ps, or 1%
of the Liberty figure behind it.

===========  ============================  =============================
model        largest difference at inputs  largest difference at outputs
===========  ============================  =============================
func, slow   0.010 ps                      2.8 ps
func, fast   0.010 ps                      2.3 ps
shift, slow  0.011 ps                      2.8 ps
shift, fast  0.011 ps                      2.3 ps
===========  ============================  =============================

In all, 1,552 port slacks are compared, and 160 are untimed in both the
block and the models. Outputs differ most because the writer takes each
output net as one capacitance, where the block reads its parasitics.

Low-power build
---------------

The low-power build (``lp/``) implements the same RTL on the base's
floorplan files, with the leaves of its clock tree sized for their loads.
``make lp-views`` builds its views into ``build/lp/flow/views``. Its LEF
equals release 1.1's ``views/dubbo_dca.lef``, which sign-off holds it to,
and its timing models and SDCs are committed in ``lp/views``. The chip times
it against those, not against the base's. The figures below are run final
10's (``runs/final-10.rst``).

==========================================  ==============  ================
figure                                      base            low-power build
==========================================  ==============  ================
setup slack, slow corner                    +0.146 ns       +0.126 ns
hold slack, fast corner                     +0.037 ns       +0.035 ns
register skew, slow corner                  0.522 ns        0.420 ns
mean register insertion (``clk``), slow     1.828 ns        1.841 ns
mean register insertion (``clk``), fast     0.808 ns        0.811 ns
SRAM clock lead, slow                       0.560-0.711 ns  0.528-0.746 ns
flops, chains                               5,853, 8        5,853, 8
power at the workload, typical              85.6 mW         78.4 mW
==========================================  ==============  ================

The port budget check of ``scripts/compare_liberty.py --budgets`` was not run
on these models.

Outline, pins and layers
------------------------

The die is 1,896.96 x 1,353.24 um (1.402:1, 2,567,042 um2), frozen at RTL
freeze from the netlist of run final 1. Pins are 0.3 x 1.0 um on the die
boundary, four routing tracks apart within a group.

=====  ======  ====  =======  ======================================================
edge   layer   pins  pitch    ports
=====  ======  ====  =======  ======================================================
west   Metal3  54    1.68 um  ``pix_*``, ``map_*``, within 150 um of mid-height
east   Metal3  66    1.68 um  ``cand_*``, in the channel of ``mom2`` and the class memory
north  Metal2  97    1.92 um  ``clk`` at mid-edge, ``reg_*``, ``cfg_clk`` and ``cfg_rst_n``
                              west of it, ``rst_n`` and ``scan_*`` east of it
=====  ======  ====  =======  ======================================================

Signals use Metal1 to Metal5 only, and the abstract obstructs those layers
over the whole die. TopMetal1 carries the supply straps. The chip may route on
TopMetal1 between them and on TopMetal2 everywhere, since the block draws no
TopMetal2 (routing check and ``make no-topmetal2``, release 1.1). Neighbouring
straps leave 35.6 um clear, room for 10 wires at the kit's minimum TopMetal1
width and spacing (1.64 um each). That leaves the chip 490 north-south
TopMetal1 tracks in the 49 gaps of each copy, plus 22.6 um west of the first
strap and 20.0 um east of the last.

Keep-out and orientation
------------------------

The chip keeps a 20 um halo on every side of each copy free of its own cells
and macros, as the block does around its SRAMs. The chip's Metal2 and Metal3
wires need that room to fan out from pins four tracks apart, so copies whose
pin edges face each other stand at least 40 um apart. TopMetal2 needs no
keep-out, but the chip's straps must meet the kit's TM2.bR (5 um between
lines side by side for over 50 um where one is wider than 5 um).

A copy may be placed in R0, MX, MY or R180, set explicitly because the
abstract declares no symmetry. A quarter turn would lay the TopMetal1 straps
parallel to the chip's TopMetal2 straps, leaving the block unfed. MY keeps the
power assumptions below, since every chip strap still crosses every TopMetal1
strap. MX and R180 change them. The drop was analysed with the chip's straps
25 um (VDD) and 75 um (VSS) above the block's own lower edge, so over a copy
in MX or R180 they lie 28.24 um and 78.24 um above its lower edge, every
100 um.

Power
-----

The supply pins are 25 VDD and 25 VSS straps on TopMetal1, 2.2 um wide, over
the core height and with no ring. Each net repeats every 75.6 um and the nets
alternate 37.8 um apart, the first VSS strap centred 23.68 um from the west
edge. The static-drop analysis assumes horizontal TopMetal2 straps of the
chip, each net every 100 um, the first VDD strap 25 um and the first VSS
strap 75 um above the lower edge, with a via at every crossing of a TopMetal1
strap of the same net (350 VDD and 325 VSS feed points). A coarser pitch
raises the block's drop.

===========================================  ===================  ==========================
figure                                       value                run
===========================================  ===================  ==========================
power at the sustained workload, typical     77.7 mW              final 10, low-power build
static drop per rail, typical                0.10% (1.24 mV)      final 10, low-power build
supply current per copy (77.7 mW at 1.2 V)   about 65 mA          final 10, low-power build
supply current for four copies               259 mA               final 10, low-power build
drop limit per rail                          3% (36 mV)           specification
chip's share per rail (3% less 0.10%)        2.90% (about 35 mV)  final 10, low-power build
===========================================  ===================  ==========================

The drops add, so the chip's grid must keep within its share down to the
TopMetal2 vias onto each copy.

Clocks and resets
-----------------

===========  ========  =====  ====================================
clock        function  shift  mean register insertion, slow corner
===========  ========  =====  ====================================
``clk``      7.142 ns  40 ns  1.89 ns (final 10, low-power build)
``cfg_clk``  20 ns     40 ns  0.43 ns (release 1.1)
===========  ========  =====  ====================================

The two clocks are asynchronous. The port budgets count from the mean clock
arrival at the block's registers, which the hand-off SDC names as a register
clock pin. A chip register clocked with the block's ``clk`` pin therefore
gains 1.84 ns of setup at an input and loses it at an output at the slow
corner, and an input needs 1.84 ns outside the block for hold. The chip's
tree should balance each ``clk`` pin as a sink with that insertion.

Both resets are asynchronous inputs, asserted alone or together. Every
domain that they reach takes them through reset synchronizers on assertion
and release, so neither edge needs timing at the chip, but both clocks must
run while either reset is low. Only ``pix_tready``, ``map_tready``,
``cand_tvalid`` and ``reg_ack`` fall as soon as their reset falls. Each reset
is held low for at least two cycles of each clock and at least 40 ns,
which comes to 40 ns at the rated clocks.

* ``rst_n`` alone resets the compute domain except the class memory. The
  streams stop at once and stay not ready for 256 ``clk`` cycles after
  release while the moment bank clears. A register request whose
  ``reg_ack`` rises within four ``cfg_clk`` edges of ``rst_n`` falling
  carries its own result. Any other waiting request is acknowledged after
  the reset with ``reg_rdata`` = 0, and not executed unless it already was.
  A class that a contact was updating when ``rst_n``
  fell may be left partly updated, so software rewrites that class (or every
  class in use, if it cannot tell which) before the next scan.
* ``cfg_rst_n`` alone resets the request path of the register port and drops
  ``reg_ack`` at once. A request in flight is executed once or not at all,
  with its own address and data, and never acknowledged, so the chip's
  requester should share ``cfg_rst_n``.

Scan
----

Chains 0, 1, 2, 4 and 5 hold 785 ``clk`` flops, chains 3 and 6 hold 784
each and chain 7 the 87 ``cfg_clk`` flops, 5,580 in all (final 10). At 40 ns
the longest loads in 31.4 us. ``scan_mode`` takes the reset pins straight to the flops, so the
tester holds both resets high, and ``scan_en`` opens every clock gate and
disables every SRAM.

=========  =============  ===========  ====================
phase      ``scan_mode``  ``scan_en``  clocks
=========  =============  ===========  ====================
function   0              0            7.142 ns and 20 ns
shift      1              1            40 ns on both
capture    1              0            pulsed by the tester
=========  =============  ===========  ====================

In function the scan ports have half of each period outside the block
(3.571 ns on ``clk``, 10 ns for chain 7), and in shift every port has 20 ns.
Capture has no constraints of its own and is not timed. The SRAMs are not
scanned and their BIST is tied off.

Port timing
-----------

The register port is a four-phase level handshake on ``cfg_clk``. The
requester holds ``reg_req``, ``reg_we``, ``reg_addr`` and ``reg_wdata`` until
``reg_ack`` rises, then lowers ``reg_req`` and may raise the next request once
``reg_ack`` is low. ``reg_rdata`` is valid while ``reg_ack`` is high.

The levels cross into ``clk`` and back through two-flop synchronizers.
Counted from the ``cfg_clk`` edge that raises ``reg_req``, the input and
request flops take edges 1 and 2, and the ``clk`` half (two synchronizer
flops, capture, the register file's done and the acknowledge level) takes 4 to
5 ``clk`` cycles (29 to 36 ns). The acknowledge level therefore arrives
between edges 3 and 4, and its synchronizer and ``reg_ack`` take edges 4 to 6.
A ``CLASS_LO`` read or a ``CLASS_HI`` write with the scorer idle spends five
more ``clk`` cycles (36 ns) in the class memory, which moves ``reg_ack`` to
edge 8. A request raised on the first edge after ``reg_ack`` falls can wait
one more cycle, because the acknowledge level falls 14 to 21 ns after the
request level, close to a ``cfg_clk`` edge. So ``reg_ack`` rises at most 7
cycles (140 ns) after ``reg_req``, or 9 (180 ns) for those class accesses,
and falls 2 cycles after ``reg_req`` falls. A handshake in which ``reg_req``
falls on the edge after ``reg_ack`` rises takes at most 10 cycles (200 ns), or
12 (240 ns). A class memory access can wait up to 64 more ``clk`` cycles
(457 ns) behind the scorer.

The streams are AXI4-Stream on ``clk``, and ``tready`` does not wait for
``tvalid``. A waiting record holds ``cand_tvalid`` high and does not change.
The inputs stall while fewer than four of the eight record entries are free,
so no record is dropped.

Every input but ``cand_tready`` lands in a flop. ``cand_tready`` selects the
candidate FIFO's head register and drives its pop logic and the enables of
its entry clock gates in the same cycle, so the path from the pin to those
gates has little margin: in run final 9 it missed by 0.064 ns in the
low-power build, and in run final 10 every setup path of both builds meets
the 3.2 ns budget (worst slack +0.126 ns). A chip that drives
``cand_tready`` later than the budget can break it.

================  ==========  =====  ===========  ======
interface         ports       edge   clock        budget
================  ==========  =====  ===========  ======
pixel stream      ``pix_*``   west   ``clk``      2.9 ns
contact map       ``map_*``   west   ``clk``      3.6 ns
candidate stream  ``cand_*``  east   ``clk``      3.2 ns
register port     ``reg_*``   north  ``cfg_clk``  9 ns
================  ==========  =====  ===========  ======

The budgets are the locked delays outside the block, counted from the mean
clock arrival at its registers. At an input the budget is the latest arrival
at the pin, and at an output the time from the pin to the chip's capturing
register, setup included. The minimum is 0 ns throughout.

Not delivered or not checked
----------------------------

* The kit's extra DRC rules are not run at this size (``[decks]
  extra_rules = false`` in the block's sign-off configuration).
* Neither timing model has arcs from ``scan_mode`` or ``scan_en``, which both
  modes hold constant, so their change between shift and capture is not timed
  at the chip.
* The black-box check times the models in OpenSTA with propagated clocks, so
  the clock tree figures of the models (``min_clock_tree_path`` and
  ``max_clock_tree_path``, moved by the derates like every other arc) and the
  reading of ``min_delay_flag`` by other timers are not checked.
* Power and drop outside the typical corner, peak current, dynamic drop,
  and the drop at any other TopMetal2 pitch or phase are not measured.

* The base of this commit is not signed off: its register skew (0.522 ns)
  stands in ``signoff/pending``.
* The registration's brightness offset cannot be read, so software sees it
  only through ``OFFSET`` and the records.
* ``make reset-crossings`` reads the RTL. It was not run on a final netlist.

Against release 1.0 the east pins of every build stand 1.26 um lower (the
LEF gives each pin), and the Liberty and SDC views are rebuilt.
