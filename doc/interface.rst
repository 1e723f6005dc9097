Interface
=========

This note gives everything that is seen at the ports of ``dubbo_dca``: the
ports, the streams and their pairing rules, the register map, the record
format, the resets, and the outcome wherever two requests can meet on one
address or resource. The arithmetic behind the records is in
``specification.rst`` and in the reference model (``model/``), which is
bit-exact at the level of records and register reads.

Ports
-----

Every output comes from a flop, and every input but ``cand_tready`` lands in a
flop with no logic ahead of it. ``cand_tready`` is combinational inside the
block, as AXI4-Stream allows: it selects the candidate FIFO's head register
and drives the FIFO's pop logic and the enables of its entry clock gates in
the cycle in which it arrives. Its 3.2 ns input budget therefore leaves less
than a cycle of logic, and it is the block's worst setup path (see
``integration.rst``).

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - edge
     - meaning
   * - ``clk``
     - in
     - 1
     - --
     - north
     - compute clock, 140 MHz (7.142 ns)
   * - ``rst_n``
     - in
     - 1
     - async
     - north
     - compute reset, active low
   * - ``cfg_clk``
     - in
     - 1
     - --
     - north
     - configuration clock, 50 MHz, asynchronous to ``clk``
   * - ``cfg_rst_n``
     - in
     - 1
     - async
     - north
     - configuration reset, active low
   * - ``pix_tvalid``
     - in
     - 1
     - clk
     - west
     - pixel stream valid
   * - ``pix_tready``
     - out
     - 1
     - clk
     - west
     - pixel stream ready
   * - ``pix_tdata``
     - in
     - 32
     - clk
     - west
     - SE sample in [9:0], BSE sample in [25:16], other bits ignored
   * - ``pix_tuser``
     - in
     - 2
     - clk
     - west
     - [0] start of line, [1] start of frame
   * - ``map_tvalid``
     - in
     - 1
     - clk
     - west
     - contact map valid
   * - ``map_tready``
     - out
     - 1
     - clk
     - west
     - contact map ready
   * - ``map_tdata``
     - in
     - 16
     - clk
     - west
     - [7:0] slot, [11:8] class, [12] in contact, [13] last pixel, [15:14] ignored
   * - ``cand_tvalid``
     - out
     - 1
     - clk
     - east
     - record valid
   * - ``cand_tready``
     - in
     - 1
     - clk
     - east
     - record ready
   * - ``cand_tdata``
     - out
     - 64
     - clk
     - east
     - record, see below
   * - ``reg_req``
     - in
     - 1
     - cfg_clk
     - north
     - register request
   * - ``reg_we``
     - in
     - 1
     - cfg_clk
     - north
     - 1 for a write
   * - ``reg_addr``
     - in
     - 8
     - cfg_clk
     - north
     - byte address, bits [1:0] ignored
   * - ``reg_wdata``
     - in
     - 32
     - cfg_clk
     - north
     - write data
   * - ``reg_ack``
     - out
     - 1
     - cfg_clk
     - north
     - acknowledge
   * - ``reg_rdata``
     - out
     - 32
     - cfg_clk
     - north
     - read data, valid while ``reg_ack`` is high
   * - ``scan_mode``
     - in
     - 1
     - --
     - north
     - test mode, low in function
   * - ``scan_en``
     - in
     - 1
     - --
     - north
     - scan shift enable, low in function
   * - ``scan_in``
     - in
     - 8
     - clk, cfg_clk
     - north
     - chain inputs, chains 0 to 6 on ``clk`` and chain 7 on ``cfg_clk``; in shift mode both resets are held high
   * - ``scan_out``
     - out
     - 8
     - clk, cfg_clk
     - north
     - chain outputs

Pixel and map streams
---------------------

Both streams follow AXI4-Stream: a transfer happens in a cycle where
``tvalid`` and ``tready`` are both high. ``tready`` does not wait for
``tvalid``. Each stream enters a four-entry FIFO, and ``tready`` is high
while the FIFO has room and the compute domain is out of reset and has
finished clearing the moment bank (256 cycles after ``rst_n`` is released).

A frame is a raster of W x H pixel pairs in row order, with W and H taken
from ``GEOMETRY``. The first pair of every row carries start of line, and the
first pair of a frame carries start of frame as well. Frames of one scan
follow each other with no gap. A scan ends with the flush command.

The map stream carries one entry for every pixel pair of every frame, in the
same raster order, and has no frame marker. Entry k of a scan is paired with
the k-th pixel pair that leaves registration. Registration holds two rows and
a few columns, so map entries are taken about two rows after the matching
pixel pairs. Only entries with ``in contact`` set are accumulated, and
``last pixel`` counts only on such an entry. A contact's class is that of its
last entry.

The block accepts one pixel pair and one map entry every cycle while both
streams are offered, ``cand_tready`` is high and the candidate FIFO has four
or more free entries. The renderer keeps the last pixels of two contacts at
least 32 pixel pairs apart, keeps every contact under 4,096 pixels, and never
reuses a slot before its contact has ended.

Marker errors
~~~~~~~~~~~~~

The block predicts the markers from its position (x, y) in the input frame.

* A pair with start of frame set always starts a new frame. If the position
  was not (0, 0), the rest of the current frame is first filled with padding
  pairs (SE = BSE = 0), the error flag ``STATUS.MARKER`` is set, and the frame
  is marked broken.
* A pair without start of frame at position (0, 0) is dropped, together with
  every later pair up to the next start of frame, and ``STATUS.MARKER`` is
  set. No frame is marked broken, since none has started.
* Elsewhere, a pair whose start-of-line bit differs from (x = 0) sets
  ``STATUS.MARKER``, marks the frame broken, and the rest of the frame is
  filled with padding pairs while input pairs are dropped up to the next
  start of frame.

``STATUS.MARKER`` is set once for each error. The pairs dropped after it, up
to the next start of frame or flush, do not set it again, even after software
has cleared it.

A broken frame still takes exactly W x H map entries, so the map stays paired
with the pixels. Records of contacts that end in the broken frame after the
error was seen carry the frame error bit. The offset found on a broken frame
is not used.

Registration state
~~~~~~~~~~~~~~~~~~

Besides ``OFFSET``, registration keeps one value from frame to frame: the
brightness offset of BSE over SE, which the specification's Correlator
measures on the first rows of a frame and applies to the sums of the next.
It cannot be read. It is 0 after ``rst_n``, and it is kept over flushes and
``GEOMETRY`` writes. A frame that is broken within its first Q rows (Q the
largest power of two not above min(H / 2, 64)) leaves it as it was, and a
frame broken later gives its own. A change of level between the detectors
therefore shows in the fits one frame late, and the first frame after
``rst_n`` is fitted without the correction.

Flush
~~~~~

Writing 1 to ``CTRL.FLUSH`` ends the scan. The pixel input is held (``pix_tready``
low) while the flush runs. If a frame is partly received it is filled with
padding pairs and marked broken (``STATUS.MARKER`` is not set). Then the
pending rows leave registration, taking their map entries, and the block
becomes idle. ``CTRL.FLUSH`` reads 1 until then. A flush while idle ends at
once. The next pair accepted after a flush starts a new scan.

A scan begins with the first pixel pair accepted at the pixel port after
reset or after a flush ends, whether that pair is stepped at once, waits in
the input FIFO or is dropped. It keeps the geometry that ``GEOMETRY`` held
then until its flush ends. When a flush ends, a drop in progress ends with it,
so the next pair accepted is the first pair of a new scan at (0, 0), and a
pair without start of frame there sets ``STATUS.MARKER``.

Candidate stream
----------------

One record leaves for every contact, in the order of the contacts' last
pixels. ``cand_tvalid`` stays high until the transfer, and the record does not
change while it waits. The FIFO holds eight records. The front end holds when
fewer than four are free, so no record is ever dropped.

.. list-table:: Record (``cand_tdata``)
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - [11:0]
     - ``n``
     - pixel count of the contact
   * - [29:12]
     - ``mean_a``
     - floor(256 x sum a / n), SE mean with 8 fraction bits
   * - [47:30]
     - ``mean_b``
     - floor(256 x sum b / n), registered BSE mean with 8 fraction bits
   * - [55:48]
     - ``slot``
     - contact slot
   * - [59:56]
     - ``class``
     - contact class
   * - [60]
     - ``candidate``
     - the contact was scored and its distance exceeds the class threshold
   * - [61]
     - ``unscored``
     - the class determinant was negative, so the contact was not scored
   * - [62]
     - ``frame_error``
     - some pixel of the contact left registration after a marker error in
       its frame, or while a flush padded its frame
   * - [63]
     - --
     - 0

Latency
~~~~~~~

With ``cand_tready`` high, a record leaves at most 64 cycles after the later
of the map transfer of its contact's last entry and the transfer of the pixel
pair whose step lets that entry's pixel leave registration, and so within 64
cycles of the contact's last accumulated pixel. This holds when contact ends
are 32 or more cycles apart.

Register port
-------------

The port is a level handshake on ``cfg_clk``. The requester raises ``reg_req``
with ``reg_we``, ``reg_addr`` and ``reg_wdata`` and holds them until
``reg_ack`` rises. It then lowers ``reg_req``, and ``reg_ack`` falls after
that. ``reg_rdata`` is valid while ``reg_ack`` is high, and 0 after a write.
A new request may be raised once ``reg_ack`` is low. The registers live in
the ``clk`` domain. Counted in ``cfg_clk`` cycles from the edge that raises
``reg_req``, ``reg_ack`` rises at most 7 cycles later, or 9 for a
``CLASS_LO`` read or a ``CLASS_HI`` write with the scorer idle, and it falls
2 cycles after the edge that lowers ``reg_req``. A handshake in which
``reg_req`` falls on the edge after ``reg_ack`` rises therefore takes at most
10 cycles, or 12 for those class accesses. A class memory access can wait
for up to 64 further ``clk`` cycles while the scorer holds the memory for one
contact. It then goes ahead of the next contact.

Unmapped addresses read 0, and writes to them or to read-only fields are
ignored. Bits outside the listed fields read 0, are ignored on write and take
no part in the range checks.

.. list-table:: Registers
   :header-rows: 1

   * - addr
     - name
     - access
     - reset
     - fields
   * - 0x00
     - ``ID``
     - RO
     - 0x0DCA_01LL
     - [7:0] LAGS (LL), [31:8] 0x0DCA01
   * - 0x04
     - ``CTRL``
     - RW
     - 0
     - [0] ``FLUSH``: write 1 to start a flush, reads 1 until it ends; writing 0 has no effect
   * - 0x08
     - ``STATUS``
     - RO, W1C
     - 0x8
     - [0] ``MARKER`` sticky marker error (write 1 to clear); [1] ``OVERRUN`` sticky, a contact ended before the previous one left the divider (write 1 to clear); [2] ``SWEEP`` the moment bank is being cleared; [3] ``IDLE`` reads 1 from reset or from the end of a flush until the first registration step of the next scan (so it stays 1 while that scan's first pairs wait in the input FIFO or are dropped for want of start of frame), and 0 from that step until the scan's flush ends
   * - 0x0C
     - ``GEOMETRY``
     - RW
     - W 256, H 256
     - [8:0] width W (16 to 256), [31:16] height H (4 to 65,535). A write with a field out of range is ignored whole.
   * - 0x10
     - ``OFFSET``
     - RW
     - 0
     - [7:0] dx, [23:16] dy, signed, in 1/16 pixel, the offset for the next frame to leave registration. The fit of each unbroken frame with H >= 5 replaces it, axis by axis, except on an axis where the frame has no distinct minimum (the specification's Subpixel fit). dx is limited to +-16 x (LAGS-1)/2 and dy to +-32; a write out of range is ignored whole.
   * - 0x14
     - ``FORGET``
     - RW
     - 4
     - [3:0] k, class update factor 2^-k
   * - 0x18
     - ``CLASS_INDEX``
     - RW
     - 0
     - [1:0] word, [5:2] class
   * - 0x1C
     - ``CLASS_LO``
     - RW
     - 0
     - write: bits [31:0] of the next class word; read: reads the class word at ``CLASS_INDEX`` from the memory, returns its bits [31:0] and latches bits [63:32] for ``CLASS_HI``
   * - 0x20
     - ``CLASS_HI``
     - RW
     - 0
     - write: writes {wdata, ``CLASS_LO`` data} to the class word at ``CLASS_INDEX``; read: bits [63:32] latched by the last ``CLASS_LO`` read
   * - 0x24
     - ``CONTACTS``
     - RO
     - 0
     - records written to the candidate FIFO, wrapping
   * - 0x28
     - ``CANDIDATES``
     - RO
     - 0
     - records with ``candidate`` set, wrapping
   * - 0x2C
     - ``UNSCORED``
     - RO
     - 0
     - records with ``unscored`` set, wrapping
   * - 0x30
     - ``FRAMES``
     - RO
     - 0
     - input frames completed (broken ones included), wrapping
   * - 0x34
     - ``MIN_COUNT``
     - RW
     - 0
     - [11:0] m. A scored contact of fewer than m pixels leaves its class unchanged (see Class update below).

Class words
~~~~~~~~~~~

Each of the 16 classes has four 64-bit words in the class memory, at index
4 x class + word. The memory is not cleared by reset, so software writes every
class that the map can name before the first scan.

.. list-table::
   :header-rows: 1

   * - word
     - bits
     - field
   * - 0
     - [17:0], [49:32]
     - class mean of a and of b, unsigned, 8 fraction bits
   * - 1
     - [25:0], [57:32]
     - variance of a and of b, unsigned, 8 fraction bits
   * - 2
     - [26:0]
     - covariance of a and b, signed, 8 fraction bits
   * - 3
     - [11:0]
     - threshold T on the squared distance, 4 fraction bits

Bits outside the fields are stored and read back but not used. The scorer
writes words 0 to 2 of a scored contact's class with the fields only, and the
other bits of those words as 0.

Class update
~~~~~~~~~~~~

Every scored contact (det >= 0) updates its class, as ``specification.rst``
gives, except that a scored contact whose pixel count n is below
``MIN_COUNT`` is scored, counted and sent exactly as any other, and its class
words are not written. The comparison n < ``MIN_COUNT`` is made once,
when the contact starts scoring, in the same cycle in which it takes k from
``FORGET`` and before it reads its class. With ``MIN_COUNT`` = 0 every scored
contact updates its class. Unscored contacts (det < 0)
never write their class.

Resets
------

Both resets are asynchronous inputs. Each clock domain takes them through
reset synchronizers on assertion as well as on release, so every register
and every SRAM input of a domain changes only at that domain's clock edges.
Only ``pix_tready``, ``map_tready`` and ``cand_tvalid`` follow ``rst_n`` at
once, and only ``reg_ack`` follows ``cfg_rst_n`` at once. Each reset must be
held low for at least two cycles of each clock and at least 40 ns, and
both clocks must run while either reset is low. The resets may be asserted in
any order, alone or together, and at any time.

``rst_n`` alone resets the whole compute domain two ``clk`` edges after it
falls: the streams, registration, the moment bank, statistics, scorer,
candidate FIFO, counters and every register. ``pix_tready``, ``map_tready``
and ``cand_tvalid`` fall at once, so no transfer is made after ``rst_n``
falls. It does not clear the class memory. A class word that a scored
contact or a ``CLASS_HI`` write is updating when ``rst_n`` falls keeps its
old or its new value, and every other word is unchanged, so a reset during a
contact's class update may leave any of that class's words 0 to 2 updated
and the rest as they were. After release the moment bank clears its 256
slots, and both streams stay not ready for those 256 cycles. On the register
port, no request is executed while the compute domain is in reset. A request
whose ``reg_ack`` rises within four ``cfg_clk`` edges of ``rst_n`` falling
carries its own result. Any other request that is waiting when ``rst_n``
falls is ended without being executed after the reset: once the compute
domain is out of reset, ``reg_ack`` rises with ``reg_rdata`` = 0. If the compute domain executed it
before ``rst_n`` fell, or in the two ``clk`` cycles after, the order is free:
any register that it wrote is reset anyway, but a ``CLASS_HI`` write may have
reached the class memory. A request raised while the compute domain is in
reset waits and is executed after the release. The configuration half sees
``rst_n`` four ``cfg_clk`` edges after it falls (two in its reset
synchronizer and two in the request path's), so a request raised while
``rst_n`` is low, within four ``cfg_clk`` cycles of its fall, is either ended
with ``reg_rdata`` = 0 or executed after the release.

``cfg_rst_n`` alone resets the configuration half of the register port two
``cfg_clk`` edges after it falls, and the compute-side half that receives
requests two ``clk`` edges after it falls. ``reg_ack`` falls at once. The
registers, the class memory and the streams are not touched. A request in
flight is executed once or not at all (the order is free), always with the
address and data that the requester presented, since the held copies are not
reset and change only at a ``cfg_clk`` edge that launches a request. It is
never acknowledged. The port accepts no request until ``cfg_rst_n`` is
released.

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - two pixels of one slot in consecutive cycles
     - both are added, in order; the moment bank forwards the sums over up to three cycles
   * - a slot reused right after its contact ended
     - the new contact starts from zero, because the last pixel writes zero
   * - scorer and register access on the class memory
     - the scorer wins; a register access waits while a contact's read, update and write of its class is in progress, and is never interleaved with it
   * - a register write to a class between two contacts of that class
     - the second contact is scored against the written words if the write's ``CLASS_HI`` access reaches the memory before the scorer reads that class for the second contact, else against the first contact's update. The first contact's update never overwrites a word written after its read.
   * - back-to-back contacts of one class
     - each contact reads its class after the previous contact's write has completed
   * - back-to-back contacts of one class, the first under ``MIN_COUNT``
     - the first leaves its class unchanged, so the second is scored against the words that the first read, unless a register write to that class reaches the memory between them, as in the row for such a write
   * - a ``MIN_COUNT`` write while a contact is being scored
     - the contact keeps the comparison made when it started scoring. The written value applies to every contact that starts scoring after the write is executed in the ``clk`` domain, and a contact that starts scoring in the cycle of the write still compares with the old value. Since the request crosses clocks, the port cannot place the write against one cycle, so the order is free for a contact that starts scoring within a request's crossing time of the write.
   * - a geometry write while frames are pending, or while a scan's first pairs wait or are dropped
     - the register takes the value at once and reads it back; registration keeps the geometry that the register held when the scan's first pair was accepted, and uses the written value from the first pair accepted after that scan's flush ends or after a reset. A write executed in the ``clk`` cycle in which a scan's first pair is accepted applies to the next scan
   * - a flush while frames are pending
     - the frames in progress are completed as described under Flush
   * - an ``OFFSET`` write and the offset found on a frame in the same cycle
     - the register write wins
   * - a ``CTRL.FLUSH`` write while a flush runs
     - no effect
   * - a TUSER marker that disagrees with the geometry
     - see Marker errors
   * - a register request while the compute domain is in reset
     - waits, see Resets
   * - a ``STATUS`` write-1-to-clear and a new error in the same cycle
     - the flag stays set
