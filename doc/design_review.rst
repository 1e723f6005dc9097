Design review
=============

The plan was reviewed twice before design work, against the requirements
alone, by working concrete cases through it. Each row gives the failing case,
its severity, the change made to the plan and the test or run that covers
it. No requirement was eased.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 40 10 24 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - The correlator was centred on the interpolator window, so its last
       product of frame f formed one to eight cycles before output (0, 0) of
       frame f+1, and the fit needs about nine. Frame f+1 started with the
       offset of frame f-1.
     - serious
     - The correlator works on the input raster, so its sums are complete at
       the last input pixel and the fit has at least 2W + h + 2 steps.
     - bench run ``offsets`` (W = 16, offset changes every frame)
   * - R2
     - The front end held while the pixel FIFO was empty, so the last two rows
       of a scan never left, and padding rows sent as a frame took map entries
       of the next scan.
     - serious
     - Geometry registers and a flush command that pads and steps the pending
       rows out, taking map entries only for real pixels.
     - bench run ``flush``
   * - R3
     - A W = 256 frame followed by a W = 16 frame overwrote line-buffer
       columns that the last two rows still needed.
     - serious
     - The geometry is shadowed only while registration is idle, after reset
       or a flush.
     - bench run ``geometry``
   * - R4
     - Products of the top 8 bits reach 65,025, so a 32-bit sum wraps after
       258 full-scale lines of 256.
     - serious
     - 40-bit sums and a height of at most 65,535.
     - bench run ``bright`` (256 x 300 near full scale)
   * - R5
     - A 26-bit reciprocal gave a mean of 1022.996 for three pixels of 1023
       and a variance of 34.7 for 3,000 equal pixels.
     - serious
     - r = ceil(2^K / n) with K = 40 + ceil(log2 n), proved exact for every
       n below 4,096 and every sum below 2^32.
     - ``model/prove_reciprocal.py``, bench run ``directed`` (constant
       contacts of 1, 3, 255 and 4,095 pixels)
   * - R6
     - A held copy of the last class entry hid a register write between two
       contacts of that class, and its update overwrote the new words.
     - serious
     - No held copy. Each contact reads its class after the previous write,
       and read, update and write are atomic against register access.
     - bench run ``registers``
   * - R7
     - A class with a zero variance has det = 0, and the rule that det <= 0
       is never a candidate dropped real deviations.
     - serious
     - Compare whenever det >= 0; det < 0 is counted as unscored. See also
       S5 below.
     - bench run ``classes``
   * - R8
     - lb0 and lb1 faced each other across 90 um, too little for the
       600-flop window.
     - serious
     - lb0 on the south edge and lb1 on the north edge of the west band, with
       the registration logic between them.
     - trial placement, channel densities in ``runs/``
   * - R9
     - The east band was narrower than the 784 um class memory, and lane
       channels of 60 to 80 um held up to twice their row area.
     - serious
     - East band at least 806 um wide, channels sized from their cell counts
       at no more than 60% row density, drain registers with statistics.
     - trial placement and global route, channel densities in ``runs/``
   * - R10
     - The locked cell limit is twice the planned size, so a runaway netlist
       passes the size check.
     - serious (as reported)
     - None. The limit is a ceiling, and the planned size is held by the
       cell count at the first synthesis and the LAGS setting.
     - trial synthesis cell count in ``runs/``
   * - R11
     - SRAM input hold was given as 0.85 ns, but DIN needs 0.98 to 1.20 ns and
       the address up to 1.38 ns with slow edges.
     - minor
     - SRAM clocks taken about 0.5 ns early and one delay cell budgeted per
       DIN and address pin.
     - hold on SRAM pins at both corners, reported in ``runs/``

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 40 10 24 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - One lost pixel in row 100 of a 256 x 256 frame set the error flag and
       skipped to the next start of frame after about 98 rows of map entries.
       The map has no frame marker, so every later contact was built from
       the wrong pixels, and slots left open kept partial sums.
     - serious
     - A broken frame is completed with padding pairs, so it takes exactly
       W x H map entries and closes every contact that it opened. Records of
       pixels after the break carry a frame error bit.
     - bench run ``geometry`` (marker error mid-frame, then a clean frame)
   * - S2
     - Products outside the frame were left out, so lag k had 256 - abs(k)
       terms a row. A sparse stripe 3 columns off scored lag 0 above lag 3.
     - serious
     - Every lag sums over the same region of SE pixels, whose partners all
       lie inside the frame. An empty region (H = 4) keeps the old offset.
     - bench run ``moments`` (the stripe case), ``model/test_model.py``
   * - S3
     - Central moments formed from means already cut to 8 fraction bits gave
       a variance of 2.83 for a true 0.22 (n = 3), and a negative det.
     - serious
     - Means and second moments stay at 22 fraction bits until after the
       subtraction, and only the central moments are truncated to 8 bits.
     - bench run ``moments``, ``model/test_model.py``
   * - S4
     - A configuration reset during a write cleared the held address and data
       while the compute side still took the request, and a compute reset
       moved the class index under a waiting write.
     - serious
     - Held address and data are not reset, the compute side captures them
       once, each reset reaches both halves of the crossing, and a request
       waiting across a compute reset ends unexecuted. Both outcomes and the
       minimum reset lengths are specified.
     - bench run ``resets``
   * - S5
     - With a singular covariance the division-free distance weighted the
       axis that has no variance, so a 150-sigma deviation in SE passed and a
       1/256 deviation in BSE was flagged. An all-zero covariance flagged
       nothing.
     - serious
     - One unit (1/256) is added to both variances before det and the
       distance are formed.
     - bench run ``classes``, ``model/test_model.py``

Findings during closure
-----------------------

These were found on the layout after the RTL freeze. One of them (C6)
changed the RTL, with the sign-off path report as its reason. The last
column gives each finding's state in release 1.1 and the check or run that
shows it.

.. list-table::
   :header-rows: 1
   :widths: 6 40 10 24 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - C1
     - The flow's parasitics (the platform's ``setRC.tcl``) had a tenth of
       the LEF's via resistance, up to six times the extracted wire
       resistance and no corner scale. Final 1 read -0.042 ns at global
       route and -2.896 ns at sign-off, so every repair before routing
       worked on figures that sign-off does not see.
     - serious
     - A parasitics file fitted to sign-off's extraction, per layer and
       corner, read by the flow from the floorplan on.
     - closed: ``runs/final-2.rst`` (estimate -0.450 ns against -0.207 ns
       extracted), ``scripts/rc_correlation.tcl``
   * - C2
     - The project's own timing scripts read the kit's newer cell Liberty,
       while the flow and sign-off read the platform's, so the loop slack and
       clock report disagreed with sign-off (0.26 ns on final 2's worst
       path).
     - minor
     - ``scripts/load_design.tcl`` reads the platform's views.
     - closed: ``runs/final-2.rst``
   * - C3
     - The SRAM clocks were balanced with the registers, so their input hold
       (0.85 to 1.38 ns at the slow corner) was fixed by delay cells alone,
       and one input still missed by 52 ps.
     - serious
     - The SRAM clock pins leave the net before the tree is built and are
       fed 0.5 to 0.8 ns early through a buffer of their own.
     - closed: ``make clock-report`` (lead 0.511 to 0.598 ns), sign-off hold
       (+0.076 ns slow, +0.029 ns fast), release 1.1
   * - C4
     - Feeding the SRAMs at their own pins from a tree net hung four long
       wires on one level-2 net and delayed the 300 registers below it, so
       skew rose to 0.87 ns and 13 candidate-port registers left the port
       skew window.
     - serious
     - The SRAM buffer stands beside its tree buffer and drives the long
       wire itself.
     - closed: sign-off port skew (0.18 ns), release 1.1. The register skew
       is C13.
   * - C5
     - The tree builder put sinks above and below an SRAM strip on one net.
       No vertical wire crosses a strip, so the net ran round its end and
       gave 405 to 560 ps of clock slew against 150 ps.
     - serious
     - After the tree, such sinks move to a net of their own branch on their
       side, or get a buffer of their own (``flow/scripts/clock_split.tcl``).
     - partly: 245 ps on 18 pins remained in final 6, closed by C12
   * - C6
     - The shared multiplier was placed 400 to 600 um from statistics and
       the scorer, so its operand paths miss by 0.2 ns before the ECO even
       with correlated parasitics. Each path ran through an adder (the
       variance increment or the mean difference) before the operand
       select, and the ECO left the last one 9 ps short in release 1.1's
       first build.
     - serious
     - A fence for the back end failed on congestion (trial 4). The scorer
       now registers the increments and differences before their first
       issue, with the schedule and latency unchanged (an RTL change after
       freeze).
     - closed: operand paths +0.076 ns at global route (-0.150 ns before)
       and +0.116 ns on sign-off's extraction, block setup +0.090 ns,
       release 1.1 (``runs/release-1.1.rst``)
   * - C7
     - The ECO's reroute of final 1 created two antenna violations.
     - minor
     - The ECO repeats antenna repair and routing until the check is clean.
     - closed: sign-off antenna (clean in finals 2, 5, 6, 7 and releases 1.0
       and 1.1)
   * - C8
     - The Liberty views carried no on-chip variation, so against the block's
       own timing they were up to 0.39 ns optimistic at input setup.
     - minor
     - One model for each mode and corner, each arc moved by what the
       derates change on the block (``scripts/derate_liberty.py``), with an
       early clock-to-output arc for hold.
     - closed: ``make views`` black-box check against the derated block
       (1,552 slacks within 2.3 ps), release 1.1
   * - C9
     - The ECO's second round extracted before writing, and extraction
       drops the router's patches, so sign-off found 9,570 minimum-area
       markers in final 6's first build.
     - serious
     - Extraction runs in a session of its own on a copy of the database
       (``flow/scripts/extract.tcl``), so the routed database is never
       extracted.
     - closed: sign-off routing and DRC, release 1.1
   * - C10
     - The ECO read the routed database back and routed every net again,
       because the router misreads its own wires from a saved database. The
       reroute moved nets that the repair had just fixed by up to 25%, and
       slew and capacitance misses came back (final 6).
     - serious
     - The repair runs in the routing session, and only the nets that it
       changes lose their wires (``flow/scripts/route_eco.tcl``).
     - closed: run ECO 2 (90 nets rerouted, 485 moved over 2%), release 1.1
       (124 wires removed, no heavy net moved over 3.2%)
   * - C11
     - ``repair_design`` left the slew at three SRAM inputs and the
       capacitance on two slot registers and three class-memory outputs as it
       found them, because it judges a net from a Steiner estimate that does
       not see the detour round a strip.
     - serious
     - SRAM inputs get a buffer on the pin row at the point nearest their
       driver, and registers that take an SRAM output are placed at its pins
       before the tree is built.
     - closed: sign-off electrical, no pin over in release 1.1 (worst
       0.556 of 0.595 ns and 296.4 of 300 fF). The ECO buffers each miss
       that its extraction names before its first repair (trial 6); release
       1.0 had 2 slew and 2 capacitance pins over.
   * - C12
     - A trunk buffer in one channel drove seven leaf buffers in the next,
       round the end of two macros, with 431 ps of slew at the typical
       corner. The split only handled nets with loads on both sides.
     - serious
     - Every group of loads that a strip separates from its own driver is
       re-fed on its side, at any level of the tree, and a register whose
       clock driver stands over 250 um away gets a buffer beside it.
     - closed: sign-off clock slew 103 ps at most, release 1.1
   * - C13
     - Each gated tree is balanced on its own, so the gated correlator sums
       arrived 0.28 ns before the register mean and the lanes between mom3
       and mom4 0.41 ns after it (skew 0.70 ns against 0.45 ns, final 6).
     - serious
     - Early gates and leaves get delay buffers, and late leaves move to
       earlier nets of their branch (``flow/scripts/clock_balance.tcl``). A
       buffer at each channel's open end before the tree (trial 5, attempt
       A) was dropped because the tree builder then raised the insertion to
       2.52 ns.
     - closed: ``make clock-report`` 0.426 ns in release 1.1 (0.489 ns in
       release 1.0, 0.70 ns in final 6). The clock steps did not change
       after release 1.0, so the last 63 ps came with the new placement, and
       the margin is 24 ps.
   * - C14
     - The ECO's third round stopped the build (RSZ-0074): the repair put a
       buffer on a net and, later in the same repair, built a buffer tree
       for that net from a global route that lacks the buffer (release
       1.1's first build).
     - serious
     - Setting the resizer's parasitics source to placement before each
       repair (in release 1.1) changed nothing (run trial 7 A). After the
       release the ECO catches the stop and repeats the repair without
       buffering, keeping the moves made before it.
     - closed after release 1.1: run trial 7 B completed the third round on
       the first build's layout (setup +0.004 ns, electrical, clocks and
       routing pass at sign-off); release 1.1 needed one round and has the
       ineffective setting

Review of the MIN_COUNT ECO
---------------------------

The ECO plan was reviewed against the requirements and the released design
before its first run, by working cases through it (E1 to E5). E6 and E7 were
found in the ECO's own runs. Each row gives the test or run of release 1.2
that covers it.

.. list-table::
   :header-rows: 1
   :widths: 6 40 10 24 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - E1
     - The router had misread its own wires from a saved database (DRT-1010
       and 300,000 shorts in run ECO 1), so only a full reroute was known to
       run, which would move the signed-off nets.
     - serious
     - A trial on a copy of release 1.1's final database with nine nets'
       wires removed routed clean in 4.4 minutes, with no DRT-1010. It also
       moved 84 clock nets, which the router took for breaks of their
       double-spacing rule. The ECO lifts that rule while it routes (the
       rule's widths are the layers' own) and then restores it, and it runs
       the full global route, which routes only the nets without wires,
       because the incremental one in a new session led nets over the SRAMs.
     - router trial of release 1.2 (``runs/release-1.2.rst``): untouched
       nets keep their shapes; sign-off routing and the frozen check
   * - E2
     - A 12-bit copy of ``MIN_COUNT`` on the scorer's contact gate and 12
       register flops on full ungated leaves would break the fanout limit or
       need new leaf buffers, which the frozen clock tree forbids.
     - serious
     - One registered bit (n below ``MIN_COUNT``) on the contact gate. Each
       new flop joins the nearest leaf of its own tree with fewer than eight
       loads (``eco/netlist.tcl`` prints the choice). No leaf buffer was
       added.
     - sign-off electrical and frozen clock tree; clock report of the ECO
       build
   * - E3
     - Changing ``model_en`` moves the class memory's address and data
       selects and its write-data clock gate's enable. A cone copy of the
       registers' data inputs alone would leave the old gate enable, and
       equivalence would fail.
     - serious
     - The patch holds only the memory enable register low for a kept
       contact. The cone finder stops at clock gates and would copy a target
       gate's enable cone as a register input.
     - sign-off ``equiv`` and ``rtl`` on the ECO build
   * - E4
     - The scorer frees the class memory for two cycles between contacts, so
       a waiting ``CLASS_HI`` write lands between a kept contact and the
       next contact of its class, which is then scored against the written
       words.
     - minor
     - The interface names the outcome in its table of requests that meet.
     - bench run ``min_count`` (a write between a kept first contact and the
       next, and the same after a contact that updates)
   * - E5
     - A ``MIN_COUNT`` field in ``FORGET``'s upper bits would turn the
       register case's write of 0xFFFFFFF3 into a limit of 4,095, and
       software written for release 1.1 would stop almost every update.
     - minor
     - ``MIN_COUNT`` has its own address, 0x34, which release 1.1 leaves
       unmapped and reads as 0.
     - bench runs ``registers`` and ``min_count``
   * - E6
     - A cone gate loading a signed-off net directly from far away slows the
       net's own paths: a scorer step flop drove 190 fF to the new class
       memory enable cone, and ten write-data paths of the class memory
       missed by up to 0.818 ns (second ECO run).
     - serious
     - A gate takes the nearest net of the register's buffer tree, and a
       load still over 300 um away gets a buffer beside that net.
     - sign-off slack of the ECO build (+0.084 ns)
   * - E7
     - Gates removed from the old cones leave empty sites. Two sites between
       two cells broke the NWell spacing (NW.b) in the first ECO build.
     - serious
     - Every gap is filled before the ECO routes.
     - sign-off DRC of the ECO build

Review of the low-power build
-----------------------------

The plan for a third build, the MIN_COUNT design implemented anew with its
clock tree sized for power, was reviewed against the requirements, the
released flow and the power report of release 1.2's base before any work on
it (L1 to L8). Each row gives the run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 6 40 10 24 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - L1
     - The candidate FIFO's gated trees hold 182 buf_16 and use under
       0.001 mW at the workload. Sized down, each tree gains 0.12 to 0.16 ns,
       which takes ``cand_tready`` to the entry-gate enables (+0.084 ns, the
       worst path) below zero, or the skew over 0.45 ns.
     - serious
     - Only the ungated tree and the gated trees clocked in at least 10% of
       the workload's cycles are sized (window, sums, products, divider and
       multiplier). Every other gated tree keeps the builder's buffers, and
       a leaf that feeds such a gate keeps its size unless the gate's
       registers arrive over 50 ps before the register mean.
     - CTS and global-route figures of attempts 1 to 4; sign-off slack
       (+0.061 ns on the multiplier's operand path, so ``cand_tready`` to the
       entry gates is no longer the worst path) and
       clock report (skew 0.440 ns) of low-power build 1 (``runs/lp-1.rst``)
   * - L2
     - A drop-in replacement with buf_4 leaves gains about 45 ps of
       insertion, which the chip loses at every output and needs outside
       every input for hold, and no check of the block sees it.
     - serious
     - Mean register insertion within 50 ps of the MIN_COUNT build's is a
       target, and the Liberty port arcs are compared with ``eco/views``
       (``scripts/compare_liberty.py``), with the differences in the
       integration notes.
     - clock report of low-power build 1 (1.760 and 0.775 ns, held by
       ``make lp-checks``) and the Liberty comparison in the integration
       notes
   * - L3
     - ``sram_clocks.tcl`` picks each feeder's tap for a 0.2 ns buf_16
       delay, so a buf_8 or buf_4 feeder at 165 fF would drop the lead of
       ``mom3`` and ``mom4`` under 0.5 ns.
     - serious
     - The SRAM feeders keep buf_16, because they are added after the
       sizing by the base's script.
     - each macro's lead in the clock report of low-power build 1 (0.521 to
       0.643 ns)
   * - L4
     - Edits in place to ``flow/config.mk`` or the clock scripts would redo
       both released builds and could change the base under the MIN_COUNT
       ECO.
     - serious
     - The build's settings and scripts stand in ``lp/``, with a
       configuration that includes ``flow/config.mk``, results under
       ``build/lp`` and its own stage list. ``flow/``, ``eco/`` and ``rtl/``
       are as at release 1.2.
     - an empty ``git diff 2631e0e ec5afd5 -- flow eco rtl``, and release
       1.3's build, whose base and MIN_COUNT views, GDS and SPEF included,
       have release 1.2's checksums (``runs/release-1.3.rst``)
   * - L5
     - Three builds in series take about four hours, so one routed retry
       passes a session.
     - serious
     - Trees are judged at CTS and global route, and the new build runs
       beside the base in the release build on its own 7 threads.
     - release 1.3's build: the three builds with their sign-off runs and
       own checks took 115 minutes together, the low-power build 77
       minutes from the RTL to GDS on 7 threads beside the base's 60
   * - L6
     - 507 load cells (1.8 mW) even out leaf loads, and buf_4 leaves are
       more sensitive to them than buf_16 leaves.
     - minor
     - A load cell on a leaf net becomes the largest inverter whose input
       pin is no larger than its own. A load cell on a trunk net keeps its
       cell. The balance step took an inverter there for a register (found
       at CTS in the third attempt), and since run final 9 it counts
       register clock pins only.
     - clock report of low-power build 1 (skew 0.440 ns)
   * - L7
     - Power judged at CTS with a default activity counts the gated trees
       at the clock rate.
     - minor
     - ``scripts/clock_power.tcl`` counts each gated tree at its gate's
       rate in a sign-off workload run. It matched sign-off's clock network
       power of the MIN_COUNT build (25.04 against 25.0 mW).
     - attempts at global route; sign-off power of low-power build 1
       (78.76 mW)
   * - L8
     - A second locked limits file that repeated the limits could double
       entries or fail to load.
     - minor
     - ``signoff/dubbo_dca-lp.limits.toml`` holds only the power goal.
     - ``lock`` group of ``dubbo_dca-lp``

Review of the registration change
---------------------------------

The correlator of the plan summed vertical lags only at horizontal lag 0 and
horizontal lags only at vertical lag 0, and fitted each axis alone, so on a
texture without long-range correlation the axis along which the image was not
displaced was fitted from noise (M1). The plan was changed to a search over
all 25 lag pairs and reviewed against the requirements and the specification
alone, with a model of the specification's text run on random frames and on
smooth textures with an oriented grain. The first version summed products on
the lattice that the specification now gives, and failed as rows M2 to M4 and
M7 show. Squared differences on the same lattice replaced the products, and
the rows give that version's figures from the same scripts. The lattice and
the squares were replaced in turn by the change reviewed in rows N1 to N21.

.. list-table::
   :header-rows: 1
   :widths: 6 40 10 24 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - M1
     - BSE equal to SE moved one pixel right on uniform random 128 x 32
       frames: dx is 16, dy lands anywhere from -32 to +32, the next frame is
       resampled up to two rows off and mean_b differs from mean_a in every
       one-pixel contact.
     - serious
     - All 25 lag pairs are summed over the frame, and the fit runs along the
       row and the column through the 2-D extremum.
     - bench run ``offsets``: (1, 0), (0, 1), (-1, -1) and (2, -2), OFFSET
       after each frame and one-pixel contacts of the next frame with
       mean_b = mean_a
   * - M2
     - Products on the lattice take each lag's terms from another fifth of R,
       so the fit compares sums over different pixels. At (1, 0) a 64 x 16
       frame missed 16 x the displacement in 50 of 1,000 seeds and a 32 x 16
       frame in 283 of 1,200, against 0 and 1 for products over every pixel.
     - serious
     - Squared differences: at the true offset every term is 0 whichever
       pixels a lag takes. 0 of 1,200 at 32 x 16 and 64 x 16.
     - model tests of whole-pixel displacements; bench run ``offsets``
   * - M3
     - A grain of period 4.47 pixels along (1, 2) or (-2, 1) leaves each lag
       of the product lattice one phase of it: at 256 x 256 the peak was
       wrong in 25 of 60 trials, against 0 for products over every pixel.
     - serious
     - Squared differences, 0 of 60.
     - review figures only (not in the testbench)
   * - M4
     - Raw products favour the brighter side of an edge, with or without the
       lattice: a vertical 100/900 step moved by (1, 0) fitted (32, 0), and a
       field blurred over 4 pixels had about 60% wrong peaks. The plan before
       the change had the same fault.
     - serious
     - Squared differences give (16, 0) and no wrong peak on that field.
     - review figures only (not in the testbench)
   * - M5
     - The specification claimed a fitted fraction of 0 at every whole-pixel
       offset, but that needs 16 abs(num) < den, which a small R or a smooth
       texture does not give.
     - minor
     - The claim is qualified.
     - none needed
   * - M6
     - One comparator over 25 sums, then the two fits, takes 32 cycles or
       more, and W = 16 leaves about 32 after the window and the products.
     - minor
     - The search takes a column of five sums a cycle with a pair of compares
       registered, and the specification states the budget from the last term.
     - bench runs at W = 16 (``offsets``, ``stalls``)
   * - M7
     - At ``LAGS`` 9 or more and W = 16, m = 0 and R is empty, yet the plan
       wrote a fit.
     - minor
     - No term, no fit: ``OFFSET`` is kept when R is empty (H < 5 or m = 0).
     - model tests at ``LAGS`` 15
   * - M8
     - The Size table came from the product correlator: 25 sums of 38 bits
       replace 9 of 40, and five squares replace nine products.
     - minor
     - The starting utilization is measured on the new netlist in the frozen
       outline: 57.12% in run final 8, over the 56 +- 1% target. Tied SRAM
       pins now share tie cells by eight, which gives 56.61% in run final 9.
     - ``make utilization`` in ``make signoff``

Review of the sums over every pixel
-----------------------------------

Tests at the ports showed two faults of the lattice (N1 to N3). The plan was
changed to absolute differences over every lag pair and every pixel of R,
and the new text was reviewed three times against the requirements and the
specification alone, with a model of the text run on random, sparse,
striped and smooth textures, other detector gains and levels, and the
timing at W = 16. Each review's findings changed the plan before the next.

.. list-table::
   :header-rows: 1
   :widths: 6 40 10 24 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - N1
     - A 63 x 6 frame at ``LAGS`` 5 flushed after pair (59, 5): R ended at
       column 56, its last term came before the frame's last step, and the
       fit took the previous frame's broken flag and wrote the padded
       frame's fit, (0, -16).
     - serious
     - R takes every column from h to W - h - 1, so the last term enters the
       sums after the frame's last step.
     - bench runs ``flush`` (63 x 6) and ``geometry`` (start of line on the
       last pair of 56 x 6 and 58 x 6 frames), at ``LAGS`` 5 and 15
   * - N2
     - W = 256, one stripe four columns wide and 160 codes brighter, moved
       two columns, H = 6, ``LAGS`` 5: pair (1, -1) took only columns that
       miss the stripe's edges, tied the true pair at 0 and won; OFFSET
       (24, -16).
     - serious
     - Every lag pair sums every pixel of R.
     - bench run ``offsets`` (H = 6, 8 and 12 at ``LAGS`` 5 and 15)
   * - N3
     - At ``LAGS`` 15, W = 16 to 28 left R empty and wrote no fit.
     - serious
     - R has W - 2h columns, at least 2.
     - bench run ``offsets`` (W = 16 to 28, four shifts, ``LAGS`` 5 and 15)
   * - N4
     - Smooth texture of 500 +- 100 codes, BSE 100 codes darker or at 0.8
       times SE: absolute differences found the true lag in 0 to 4 of 30
       frames.
     - serious
     - SE is moved by the brightness offset of the frame's first two rows:
       30 of 30 from 0.5 to 1.3 times and 200 codes apart.
     - model tests; bench run ``offsets`` (texture scans)
   * - N5
     - With the brightness offset taken from the last fitted frame, frame 0
       after reset with BSE 200 codes darker fitted (32, -32) over a correct
       preloaded OFFSET, a flush carried one scan's level into the next, and
       a level alternating by 50 codes lost every frame.
     - serious
     - The offset came from the frame's own rows 0 and 1 (then as N17).
     - bench runs ``offsets`` and ``resets``
   * - N6
     - A flat frame between textured frames tied every sum and the tie order
       wrote (0, 0); a frame of vertical stripes wrote dy = 0.
     - serious
     - An axis whose minimum equals both neighbours keeps its OFFSET value.
     - model test; bench run ``offsets``
   * - N7
     - Exact whole-pixel shifts of a random 16 x 5 frame fitted up to 3/16
       off at ``LAGS`` 5 and 7/16 at ``LAGS`` 15.
     - minor
     - No fraction when the smallest sum is 0.
     - bench run ``offsets`` (16-wide frames of heights 5 to 8)
   * - N8
     - Near the minimum a sum of absolute differences grows linearly, so the
       parabola places a quarter pixel at 1/6, and the floor reports 2/16.
     - serious
     - None. Squares do not fit the frozen outline, and a fit other than a
       parabola departs from the requirements. The specification states the
       bias.
     - review figures only
   * - N9
     - Grain at 45 degrees, true offset (0.25, 0.25) pixel: fits along the
       row and the column give (7, 7)/16, 0.265 pixel off across the grain.
     - serious
     - None. A 2-D fit needs cycles that W = 16 at ``LAGS`` 15 does not have
       (two to spare). Stated in the specification.
     - review figures only
   * - N10
     - Contrast reversed between the detectors: the sum is largest at the
       true lag and every frame fits a corner of the range, and software
       cannot hold OFFSET during a scan.
     - serious
     - None. A hold control would be a new register function. The
       specification states that such a texture is not registered.
     - review figures only
   * - N11
     - 16 x 8 frames with BSE at 0.5 times SE: 30 of 60 frames fit the wrong
       lag, since only the mean is taken out.
     - serious
     - None beyond the mean. Stated in the specification for frames under
       about 32 x 16.
     - review figures only
   * - N12
     - SE 250 +- 100 codes with BSE 300 codes darker, 69.5% of BSE at 0: the
       clipped pixels bias the offset and 12 of 30 frames fit the wrong lag.
     - minor
     - None. Stated in the specification.
     - review figures only
   * - N13
     - The fraction is floored, 1/16 lower than rounded for a true quarter
       pixel.
     - minor
     - None. Rounding takes a cycle more on each axis.
     - review figures only
   * - N14
     - The area given for squares and the Size table came from other
       designs.
     - minor
     - Squares priced by synthesis (79,000 um2 more at ``LAGS`` 5), and the
       Size table measured again on the new RTL.
     - ``runs/trial-synthesis.rst``
   * - N15
     - The gap from the last term to the next frame's first output pixel is
       2W + h steps, one more than the text gave.
     - minor
     - Corrected.
     - bench run ``offsets`` (24 frames of 16 x 16 at ``LAGS`` 15)
   * - N16
     - The lag pair at which the earlier rule took the brightness sums, and
       the width of that sum, could be read two ways.
     - minor
     - Both went with the rule of N5.
     - none needed
   * - N17
     - Equal detectors, horizontal wires 4 rows wide every 8 rows on a
       texture, moved 2 rows (128 x 32): rows 0 and 1 of BSE show other rows
       of the scene than those of SE, o took the wires' contrast, and the
       fit missed the lag in 14 to 30 of 40 trials.
     - serious
     - The offset is measured over the first P columns and Q rows (Q up to
       64) of the frame before, at lag (0, 0): o = 0 on these frames and 0
       of 40 missed.
     - model test; bench run ``offsets``
   * - N18
     - Equal detectors, small frames: o from two rows is sampling noise
       large enough to move the minimum (a 16 x 8 smooth texture missed the
       lag in 26% of frames).
     - serious
     - Reduced by the larger block of N17, not removed. The specification
       gives the remaining figures.
     - review figures; bench run ``offsets`` (16-wide frames)
   * - N19
     - A blank frame with detector noise between textured frames: the sums
       differ by noise, den is not 0, and the fit writes a random lag.
     - serious
     - None. A threshold on den against c[p] also stops the fit on smooth
       textures at other gains, where the sums are flat near the minimum.
       Stated in the specification.
     - review figures only
   * - N20
     - A width that is not a power of two leaves columns P to W - 1 out of
       the block, so a feature there moves o, and an exact match gets a
       fraction.
     - minor
     - None beyond N17. Stated with the noise of o.
     - review figures only
   * - N21
     - The widths of S and o were not given.
     - minor
     - Stated: S has at most 16,384 terms, and o lies in -255 .. 255.
     - none needed

Review of the reset structure
-----------------------------

``make reset-crossings`` lists every register, clock gate enable or SRAM
input that a register cleared asynchronously by another reset can change
between clock edges. On the RTL before the change it fails with the two
faults of rows X1 and X2 and the others below, and after it passes.

.. list-table::
   :header-rows: 1
   :widths: 6 40 10 24 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - X1
     - ``cfg_rst_n`` falls during a ``CLASS_LO`` read or ``CLASS_HI`` write,
       a few hundred picoseconds before a ``clk`` edge. ``u_reg_cdc.req``
       clears at once and the ``dca_regs`` flops that only the compute reset
       clears (``busy``, ``cm_req``, ``cm_we``, ``CLASS_INDEX``, ``FORGET``)
       sample it while it changes: the port can hang until ``rst_n``, or a
       read can become a write.
     - serious
     - The ``clk`` half of the register crossing keeps the compute reset and
       takes ``cfg_rst_n`` as a synchronous clear from a synchronizer that
       asserts in step.
     - ``make reset-crossings``
   * - X2
     - ``rst_n`` falls during a class write: the class memory's address,
       enable and data registers clear at slightly different times inside
       its setup window, so another class's word is written.
     - serious
     - Every ``clk`` register takes ``rst_n`` in step with ``clk``, and the
       class memory's input registers reset synchronously.
     - ``make reset-crossings``
   * - X3
     - ``cfg_rst_n`` clears the request flops of the configuration half at
       once, so the held address and data can be loaded again between edges
       while the ``clk`` half samples them.
     - serious
     - The configuration half takes ``cfg_rst_n`` in step with ``cfg_clk``,
       and ``reg_ack`` is masked by a synchronizer asserted at once.
     - ``make reset-crossings``
   * - X4
     - ``reg_ack`` sampled the compute reset in ``cfg_clk`` directly, so it
       could go metastable at the port when ``rst_n`` fell.
     - minor
     - ``rst_n`` enters ``cfg_clk`` in step too.
     - ``make reset-crossings``
