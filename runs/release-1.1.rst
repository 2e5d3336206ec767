release-1.1: release 1.0 and release 1.1 compared
=================================================

Release 1.1 is commit ``3aa1887``: the frozen RTL of ``84371f0`` with the
same outline, pins, pin order, macro places, clock, constraints and limits
as release 1.0 (commit ``bfd14d6``), with spare cells, and with the three
recovery goals of the specification's Size section. A fresh clone of it,
with ``build`` linked to an empty folder, ran::

   make signoff THREADS=8 SIGNOFF_JOBS=6
   signoff run signoff/dnr.toml --release -j 6 --out build/signoff/release

``make signoff`` took 56 minutes and exited 0. Its sign-off run ended in
SIGNOFF PASS (29 checks passed, the goals 8 of 8 and the record 16 of 16
within 2% of ``runs/signoff.csv``, which run ``record`` on the layout of
``5fdc5d0`` wrote), and the own checks, the read-back of the hand-off views
(run record handoff-02) and the path report passed after it. The release
run's result is at the end of this record. The final DEF and the
synthesized netlist are byte-equal to those of a build of the same commit
in the working tree.

Excerpt of the sign-off run of ``make signoff`` (the other 21 checks
passed too)::

   PASS  size         2 of 2 items passed, 66 s
   PASS  equiv        6 of 6 items passed, 363 s
   PASS  slack        36 of 36 items passed, 642 s
   PASS  power        3 of 3 items passed, 1271 s
   PASS  drc          3 of 3 items passed, 2484 s
   PASS  mutants      2 of 2 items passed, 2486 s
   PASS  goals        8 of 8 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
   figures: synth_cells=1.0454e+05 cell_area_um2=17192 wire_length_um=8.3115e+05
   power_mw=41.665 setup_slack_ns=0.022928 hold_slack_ns=0.007491
   SIGNOFF PASS dnr: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The own checks passed on the final layout and each failed on its bad input
(the verification document, section Results of the own checks), the clock
check read 37.8 ps of skew over 23,582 clock pins, and every spare cell
was found in the GDS. ``.ci/run`` passed on the same commit in another
fresh clone, with an empty ``HOME`` and four threads, in 27 minutes.

The figures of release 1.1 below come from that sign-off run, from ``make
report-paths`` and ``make power-breakdown`` on it, and from ``make
unit-breakdown`` on the frozen RTL. Those of release 1.0 come from runs
signoff-03, release-1.0 and recovery-01.

.. image:: release-1.1-layout.png
   :alt: Final layout of release 1.1, registers coloured by unit

The final layout of release 1.1, registers coloured by unit (``make
picture-final``). The RAMs stand where they stood. The cells fill less of
the core, and the free room lies in patches, the largest in the north-east
corner and south of the transform core.

Block
-----

.. list-table::
   :header-rows: 1
   :widths: 44 18 18 20

   * - Figure
     - Release 1.0
     - Release 1.1
     - Change
   * - synthesized cells (goal at most 104,600)
     - 123,145
     - 104,536
     - -15.1%
   * - cell area, um2 (goal at most 18,380)
     - 20,421.1
     - 17,192.4
     - -15.8%
   * - power at the workload, mW (goal at most 58.0)
     - 70.49
     - 41.66
     - -40.9%
   * - placed cells, with taps and spares
     - 134,190
     - 118,212
     - -11.9%
   * - registers
     - 23,876
     - 23,344 (and 232 spare flops)
     - -532
   * - utilization (cells, taps and RAMs over the core)
     - 54.6%
     - 48.5%
     -
   * - setup slack, ``func``, SS / FF, ps
     - +30.6 / not kept
     - +22.9 / +287.5
     - -7.7 at SS
   * - setup slack, ``shift``, SS, ps
     - +2,643
     - +2,634
     -
   * - hold slack, SS / FF, ps
     - +20.8 / +6.8
     - +22.1 / +7.5
     -
   * - wire length, um
     - 911,475
     - 831,150
     - -8.8%
   * - clock tree power, mW
     - 5.96
     - 4.19
     - -29.7%
   * - clock skew over registers and RAMs, SS / FF, ps
     - 40.3 / 23.8
     - 38.7 / 32.2
     -
   * - static IR drop
     - 0.86%
     - 0.59%
     -
   * - timed endpoints
     - 97,092
     - 95,616
     -

Power by part, mW at TT on the workload run (``scripts/power_breakdown.py``).
Each RAM's view now sees only the edges that its clock gate passes, 1.9e8 a
second on average against 2.25e9, and the 18.00 mW that the limits charge
for the six RAMs stay as they were.

===============================  ======================  ======================
Part                             Release 1.0             Release 1.1
===============================  ======================  ======================
RAMs, view                       19.01                   2.33
of which the clock pin           18.16                   1.53
RAMs, limits (3.0 mW a RAM)      18.00                   18.00
clock tree                       5.96                    4.19
registers                        16.02                   8.96
logic                            11.49                   8.19
internal / switching / leakage   38.95 / 12.51 / 1.03    13.13 / 9.63 / 0.90
total                            70.49                   41.66
===============================  ======================  ======================

By unit
-------

Cells and Liberty area come from synthesis with every module kept, whose
totals equal the flat synthesis within 6 cells. Power is that of the
unit's registers, of the logic whose nearest register is in the unit, and
of its RAMs' views, without the clock tree and the limits' share.

==================  =======  =======  ========  ========  ======  ======
Unit                Cells    Cells    Area um2  Area um2  mW      mW
                    1.0      1.1      1.0       1.1       1.0     1.1
==================  =======  =======  ========  ========  ======  ======
``u_in``            694      618      101.0     84.1      0.32    0.23
``u_cfg``           4,790    1,937    686.1     492.9     2.13    0.61
``u_lb``            9,451    6,191    1,476.5   1,202.7   8.44    1.72
lane 0              9,759    9,155    1,247.0   1,038.4   3.17    2.55
lane 1              9,662    9,129    1,242.4   1,036.1   3.09    2.39
lane 2              9,411    9,125    1,208.1   1,033.1   2.99    2.34
lane 3              9,525    9,169    1,219.3   1,036.4   2.95    2.38
``u_core.u_rf``     1,802    1,803    524.1     524.0     0.37    0.47
``u_core.u_gain``   13,439   13,874   2,037.8   1,744.6   3.66    2.98
``u_core.u_sched``  193      177      30.7      28.1      0.19    0.18
``u_core``, rest    2,608    2,362    318.7     253.2     0.32    0.27
``u_agg1``          24,627   19,274   3,563.0   2,718.5   9.05    1.17
``u_agg2``          25,615   20,213   3,718.6   2,800.8   9.30    1.50
dividers            1,182    1,123    162.5     134.1     0.27    0.10
``u_out``           354      353      68.0      62.1      0.25    0.25
``u_rst``, ports    33       33       2.8       2.4       0.01    0.01
total               123,145  104,536  17,606.6  14,191.5
==================  =======  =======  ========  ========  ======  ======

The aggregation units gave the most: shared window adders without a step
operand, clock gates in place of their hold multiplexers and, through the
RAM gates, 11.5 mW of their RAMs' view power. The gain unit grew by 435 cells
in synthesis, though its registers lost 152 bits, because its cells moved
with the synthesis draw, and its area fell by 293 um2 with the thin cells.
The register file is unchanged.

Worst paths
-----------

``make report-paths`` on the release build's sign-off run, whose worst
slack it matched (22.9 ps at SS, 7.5 ps at FF).

Five worst setup paths, SS, ``func`` (ps):

===================================  ===================================  =====  =====  =====  ====  =====
Start                                End                                  Slack  Depth  Cell   Wire  Skew
===================================  ===================================  =====  =====  =====  ====  =====
gain ``noisy_half[216]``             gain ``product_stage[11]``           22.9   19     767.5  4.2   -41.6
gain ``noisy_half[203]``             gain ``product_stage[101]``          23.4   18     767.9  3.3   -41.9
gain ``noisy_half[216]``             gain ``product_stage[8]``            23.7   18     766.6  3.9   -41.6
lane 0 ``stage0_stored[57]``         lane 0 ``even_a[15]``                24.0   20     794.0  2.4   -41.1
gain ``noisy_half[119]``             gain ``product_stage[23]``           24.2   18     761.6  3.9   -47.0
===================================  ===================================  =====  =====  =====  ====  =====

Five worst hold paths, FF, ``func`` (ps), each a direct scan connection:

===================================  ===================================  =====  =====  =====  ====  =====
Start                                End                                  Slack  Depth  Cell   Wire  Skew
===================================  ===================================  =====  =====  =====  ====  =====
gain ``u_level.threshold[2]``        gain ``index_stage[12]``/SI          7.5    0      23.5   0.1   23.1
lane 3 ``odd3[0]``                   lane 3 ``odd3[2]``/SI                7.8    0      23.2   0.1   24.0
lane 3 ``odd3[1]``                   lane 3 ``odd1[1]``/SI                9.4    0      25.3   0.1   24.5
lane 2 ``odd3[3]``                   lane 2 ``odd3[6]``/SI                9.5    0      25.2   0.2   24.6
lane 0 ``odd2[4]``                   lane 0 ``odd0[1]``/SI                9.6    0      28.5   0.1   23.6
===================================  ===================================  =====  =====  =====  ====  =====

In release 1.0 the lanes limited setup. In release 1.1 the gain unit's
product stage, from the noisy staging through the gain multiplier, and the
lanes' first stage share that place: about 765 to 795 ps of cells with
under 5 ps of wire, and a capture clock some 42 ps ahead of the launch
clock inside a gated tree. In the trial layouts of commit ``9a07ef0`` the
flow's own report read 16 to 21 ps less setup slack with the thin cells
than without them, so they account for most of the 7.7 ps that the setup
slack lost. Hold is limited by direct scan connections at FF, as before.

Ports, worst path of each group (ps):

==============  ======  ============  ===========  ===========
Group           Budget  Setup, SS     Hold, SS     Hold, FF
==============  ======  ============  ===========  ===========
``in_valid``    400     150.1         155.1        79.0
``in_ctrl``     400     176.8         132.7        64.7
``in_data``     400     121.9         79.2         47.0
``out_valid``   356     276.6         125.5        55.9
``out_ctrl``    356     290.9         110.0        49.8
``out_data``    356     251.3         108.1        50.4
``out_err``     356     289.4         111.3        50.3
==============  ======  ============  ===========  ===========

Clock tree, insertion delay from ``core_clk`` (ps):

================================  ===================  ===================
Sinks                             SS                   FF
================================  ===================  ===================
23,576 registers                  290.4 to 324.2       169.6 to 196.5
six RAM clock pins                285.5 to 302.5       164.3 to 182.1
skew, registers                   33.7                 26.9
skew, RAMs                        17.1                 17.7
skew, registers and RAMs          38.7                 32.2
================================  ===================  ===================

The 23,576 register clock pins include the 232 spare flops. Each RAM's
clock gate hangs on the tap of the register tree that brings the macro
nearest the registers' mean arrival, so the RAMs now arrive a little
before the registers' mean, where in release 1.0 they came last.

What was not compared
---------------------

Setup slack at FF was not kept for release 1.0. Power by unit splits
neither release's clock tree, whose buffers carry no unit name. The RAM
figures of both releases rest on the typical-only view, and the RAMs'
power and the IR drop are estimates.

Release run
-----------

``signoff run signoff/dnr.toml --release -j 6 --out build/signoff/release``
read the build of ``make signoff`` and ended in SIGNOFF PASS with nothing
left unrun, in 43 minutes::

   PASS  lock         3 of 3 items passed, 0 s
   PASS  drc          3 of 3 items passed, 2559 s
   PASS  goals        8 of 8 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS dnr: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Every figure of its report equals that of the ``make signoff`` run except
the measured RTL simulation time (19.3 s against 22.4 s).

