mutants-02: the fetch mutant proved by three chained proofs
===========================================================

Run: ``make -j3 check-invariants-bad check-proofs check-proofs-bad`` on
commit ``18755a4`` (RTL ``54bfcc3``), after ``make check-invariants``. It
passed in 9 minutes and 29 seconds of wall time.

The fetch mutant of the pass-2 aggregation (``fetch_wanted`` ignores
``step_now``) was the last survivor without a proof (run mutants-01). A
PDR run on the whole block with the staging invariant as its property had
given no answer in 45 minutes. Reading the RTL for a split of that proof
showed why it could not pass: the invariant is false. A frame header in the
cycle of a pass-2 job's last estimate, or the one after, restarts the
staging fetch, and the forced step still comes 2 or 3 cycles later. A cover
run of the ``staging_reads`` harness (SymbiYosys, 40 steps) reached such a
step 14 cycles after a reset.

The proof is now split in three, each proving the input rules of the next
(the verification document, section Surviving mutants), and the claim is
that no step reads a staging register in which the mutant holds another
value. The invariant check takes the weaker form that the proofs show: a
step within 3 cycles of a frame header may find the columns not landed.

Result
------

.. list-table::
   :header-rows: 1
   :widths: 24 32 22 22

   * - Proof
     - Input
     - Result
     - Time
   * - ``job_decision``
     - RTL and ``decide_any_phase.patch``
     - PASS
     - 125 s
   * - ``estimate_discard``
     - RTL and ``discard_reset_16.patch``
     - PASS
     - 230 s
   * - ``wiener_staging``
     - RTL
     - PASS
     - 2 s
   * - ``pass2_jobs``
     - RTL
     - PASS
     - 27 s
   * - ``pass2_estimates``
     - RTL
     - PASS
     - 159 s
   * - ``staging_reads``
     - RTL
     - PASS
     - 21 s
   * - ``job_decision``
     - ``decide_phase_29.patch``
     - FAIL at step 32
     - 2 s
   * - ``estimate_discard``
     - ``discard_reset_128.patch``
     - FAIL at step 76
     - 106 s
   * - ``wiener_staging``
     - ``wiener_job.patch``
     - FAIL at step 79
     - 5 s
   * - ``wiener_staging``
     - ``file_write_any.patch``
     - FAIL at step 6
     - 1 s
   * - ``pass2_jobs``
     - ``pass2_rows_any.patch``
     - FAIL at step 32
     - 27 s
   * - ``pass2_estimates``
     - ``unreset_jobs.patch``
     - FAIL at step 27
     - 2 s
   * - ``staging_reads``
     - ``early_sweep.patch``
     - FAIL at step 8
     - 1 s

``make check-invariants`` passed its 12 runs with the weaker staging
invariant, and ``early_sweep.patch`` still fails it in all 12::

   INVARIANT pass 1: window step before both staging columns landed
   INVARIANTS FAIL: 12 of 12 runs with tests/faults/early_sweep.patch

Not run here
------------

No bench run puts a frame header next to a job's last estimate, so the
step that the invariant check now allows was not simulated, and whether it
changes an output pixel of the aborted frame against the model was not
checked. The step from each proved claim to the mutant's effect is taken by
reading the RTL. For pass 1 the staging invariant is checked in simulation
only. Earlier tries at the fetch proof that gave no answer within 10 to 15
minutes (a two-copy proof of the aggregation under the input rules, one
proof of all input rules together, and the aggregation proof with fewer
steps) were not kept.
