signoff-02: whole sign-off with recorded figures
================================================

Run: ``signoff run signoff/dnr.toml --record`` in full, on the layout of
run signoff-01. A rebuild of commit ``75dba7a`` (RTL frozen at
``54bfcc3``, outline fixed at 329.40 x 164.70 um) from a clean clone gave
a byte-equal DEF and synthesized netlist, and a GDS that differs only in
the date stamps of its cell headers (same size, 1,764 bytes in 294 cells),
so the run stands for the frozen design.

Result
------

The run wrote its main figures to ``runs/signoff.csv`` and ended in SIGNOFF
PASS. Every figure equals signoff-01's. ::

   PASS  slack        36 of 36 items passed
   PASS  ir           2 of 2 items passed
   PASS  routing      6 of 6 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  mutants      2 of 2 items passed
   PASS  drc          3 of 3 items passed
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS dnr: 28 passed; not applicable: frozen, antenna, rebuilt,
   levels, faults, record

The mutant draw was the same as in signoff-01. This time the proof of the
line buffer's phase-30 mutant finished in time, so it was set aside and
redrawn, and three survivors remain (29 of 30 and 18 of 20 caught). The
DRC deck again ran on 113 of the 561 windows.

Not run here
------------

``make signoff`` rebuilds the block in the default build folder and then
runs this command and the own checks. A whole run of that target after the
freeze was started and stopped before its end, to keep the machine's memory
for this run. The own checks on this layout are those of signoff-01.
