Dubbo-DCA specification
=======================

Dubbo-DCA is a dual-detector contrast analyzer for an e-beam inspection ASIC.
It registers the backscatter (BSE) image to the secondary-electron (SE) image,
accumulates exact pixel statistics for every contact that the layout renderer
marks, scores each finished contact against a model of its class, and sends
one record per contact. It is one flat hard macro, ``dubbo_dca``, in IHP
SG13G2, closed at 140 MHz. The chip places four copies.

The ports, registers, record format and resets are in ``interface.rst``. This
note gives the function bit by bit, the pipeline, the memories, the floorplan
and the clocking. The reference model in ``model/`` implements the function
below, and the testbench compares the RTL with it record by record.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - clock
     - function
     - shift
     - drives
   * - ``clk``
     - 7.142 ns (140 MHz)
     - 40 ns
     - all data paths, registers, memories
   * - ``cfg_clk``
     - 20 ns (50 MHz)
     - 40 ns
     - the requester half of the register port

The two clocks are asynchronous. In ``func`` ``scan_mode`` and ``scan_en`` are
low. In ``shift`` both are high, and both clocks run at 25 MHz. Timing
targets are at the slow corner (1.08 V, 125 C) with 0.21 ns setup and 50 ps
hold uncertainty and 5% on-chip variation, and hold is also met at the fast
corner.

The only signals that cross between the clocks are the register request and
acknowledge levels (two-flop synchronizers), the held address, data and read
data (qualified by those levels), and the resets (reset synchronizers).

Size
----

``LAGS`` (odd, 5 to 15) sets the number of horizontal correlator lags, and
h = (LAGS - 1) / 2 is the horizontal search range in pixels. The trial
synthesis set it to come nearest the planned 32,000 cells. On the current
RTL, counting logic cells without the buffers that synthesis inserts and the
flow removes and without the SRAMs, it gives (``runs/trial-synthesis.rst``):

.. list-table::
   :header-rows: 1

   * - LAGS
     - logic cells
     - flops
     - logic area (um2)
   * - 5
     - 40,619
     - 5,580
     - 594,000
   * - 9
     - 47,363
     - 6,473
     - 737,000
   * - 15
     - 57,335
     - 7,808
     - 877,000

``LAGS`` is therefore 5 (h = 2), and even so the count is 27% over the
planned figure. The planned size is corrected to about 41,000 logic cells.
The shared 56 x 33 multiplier and the scorer's wide compares (70 bits) are
most of the difference, and neither can be cut without cutting function.
The horizontal search range of +-2 pixels bounds the offset that
registration can find, and ``OFFSET`` writes are limited to it.

Synthesis maps with ABC against the slow library, whose wire-load model
follows the mapped area. Above 317,520 um2 of mapped logic it takes the 100k
model, and ABC's buffering and sizing then grow the netlist by about 35,000
cells and 25,000 um2 of logic after the buffers are removed. At ``LAGS`` 5
the mapped logic is 310,344 um2, under that bound; at 9 and 15 it is over it,
which is part of their area.

Data flow
---------

Registration
~~~~~~~~~~~~

Registration advances in steps. Each step takes one pixel pair from the input
FIFO, or inserts a padding pair (SE = BSE = 0) while a broken frame is filled
or a flush runs. The input position (x, y) of a step runs over the frame in
raster order. Steps are counted from the start of a scan, so step s of a scan
belongs to input frame floor(s / (W H)).

Step s produces output pixel o = s - D of the scan, where D = 2W + h + 1,
whenever o >= 0. Output pixel o is pixel (x, r) of output frame
floor(o / (W H)), with the same raster order. A flush ends a scan with D
padding steps after the last frame is complete, so every input pixel leaves
exactly once and every output pixel takes exactly one map entry.

For output pixel (x, r) of frame f:

* a = SE(x, r) of input frame f.
* b is BSE of input frame f resampled at (x + dx/16, r + dy/16), where
  (dx, dy) is the offset that registration loaded when output pixel (0, 0) of
  frame f left. The load takes ``OFFSET`` as it stands then.

Resampling writes dx = 16 ix + fx and dy = 16 iy + fy with 0 <= fx, fy <= 15,
and clamps columns to [0, W-1] and rows to [0, H-1]:

* c0 = clamp(x + ix), c1 = clamp(x + ix + 1), r0 = clamp(r + iy),
  r1 = clamp(r + iy + 1)
* v = (16-fx)(16-fy) B(c0,r0) + fx(16-fy) B(c1,r0) + (16-fx) fy B(c0,r1)
  + fx fy B(c1,r1)
* b = (v + 128) >> 8, which rounds to nearest with ties up.

A term whose weight is zero contributes nothing, whatever sample is selected.

Correlator
~~~~~~~~~~

Over each input frame the correlator sums absolute differences of the top 8
bits of the samples, se8 = SE[9:2] and bse8 = BSE[9:2], for every lag pair
(k, j) with k = -h .. h and j = -2 .. 2, over every SE pixel of the region R.
SE is first moved by the brightness offset o of the detectors (below):

* R = { (x, y) : h <= x <= W - h - 1, 2 <= y <= H - 3 }
* se8'(x, y) = clamp(se8(x, y) + o, 0, 255)
* D[k, j] = sum over (x, y) in R of abs(se8'(x, y) - bse8(x + k, y + j))

Every partner of a pixel in R lies inside the frame. R has W - 2h columns,
at least 2 at every width that ``GEOMETRY`` allows, and H - 4 rows, so every
frame with H >= 5 gives a fit. All 5 ``LAGS`` sums take the same pixels, so
a lag pair whose sum equals the true pair's matches the frame as well on
every pixel of R, and no pair can win because its pixels miss an edge of the
image. At the true whole-pixel offset of two equal images every term is 0.
There the terms of D[k+1, j] are those of D[k-1, j] moved by one column,
and those of D[k, j+1] are those of D[k, j-1] moved by one row, so the two
neighbours of the minimum on either axis differ only by terms at the edges
of R, and the fit gives no fraction (step 4 of the fit).

Absolute differences need no multiplier and keep each sum within 32 bits,
so a step costs 5 ``LAGS`` subtractions and accumulations. Each sum keeps
its low 10 bits in registers clocked on every step of R and counts their
carries into the high 22 bits, which are clocked only on a carry. Squared
differences would cost about 6,700 um2 a lag pair against 3,500 um2 before
scan (Yosys with the flow's ABC script, 40-bit against 32-bit sums), 79,000
um2 more at ``LAGS`` 5, which the frozen outline does not have. Near the
minimum a sum of absolute differences grows about linearly, so the parabola
places a true fraction f at about f / (2 (1 - f)), for example a quarter
pixel at 1/6, and the floor in step 3 takes up to another 1/16.

Brightness offset. Absolute differences cannot tell a brightness difference
between the detectors from an edge. Where BSE is darker or brighter than SE
by about the contrast of the texture, every lag sums to nearly the same
total, and a gain other than 1 does the same through the mean level. The
correlator therefore takes out the mean difference that it measured on the
frame before, over a block at its start:

* P and Q = the largest powers of two not above W and min(H / 2, 64)
* S = sum over y = 0 .. Q-1 and x = 0 .. P-1 of (bse8(x, y) - se8(x, y))
* o = floor(S / PQ + 1/2), applied to the sums of the next frame

S has at most 16,384 terms, and o lies in -255 .. 255.

The block is taken at lag (0, 0). Over Q rows the content that a
displacement moves in and out of the block is small against the block, so
the measure hardly depends on the displacement (a frame of horizontal
wires 4 rows wide, moved 2 rows, gives o = 0), and P and Q make the mean a
shift that is made while the frame's later rows pass. o is 0 after reset,
is kept over flushes and geometry writes, and a frame broken within its
first Q rows leaves it as it was. A change of level between the detectors
therefore registers one frame late, and the first frame after reset is
correlated without the correction.

On 64 x 64 frames of a smooth texture (500 +- 100 codes, correlated over
about 2 pixels) with BSE at 0.5 to 1.3 times SE and up to 200 codes apart,
the corrected sums found the true whole-pixel lag in every frame (reference
model, 30 frames a case), against 1 to 4 of 30 without the correction
wherever the means differ. With equal detectors o is the sampling noise of
the block: on uniform random frames of W 16 to 28 and H 5 to 24 the fit
found the nearest whole pixel in 300 of 300 frames at ``LAGS`` 5 and 297
of 300 at ``LAGS`` 15, and 14 and 49 of them were not exact, where o = 0
gives every one exact. Only the mean is taken out, so on small frames
(under about 32 x 16) a gain far from 1 can still move the minimum, pixels
clipped at 0 or 1023 bias o, and a texture whose contrast is reversed
between the detectors is not registered.

Each sum is an unsigned 32-bit integer. A term is at most 255 and a sum has
at most 252 x 65,531 terms, so it stays below 4.212e9 < 2^32.

Subpixel fit
~~~~~~~~~~~~

At the end of input frame f:

1. (k*, j*) is the lag pair with the smallest sum. Among equal sums the
   smaller ``abs(k)`` wins, then the negative k, then the smaller ``abs(j)``,
   then the negative j.
2. The horizontal axis is fitted along row j*, with c[i] = D[i, j*], centre
   p = k* and reach e = h. The vertical axis is fitted along column k*, with
   c[i] = D[k*, i], p = j* and e = 2.
3. num = c[p-1] - c[p+1] and den = 2 (c[p-1] + c[p+1] - 2 c[p]), with a
   neighbour outside the range taken as c[p]. If den = 0 the minimum is not
   distinct on this axis (a frame with no detail along it), and the axis
   keeps its value in ``OFFSET``. A frame without detail but with detector
   noise has den > 0 and writes whatever lag the noise gives.
4. Otherwise the fraction is 0 if ``abs(p) = e`` or c[p] = 0, else
   sign(num) floor(16 abs(num) / den), which lies in -8 .. 8 because c[p] is
   the smallest. The axis offset is 16 p + fraction, in 1/16 pixel.

The fitted (dx, dy) is written to ``OFFSET``, each axis unless step 3 keeps
it, unless frame f is broken or R is empty (H < 5). The last term of frame
f enters the sums in the cycle after the first step that follows the frame's
last input step, so whether frame f is broken is known when the fit
starts. The search takes a column of five sums a cycle and the two fits
follow it, and the offset is written ``LAGS`` + 22 cycles after the last
term enters the sums. Output frame f+1 starts D + 1 = 2W + h + 2 steps after
the last input step of frame f, 2W + h + 1 steps after that first step,
and at least two cycles after the write for every W >= 16 and ``LAGS`` <= 15
(the narrowest case is W = 16 at ``LAGS`` 15). The offset found on frame f
is therefore used for all of frame f+1. Frame 0 of the first scan after
reset uses ``OFFSET`` as reset or as software wrote it. The brightness
offset measured on a frame is ready at most 16 cycles after the last step of
its row Q - 1, within the frame's remaining H - Q >= Q rows, and takes
effect at the first step of row 1 of the next frame, after the frame's last
term and before the next frame's first.

Moment bank
~~~~~~~~~~~

A slot holds exact sums of its contact's pixels since the slot was last
closed: n, Sa = sum a, Sb = sum b, Saa = sum a^2, Sbb = sum b^2, Sab = sum ab.
An output pixel whose map entry has ``in contact`` set adds 1, a, b, a^2, b^2
and ab. If ``last pixel`` is set too, the sums including that pixel are
handed to statistics and the slot is cleared. A slot also carries a frame
error bit, the OR over its pixels of "this pixel left registration in a
broken frame after the break was seen" (step s >= the step of the error, or
of the flush padding).

With n < 4096 and samples below 1024 every sum fits: n in 12 bits, Sa and Sb
in 22, and Saa, Sbb and Sab in 32 (at most 4,095 x 1,023^2 =
4,285,536,255).

Statistics
~~~~~~~~~~

For each drained contact (all values are integers, >> is an arithmetic shift
that truncates toward minus infinity):

* K = 40 + ceil(log2 n), r = ceil(2^K / n), which has 41 bits
  (2^40 <= r < 2^41 for n >= 2, and r = 2^40 for n = 1).
* sh = K - 22
* Ma = (Sa r) >> sh, Mb = (Sb r) >> sh (means, 22 fraction bits)
* Eaa = (Saa r) >> sh, Ebb = (Sbb r) >> sh, Eab = (Sab r) >> sh (second
  moments, 22 fraction bits)
* mean_a = Ma >> 14, mean_b = Mb >> 14 (8 fraction bits)
* Caa = (Eaa - ((Ma Ma) >> 22)) >> 14
* Cbb = (Ebb - ((Mb Mb) >> 22)) >> 14
* Cab = (Eab - ((Ma Mb) >> 22)) >> 14 (signed)

For every n from 1 to 4,095 and every S below 2^32,
(256 S r) >> K = floor(256 S / n), so mean_a and mean_b are exact. The model
proves this (``model/prove_reciprocal.py``). The central moments are kept at
22 fraction bits until after the subtraction and are truncated only then.
They are within one unit of 1/256 of the exact population moments, and are
exactly 0 for a contact of constant samples.

Scoring
~~~~~~~

The class entry gives the class means ua and ub, variances Vaa and Vbb,
covariance Vab and threshold T (see ``interface.rst``). With 8 fraction bits
throughout:

* dx = mean_a - ua, dy = mean_b - ub
* A = Vaa + 1, B = Vbb + 1, C = Vab. The added unit (1/256) keeps a class
  with a zero variance from scoring on the wrong axis.
* det = A B - C^2
* Q = dx^2 B - 2 dx dy C + dy^2 A
* The contact is scored when det >= 0, and is then a candidate when
  Q > 16 T det. Q / (256 det) is the squared Mahalanobis distance, so this
  compares d^2 > T / 16 without a division.
* When det < 0 the contact is unscored, is no candidate, and leaves its class
  unchanged.

Class update
~~~~~~~~~~~~

A scored contact updates its class with factor 2^-k (``FORGET``), rounding to
nearest with ties up. For each of the five fields, with p the stored value
and q the contact's value (mean_a, mean_b, Caa, Cbb, Cab):

* k = 0: p' = q
* k > 0: p' = p + ((q - p + 2^(k-1)) >> k)

The result lies between p and q, so it fits its field. Vab is stored in 27
bits signed and the variances in 26 bits.

A scored contact with n below ``MIN_COUNT`` (0x34) leaves its class
unchanged. The flag n < ``MIN_COUNT`` is registered
when the contact starts scoring, beside k, and only the class memory's enable
is held low for its three write steps. The memory stays held for the whole
contact, so the schedule and the gap for register access are as before.

Contacts are scored in the order of their last pixels. Each contact reads its
class only after the previous contact's class write has completed, and the
read, update and write of one contact are atomic against register access.

Pipeline
--------

Front end
~~~~~~~~~

The front end (input FIFOs, registration, join) advances under one enable.
It holds when

* the pixel FIFO is empty, unless padding steps are due,
* an output pixel is due and the map FIFO is empty,
* fewer than four candidate FIFO entries are free,
* the moment bank is clearing after reset.

Everything after the join is a valid-tagged pipeline that never stalls.

Line buffer
~~~~~~~~~~~

Two 2P 256x32 SRAMs hold one word per column. ``lb0`` holds BSE rows y-1,
y-2 and y-3 (30 bits), ``lb1`` holds BSE row y-4 and SE rows y-1 and y-2
(30 bits). Port A reads column x of the incoming step, and port B writes the
shifted stack for that column a few steps later, so no address is read and
written in one cycle for W >= 16. A 5-row window of BSE samples, wide enough
for columns x - h - 1 to x + h + 1 around each output pixel, and a short SE
delay follow the read registers.

Moment bank
~~~~~~~~~~~

Each pixel of slot s passes four stages in every lane:

.. list-table::
   :header-rows: 1

   * - stage
     - action
   * - R
     - the address flop presents s to port A, and the SRAM samples it
   * - C
     - the capture register takes DOUT, with nothing between the pin and the flop
   * - A
     - sum = sel(capture, f1, f2, f3) + increment; f1 takes ``last ? 0 : sum``; on the last pixel the drain register takes sum
   * - W
     - f1 drives port B, which writes slot s; f2 and f3 are f1 one and two cycles later

The SRAM has no read-during-write bypass, so a read sees a write only four or
more cycles later. Forwarding covers distances 1 to 3, and the youngest match
wins. The one-hot selects are flops computed a stage earlier from slot
compares with valid bits. Each sum passes one 4:1 AND-OR select, one adder and
the clear gate in a cycle, with no timing exception. The drain never reads the
SRAMs. After reset the bank writes zero to all 256 slots before the front end
accepts data.

.. list-table:: Moment SRAMs
   :header-rows: 1

   * - instance
     - word
   * - ``mom0``
     - Saa[31:0]
   * - ``mom1``
     - Sbb[31:0]
   * - ``mom2``
     - Sab[31:0]
   * - ``mom3``
     - n[9:0], Sa[21:0]
   * - ``mom4``
     - frame error, n[11:10], Sb[21:0]

Statistics and scoring
~~~~~~~~~~~~~~~~~~~~~~

The reciprocal is a radix-4 restoring divider of 21 cycles. One shared,
pipelined multiplier (56 x 33 bits, signed) forms the 17 products of a
contact: 8 for statistics and 9 for scoring (dx^2, dx dy, dy^2, A B, C^2,
dx^2 B, dx dy C, dy^2 A, det T). The scorer issues the products that the
candidate decision needs first, so the record is written before the class
update completes. The operands are registers or products: A and B are
registered as the variances are read, and dx and dy the step before their
first product, so no adder stands in front of the
multiplier's operand registers.

.. list-table:: Latency from the last accumulated pixel
   :header-rows: 1

   * - step
     - cycles
   * - accumulate and drain register
     - 2
   * - reciprocal
     - 21
   * - means (2 products)
     - 6
   * - distance and det T (7 products, two levels)
     - 12
   * - compare and record write
     - 2
   * - FIFO and port
     - 2
   * - total
     - 45

The map transfer of the last entry comes a few cycles before the pixel is
accumulated (FIFO and join, about 10 cycles). The testbench measures from
that transfer and reads 50 of the 64 cycles allowed, with the back end's
fixed schedule of 38 cycles from the drain to the record. Contact ends are at least 32
cycles apart, so the multiplier issues at most 17 products in 32 cycles, and
the divider (21 cycles) is free when the next contact drains.

Memories and their timing
-------------------------

.. list-table::
   :header-rows: 1

   * - instances
     - macro
     - size (um)
   * - lb0, lb1, mom0 to mom4
     - RM_IHPSG13_2P_256x32_c2_bm_bist
     - 702.83 x 136.97
   * - model
     - RM_IHPSG13_1P_64x64_c2_bm_bist
     - 784.48 x 64.36

All macros sit behind ``dca_sram_2p`` and ``dca_sram_1p``. The DLY pins are
tied high, BIST is tied off and the bit masks are all ones. ``scan_en``
forces every MEN low in shift mode. The kit's slow-corner clock-to-DOUT is
5.25 to 5.40 ns, which leaves about 1.0 ns for the DOUT wire into a capture
flop at the pins. The input hold at the slow corner is 0.85 to 1.38 ns on
the address and 0.98 to 1.20 ns on DIN. The SRAM clock pins are therefore
taken from a higher level of the clock tree, about 0.5 ns early, and the
remaining hold is fixed with delay cells in the channels.

Floorplan
---------

The outline is a rectangle of 1.4 to 1 at 56% starting utilization, counting
cells and macros over the core, and is fixed at RTL freeze from the
synthesized area. Macro area is 724,355 um2. The plan's 580,000 um2 of cells
gave a core of about 2.33 mm2 (1,806 x 1,290 um). The trial synthesis at
LAGS 5, with scan flops and the tie cells that they need, gives a core of
1,872.96 x 1,326.78 um inside a die of 1,893.12 x 1,349.46 um (2.555 mm2,
run trial 1). At RTL freeze the frozen netlist gave a core of 1,876.80 x
1,330.56 um and a die of 1,896.96 x 1,353.24 um (2,567,042 um2, 55.99%, run
final 1), and that outline is fixed.

The SRAMs' unused BIST, mask and data inputs are tied. The flow gives each
tied input a tie cell of its own, and runs of up to eight neighbouring pins
of one macro tied to the same level then share one, within the library's
fanout limit (``flow/scripts/macro_ties.tcl``). That leaves 259 of the 2,007
tie cells on the macros, 12,686 um2 less cell area.

* West band: ``lb0`` on the south edge with its pins facing up, ``lb1`` on the
  north edge with its pins facing down, and the registration logic between
  them. The pixel and map FIFOs sit at their pins at mid-height.
* Centre band: the join, the squares and product, statistics, the register
  file and its synchronizers (north, under the register pins) and a vertical
  routing corridor.
* East band, at least 806 um wide: the moment column in face-to-face pairs
  (``mom3`` with ``mom4``, ``mom0`` with ``mom1``), and ``mom2`` facing the
  class memory, which sits on the north edge with its pins down. The scorer
  lies in that last channel and the candidate FIFO at the east pins.

Channels are sized from their cell counts at no more than 60% row density
after 20 um halos. Pins sit on their edges: pixels and map west, candidates
east, register port, clocks, resets and scan north. Signals use Metal1 to
Metal5, and the power grid uses Metal1 rails, Metal5 straps over the SRAMs and
TopMetal1 straps, which are the block's supply pins. TopMetal2 belongs to the
chip.

Clock, reset and test
---------------------

* The ``clk`` tree root is at the middle of the north edge, leaves are
  clustered at most 8 (the kit's fanout limit) within 125 um, and trunk
  buffers stand up to 200 um apart.
* Clock gates use ``sg13g2_slgcp_1`` through ``dca_clock_gate``, with the test
  enable on ``scan_en``. They gate the correlator sums, the window, the
  statistics and scorer registers, the candidate FIFO and the register file.
* ``rst_n`` and ``cfg_rst_n`` each pass a reset synchronizer in every domain
  that they reach: ``rst_n`` in ``clk`` and ``cfg_clk``, ``cfg_rst_n`` in
  ``cfg_clk`` and ``clk``. These synchronizers take assertion in step too
  (``dca_reset_sync`` with ``SYNC_ASSERT``), so that no register clears
  between edges while logic of another reset, or an SRAM that no reset
  clears, samples it. The class memory keeps its words through ``rst_n`` and
  the held register request through ``cfg_rst_n``, and both would otherwise
  take a value that was never written. Two further synchronizers, asserted at
  once, clear the flops that drive ``pix_tready``, ``map_tready`` and
  ``cand_tvalid`` (on ``rst_n``) and ``reg_ack`` (on ``cfg_rst_n``). Each of
  these drives only its port and is a copy of the flop that the logic behind
  it reads, which the domain's own reset clears at an edge. The class memory's input registers reset
  synchronously, and ``cfg_rst_n`` clears the ``clk`` half of the register
  crossing with a synchronous clear. ``scan_mode`` bypasses the
  synchronizers, and with ``scan_mode`` high and ``scan_en`` low the block
  works as in function, with the resets taken straight from the ports. ``make reset-crossings`` lists every register or SRAM input
  that an asynchronously cleared register can change between edges.
* Full scan with sg13g2 scan flops in eight chains. Chains 0 to 6 hold ``clk``
  flops and chain 7 holds ``cfg_clk`` flops, so no chain mixes clocks, and no
  chain ends on a synchronizer's first stage.

Clock tree targets
------------------

The tree is built to three targets on ``clk``, each measured at the slow
corner by ``make clock-report`` on the final layout with sign-off's
extraction.

.. list-table::
   :header-rows: 1

   * - figure
     - target
   * - mean register insertion
     - at most 1.9 ns
   * - register skew (latest minus earliest arrival)
     - at most 0.45 ns
   * - SRAM clock lead over the register mean
     - 0.5 to 0.8 ns

The targets follow from the budgets.

* Insertion. The 5% derates apply to the launch and capture branches where
  they do not share buffers. With a trunk shared over about a third of the
  insertion, 1.9 ns costs at most 2 x 0.05 x 1.27 = 0.13 ns of a 7.142 ns
  cycle. Final 1 had 2.30 ns, because trunk buffers stood every 100 um.
* Skew. Setup uncertainty (0.21 ns) is for the source clock, so skew comes
  out of the paths. At 0.45 ns it costs the worst late-to-early path 6% of the
  cycle. At the fast corner the tree runs at about 0.45 times the slow delays,
  so 0.45 ns becomes about 0.20 ns, which the hold repair covers with one or
  two delay cells on the shortest paths.
* SRAM lead. The macros' clock-to-DOUT of 5.25 to 5.40 ns leaves about 1.0 ns
  for the read path, and their input hold is 0.85 to 1.38 ns at the slow
  corner and about 0.4 ns at the fast one. Every 0.1 ns of lead adds 0.1 ns of
  read margin and takes 0.1 ns of hold off the delay cells, while the address
  and data paths into the macros have over 5 ns of setup to spare. The lead is
  kept under 0.8 ns so that the write data from f1 still meets the macros'
  setup with a full cycle of wire.

The SRAM clock pins are taken off the clock net before the tree is built
(``flow/scripts/pre_cts.tcl``), so the tree balances only registers and clock
gates. Three steps then follow the tree builder.

* No clock wire can cross an SRAM strip, because Metal5 is the only signal
  layer over a macro and it runs east to west. Every group of loads that a
  strip separates from its driver, at any level of the tree, moves to a net
  of the same branch on its own side, or gets a buffer fed from one
  (``flow/scripts/clock_split.tcl``). A net over the fanout limit of 8 is cut
  behind extra buffers.
* The tree below each clock gate is balanced on its own, so a gate whose
  registers arrive more than 80 ps before the register mean gets a delay
  buffer ahead of its clock pin. A leaf more than 0.18 ns early gets one ahead
  of its driver, or ahead of its registers alone where its net also feeds
  gates or buffers, and a leaf more than 0.18 ns late moves to a net of its
  branch within 300 um that arrives earlier by its excess
  (``flow/scripts/clock_balance.tcl``). Only register clock pins count
  towards these means, never the builder's load cells. A register whose clock driver then
  stands over 250 um away gets a buffer beside it, so that its clock slew
  does not come from the end of a long wire.
* Each macro gets a buffer of its own beside the ungated tree buffer nearest
  to it whose arrival is closest to the register mean less 0.6 ns
  (``flow/scripts/sram_clocks.tcl``). The new buffer drives the wire to the
  macro, so the tree net gains one input pin and no long wire. In final 2 the
  macros were fed at their own pins from the tree net, and the four long
  wires on one net delayed the registers below it by up to 0.5 ns. This step
  comes last, so that the lead counts from the balanced tree.

The register that takes an SRAM output is placed beside the macro's pins
before the tree is built, because an output pin may drive only 60 fF. Each
SRAM input whose driver stands over 100 um away, or whose net reaches another
macro, gets a buffer on the pin row at the point nearest its driver, so that
the run along the channel has a driver of its own.

Clock tree of the low-power build
---------------------------------

The low-power build (``lp/``) implements the MIN_COUNT design anew with the
base's floorplan and flow, and sizes the leaves of its clock tree for their
loads. The tree builder uses ``sg13g2_buf_16`` for every buffer. In the
MIN_COUNT build, 1,421 of them drew 23.8 mW of the block's 89.3 mW at the
workload, and a leaf of that size loads its parent with 15.9 fF, as much as
five of its registers. The sizing runs on the built tree with the placement
estimate, before the splits, the balance and the SRAM feeds, which then work
from its arrivals (``lp/scripts/post_cts.tcl``).

* Trees. The ungated ``clk`` tree and the trees below the gates that the
  workload enables in at least 10% of the cycles are sized: the window
  (74%), the divider (21%) and the multiplier's three trees (16%). The
  rates are those of the gates' outputs in the sign-off workload run of run
  final 8. The list in ``lp/scripts/post_cts.tcl`` still names the gates of
  the earlier correlator, which this RTL does not have, so the correlator's
  five term gates (open on every step of R) and five high-bit gates keep the
  builder's buffers, as the other gated trees do, which are enabled in
  under 5% of the cycles and sized down would save nothing and arrive late.
* Leaves. A buffer whose loads are registers, load cells and early gates is
  a leaf. It becomes the smallest of ``buf_4``, ``buf_8`` and ``buf_16``
  whose worst slew at its loads stays within 0.10 ns at the slow corner. A
  gate is early when its registers arrive over 50 ps before the register
  mean, so that the delay of a smaller leaf moves them towards the mean. A
  leaf that drives any other gate keeps its size.
* Trunk. Every buffer that drives buffers keeps ``buf_16``. The tree is up
  to twelve buffers deep, and in the first attempt ``buf_4`` everywhere
  took the register mean from 1.72 to 2.65 ns. A last trunk level of
  ``buf_8`` (third attempt) slowed one branch at the end of a 432 fF net by
  0.2 ns and broke the skew.
* Load cells. A load cell on a leaf net becomes the largest inverter whose
  input pin is no larger than its own (``buf_16`` to ``inv_4``, ``buf_8`` to
  ``inv_2``), so that the leaf loads stay close to what the builder set. A
  load cell on a trunk net keeps its cell, so that the trunk's branches keep
  the loads that the builder balanced.
* SRAM feeders, split, fanout and stub buffers are added after the sizing
  by the base's scripts and keep their cells. The feeders' taps are chosen
  for a ``buf_16`` delay, so a smaller feeder would drop the lead.

The figures below are those of low-power build 1 (``runs/lp-1.rst``),
which release 1.3's build repeated view for view (``runs/release-1.3.rst``),
with levels counted in buffers and gates below the ``clk`` port and the
worst slew at the loads of each level from sign-off's extraction. Sized
leaves stand at levels 5 to 12. The 0.268 ns at level 4 is the correlator's
product gate, a size-1 gate driving the root buffer of its tree 195 um away.
Which nets give the slews over 0.25 ns at levels 7 and 9 was not traced.
Every register clock pin sees at most 64 ps at the typical corner
(sign-off).

=====  ==================================================  =========  =========
level  cells                                               slew slow  slew typ
=====  ==================================================  =========  =========
0      2 buf_16                                            0.051 ns   0.034 ns
1      3 buf_16                                            0.103 ns   0.072 ns
2      5 buf_16                                            0.126 ns   0.090 ns
3      5 buf_16, 2 buf_2, 2 gates                          0.141 ns   0.094 ns
4      8 buf_16, 2 gates                                   0.268 ns   0.182 ns
5      13 buf_16, 2 buf_4                                  0.112 ns   0.084 ns
6      26 buf_16, 2 buf_2, 4 gates                         0.130 ns   0.087 ns
7      60 buf_16, 31 buf_4, 3 buf_2, 12 gates              0.331 ns   0.272 ns
8      74 buf_16, 1 buf_8, 47 buf_4, 9 buf_2, 13 gates     0.173 ns   0.138 ns
9      119 buf_16, 23 buf_8, 44 buf_4, 1 buf_2, 9 gates    0.269 ns   0.224 ns
10     343 buf_16, 13 buf_8, 117 buf_4, 5 buf_2            0.131 ns   0.101 ns
11     43 buf_16, 23 buf_8, 377 buf_4                      0.097 ns   0.062 ns
12     18 buf_4                                            0.085 ns   0.055 ns
=====  ==================================================  =========  =========

.. list-table:: Power of the clock network at the workload, typical corner
   :header-rows: 1

   * - tree
     - MIN_COUNT build
     - low-power build 1
   * - ``clk`` ungated
     - 19.39 mW
     - 11.26 mW
   * - window, correlator sums and products
     - 4.75 mW
     - 2.89 mW
   * - divider and multiplier
     - 0.55 mW
     - 0.28 mW
   * - other gated trees
     - 0.15 mW
     - 0.14 mW
   * - ``cfg_clk``
     - 0.20 mW
     - 0.20 mW
   * - clock network, block
     - 25.0 mW of 89.3 mW
     - 14.8 mW of 78.8 mW

As built
--------

Run final 10 (``runs/final-10.rst``) implemented this RTL as the base and
the low-power build, on release 1.1's floorplan. The low-power build is
signed off. The base misses the register skew of the clock report (see
``signoff/pending``). The layout of the low-power build is below, with its
clock tree drawn, the west band of registration logic between ``lb0``
(south) and ``lb1`` (north), the moment column and the class memory on the
east edge, and the back end and register file in the centre band. The
figures of the released builds of the earlier RTL are in their records
(``runs/release-1.1.rst`` to ``runs/release-1.3.rst``).

.. image:: ../runs/final-10.png

.. list-table::
   :header-rows: 1

   * - size or margin
     - base
     - low-power build
   * - logic cells, placed cells
     - 40,603 and 48,792
     - 40,603 and 48,871
   * - starting utilization, standard-cell area after repair
     - 56.15%, 796,104 um2
     - 56.15%, 783,777 um2
   * - signal wire
     - 2,663 mm
     - 2,660 mm
   * - worst setup slack, slow corner
     - +0.146 ns
     - +0.126 ns
   * - worst hold slack, fast corner
     - +0.037 ns
     - +0.035 ns
   * - accumulate loop slack, no exception
     - +0.314 ns
     - +0.251 ns
   * - mean register insertion of ``clk``, slow corner
     - 1.856 ns
     - 1.888 ns
   * - register skew of ``clk``, slow corner
     - 0.522 ns
     - 0.420 ns
   * - SRAM clock lead, slow corner
     - 0.543 to 0.756 ns
     - 0.507 to 0.679 ns
   * - static drop, typical corner
     - 0.107% (1.28 mV)
     - 0.103% (1.24 mV)
   * - power at the workload, typical corner
     - 84.1 mW
     - 77.7 mW
