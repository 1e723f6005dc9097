Trial 4: a fence for the back end
=================================

In final 2 the shared multiplier (84,000 um2 of logic and 308 registers)
was placed in the west band, 400 to 600 um from statistics and the scorer
that feed its operands. Trial 4 tested whether a placement group fixes that
at its cause. It started from final 2's floorplan, on 4 threads, with
``flow/scripts/place_groups.tcl`` as the hook before global placement: the
registers of statistics, the reciprocal, the multiplier and the scorer, and
the logic each of them drives up to the next register, in one exclusive
fence over x 520 to 1,180 um and y 600 to 1,200 um::

   back-end fence: 16393 cells, 219439 um2 in 396000 um2 (55%)

What happened
-------------

* Timing-driven global placement stopped in the resizer
  (``RSZ-2008 buffering pin _153446_/Y: wire step options empty``), so the
  trial went on with ``GPL_TIMING_DRIVEN = 0``.
* Detailed placement failed the region check on 44 cells
  (``DPL-0033``). The fence was then removed after global placement, which
  kept the grouping and left legalization free.
* The group moved as intended. Register centroids at global placement:

  .. list-table::
     :header-rows: 1

     * - unit
       - final 2 (x, y um)
       - trial 4 (x, y um)
     * - multiplier
       - 537, 826
       - 790, 873
     * - statistics
       - 1,138, 759
       - 1,025, 837
     * - scorer
       - 902, 961
       - 992, 988
     * - candidate FIFO
       - 1,443, 1,186
       - 1,246, 955
     * - register file
       - 894, 1,197
       - 662, 1,173

* After the clock tree the repair ended at -1.048 ns (``cand_room``, whose
  FIFO was pushed out of the fence and spread over 640 um), against
  -0.747 ns in final 2.
* Global routing had not removed its overflow after 340 extra iterations
  (about 25 minutes), so the trial was stopped there.

The fence packs 219,000 um2 into the middle of the die where the east-west
traffic of the front end and the moment bank also passes. We keep the
placement of final 2 and leave the last 0.2 ns on these paths to the ECO. No
figure of this trial reached sign-off.
