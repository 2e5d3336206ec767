scan-enable-01: scan_en timed in mode shift, and the floorplan check two-sided
==============================================================================

This record covers two sign-off checks that were weaker than the
requirements ask, mended in commits ``f6b1ea0``, ``9712216`` and
``0a6ad4a``, and a new layout of each build with a whole sign-off. The
RTL's function is unchanged: the only RTL change is the reset
synchronizer's header comment, and the synthesized netlist of the 1.125
GHz grade is byte-equal to release 1.4's (sha256 ``4bff387c0a9f...``).

What was wrong
--------------

Mode ``shift`` held ``scan_en`` at 1 by case analysis, and mode ``func``
holds it at 0, so no path from ``scan_en`` was timed in any mode: its
budget of 2,000 ps in mode ``shift`` judged nothing, and the hand-off
constraints, written from the same files, carried the same case analysis.
The layout flow frees ``scan_en`` when it reads the constraints, but the
ECO stage held it low again before the post-route Vt recovery, which then
read no finite slack in the scan-enable tree and swapped every SLVT cell
there to LVT without a timing check.

The floorplan check failed only above the plan once the die size was
set, so it passed the standard outline's 42.9% against the requirements'
50%.

Checks before the mend
----------------------

Release 1.4's layout of the 1.125 GHz grade was rebuilt from a clean clone
of ``119cdd5`` with ``make signoff THREADS=8 SIGNOFF_FLAGS=--release``
(SIGNOFF PASS, ``make signoff`` returned 0; its final DEF is the recorded
``60d52a03f022``). On that build:

* The scan-enable report (``scripts/report_scan_enable.tcl``, on the
  sign-off run's parasitics and Liberty copies) with release 1.4's shift
  constraints stops at SS and at FF: it finds 23,342 scan-flop scan
  enables and 292 clock-gate test enables behind 1,397 buffers and
  inverters, and all 47,268 pin checks (setup and hold) have no timed path
  from ``scan_en``. With the new shift constraints on the same build the
  report passes: worst setup +2,484.1 ps (SS) and +2,679.2 ps (FF) and
  worst hold +64.9 ps (SS) and +32.1 ps (FF) at the scan flops, and
  +2,472.6 / +2,677.5 ps and +151.2 / +80.4 ps at the clock gates.
* ``check_handoff_sdc.py --timed scan_en`` on release 1.4's delivered
  shift constraints fails: "scan_en is held by case analysis" in the
  delivered and in the source file. In that file the case analysis comes
  after the input delays, and the timer then gives the held port a
  finite slack, so the check looks for the case analysis first.
* The floorplan check of ``119cdd5`` passes on the floorplan of that
  build ("floorplan and scan checks passed"); the new check, without the
  pending list, fails on it: "utilization at the floorplan is 42.9%,
  planned 50% within 2 points".

The mend
--------

* ``constraints/dnr_shift.sdc`` holds ``scan_en`` by no case analysis, so
  its paths to every scan enable and test enable are timed against the
  2,000 ps budget, setup and hold, at each corner; the function paths time
  at 5 ns with it. Mode ``func`` still holds it at 0. The hand-off
  constraints are written from these files, and the clock-gate
  work-around that the held test enable needed in ``flow/handoff_sdc.tcl``
  is gone.
* ``make report-paths`` runs the scan-enable report at SS and FF, and
  stops if any scan enable or test enable that ``scan_en`` reaches in the
  netlist has no timed setup or hold path from it; the shift constraints
  with ``scan_en`` held high are its bad input, and stop it.
* ``make check-handoff`` holds the delivered shift file to
  ``--timed scan_en``; the delivered file with ``scan_en`` held high is
  its bad input (``make check-handoff-bad``), and fails it.
* The Vt recovery (``flow/vt_recovery.tcl``) leaves alone every cell with
  no finite slack. It judges in mode ``func``, with ``scan_en`` held low,
  so it leaves the scan-enable tree as the repair left it. A first
  trial judged with ``scan_en`` free: on the same routed layout the layout
  tool's timer, with its default timing of gate inputs that switch
  together, reads the gain unit's ``root_partial[0]`` to ``sigma[0]``
  path at +29.4 ps with ``scan_en`` free and +15.8 ps with it held (release
  1.4's layout; the sign-off read +21.5 ps), and that trial's recovery left
  the path at +4.2 ps against its 15 ps margin. That layout was not kept.
* ``scripts/check_floorplan.py`` fails outside 2 points of the plan on
  either side, in every build. With ``--pending signoff/pending`` a
  failure is open, not passed, when the list has a row under its key that
  gives its figure ("42.9% against 50%"); a row under which nothing fails
  fails the check. ``make check-floorplan`` runs it with the list, and
  without the list, with a 30% plan that the row does not give, and with a
  plan equal to the measured figure, where the row has nothing under it:
  the last three must fail, each for its own reason. The row
  ``floorplan-utilization`` gives the three builds' figures and the
  cause.

Runs
----

Each build was laid out from a clean clone of ``9712216`` at 8 threads
(``make final``), and ``signoff run --record`` on that layout wrote its
rows of ``runs/signoff.csv``. The 1.125 GHz grade's rows were committed
as ``636802e``, and a clean clone of that commit ran ``make signoff
THREADS=8 SIGNOFF_JOBS=4 SIGNOFF_FLAGS=--release``.
The clean clone's ``make signoff`` returned 0 in 7,229 s: SIGNOFF PASS
with the release bars and the record (29 passed, the rest not
applicable), every own check, read-back and bad input, the path report's
agreement with the sign-off, and the floorplan check OPEN on its listed
miss. Its final DEF equals the record build's byte for byte
(``0e8de7b3c6e0``).

The derivative's record run passed every check (SIGNOFF PASS, 28 passed,
record not applicable while recording); its rows were committed as
``389bacd``. The 1.25 GHz grade's record run was killed for lack of memory
after 3,425 s, when three sign-off runs overlapped, with 24 of its checks
passed; its rows were then renewed by ``signoff run --only exceptions
--record`` and ``--only constrained --record`` on the same layout (the
exception counts 2 -> 1 and the timed endpoints 95,616 -> 119,250) and
committed as ``57dba4b``.

Clean clones of ``57dba4b`` then ran ``make signoff GRADE=1250`` and
``make signoff GRADE=compact``, each with ``THREADS=8 SIGNOFF_JOBS=4
SIGNOFF_FLAGS=--release``, side by side. Both returned 0, in 3,558 s and
3,195 s: SIGNOFF PASS with the release bars and the record (29 passed,
the rest not applicable; goals and record 16 of 16 each), every own check,
read-back and bad input, the path report's agreement with the sign-off,
the scan-enable report at SS and FF, and the floorplan check OPEN on its
listed miss. The seven mutants that survive the draw are release 1.4's
seven in both runs. The final DEFs have sha256 ``69cc2071ad60...``
(1.25 GHz) and ``ee27e9da9b22...`` (compact); the record builds were not
kept, so they were not compared byte for byte with these, and the record
check's 16 of 16 is what ties the recorded rows to these layouts. A
``signoff run signoff/dnr-1250.toml --record`` on the 1.25 GHz clean
clone's layout then passed every check (28 passed, record not applicable
while recording) and wrote its rows again; only its power row changed,
from release 1.4's 44.5922 to 44.6505 mW.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.125 GHz
     - 1.25 GHz
     - compact
   * - setup, mode ``func``, SS / FF
     - +11.6 / +291.3 ps
     - +12.0 / +219.2 ps
     - +13.9 / +294.5 ps
   * - hold, mode ``func``, SS / FF
     - +26.0 / +8.9 ps
     - +23.8 / +8.5 ps
     - +24.5 / +8.9 ps
   * - setup, mode ``shift``, SS (was +2,654 / +2,687 / +2,657 ps)
     - +2,519.1 ps
     - +2,580.3 ps
     - +2,540.8 ps
   * - ``scan_en`` to the scan enables, setup SS / FF
     - +2,542.1 / +2,697.8 ps
     - +2,590.5 / +2,730.8 ps
     - +2,576.9 / +2,725.8 ps
   * - ``scan_en`` to the scan enables, hold SS / FF
     - +44.6 / +26.1 ps
     - +47.2 / +30.7 ps
     - +62.6 / +36.6 ps
   * - ``scan_en`` to the test enables, setup SS / FF
     - +2,519.2 / +2,695.8 ps
     - +2,580.8 / +2,726.8 ps
     - +2,542.9 / +2,711.5 ps
   * - ``scan_en`` to the test enables, hold SS / FF
     - +127.6 / +72.5 ps
     - +137.3 / +85.2 ps
     - +128.3 / +76.2 ps
   * - buffers and inverters of the scan-enable tree
     - 1,397
     - 2,478
     - 1,526
   * - SLVT cells left alone by the Vt recovery
     - 1,332
     - 2,361
     - 1,469
   * - SLVT share, cell leakage at TT (``make vt-by-unit``)
     - 2.4%, 118.9 uW (was 1.2%, 80.5 uW)
     - 5.9%, 188.6 uW (was 3.9%, 130.4 uW)
     - 2.6%, 123.8 uW (was 1.3%, 79.5 uW)
   * - power at the workload (TT)
     - 42.19 mW (was 42.15)
     - 44.65 mW (was 44.59)
     - 41.41 mW (was 41.37)
   * - utilization at the floorplan (planned)
     - 42.9% (50%)
     - 42.8% (50%)
     - 60.0% (70%)

The 1.125 GHz grade's figures are its clean ``make signoff``'s at
``636802e``, and the other two builds' their clean ``make signoff``'s at
``57dba4b``, each with the scan-enable report on that run's parasitics
(``make report-paths``). The function-mode figures equal
release 1.4's, because the layout up to
the Vt recovery is the same (the routed DEF of the 1.125 GHz grade is
byte-equal to release 1.4's) and the recovery swaps the same function-mode
cells. The SLVT cells that stay are the scan-enable tree's, which release
1.4 swapped unchecked; they add the cell leakage given above.

Timing with scan_en free
------------------------

``make compare-scan-en`` (``scripts/compare_scan_en_timing.tcl``) times
a final layout at SS on the flow's own extraction twice, with ``scan_en``
free and held low, and counts the pins whose arrival or slew differ by
more than 0.05 ps. It does so once with the layout tool's default timing,
which times a gate's inputs that carry one signal as switching together,
and once one input at a time, as the sign-off's timer does (the path
report's hook). It checks nothing. It ran on the 1.25 GHz grade's clean
build of ``57dba4b``, and the same script with the same settings was run
by hand on release 1.4's 1.125 GHz layout, rebuilt with ``make final``
from a clean clone of ``119cdd5`` (final DEF equal to the recorded
``60d52a03f022``).

.. list-table::
   :header-rows: 1

   * - Pins that differ, ``scan_en`` free against held low
     - release 1.4, 1.125 GHz
     - new layout, 1.25 GHz
   * - in the scan-enable tree and at the 23,634 enables it drives
     - 26,428 (1,397 buffers and inverters)
     - 28,590 (2,478 buffers and inverters)
   * - elsewhere, the layout tool's default timing
     - 5,759, at 367 register D pins
     - 5,435, at 401 register D pins
   * - largest change of a register's setup slack there
     - ``u_core.u_gain.u_level.sigma[0]``: +15.6 ps held, +17.8 ps free
     - 1.2 ps (+152.3 held, +153.5 free)
   * - elsewhere, inputs timed one at a time
     - 0
     - 0

So, timed as the sign-off times, holding ``scan_en`` low or freeing it
changes nothing outside its own tree; the difference comes from the joint
timing of inputs alone. On the final layouts it is small (2.2 ps at most
on a setup slack). The trial's +29.4 ps with ``scan_en`` free was read in
another session on another state of the layout and was not read again
here.

Pictures
--------

``make picture-final`` on each new layout, registers coloured by unit:
``runs/scan-enable-01-layout.png`` (1.125 GHz, from the clean ``make
signoff``), ``runs/scan-enable-01-1250-layout.png`` and
``runs/scan-enable-01-compact-layout.png``. Cells and wires are release
1.4's; only threshold voltages differ.

Listed
------

* The floorplans miss their planned utilization (42.9%, 42.8% and 60.0%
  against 50, 50 and 70%). The locked limits fix both die areas, so the
  outlines stay; the miss is listed in ``signoff/pending`` and the
  floorplan check reports it as open in every run.
* The layout stages (placement repair, clock tree, routing and the ECO
  repair) time with ``scan_en`` free, and the layout tool's timer then
  reads some function paths better than with it held low (+13.6 ps on
  the path above). Their repairs may so leave function paths that only
  the sign-off finds short; the sign-off times mode ``func`` with
  ``scan_en`` held low and is the judge. The cause is the layout tool's
  default timing of joint inputs (section Timing with scan_en free).
* The Vt recovery does not recover the scan-enable tree's SLVT cells,
  although its paths have over 2.4 ns of setup slack in mode ``shift``.
