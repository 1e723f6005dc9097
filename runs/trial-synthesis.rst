Trial synthesis: sizing LAGS
============================

We synthesized the full RTL three times with the flow's own settings
(``flow/config.mk``: slang front end, ``ABC_AREA = 1``, ``-noabc`` for the
generic pass, the slow 1.08 V, 125 C library, 7.142 ns), changing only the
top parameter (``VERILOG_TOP_PARAMS = LAGS n``). Synthesis takes about one
minute.

Counts
------

The flow removes the buffers that ABC inserts (``REMOVE_ABC_BUFFERS = 1``), so
logic cells and area are counted without buffers and tie cells, as the
specification's cell limit is. From ``synth_stat.txt``:

.. list-table::
   :header-rows: 1

   * - LAGS
     - cells in netlist
     - buffers and ties
     - logic cells
     - flops
     - logic area (um2)
   * - 5
     - 51,214
     - 10,358
     - 40,856
     - 4,942
     - 568,000
   * - 9
     - 93,317
     - 47,947
     - 45,370
     - 5,395
     - 638,000
   * - 15
     - 105,704
     - 54,292
     - 51,412
     - 6,070
     - 714,000

Each pair of lags adds about 1,100 logic cells and 170 flops (an 8 x 8
product, a 40-bit sum and the window column).

Decision
--------

LAGS 5 comes nearest the planned 32,000 cells and is now the default of
``dubbo_dca``. It is still 28% over the plan, so the specification's planned
size is corrected to about 41,000 logic cells, with these counts. The RTL was
not padded or cut. The unit syntheses point at where the rest goes: the
shared 56 x 33 multiplier (about 8,000 cells on its own) and the scorer's
54-bit determinant and 70-bit compare.

The model's cases were regenerated for the 2-pixel search range, and the
testbench passes all 16 items at LAGS 5 (``signoff run --only
lock,design,bench``).

Not checked
-----------

These counts come from one synthesis script. ``ABC_AREA = 0`` (the speed
script) gave 22,043 cells for the back end alone in a unit run, against 14,798
with the area script, so the script moves the count by about a third.

The registration mend
---------------------

The correlator now sums absolute differences over every lag pair and every
pixel of R, with a brightness offset, so the counts were taken again on the
same settings (commit ``6e4021c``, one core each; ``LAGS`` 5 is the main
build's synthesis):

.. list-table::
   :header-rows: 1

   * - LAGS
     - cells in netlist
     - buffers and ties
     - logic cells (without SRAMs)
     - flops
     - logic area (um2)
   * - 5
     - 50,988
     - 10,361
     - 40,619
     - 5,580
     - 593,570
   * - 9
     - 98,525
     - 51,154
     - 47,363
     - 6,473
     - 736,715
   * - 15
     - 119,333
     - 61,990
     - 57,335
     - 7,808
     - 876,937

Each pair of lags now adds about 3,400 logic cells and 450 flops (ten sums of
32 bits with their carries, and two window columns). At ``LAGS`` 9 and 15 ABC's mapped logic is
over the 317,520 um2 bound of the slow library's 100k wire-load model, and
its buffering and sizing account for the buffer counts and part of the area.
``LAGS`` 5 stays the choice.
