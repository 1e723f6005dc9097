Testbench, coverage and mutants
===============================

The testbench (``tb/dubbo_dca_tb.sv``) was written from the specification
and the interface, against command files that the reference model writes
into ``tests/cases/``. It runs twelve times under ``signoff``, in about 30 s
together.

Results at LAGS 5
-----------------

::

   PASS  bench        16 of 16 items passed, 33 s
   figures: bench_pixels_per_kcycle=1000 bench_record_latency_max=50 bench_cycles=25110

* ``workload``: 1000 pixel pairs per 1000 cycles with both streams offered
  every cycle, and at most 50 cycles from the map transfer of a contact's
  last entry to its record handshake. The latency rose from 49 to 50 when the
  moment bank gained its second drain stage.
* ``directed``: contacts covering whole rows up to 4,095 pixels, same-class
  contacts back to back, contact ends every 32 pixels across a line and
  constant contacts of 1, 3, 255 and 4,095 pixels, all bit for bit against
  the model.

Coverage and mutants were run on the LAGS 9 RTL (commit ``8fda48d``) and
are run again by CI on every landing:

::

   PASS  coverage     3 of 3 items passed, 38 s
         lines 100 % (1141 of 1141), branches 99.777 % (447 of 448)
   PASS  mutants      2 of 2 items passed, 101 s
         all 29 of 30 caught, control 20 of 20 caught
         survivor 5 (all): rtl/dca_interp.sv:98: u_front_end.u_interp.index_entry is never reset

The uncovered branch is the ``scan_mode`` arm of ``dca_reset_sync``, which no
functional run can take.

The survivor removes the reset of the interpolator's index-stage entry
register. The register is loaded on every step before any valid pixel uses
it, so no run can tell its reset value apart. The proof that would show this
did not finish within the tool's limit, so the mutant stays a listed
survivor. No test was added, because none can fail on it.

Checks seen to fail
-------------------

While the bench was written, eight broken stand-ins of the block and five
damaged case files (a flipped record bit, a missing or extra record, a wrong
register read, a dropped map entry, no END) each ended in BENCH FAIL. The
bright case was also checked with the 32-bit result put in place of the
expected offset, and failed on the ``OFFSET`` read.
