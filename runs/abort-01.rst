abort-01: frames closed at every schedule phase, on release 1.0's layout
========================================================================

Question: does a ``FRAME`` header that closes a frame in the cycle of a
job's last estimate, or in the cycle after, change an output of the block?
Such a header lets an aggregation unit take a window step before its
staging columns have landed (the verification document, section Surviving
mutants). Release 1.0 listed that case as never compared with the model.

Run
---

On commit ``d484b3a`` (RTL ``54bfcc3``, the RTL of release 1.0) the layout
was built with ``make final THREADS=8``. Its final DEF is byte-equal to
that of release 1.0 and signoff-03 (sha256 ``9955757f...``), and the
synthesized netlist has sha256 ``70c04697...``. Then::

   signoff run signoff/dnr.toml --only function -j 6 --out build/signoff/abort

ran the function group, with the abort run in the bench, in 14 minutes 39
seconds. Nothing else ran on the machine but a CI run of the same commit
from a fresh clone (``THREADS=4``).

The abort run (the verification document, section Frame closes at every
phase) closes 36 frames: 32 in line 15 of a frame declared 20 lines high,
one at each of the 32 phases of the schedule, one of them with a pixel in
the skid register, and 4 in flush lines 1 to 4. Each is followed by a whole
frame with another width, other tables and another lambda. It is 964,940
cycles long and compares 35,997 output rows, 21,668 of them pixels, with
the model.

Result
------

Excerpt of the sign-off's output::

   signoff 1.6d: dnr (block, asap7); logs in /var/cache/dnr-main/signoff/abort
   PASS  design       14 of 14 items passed, 40 s
   PASS  bench        15 of 15 items passed, 50 s
   PASS  coverage     3 of 3 items passed, 77 s
   PASS  mutants      2 of 2 items passed, 834 s
           note: survivor 1 (all): rtl/dnr_aggregate.v:408: '~step_now' stuck at 1 in '~fetch_issued[1] & ~step_now', in the logic of u_agg2.fetch_wanted
           note: survivor 94 (control): rtl/dnr_aggregate.v:53: bit 4 of a constant inverted in 'discard <= 8'd0;', in the logic of u_agg1.discard (Yosys's $mux, pin A, bit 4 of 8)
           note: survivor 98 (control): rtl/dnr_gain.v:233: u_core.u_gain.gain_valid stuck at 1
   PASS  gatesim      24 of 24 items passed, 875 s
   figures: bench_pixel_interval_cycles=16 bench_latency_lines=15
   SIGNOFF PARTIAL dnr (not signed off): 5 passed; not run: lock, size, equiv, rtl, structure, crossings, frozen, placement, macros, grid, routing, antenna, power, ir, drc, lvs, corners, parasitics, slack, clocks, electrical, sdc, constrained, exceptions, rebuilt, levels, goals, faults, record

Every run item passed. The abort run's items, from the report:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Text
   * - ``bench: run/case=abort``
     - BENCH PASS (0 mismatches, 0 assertion failures)
   * - ``gatesim: synth/case=abort``
     - passes from seed1, seed2, seed3, ones
   * - ``gatesim: final/case=abort``
     - passes from seed1, seed2, seed3, ones

The lock check was left out of this run (``--only function`` names the
group, which does not hold it); the CI run of the same commit ran it with
the function checks and it passed.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - abort-01
     - release-1.0
   * - bench runs
     - 12, the abort run among them
     - 12
   * - RTL simulation, all runs
     - 7.8 s
     - 3.76 s in the release run; 4.6 s on this machine for the twelve
       runs before the abort run was added
   * - line coverage
     - 100% (1,033 of 1,033)
     - 100%
   * - branch coverage
     - 99.2% (524 of 528)
     - 99.2%
   * - mutants, all modules
     - 29 of 30
     - 29 of 30
   * - mutants, control
     - 18 of 20, one more set aside and redrawn
     - 18 of 20

The same three mutants survive. The fetch mutant of ``u_agg2`` acts only
in a window step taken before the second staging column is fetched, which
is the step that the abort run now reaches; it still changes no output,
as its proofs say. No mutant was first caught by the abort run.

The gate-level runs of the abort case took 124 to 219 s of CPU each in the
simulator, against about 8 s on the RTL.

Invariant check
---------------

``make check-invariants`` in the CI run of the same commit, from a fresh
clone (the invariant checkers bound into the RTL, every bench run of
``design.json``), passed on all 12 runs.
Its record of the abort run::

   +case=abort: pass (frames closed: 36, at 32 of 32 phases; window steps under the exception: pass 1 2, pass 2 6)

The other eleven runs take no step under the exception; the short and
flushframe runs each close one frame. The steps in pass 2 follow the closes
at phases 26, 27, 10 and 11 in line 15 and at 26 and 27 in the flush, and
those in pass 1 follow phases 12 and 13.

In the same CI run the bad inputs (``make check-abort-bad``, ``make
check-bench-bad``) failed as required: the skid register kept across a ``FRAME`` header failed the
abort run alone with 618 mismatches; estimates dropped at the header left
the abort run without a step under the exception (the check failed, the
bench passed); a cover that sees half the phases failed at 16 of 32; and a
changed output word of the tables case, run as ``early,tables``, gave one
mismatch named in case tables.

CI
--

``.ci/run`` on commit ``d484b3a``, from a fresh clone with an empty HOME
and ``THREADS=4``, passed in 34 minutes 17 seconds (``make ci``; its
mutants check took 435 s). It shared the machine with the function run
above for its first 15 minutes. Earlier CI runs took 22 to 31 minutes.
``.ci/run`` on commit ``c170811``, alone on the machine, passed in 37
minutes 26 seconds. In it the bench took 62 s, the mutants 509 s and the
early sign-off of the placement 453 s, against 44 s, 373 s and 285 s in
the CI run of ``6467622``, 22 minutes long. The early sign-off does not
run the bench, so the machine ran about 1.5 times slower on this day. From
the added simulation, an estimate gives the abort run and its bad inputs
about five minutes of the difference.

Conclusion
----------

Every output word and every ``out_err`` pulse of the closed frames and of
the frames after them matched the model, on the RTL and on the synthesized
and final netlists of release 1.0's layout, from four start states each. A
frame close at any phase leaves no state behind that shows at the ports.
The point leaves the open list; no RTL or layout change is made and there
is no new release.
