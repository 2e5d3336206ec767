speed-01: the block at 800 ps, limits and the 1.25 GHz grade's flow
===================================================================

This record finds what limits the block with ``core_clk`` at 800 ps, on
release 1.2's outline, pins and macro places, and chooses the layout steps
of the 1.25 GHz grade (``make GRADE=1250``). Every layout ran at
``THREADS=8`` unless noted, and every slack is setup at SS in mode
``func``.

Release 1.2's netlist at 800 ps
-------------------------------

Release 1.2's synthesis netlist (commit ``e65dcbc``, 104,542 cells) went
through the layout flow on its own floorplan with the 800 ps constraints,
at ``THREADS=6``. The sign-off then ran its slack and clock checks on the
result (``signoff run signoff/dnr-1250.toml --only slack,clocks``), and
``make slack-classes`` read the endpoints on the sign-off's parasitics.

::

   PASS  slack        36 of 36 items passed, 420 s
   PASS  clocks       10 of 10 items passed, 689 s
   figures: period_ns=0.8 setup_slack_ns=0.020595 hold_slack_ns=0.008309

The flow's own repair reaches the period with the release netlist: setup
+20.6 ps at SS and +215.9 ps at FF, hold +8.3 ps at FF. The layout came
out at 120,937 cells with 17.2% SLVT, against 118,999 and 10.6% at 889 ps,
and 215 um2 more area in all. Clock skew was 36.3 ps and the mean
insertion delay 293.5 ps.

Endpoints within 100 ps, by unit and slack (ps, each column from its bound
up to the next)::

   unit                 20    30    40    50    60    70    80    90    all
   gain                  2    19    35    31    41    67    42    21    258
   lane 0                7    24    50    46    69    65    29    38    328
   lane 1                3    27    35    59    75    54    35    29    317
   lane 2                8    25    44    46    73    47    44    30    317
   lane 3                6    29    57    63    59    41    29    23    307
   u_agg1                .     .     2    10    23    47    58    79    219
   u_agg2                .     .     .     7    32    43    68   115    265
   u_in                  .     .     .     .     .     .     1     1      2
   u_lb                  .     .     .     .     .     .     3     3      6

The worst 300 endpoints by class, with the skew taken after the credit for
the common part of the tree (capture minus launch latency, plus the
reconvergence credit)::

   class           paths    worst   median median depth  median skew
   clock skew         45     25.7     40.6           20        -34.5
   logic depth       255     20.6     39.9           19        -12.2
   RAM                 0
   port                0
   register file       0

Logic depth. The lanes' worst ends are ``even_b`` (the forward butterfly's
second sum, +20.6 ps, 18 gates) and the odd halves (``odd1`` to
``odd_halves``, +25.5 ps, 21 gates). Their effective skew is -8 to -15 ps.

Clock skew. Release 1.2's path table gives these paths about -40 ps of
skew, but that figure is before the reconvergence credit: it is the 5%
derate on some 300 ps of insertion delay that launch and capture share,
and the worst lane path gets 34.9 ps of it back. Under each lane's clock
gate the late arrivals at the 905 registers spread by 4.0 to 10.7 ps. The
45 paths that keep 20 ps or more of skew are the gain unit's, from
``noisy_half`` behind a staging gate to ``product_stage`` on another
branch (-28 to -40 ps, worst +25.7 ps).

RAM, ports and register file. Their worst paths stand well outside the
window: RAM write enable +276.7 ps, RAM read +454.5 ps, ``in_data`` to the
input register +102.9 ps, a scan output in function mode +154.4 ps, a
register-file clock gate's enable +199.3 ps and its read into a lane
+282.9 ps.

So 800 ps is met without a change to the RTL, and the limits are the
lanes' and the gain unit's logic depth, at about 20 ps.

The 1.25 GHz grade's steps
--------------------------

Each change was judged on the flow's own final report, whose SS setup
slack agreed with the sign-off's within 0.2 ps on release 1.2 (run record
extraction-01). Cells and SLVT count the placed cells without taps,
fillers and decaps; area is the flow's design area with the RAMs.

==========================================  =======  =======  =====  ======
Run                                          Setup    Cells    SLVT   Area
==========================================  =======  =======  =====  ======
Release 1.2's netlist, its own pins          +19.9   120,937  17.2%  26,105
Synthesis at 800 ps, its own pins            +22.0   118,540  19.2%  25,888
Synthesis at 800 ps, release 1.2's pins      +22.3   118,102  18.6%  25,897
The same, tree skew bound 20 ps              +14.2   121,305   4.1%  26,231
  and Vt recovery
The same, tree skew bound 40 ps              +14.8   118,102   3.9%  25,897
  and Vt recovery
The same with the row-end straps of the      +14.4   118,391   3.9%  25,884
  grid (the grade as released)
==========================================  =======  =======  =====  ======

Synthesis. At 800 ps synthesis gives 103,812 cells against 104,542 at
889 ps, and a layout 217 um2 smaller than the release netlist's at the
same period. The grade synthesizes at its own period.

Pins. Its own netlist placed 48 of the 60 signal pins elsewhere, by up to
39.6 um. The grade takes release 1.2's pins from
``flow/pin_places.txt``, a table that ``scripts/pin_places.py`` wrote from
release 1.2's final DEF, and ``make check-pins`` compares each grade's
final DEF with the integration notes' pin table. Slack moved by +0.3 ps.
The grid's row-end straps below moved the default grade's pins too
(``core_clk`` by 1.3 um), so both grades now take them from the table.

Clock tree. The tree builder is given a skew bound of 40 ps, clusters of
24 and LVT buffers, and it kept the spread under each lane's gate below
11 ps. A bound of 20 ps added 3,203 cells and 334 um2 and lost 0.6 ps at
the end, so the bound stays at 40 ps.

Cells. Routing needs far less SLVT than placement chose. After the ECO,
each SLVT logic cell with 15 ps or more of setup slack takes its LVT twin,
from the most slack down, and keeps it if the worst path through it still
has 15 ps (``flow/vt_recovery.tcl``). The twins have the same footprint
and pins, so no wire changes. 17,288 of 20,338 candidates changed, SLVT
fell from 18.6% to 3.9% of cells, and the worst slack from +22.3 to
+14.8 ps; hold moved from +7.86 to +7.80 ps. Registers, clock tree cells
and spare cells keep their flavor. The sign-off read that layout at
+9.2 ps, 5.6 ps below the flow: the recovery brings many paths to the
margin, and single nets still differ between the two extractions by up to
20%. Its worst path runs in ``u_agg2`` (``est_q_data`` to
``mac_product``), not in a lane. The 1.125 GHz grade has no such step.

Grid. The row-end straps that the IR drop asked for (run record
ir-slvt-01) changed both grades' layouts. The whole sign-off of the grade
as released reads setup +12.0 ps at SS and +219.2 ps at FF, hold +8.5 ps
at FF and +23.8 ps at SS, 44.59 mW at 1.25 GHz and a static drop of 0.40%
(SIGNOFF PASS, recorded in ``runs/signoff.csv`` as ``dnr-1250``).

RTL. No path asked for a change: the limits sit at +12 to +22 ps, and the
lanes' constant multipliers were left as they are.

Not checked
-----------

The classes were read at SS only. The runs with a skew bound of 20 ps and
with release 1.2's netlist were judged on the flow's report and on the
slack and clock checks, not on a whole sign-off run.
