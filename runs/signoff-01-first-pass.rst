signoff-01: first whole sign-off run on a routed layout
=======================================================

Run: ``make final`` with the flow of commit ``6579012`` (RTL of
``54bfcc3``), eight threads, then ``signoff run signoff/dnr.toml`` in
full, both modes (``func`` and ``shift``), slow, typical and fast corners,
with power from the workload run and static IR drop with each RAM at 3 mW.
A rebuild of the same commit from a clean clone gave a byte-equal DEF and
synthesized netlist, so the figures belong to that commit.

Result
------

Every check that judges the design passed. The run ended in SIGNOFF FAIL
on one item, because the project had not yet recorded its figures::

   PASS  slack        36 of 36 items passed, 1755 s
   PASS  routing      6 of 6 items passed, 5157 s
   PASS  ir           2 of 2 items passed, 4652 s
   PASS  gatesim      24 of 24 items passed, 5504 s
   PASS  drc          3 of 3 items passed, 7342 s
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for dnr: run once with
           --record, and commit it
   SIGNOFF FAIL dnr (not signed off): 28 passed; failed: record

=====================================  ===========  ===========  ===========
Slack (ps)                             SS           TT           FF
=====================================  ===========  ===========  ===========
setup, ``func``                        +30.6        +236.1       +292.3
hold, ``func``                         +20.8        +11.9        +6.8
setup, ``shift``                       +2,643       +2,747       +2,803
hold, ``shift``                        +20.8        +11.9        +6.8
=====================================  ===========  ===========  ===========

=====================================  ==============================
Figure                                 Value
=====================================  ==============================
synthesized cells, placed cells        123,145, 134,190
die, core                              329.40 x 164.70 um, 327.24 x 162.54 um
utilization (cells and RAMs)           54.6%
wire length, vias                      911,475 um, 1,303,613
router violations, DRC violations      0, 0
power (workload, typical)              70.5 mW, of which 37.0 mW RAMs
static IR drop                         0.86% (6.0 mV)
clock latency, skew (sign-off)         280 ps, 21.7 ps
line and branch coverage               100%, 99.2%
mutants caught                         29 of 30, 17 of 20 in control
=====================================  ==============================

The power and IR figures rest on the RAMs' typical-only Liberty view and
the 3 mW that the specification assigns to each RAM, so they are
estimates. The DRC deck ran on 113 of the die's 561 windows, and 72,391
markers in 15 rules that stock blocks also break were not judged. ASAP7 has
no LVS deck here: the GDS's metal and vias were traced to the cells' pins.
Equivalence of the final netlist with the RTL is a full proof except for
1,965 of 72,475 compare points in the aggregation products, which rest on
20,000 random cycles.

Own checks
----------

These cover what the command does not measure, on the same layout:

=====================================  ==============================  ======
Check                                  Figure                          Result
=====================================  ==============================  ======
scan shift, final netlist              16 chains of 1,492 or 1,493     pass
four-state reset, final netlist        0 unknown control outputs       pass
SLVT share, final DEF                  12.9% of 134,190 cells          pass
skew over registers and RAMs           42.7 ps (latency 285 to 328)    pass
outline, pins, orientation, chains     2:1, by edge, unturned, 16      pass
=====================================  ==============================  ======

The latest clock pin is ``u_lb.u_ram1``, 29.7 ps after the mean of the
registers, and the five other RAMs sit 15 to 20 ps after it.

Mutant survivors
----------------

Four mutants survived this draw, within both bars. Three of them are
argued unreachable in the verification document, by hand and not by proof.
The fourth (the line buffer's decision in phase 30 stuck true) is new to
this draw. It changes only registers that the schedule samples in phase 31,
when both versions hold the same value, so no output can show it and no test
can catch it. That argument is in the verification document too. The
sign-off's own proof of it finished 0.1 s inside its time limit in another
run and set it aside there.

Next
----

Record the figures with ``--record`` and commit ``runs/signoff.csv``.
