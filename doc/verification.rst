Verification
============

The ``dnr`` block is checked at its ports against the reference model
(``model/dnr_model.py``). The model's ``Stream`` class replays a word stream
cycle by cycle, and ``model/make_cases.py`` turns each directed case into a
stimulus file and an expected-output file in ``tests/cases`` (``NAME.in``
and ``NAME.out``). The top-level testbench (``tb/dnr_tb.sv``) drives the
stimulus and compares every output word, its cycle and every ``out_err``
pulse with the expected file. It also asserts the rules of the interface
that hold without the model: no unknown ``out_valid`` or ``out_err``, quiet
outputs in reset, packet words and error pulses exactly 15 cycles after
their input word, and output pixels at least 16 cycles apart. A run ends
with ``BENCH PASS`` or ``BENCH FAIL`` as its last line.

Idle cycles carry random ``in_ctrl`` and ``in_data``, which the block must
ignore. The case files are generated, so every change to a case is made in
the generator and the files are written again with
``python3 model/make_cases.py``.

Bench runs
----------

Each run takes one case with ``+case=NAME``, or several joined by commas,
which run back to back in one run, each from its own reset at its cycle 0.
The sign-off's bench takes twelve runs at most, so the early and tables
cases share one run (``+case=early,tables``). A mismatch or an assertion in
such a run names the case and the cycle within it. The sign-off command
runs the list in ``design.json`` in the simulator. Unless a row says
otherwise, a frame is 32 pixels wide and 16 lines high, and pixels come at
the rated interval of 16 cycles.

.. list-table::
   :header-rows: 1
   :widths: 12 48 40

   * - Run
     - Stimulus
     - Purpose
   * - workload
     - W 64, frames of 20 and 16 lines with different tables, the second
       at the minimum gap of 15 W I + 1 cycles
     - pixel interval and latency figures, every RAM slot rewritten
   * - wide
     - W 256, 64 levels of 8x8 blocks with noise of sigma 20, variances
       in four quarters of an octave, lambda 1.0
     - widest stripe; every noise-table entry, in both halves, and every
       gain index changes the output
   * - gaps
     - 20 lines, random gaps of 0 to 20 cycles between pixels
     - slots after legal gaps
   * - extremes
     - 24 lines, saturated field with a dark edge
     - clipping of estimates before weighting
   * - early (run ``early,tables``)
     - an early pixel; two early pixels, the second dropped; a pixel
       arriving in the cycle in which the skid register is due; one pixel
       too many, which lands in the flush
     - skid register and its reports
   * - short
     - 17 lines of a frame declared with 20, then a frame
     - a ``FRAME`` header closing an active frame
   * - flushframe
     - ``FRAME`` in the fifth flush line, words dropped in the flush,
       payload of a refused packet before, during and after a flush
     - flush and its dropped words
   * - tables (run ``early,tables``)
     - table packets outside the configuration window, payload without a
       header, a refused width, packet words in the cycle of a skid slot
     - refused packets, and a skid slot that meets a packet word
   * - reset
     - two resets in mid-frame, a packet across the release and one in the
       first cycle after it
     - reset behaviour at the ports
   * - narrow
     - frames of 18 and 16 lines at the minimum gap
     - narrowest stripe back to back
   * - quiet
     - variances up to 16,383 and lambda 255 over a smooth stripe, then a
       frame on the kept tables
     - thresholds above every AC coefficient, gain indices clamped to 0
   * - lastword
     - two frames, each with a packet word (a payload word, then a
       ``GAIN`` header) in the cycle of its last flush slot
     - the slot emits its pixel and the word is dropped and reported
   * - abort
     - 36 frames of width 34 closed by the next ``FRAME`` header: 32 in
       line 15, one at each phase of the 32-cycle schedule period, one of
       them with a pixel in the skid register, and 4 in flush lines 1 to 4.
       Each is followed by a whole frame of width 32, 36 or 40 with other
       tables and lambda
     - a frame closed at every phase, with both passes' estimates in
       flight; the state that the close leaves behind (subsection Frame
       closes at every phase)

The workload run prints ``FIGURE pixel_interval_cycles`` and
``FIGURE latency_lines``, which the sign-off holds to 16 and 15.

A skid slot that meets a packet word is the case S3 of the design review.
In the tables case pixel 483 comes 11 cycles after pixel 482 and waits in
the skid register for its slot 16 cycles after pixel 482. A refused
``GAIN`` header arrives in exactly that cycle, so the slot moves one cycle
later and the header leaves alone. Later pixels keep the interval and
wait 6 cycles in the skid register each, until pixel 490 comes 22 cycles
after its predecessor. Pixel 495 repeats the case with a ``NOISE`` header
and one payload word in two consecutive cycles.

Frame closes at every phase
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The interface allows a ``FRAME`` header in any cycle (sections Errors and
Requests that meet): every slot taken before it emits its pixel, and the
next frame starts clean. The abort run closes frames at each phase of the
schedule. The phase of a header is the core's phase in the cycle in which
the header reaches the aggregation units, two cycles after the word is
driven; every case releases ``rst_n`` in its cycle 3, so a header driven in
case cycle c has phase (c - 3) mod 32. The generator asserts that the
closes cover all 32 phases, and the invariant check counts them again
inside the design (subsection Invariant check).

Pass-1 jobs have a valid patch in lines 7 to H - 1 and pass-2 jobs in lines
14 to H + 6, from column 21 in line 14. The closed frames are declared 20
lines high and closed in line 15, where estimates of both passes are in
flight, after column 2, 16 or 26. These phases are named in the
generator's comment:

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Phase
     - Header in the cycle of
   * - 26, 27
     - the last estimate of a pass-2 job of patches A and B (patch B, half
       1, in phase 26), and the cycle after it
   * - 10, 11
     - the last estimate of the pass-2 job of pair 13, which has patch A
       alone (half 1 in phase 10), and the cycle after it
   * - 12, 13
     - the last estimate of a pass-1 job, and the cycle after it
   * - 5
     - the last pixel came 6 cycles after the one before it and waits in
       the skid register
   * - 26, 27, 10, 3
     - flush lines 1, 2, 3 and 4 of a frame of 16 lines, with pass-2 jobs
       in flight

Each closed frame is followed by a whole frame of 16 lines, flush
included, whose width, tables and lambda differ from the closed one, so
that any state left behind by the close shows in a compared output. Every
output word and every ``out_err`` pulse of both frames is compared with the
model, the pixels of slots taken before the header included. The run is
964,940 cycles long, with 21,668 output pixels and 37 error pulses (one for
each close and one for the early pixel).

In the abort run 8 window steps come within 3 cycles of a header before
both staging columns have landed, the exception of the staging invariant:
6 in pass 2, after the closes at phases 26, 27, 10 and 11 in line 15 and at
26 and 27 in the flush, and 2 in pass 1, after phases 12 and 13. Every
output word matched the model, on the RTL and on both netlists of the
sign-off's gate-level simulation (run record abort-01). So a close at any
phase, and the early step that it can cause, leaves no state behind that
shows at the ports.

The run is shown to fail on bad inputs (``make check-abort-bad`` and
``make check-bench-bad``), each through the invariant check's runs:

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Bad input
     - Result
   * - ``skid_frame_header.patch``: the skid register keeps a waiting pixel
       across a ``FRAME`` header and a frame open
     - the abort run fails with 618 mismatches; the other 11 runs pass
   * - ``no_late_step.patch``: estimates in flight are dropped at a frame
       header, so no window step follows it
     - the abort run passes the bench but fails the check, with no step
       under the exception; the other 11 runs pass
   * - ``cover_half_phases.patch``: the cover sees the phase without its top
       bit
     - the abort run fails the check at 16 of 32 phases
   * - one output word of the tables case changed in a copy of its files,
       run as ``early,tables``
     - one mismatch, named as case tables, cycle 7908

A patch that lets the forced window step ignore a frame header altogether
(the step register not cleared by the header) was also tried on the abort,
short and flushframe runs. All three passed. By reading the RTL, the
extra steps end at the frame open, whose sweeps load the window again. It
is not a bad input of any check.

Results
-------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - bench, 12 runs
     - pass; pixel interval 16 cycles, latency 15 lines
   * - gate-level simulation, 12 runs on the synthesized and the final
       netlist, four start states each
     - pass (the sign-off's gatesim group, run record release-1.1)
   * - line coverage
     - 100% (1,010 of 1,010)
   * - branch coverage
     - 99.6% (473 of 475)
   * - mutants over all modules
     - 26 of 30 caught (at least 26)
   * - mutants in control logic
     - 17 of 20 caught (at least 14)
   * - invariant check, 12 runs, and the proofs of the survivors
       (``make check-mutants``)
     - pass; each bad input fails for its reason
   * - reset, threshold voltage and scan shift checks on the synthesized
       and stitched netlists (``make check-own``)
     - pass; each bad input fails for its reason

These figures come from the sign-off's lock, design, bench, coverage and
mutants groups (``make function``) on the RTL of release 1.1, frozen at
commit ``84371f0``. The mutants were drawn again on that RTL. Against run
signoff-03, on the RTL of release 1.0:

.. list-table::
   :header-rows: 1

   * - Figure
     - signoff-03
     - current RTL
   * - lines covered
     - 1,033 of 1,033
     - 1,010 of 1,010
   * - branches covered
     - 524 of 528
     - 473 of 475
   * - mutants caught, all modules
     - 29 of 30
     - 26 of 30
   * - mutants caught, control logic
     - 18 of 20, one set aside and redrawn
     - 17 of 20

The two branches not taken are the saturation arms of the 14-bit rounding
in ``dnr_lane``. The gain unit's product stage no longer saturates, because
a gained coefficient is never larger than its noisy one. For a forward
transform the proof ``lane_range`` (subsection Proofs) shows that no input
reaches them. For an inverse the range script bounds a patch's column pass
within -2,590 to 4,035 and its row pass within -6,401 to 6,912 (Muntin-DNR
specification, section Inverse range), and the proof ``inverse_range``
shows that where the arms do act they give the model's clamp. No coverage
exclusion is used.

Surviving mutants
~~~~~~~~~~~~~~~~~

Seven mutants of the draw on the current RTL survive the bench: 4 of the
30 over all modules and 3 of the 20 in control logic. The sign-off tried
none of them for equivalence or for effects that no output uses, because
its prover cannot model a cell of the design and a RAM model
(``$mem_v2``). So the line buffer's phase mutant, which the sign-off set
aside and redrew in runs signoff-02 and signoff-03, is a survivor again.
The numbers are those of ``mutants/mutants.csv``.

Four are the survivors of the earlier draws, at their new lines. None of
them changes an output, and each is proved to change no value at the point
where the design reads it. The fetch mutant takes three proofs, split at
the line buffer's jobs and at the inputs of the pass-2 aggregation. All
six proofs pass on the current RTL.

.. list-table::
   :header-rows: 1
   :widths: 24 54 22

   * - Mutant
     - Why no run sees it
     - Settled by
   * - 103, ``u_lb.decide`` ignores the phase (``phase == 30`` stuck at 1)
     - The line buffer then decides a job in every running cycle, so
       ``take``, the job valid bits and the tag also change in phases 31
       and 0 to 29. They are read in phase 31 only: ``take`` through
       ``queue_pop``, and the job outputs by the schedule's sample at the
       boundary. In phase 31 both designs hold the decision of phase 30.
     - proof ``job_decision``
   * - 94, ``u_agg1.discard`` resets to 16 instead of 0
     - Estimates are then dropped for 16 cycles after a reset, but none
       arrives that early. The first one needs a job sampled at a boundary
       and passed on at the next. The proof also passes with 64 cycles, and
       fails with 128 on an estimate 76 cycles after a reset.
     - proof ``estimate_discard``
   * - 99, ``u_gain.gain_valid`` stuck at 1
     - The product stage then also writes a gained column, the gain sum or
       a pass-2 weight in write slots without a job. A valid pass-2 inverse
       and its estimate weight read only values whose last write slot
       carried a job, so both designs give them the same values. An issue
       without a job can read the other values, but none of its lane
       results is kept.
     - proof ``wiener_staging``
   * - 16, ``u_agg2.fetch_wanted`` ignores ``step_now``
     - The mutant acts only in a window step taken before the second
       staging column is fetched, outside a frame open. The step holds the
       ring port, so the mutant can only skip a column outside the frame,
       which clears that staging column, drops a fetch landing in the same
       cycle and writes the staging address. Only a step reads these
       registers, and the design writes them again before the next step: a
       sweep step waits for both columns, forced steps are at least 15
       cycles apart and both columns land within 10 cycles of a step, and
       the sweeps of a line change or a frame open end before the next
       pass-2 estimate is taken. A step within 3 cycles of a frame header
       can come before the columns land, but the next one waits for the
       frame open and for both columns.
     - proofs ``pass2_jobs``, ``pass2_estimates`` and ``staging_reads``

Three survivors are new with the clock gates and the shared window adders.
Two of them are answered by invariants, and one can only be seen in test
mode.

.. list-table::
   :header-rows: 1
   :widths: 24 54 22

   * - Mutant
     - Why no run sees it
     - Settled by
   * - 29, row 1 of window column 2 in pass 1 is also hit by half-1
       estimates (``est_q_half == row[2]`` stuck at 1 in
       ``u_agg1.gen_hit[1].gen_column[2].half_match``)
     - Rows 0 to 3 of a column are clocked through one gate, which opens
       on the hit of row 0 or on a step. The extra hit of row 1 therefore
       changes that row only when a half-1 product meets a step. No hit
       falls in the cycle of a step, which the window invariant checks in
       every run (bad input ``early_step.patch``) and which the window's
       adders now rely on. The proof ``step_hits`` shows it for both passes
       after a reset. The bench passes all 12 runs with the mutant.
     - invariant of the window hits, bad input ``half_hit_apart.patch``
   * - 25, bit 8 of noise entry 16 stuck at 0
       (``u_cfg.gen_entry[16].noise_low[8]``)
     - Only the quiet case writes a 1 into that bit (7,000 in entry 16),
       and there every threshold lies above every AC coefficient, so 6,744
       gives the same output. The other cases write 52, 124, 83 or 616
       there. The case files are locked, so no case was added.
     - invariant of the tables, bad input ``noise_bit_stuck.patch``
   * - 11, test enable of ``u_cfg.gen_entry[60].u_low_gate`` stuck at 0
     - The pin matters only while ``scan_en`` is high. Every bench run
       holds ``scan_en`` at 0, as the sign-off does for the inserted scan
       ports, so no function test can see it.
     - scan shift check, bad input of ``make check-own-bad`` and ``make
       check-final``

The test enable mutant is also a case for the sign-off's rule on clock gate
test pins, which did not run on this RTL. It is built as an edit of a
netlist: ``scripts/tie_test_enable.py`` ties the ``SE`` pin of the gate's
cell (``u_icg``) low in a copy. In shift the gate then opens only on its
function enable, so the nine ``noise_low`` flops of entry 60 shift only when
that enable happens to be high. Chain 7 holds them, between positions
1,368 and 1,401 after the stitch and at 1,396 to 1,404 after the clock
tree, and in the scan shift check it stays unknown at its output through
all 1,651 edges. It does so on the stitched netlist and on the routed
netlist of release 1.1, where the pin sits on a buffered branch of
``scan_en`` (subsection Scan shift).

Invariant check
^^^^^^^^^^^^^^^

``tb/dnr_invariants.sv`` holds checkers of six design invariants, and
``tb/dnr_invariants_bind.sv`` binds them into the RTL. They reach inside the
design, which the sign-off's bench may not, so they are not in its file
list. ``scripts/invariants.sh`` runs every bench run of ``design.json`` on
the RTL with the checkers bound in, in the simulator, and ends with
``INVARIANTS PASS`` or ``INVARIANTS FAIL``. A run fails on a checker's
error, on a last bench line other than ``BENCH PASS``, or when the
simulator stops with an error. The gate-level and Verilator runs of the
sign-off do not see the checkers.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Invariant
     - Bad input
     - Result on it
   * - every window step of either aggregation finds both staging columns
       landed (``staging_ready``), unless it comes within 3 cycles of a
       frame header
     - ``early_sweep.patch``: a sweep step does not wait for the staging
       columns
     - fails in all 12 runs, in both passes
   * - no estimate reaches an aggregation within 16 cycles of a reset
     - ``unreset_jobs.patch``: the schedule's job valid bits keep no reset
     - fails in all 12 runs, an estimate 9 cycles after a reset
   * - a valid pass-2 inverse reads gained columns, its estimate a pass-2
       weight, and the weight a gain sum, only where the last write slot
       carried a job
     - ``wiener_job.patch``: the Wiener path takes the valid bits of the
       other job
     - fails in all 12 runs
   * - no lane result of an issue without a job that read the gained
       columns is kept, also after it comes back as a thresholded operand
     - ``file_write_any.patch``: the register file also takes the results
       of issues without a job
     - fails in all 12 runs
   * - every row of a window half in a column is hit in the same cycles as
       its first row, whose hit opens the half's clock gate
     - ``half_hit_apart.patch``: row 1 of column 2 in pass 1 is also hit
       by half-1 estimates (mutant 27)
     - fails in all 12 runs, while the bench passes in each
   * - after a reset every noise and gain entry reads 0, and then the last
       value written to it
     - ``noise_bit_stuck.patch``: bit 8 of noise entry 16 is never written
       (mutant 24)
     - fails in the quiet run, entry 16 at 6,744 after 7,000 was written;
       the other 11 runs pass

The bad inputs are in ``tests/faults``. ``make check-invariants`` runs the
check on the RTL, where all 12 runs pass in about 40 s. ``make
check-invariants-bad`` runs it on each bad input and passes only when each
fails with its own invariant.

The first invariant allows a step within 3 cycles of a frame header,
because the design takes one there when a header meets the last estimate of
a job (subsection What the proofs leave open). Each run also prints a
record: the frames closed by a header, with the phases at which they were
closed (read from the schedule inside the design), and the window steps of
each pass that came under the exception. The abort run must close frames at
all 32 phases and take at least one step under the exception, or the check
fails; it closes 36 frames at 32 phases and takes 2 such steps in pass 1
and 6 in pass 2. The other runs take none.

Proofs
^^^^^^

``scripts/prove.sh NAME`` runs one proof with SymbiYosys and ABC's PDR
engine, and ends with ``PROOF NAME PASS`` or ``PROOF NAME FAIL``. A proof
that runs out of its 30 minutes fails. PDR does not take the same course
from run to run on the same model, and its run time has a long tail: on
one model of ``estimate_discard`` (the same AIGER file each time) single
searches took 83 s, 92 s and about 6 min on this machine, and one search
in CI ran out of the 30 minutes. So each proof runs three searches side by
side, with different SAT seeds, and the first that decides ends the proof;
the others are stopped. A proof therefore takes three processor cores.
The run times in the table below are those of single searches. With three
searches, one run of ``make check-proofs`` on this machine, next to two
sign-off runs, took 89 s for ``job_decision``, 104 s for
``estimate_discard``, 2 s for ``wiener_staging``, 22 s for ``pass2_jobs``,
115 s for ``pass2_estimates``, 18 s for ``staging_reads``, 76 s for
``step_hits``, 48 s for ``lane_range`` and 9.7 min for ``inverse_range``,
and ``make check-proofs-bad`` then saw every bad input fail. A PDR run on the whole block with the
fetch invariant as its property gave no answer in 45 minutes, so the fetch
mutant's proof is split in three, each proving the rules that the next one
takes for its inputs. The equivalence checker of the flow
(Tools, section Steps) was tried first, each time against a synthesized
mutant. It gave no answer within 15 minutes on the whole block for the
discard mutant, and within 9 and 12 minutes on the line buffer and the
pass-1 aggregation.

A proof reads the RTL with every clock gate turned into an enable of its
flops (``scripts/clock_gates.py``), which holds with ``scan_en`` low. The
gate in front of each RAM macro, whose test enable is tied low, is left as
it is, because RAM reads are free values in the proofs. Undefined constants
are read as 0, and every register starts free. The two-copy proofs take the mutant from a patch in
``tests/proofs`` and claim nothing before the first reset, because the
copies start apart. ``staging_reads`` has one copy and a monitor of the
mutant instead, and claims nothing before the first reset either. Inputs
are free unless the table says otherwise, which allows more than the block
can see. ``pass2_jobs``, ``staging_reads`` and ``step_hits`` prove their
claim together with steps of the proof, which the harness lists, as one
property, so that PDR can use them.

.. list-table::
   :header-rows: 1
   :widths: 16 40 26 18

   * - Proof
     - Claim
     - Harness
     - Run time
   * - ``job_decision``
     - in every phase-31 cycle after a reset, ``take``, the three job valid
       bits and the tag of the line buffer equal those of its mutant
     - both line buffers on the same inputs, the phase from a counter like
       the schedule's
     - 2 to 8 min
   * - ``estimate_discard``
     - in every cycle after a reset, the pass-1 aggregation and its mutant
       accept the same estimates (``est_accept``)
     - the schedule and the ``est1_valid`` register of ``dnr_core`` feed
       both aggregations
     - 2 to 8 min
   * - ``wiener_staging``
     - the last two invariants of the table above, in every cycle after a
       reset
     - ``dnr_core`` with its checker
     - 5 s
   * - ``pass2_jobs``
     - after a reset: a slot whose pass-2 reader reads the ring comes at
       least 16 cycles after the slot before, the frame width moves only
       with a frame open, and a frame opens at least 4 cycles after a frame
       header; a job that ends a pass-2 line has no patch B, the next
       three boundaries take no pass-2 job, no job of either pass is taken
       from a frame header to the third boundary after the open, and a
       pass-2 job carries its patch valid bits in tag bits 8 and 9
     - input, configuration and line buffer as in ``dnr.v``, the pass-1
       pilot results free, the phase from a counter like the schedule's
     - 0.5 to 1.5 min
   * - ``pass2_estimates``
     - after a reset, pass-2 estimates come only in phases 9, 10, 25 and
       26, one that ends a line only in 9 and 10, any other after it only
       from the third boundary on, and from a frame header to the third
       boundary after the open only within 128 cycles of the header
     - ``dnr_core``, its jobs and frame pulses kept to the job rules of
       ``pass2_jobs``
     - 2 to 3.5 min
   * - ``staging_reads``
     - in every cycle after a reset, no window step of the pass-2
       aggregation reads a staging register in which its mutant would hold
       another value
     - the pass-2 aggregation, its inputs kept to the rules of the other
       two, and a monitor that marks a staging register from where the
       mutant would write it otherwise to where the design writes it again
     - 20 to 30 s
   * - ``step_hits``
     - in every cycle after a reset, no window cell of either aggregation
       is hit in the cycle of a step
     - ``dnr_core`` and both aggregations as in ``dnr.v``, the jobs kept to
       the job rules of ``pass2_jobs``
     - 1.5 to 2.5 min
   * - ``lane_range``
     - a forward result of one lane lies within the range of its
       coefficient (Muntin-DNR specification, section Coefficient range)
       whenever the eight operands of its issue lie within the input range
       of its pass
     - ``dnr_lane`` with free issues, each forward issue in range followed
       through the lane's five registers with its pass
     - 1 to 2 min
   * - ``inverse_range``
     - an inverse value of one lane before saturation lies within its range
       (Muntin-DNR specification, section Inverse range) whenever the eight
       operands of its issue lie within the ranges of its pass, and the
       saturated result equals the model's rounding and clamp of that value
     - ``dnr_lane`` with free issues, each inverse issue in range followed
       through the lane's five registers with its pass
     - 12 to 15 min

The phase of ``job_decision`` and ``pass2_jobs`` is constrained. In
``dnr.v`` the line buffer takes ``phase`` from the schedule's
``phase_count``, which the same reset clears and which counts up by one
every cycle, and the harnesses build it the same way. ``pass2_jobs`` leaves
the block's input words free, so it also covers cut packets, aborted frames
and the other requests that the interface reports. The rules that the other
proofs take for their inputs are written once, in
``tests/proofs/job_contract.v`` and ``tests/proofs/pass2_contract.v``, as
checkers in one proof and as constraints in the next: ``pass2_estimates``
and ``step_hits`` take the job rules that ``pass2_jobs`` proves, and
``staging_reads`` takes the slot, width and frame pulse rules that
``pass2_jobs`` proves and the estimate rules that ``pass2_estimates``
proves. No proof takes a rule that no proof checks.

``step_hits`` proves what the window adders have relied on since they lost
their step operand: no estimate half adds in the cycle of a step, in either
pass. The harness wires ``dnr_core`` to both aggregations as in ``dnr.v``.
Only the jobs are constrained. The frame pulses, widths, slots and
``pilot_ready`` are free, and so are the core's pixel, table and lambda
inputs, which allows more than the block gives. No estimate value reaches a
hit or a step in any case, because a divider takes ten cycles whatever it
divides and the window data go only to the RAMs, the dividers and the
outputs. The proof takes 1.5 to 2.5 min.

The aggregation counts the halves of a job itself, so two job rules were
added for this proof, and ``pass2_jobs`` proves both. A pass-2 job carries
its patch valid bits in tag bits 8 and 9, from which the count is taken,
and no pass-1 job is taken from a frame header to the third boundary after
the open. Reading the RTL, without the second rule a pass-1 job taken at
the third boundary after an early open could have its first half dropped
by the discard and its second half taken. The count would then be one half
off, the first half of the next job would count as its last, and its
forced step would come in the cycle in which its second half adds.

The steps of the proof tie the discard counter to the cycles since the
frame header. They also sort every job in the schedule into one taken
before the last header, whose estimates are all discarded except in the
cycle of the header, and one taken at least 98 cycles after it, whose
estimates come after the discard. Without the steps, PDR had reached frame
154 after about 3 minutes with no answer. A cover run of the harness
(SymbiYosys, which is not one of the checks) reached a forced step in pass
1 at step 80 and one after a job of patches A and B in pass 2 at step 94,
so the constraints leave both aggregations working.

``make check-proofs`` runs the nine proofs, all of which pass.
``make check-proofs-bad`` runs each proof on a bad input and passes only
when it fails with a failed assertion: ``decide_phase_29.patch`` (a decision
in phase 29) fails ``job_decision`` at step 32, ``discard_reset_128.patch``
(estimates dropped for 128 cycles after a reset) fails ``estimate_discard``
at step 76 or 77 (the solver's trace differs between runs),
``wiener_job.patch`` and ``file_write_any.patch`` fail ``wiener_staging``
at steps 62 and 6, ``pass2_rows_any.patch`` (pass-2 jobs from the first
line of a frame) fails ``pass2_jobs`` at step 32, on a pass-2 job at the
first boundary after the frame open, ``unreset_jobs.patch`` fails
``pass2_estimates`` at step 26 or 27, on an estimate that ends a line outside
phases 9 and 10, ``early_sweep.patch`` fails ``staging_reads`` at step
7, on a sweep step before the staging columns landed, and
``early_step.patch`` (a job's forced step one cycle early) fails
``step_hits`` at step 79 or 77, on a step of pass 1 or pass 2 in the cycle
in which the job's last half adds. These steps are those of the current
RTL. On the RTL of release 1.0 the two patches of
``wiener_staging`` and ``staging_reads`` failed at steps 79 and 8. The
solver's trace is not the shortest one.

The ranges of ``lane_range`` are written into the proof's folder by
``scripts/lane_range.py`` before each run, from the RTL as it is checked
in, so that a bad input is held to the ranges of the design. The pass of
an issue is a free mode: pass 1 on pixels 0 to 1023, or pass 2 on column k
of the pass-1 result with every operand within the range of pass-1
coefficient k. ``enable``, inverse issues and issues out of range stay
free. Its bad input, ``c4_1456.patch``, raises the constant of coefficient
4 from 1448 to 1456. The proof then fails at step 5, where coefficient 4 of
a pass-2 transform of column 4 reaches 4,096, and the range script fails
on the patched RTL, with coefficient 4 of column 4 at up to 4,138. A cover
run of the same harness with the two ends of every range as cover
statements (SymbiYosys, 7 steps), which is not one of the checks, reached
all 144 ends at step 5 in 9 minutes, so the RTL meets each range exactly.

The ranges of ``inverse_range`` are written the same way by
``scripts/inverse_range.py``. The pass of an issue is a free mode: the
column pass on column k with each operand within the range of its forward
coefficient, the row pass on row n with each operand within the saturated
range of the column pass, or the row pass on row n with each operand
within the column-pass range of a patch. Forward issues and issues out of
range stay free. The harness reads the value before rounding and the
value before saturation inside the lane (``gen_round[n].value`` and
``gen_round[n].shifted``), because no port carries them. The assertion
``unsaturated`` holds the second to its range, and ``saturated`` compares
the lane's result with the model's rounding and clamp of the first. Each
of the two bad inputs fails one of them. ``c6_792.patch`` raises the c6
constant of ``product_r`` from 784 to 792, and the proof fails
``unsaturated`` at step 4, where one output leaves its range by a few
units: output 7 of a column pass on column 7 at 9,169 against 9,168 in one
run, output 4 of a row pass on row 5 at -21,650 against -21,643 in
another (the solver's trace differs between runs).
``saturate_low_only.patch`` takes out the clamp of results above 8,191,
and the proof fails ``saturated`` at step 5, where output 0 of a row pass
on row 1 lies above 8,191 before saturation and the lane's result wraps
instead of giving 8,191. The range script fails on both patched RTLs, on
the weight of operand 6 in output 0 and on the saturation of 8,192. A proof of the column pass of a patch, with a forward lane whose
results are shrunk into an inverse lane, had no answer after 50 minutes
(SymbiYosys, not one of the checks), so that bound is left to the script.

What the proofs leave open
^^^^^^^^^^^^^^^^^^^^^^^^^^

The step from a proved claim to the ports is taken by reading the RTL. In
the line buffer, ``take`` is read only by ``queue_pop``, which also needs
phase 31, and ``dnr_core`` passes the job outputs only to the schedule's
sample at the boundary. In the aggregation, ``discard`` is read only by
``est_accept``. In the gain unit, ``gain_valid`` reaches only the product
stage's writes of the gained columns, the gain sum and the pass-2 weights.
The gained columns are read only by the lane operands, the weights only by
the estimate register, and the gain sum only by the weight. The checker of
the lanes models each lane as its five registers on ``lane_enable``, with
the row sums taken from stage 1 and the result from stage 4, which is how
``dnr_lane`` is built, and it lists every register that keeps a lane result.
The discard mutant changes nothing before the first reset. The other three
can act before it, where no check judges an output.

The claim of ``step_hits`` reaches the adders without reading the RTL:
where no half adds in the cycle of a step, an adder that takes the cell as it stands gives the sum that one with
a step operand gave in release 1.0. Like the other proofs, it holds with
``scan_en`` low, and it claims nothing before the first reset.

For the fetch mutant the monitor of ``staging_reads`` stands for the
mutant. It follows the one line that the mutant changes to the registers
that it reaches, which was done by reading the RTL: ``fetch_wanted`` feeds
only the skip, the grant and the staging address, a step clears the fetch
state and holds the ring port, and a step is the only reader of the
staging registers, because an edge cell of the window takes the staging
value only when its clock gate opens without a hit, and that is a step. ``pass2_jobs`` takes the pilot results of pass 1 free, which allows
more than the pass-1 aggregation gives.

The proofs show the staging invariant for pass 2 with the same exception as
the invariant check, a step within 3 cycles of a frame header. Reading the
RTL, a frame header in the cycle of a pass-2 job's last estimate or the one
after gives a forced step 2 or 3 cycles later, after the header has
restarted the fetch, so that step finds the columns not landed.
``staging_reads`` shows that the mutant still changes no value that is read
there. A cover run of the ``staging_reads``
harness (SymbiYosys, 40 steps), which is not one of the checks, reached such
a step in step 14 after a reset in step 0: estimates in phases 9 and 10, the
header in phase 10 and the step in phase 13. The abort run of the bench
(subsection Frame closes at every phase) takes such steps in the whole
block, 6 in pass 2 and 2 in pass 1, and every output word of the closed
frames and of the frames after them matched the model, on the RTL and on
both netlists (run record abort-01). For pass 1 the invariant is checked in
simulation only.

``lane_range`` and ``inverse_range`` prove one lane. That the four lanes
are the same module, that a pass-1 forward takes its operands from the
window's 10-bit pixels, that a pass-2 forward takes the pass-1 results from
the register file unchanged, and that an inverse takes the thresholded or
gained coefficients and then its column results from the register file
unchanged, is read from the RTL (``dnr_core``, ``dnr_coef_rf``). The bound
of a patch's column pass, from the pass-1 ranges through the forward column
pass and the gain unit, is computed by ``scripts/inverse_range.py`` and is
not proved on the RTL. The proof holds the row pass to its bound only with
that bound taken for its operands. Without it the proof still shows that
every inverse result is the model's, saturation included.

Own checks
----------

Three short checks cover what the sign-off command does not measure: shift
through every scan chain of the stitched netlist, the outputs after reset
in a four-state simulation, and the share of SLVT cells. Each prints one
line that begins with its name and PASS or FAIL. It exits non-zero when it
fails and also when it cannot run, for example on a missing netlist or
chain file, a simulator that does not start or a log without the result
line. The simulator's command line is kept in ``tools/checks.mk``, and the
scripts and testbenches name no tool.

.. list-table::
   :header-rows: 1

   * - Check
     - Make target
     - Script
     - Run time
   * - reset in four states
     - ``check-reset``
     - ``scripts/xcheck.sh rtl [PATCH]`` or ``scripts/xcheck.sh NETLIST``
     - 1 to 3 s
   * - threshold voltage mix
     - ``check-vt``
     - ``scripts/check_vt.py NETLIST_OR_DEF``
     - 2 s
   * - scan shift
     - ``check-scan``
     - ``scripts/scan_shift.sh NETLIST CHAINS``
     - 3 s

``make check-own-bad`` runs each check on its bad input and passes only
when each fails for the expected reason. ``make check-own`` runs all four
targets. The make file takes the netlists from the build folder
(``BUILD``), the synthesized netlist from ``synth/``, the stitched netlist
and chain file from ``stitch/``, and the layout DEF from the stage in
``CHECK_STAGE``. The checks write into ``CHECK_WORK``, by default
``checks/`` in the build folder.

``make check-final`` runs the three checks on the routed netlist and DEF of
``final/``, with the chain order that the clock tree stage wrote, because
the chains are reordered once the tree is built. ``make signoff`` runs it
after the sign-off command. On the layout of run signoff-01 all three
passed: 16 chains shifted, no unknown control output after reset, and 12.9%
SLVT.

The netlists are simulated with the platform's cell models and without
their timing. The platform has Verilog for RVT cells only, so
``scripts/cell_models.py`` writes a small module for each LVT and SLVT cell
of the netlist that instantiates its RVT twin. The RAMs use the project's
own model, as in every other simulation.

Scan shift
~~~~~~~~~~

The stitch writes the order of each chain next to its netlist
(``scan_chains.txt``), one flop a line with its chain, its position, its
name and whether it holds the inverted bit. The testbench
(``tb/scan_shift_tb.sv``) holds ``scan_en`` at 1
and ``rst_n`` at 1, and clocks ``core_clk`` at 200 MHz. Every flop starts
unknown, so ``scan_out[i]`` stays X until the first bit shifted in reaches
the end of chain i. The number of edges until then is the measured length,
and it must equal the number of flops that the chain file lists. Each chain
gets its own 96-bit pattern, repeated: a walking one at bit i, a walking
zero at bit 32 + (i + 7) mod 32, and a 32-bit word made from the chain
number. Once a chain is full, every bit at its output must equal the bit
shifted in one chain length earlier, with one polarity for the whole run.

A failing chain gets a line with the reason: a measured length other than
the one in the chain file, bits that differ from the ones shifted in, or an
output that stays unknown through the whole run.

The check has two bad inputs, each a copy of the stitched netlist:

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Bad input
     - Result
   * - chain 5 cut at position 700, its ``SI`` pin tied low
       (``scripts/break_chain.py``)
     - chain 5 is full after 759 edges instead of 1,459
   * - test enable of ``u_cfg.gen_entry[60].u_low_gate`` tied low
       (``scripts/tie_test_enable.py``, mutant 11)
     - chain 7 stays unknown at its output through all 1,651 edges

``make check-final`` runs the second one on the routed netlist too.

``SDFHx1`` has only an inverting output, so every stage inverts. The end
cell of each chain restores the polarity of ``scan_in``, and the testbench
prints the polarity that it measured, which is "same" for all 16 chains.
Because the flops behind every clock gate sit in the chains, a pass also
shows that ``scan_en`` opens every gate.

Reset in four states
~~~~~~~~~~~~~~~~~~~~

The testbench (``tb/xcheck_tb.sv``) starts with every register, RAM word
and input unknown, with ``scan_en`` at 0 and ``core_clk`` running. The
interface's edges a and b are edges 4 and 8 of the run.

.. list-table::
   :header-rows: 1

   * - Edges
     - ``rst_n``
     - Words
   * - 1 to 3
     - X
     - X on every input
   * - 4 to 7
     - 0
     - X on every input
   * - 8 and 9
     - 1
     - X on every input, which the block ignores in these two edges
   * - 10 to 29
     - 1
     - idle: ``in_valid`` 0, ``in_ctrl`` and ``in_data`` X
   * - 30 to 39
     - 1
     - ``FRAME`` (W 32, H 16, lambda 1.0), a ``GAIN`` packet cut short
       after two words, a header of unknown type
   * - 42 to 260
     - 1
     - six pixels 16 edges apart, one early pixel at edge 79, then idle

``out_valid`` and ``out_err`` must be known at every edge from a + 3 (edge
7) to the end. ``out_ctrl`` and ``out_data`` must be known from edge 7
through edge 24, because the interface gives 0 on every output until the
first word taken after reset (edge 10) reaches the output at edge 25. After
that they must be known whenever ``out_valid`` is 1. The run must also see
the nine forwarded packet words and at least two ``out_err`` pulses, so
that a block that never leaves reset does not pass.

The same testbench runs on the RTL, the synthesized netlist and the
stitched netlist. ``scripts/xcheck.sh rtl PATCH`` applies a patch to a
scratch copy of the RTL first.

Threshold voltage mix
~~~~~~~~~~~~~~~~~~~~~

``scripts/check_vt.py`` counts the cells of a Verilog netlist or a DEF by
the suffix of their ASAP7 name (``_R``, ``_L``, ``_SL``). Taps, fillers and
decaps carry no logic and are not counted, and neither are the RAMs. SLVT
cells may be at most 32% of the counted cells.

Results of the own checks
~~~~~~~~~~~~~~~~~~~~~~~~~

These ran on the layout of release 1.1 (``make check-layout check-own
check-final``), whose final DEF is byte-equal to the release build's.

.. list-table::
   :header-rows: 1

   * - Check
     - Design
     - Result
   * - reset in four states
     - RTL, synthesized netlist, final netlist
     - pass: 9 forwarded words, 3 error pulses, no unknown output
   * - reset in four states
     - RTL with ``tests/faults/unreset_valid.patch``
     - fail: ``out_valid`` unknown at edge 22
   * - threshold voltage mix
     - synthesized netlist
     - pass: no SLVT among 104,536 cells
   * - threshold voltage mix
     - stitched placement (DEF)
     - pass: no SLVT among 105,681 cells
   * - threshold voltage mix
     - final layout (DEF)
     - pass: SLVT 7.9% of 118,212 cells
   * - threshold voltage mix
     - ``tests/cases/vt_slvt_heavy.v``
     - fail: SLVT 40.0% of 10 cells
   * - scan shift
     - stitched netlist, and the final netlist in the order of the clock
       tree stage
     - pass: 16 chains of 1,458 or 1,459 flops, lengths as listed,
       polarity same, 1,651 shift cycles
   * - scan shift
     - stitched netlist with chain 5 cut at position 700
     - fail: chain 5 measured 759 flops, 98 wrong bits

The failing cases are made as follows. ``scripts/break_chain.py`` writes a
copy of the stitched netlist into the build folder with the scan input of
one flop tied low, which cuts its chain. ``tests/faults/unreset_valid.patch``
removes the reset of ``stage_valid[2]`` in ``dnr_output``, the first valid
bit of the output delay line. ``tests/cases/vt_slvt_heavy.v`` has four
SLVT cells among ten.

What is not checked
-------------------

The bench compares the block with the model, so a rule that both read the
same wrong way is not found. The model's port behaviour is held to the
interface description only through the cases above.

The scan shift test checks shift alone. It does not capture, so the
functional paths in test mode are not exercised, and it does not see two
flops that trade places inside a chain, because such a chain shifts the
same. Shift timing belongs to the sign-off's shift mode.

The four-state check looks for unknown outputs and not for their values,
which the testbench checks against the reference model. It covers one reset
from power-up. Reset in mid-traffic is the testbench's reset run, and a
random start state is the sign-off's gate-level simulation. Data registers
that valid bits guard may stay unknown, as the specification allows, as
long as no output shows it.

The threshold voltage check counts cells and not their area or leakage.
