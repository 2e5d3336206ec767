signoff-03: whole sign-off from a clean checkout
================================================

Run: ``make signoff THREADS=8 SIGNOFF_JOBS=6`` in a fresh clone of commit
``25207cd`` (RTL frozen at ``54bfcc3``, outline 329.40 x 164.70 um, the
locked limits with the outline goal), with ``build/`` a link to an empty
folder. The target rebuilt the block from synthesis to GDS and the views,
then ran the sign-off command, then the own checks, one after the other.
The sign-off's jobs did not run beside the build.

=====================================  ==================================
Step                                   Time (UTC, 2026-12-21)
=====================================  ==================================
synthesis to GDS and hand-off views    00:13:16 to 00:19:12
sign-off command, ``-j 6``             00:19:12 to 01:33:57
own checks                             01:33:57 to 01:35:33
whole target                           1:22:17, exit 0
=====================================  ==================================

The largest single process, the sign-off's timer, peaked at 18.7 GB. The
machine's used memory, sampled every 10 s, peaked at 32.9 GB during the
sign-off and at 4.5 GB during the build. That sample also counts other
work on the machine, which was a few testbench simulations of up to
about 1 GB each.

Result
------

The run ended in SIGNOFF PASS, and the record check found every main
figure within 2% of ``runs/signoff.csv``. ::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  bench        15 of 15 items passed, 417 s
   PASS  coverage     3 of 3 items passed, 543 s
   PASS  equiv        6 of 6 items passed, 706 s
   PASS  slack        36 of 36 items passed, 1939 s
   PASS  ir           2 of 2 items passed, 3206 s
   PASS  gatesim      24 of 24 items passed, 3462 s
   PASS  routing      6 of 6 items passed, 3539 s
   PASS  mutants      2 of 2 items passed, 4314 s
   PASS  drc          3 of 3 items passed, 4481 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS dnr: 29 passed; not applicable: frozen, antenna, rebuilt,
   levels, faults

The DEF, the synthesized netlist and the final netlist are byte-equal to
those of signoff-02. Every figure in the two reports is equal, except the
RTL simulation time (5.30 s against 5.50 s), which is a measured run time.
The mutant draw was the same too, with the same three survivors and the
same mutant set aside (the verification document, section Mutants).

The own checks passed on the final layout, and each again failed on its
bad input. ::

   floorplan and scan checks passed (2:1, 60 signal pins, 16 chains of 1492 to 1493)
   clock pins: 23882, latency 285.4 to 328.1 ps, mean 298.4 ps, skew 42.7 ps
   clock check passed
   XCHECK PASS: build/final/dnr.v
   VT PASS: SLVT 12.9% of 134190 cells, limit 32%
   SCAN SHIFT PASS: 16 chains, 1685 cycles at 200 MHz
   check-own-bad: every check failed on its bad input

Worst paths
-----------

``make report-paths`` read the final database on the run's own parasitics
and Liberty copies, with the function-mode constraints, at SS for setup and
at FF for hold. Its worst slack equals the sign-off's within 0.11 ps at SS
and 0.01 ps at FF. Depth counts the gates after the launching flop. Cell
delay includes the flop's clock-to-output, and skew is the capture clock's
latency minus the launch clock's, before the 28 to 34 ps of
reconvergence pessimism that the timer gives back on these paths.

Five worst setup paths, SS, ``func`` (ps):

=========================================  ===================================  =====  =====  =====  ====  =====
Start                                      End                                  Slack  Depth  Cell   Wire  Skew
=========================================  ===================================  =====  =====  =====  ====  =====
lane 2 ``stage0[42]``                      lane 2 ``even_b[15]``                30.5   18     781.0  3.1   -44.3
lane 3 ``odd2[1]``                         lane 3 ``odd_halves[108]``           31.5   21     784.8  5.1   -39.9
lane 1 ``stage0[70]``                      lane 1 ``even_b[15]``                32.0   21     778.7  3.1   -43.7
lane 3 ``odd2[3]``                         lane 3 ``odd_halves[164]``           32.9   26     780.7  7.1   -40.7
lane 0 ``even_d[2]``                       lane 0 ``term_t[26]``                34.1   22     771.2  9.7   -42.1
=========================================  ===================================  =====  =====  =====  ====  =====

Five worst hold paths, FF, ``func`` (ps). Each ends on a scan input, which
keeps its hold check with ``scan_en`` at 0:

=========================================  ===================================  =====  =====  =====  ====  =====
Start                                      End                                  Slack  Depth  Cell   Wire  Skew
=========================================  ===================================  =====  =====  =====  ====  =====
lane 3 ``stage0[100]``                     lane 3 ``stage0[2]``/SI              6.8    0      23.0   0.2   24.4
``u_agg1.sweep_go``                        ``u_lb.rmw_value[6]``/SI             6.9    0      23.5   0.1   23.0
``u_agg1.cell_shift[36]``                  ``u_agg1.ram0_wdata[23]``/SI         7.5    0      24.4   0.2   23.5
``u_agg1.cell_shift[8]``                   ``u_agg1.retire_data[56]``/SI        7.8    0      24.2   0.4   22.6
``u_agg1.window[33]``                      ``u_agg1.window[40]``/SI             7.8    0      23.7   0.4   21.8
=========================================  ===================================  =====  =====  =====  ====  =====

Ports, worst path of each group (ps). The budget is the delay outside the
block, which the constraints count from the mean clock arrival at the
registers. West inputs end on the input registers of ``u_in`` and east
outputs start at the last stage of ``u_out``.

==============  ======  ============  ===========  ===========
Group           Budget  Setup, SS     Hold, SS     Hold, FF
==============  ======  ============  ===========  ===========
``in_valid``    400     199.2         111.4        60.4
``in_ctrl``     400     173.9         148.4        69.3
``in_data``     400     132.1         137.9        63.4
``out_valid``   356     286.9         117.8        42.5
``out_ctrl``    356     274.6         129.5        48.9
``out_data``    356     270.8         112.7        40.6
``out_err``     356     273.6         130.9        50.5
==============  ======  ============  ===========  ===========

Clock tree, insertion delay from ``core_clk`` (ps):

================================  ===================  ===================
Sinks                             SS                   FF
================================  ===================  ===================
23,876 registers                  289.3 to 312.7       166.7 to 183.9
six RAM clock pins                317.1 to 329.6       180.4 to 190.5
skew, registers                   23.4                 17.1
skew, RAMs                        12.5                 10.1
skew, registers and RAMs          40.3                 23.8
================================  ===================  ===================

The latest RAM is ``u_lb.u_ram1`` at both corners. The own clock check,
on the flow's parasitics and the stock Liberty, read 285.4 to 328.1 ps and
42.7 ps at SS.

Setup is limited by the lanes. All five worst paths run inside one lane
through its constant products and odd sums, about 780 ps of cells and under
10 ps of wire, and the capture flop's clock comes about 40 ps before the
launch flop's on another leaf of the lane's gated tree. We would first
bound the skew inside each lane's tree, which could give back up to about
15 ps after reconvergence, and then swap the cells of these cones to SLVT
by slack, since the block uses 12.9% of the 32% allowed. Hold is limited by
direct scan connections at FF with 6.8 ps, and the ports have over 130 ps
of setup and 40 ps of hold to spare.

Not run here
------------

The DRC deck ran on 113 of the die's 561 windows, and 72,391 markers in 15
rules that stock blocks also break were not judged. ASAP7 has no LVS deck
here. The power (70.5 mW) and the IR drop (0.86%) rest on the RAMs'
typical-only view and are estimates. The equivalence proof left 1,965 of
72,475 compare points to 20,000 random cycles.
