release-1.0: release sign-off of commit bfd14d6
===============================================

Run: a fresh clone of commit ``bfd14d6`` (RTL frozen at ``54bfcc3``, outline
329.40 x 164.70 um, layout scripts and locked limits as in signoff-03),
with ``build/`` a link to an empty folder. Two commands, one after the
other, on the same build::

   make signoff THREADS=8 SIGNOFF_JOBS=6
   signoff run signoff/dnr.toml --release -j 6 --out build/signoff/release

=====================================  ==================================
Step                                   Time (UTC, 2026-12-21)
=====================================  ==================================
synthesis to GDS and hand-off views    02:25:29 to 02:29:13
sign-off command, ``-j 6``             02:29:13 to 03:12:41
own checks, read-backs, path report    03:12:41 to 03:24:30
whole ``make signoff``                 59:01, exit 0
release run, ``-j 6``                  03:24:30 to 04:03:22 (38:52), exit 0
=====================================  ==================================

The largest single process peaked at 15.6 GB in ``make signoff`` and 15.8 GB
in the release run. The machine's used memory, sampled every 30 s, peaked
at 29.5 GB, while a CI run of the same commit (``make ci``, 31 minutes,
passed) shared the machine during the build and the first half of the
sign-off. Two proof runs of up to four processes each shared it during the
release run.

The final DEF is byte-equal to that of signoff-03 and handoff-01 (sha256
``9955757f...``). The netlists of signoff-03 were not kept, so they were
not compared byte for byte. The GDS's checksum (``8557f23f...``) differs
from signoff-03's (``6e4cd5d5...``). The file of signoff-03 was not kept,
so the two were not compared further. An earlier rebuild of the frozen
outline differed only in the date stamps of the GDS's cell headers.

Release run
-----------

The release run read the build of ``make signoff`` and ended in SIGNOFF
PASS with nothing left unrun, and ``signoff/pending`` was empty. ::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  size         2 of 2 items passed, 56 s
   PASS  bench        15 of 15 items passed, 147 s
   PASS  coverage     3 of 3 items passed, 244 s
   PASS  equiv        6 of 6 items passed, 422 s
   PASS  lvs          7 of 7 items passed, 492 s
   PASS  slack        36 of 36 items passed, 729 s
   PASS  power        3 of 3 items passed, 1319 s
   PASS  routing      6 of 6 items passed, 1638 s
   PASS  ir           2 of 2 items passed, 1664 s
   PASS  gatesim      24 of 24 items passed, 1691 s
   PASS  drc          3 of 3 items passed, 2250 s
   PASS  mutants      2 of 2 items passed, 2323 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
   figures: bench_pixel_interval_cycles=16 bench_latency_lines=15
   synth_cells=1.2314e+05 die_area_um2=54252 core_area_um2=53190
   cell_area_um2=20421 wire_length_um=9.1147e+05 power_mw=70.487
   period_ns=0.889 setup_slack_ns=0.030576 hold_slack_ns=0.006796
   timed_endpoints=97092 exceptions=2 excepted_endpoints=0
   SIGNOFF PASS dnr: 29 passed; not applicable: frozen, antenna, rebuilt,
   levels, faults

Every figure of the release run equals that of the ``make signoff`` run
before it and that of signoff-03, except the RTL simulation time (3.76 s
and 3.81 s against 5.30 s), which is a measured run time. The mutant draw
left the same three survivors, and the sign-off set aside the same mutant.

``make signoff`` also passed every own check and read-back::

   SIGNOFF PASS dnr: 29 passed; not applicable: frozen, antenna, rebuilt,
   levels, faults
   XCHECK PASS: build/final/dnr.v
   VT PASS: SLVT 12.9% of 134190 cells, limit 32%
   SCAN SHIFT PASS: 16 chains, 1685 cycles at 200 MHz
   check-own-bad: every check failed on its bad input
   ABSTRACT PASS
   NETLIST PASS
   PARASITICS PASS
   SDC dnr_func.sdc PASS
   SDC dnr_shift.sdc PASS
   TIMING VIEW slow PASS
   TIMING VIEW fast PASS
   check-handoff-bad: every read-back failed on its bad input

What the release does not cover
-------------------------------

The sign-off's own notes stand as in signoff-03. The RAMs have a typical
view only, so paths through them, the power and the IR drop are estimates.
The DRC deck ran on 113 of the die's 561 windows and did not judge 72,391
markers in 15 rules that stock blocks break too. ASAP7 has no LVS deck, so
the GDS's metal and vias were traced to the cells' pins and no device was
extracted. The equivalence of the final netlist leaves 1,965 of 72,475
compare points to 20,000 random cycles, and it compares the netlists with
``scan_en`` low only, leaving out the 16 scan outputs. The own scan-shift
check shifts through every chain of the final netlist. Glitch power is
left out.
