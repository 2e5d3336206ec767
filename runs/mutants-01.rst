mutants-01: proofs and invariant check behind the surviving mutants
===================================================================

Run: ``.ci/run`` in a fresh clone of commit ``bfd14d6`` (RTL ``54bfcc3``),
with an empty ``HOME`` and ``THREADS=4``. It passed in 31 minutes and 7
seconds of wall time, with a peak of 2.1 GB in one process. The lines
below are from its ``check-mutants`` step, which the verification
document, section Surviving mutants, describes.

Invariant check
---------------

``make check-invariants`` ran the 12 bench runs of ``design.json`` on the
RTL with the four checkers bound in, and ended in ``INVARIANTS PASS: 12
runs``. ``make check-invariants-bad`` ran them on each bad input in
``tests/faults``:

.. list-table::
   :header-rows: 1
   :widths: 26 20 54

   * - Bad input
     - Result
     - First failure
   * - ``early_sweep.patch``
     - 12 of 12 runs fail
     - ``INVARIANT pass 1: window step before both staging columns landed``
   * - ``unreset_jobs.patch``
     - 12 of 12 runs fail
     - ``INVARIANT gain: patch A weight read after a write slot without a
       job``; in each run also ``INVARIANT pass 2: estimate 9 cycles after
       reset``, the line that the target looks for
   * - ``wiener_job.patch``
     - 12 of 12 runs fail
     - ``INVARIANT gain: gained columns 0 to 3 read after a write slot
       without a job``
   * - ``file_write_any.patch``
     - 12 of 12 runs fail
     - ``INVARIANT gain: lane result of an issue without a job kept``

Proofs
------

SymbiYosys with ABC's PDR engine, one proof after the other, with the time
that its log gives.

.. list-table::
   :header-rows: 1
   :widths: 22 30 20 28

   * - Proof
     - Input
     - Result
     - Time
   * - ``job_decision``
     - RTL and ``decide_any_phase.patch``
     - PASS
     - 161 s
   * - ``estimate_discard``
     - RTL and ``discard_reset_16.patch``
     - PASS
     - 467 s
   * - ``wiener_staging``
     - RTL
     - PASS
     - 3 s
   * - ``job_decision``
     - ``decide_phase_29.patch``
     - FAIL at step 32
     - 4 s
   * - ``estimate_discard``
     - ``discard_reset_128.patch``
     - FAIL at step 76
     - 124 s
   * - ``wiener_staging``
     - ``wiener_job.patch``
     - FAIL at step 79
     - 5 s
   * - ``wiener_staging``
     - ``file_write_any.patch``
     - FAIL at step 6
     - 1 s

What decided the method
-----------------------

Earlier tries on the same RTL, whose logs were not kept: the flow's
equivalence checker, given the RTL and a synthesized copy that held one
mutant, gave no answer within 15 minutes on the whole block (the discard
mutant) and within 9 and 12 minutes on the line buffer and the pass-1
aggregation alone, and its reset mode reported the unchanged RTL as unequal
to its own netlist. A PDR run on the whole block with the fetch invariant
as its property gave no answer in 45 minutes. So three survivors are
proved, and the fetch mutant of the pass-2 aggregation stays a listed
survivor, with its invariant checked on every run of ``make
check-invariants``.

Not run here
------------

The invariant checkers are not in the sign-off's bench, which may not
reach inside the design, so the sign-off's gate-level and Verilator runs do
not check them. No proof was tried at a bound from reset: the first pass-2
estimate needs a ``FRAME`` packet and 15 lines of pixels.
