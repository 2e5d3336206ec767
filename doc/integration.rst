Muntin-DNR integration notes
============================

The ``dnr`` block is a hard macro of 329.40 x 164.70 um in ASAP7, one per
camera pipe, so the ISP holds four instances. Each instance has its own
``core_clk`` at 1.125 GHz, or at 1.25 GHz in the faster speed grade, its
own reset, its own 16 scan chains and its own stream ports, and the
instances share nothing. This page gives what the top level needs to place,
supply, clock, time and test an instance. The figures are release 1.4's,
commit ``8322c93``: each build's whole sign-off from a clean checkout
(run record release-1.4), the path reports and own checks of the same
``make signoff`` runs, and the read-back of its views (run record
handoff-05). Each table says which of these its figures come from. A
compact derivative of the default grade, on a smaller outline, has a
section of its own.

Views
-----

``make signoff`` builds the block from a clean checkout and signs it off,
and ``make handoff`` writes the views below into ``build/handoff``, into
``build/g1250/handoff`` with ``GRADE=1250``, or into
``build/compact/handoff`` with ``GRADE=compact``. ``make check-handoff``
reads each one back in plain tools (run records handoff-03 to
handoff-05).

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - File
     - Content
   * - ``dnr.gds``
     - the layout, with the ASAP7 cells and the six RAMs merged in
   * - ``dnr.lef``
     - abstract: outline, signal pins, supply pins on M8 and M9, and
       obstructions on M1 to M7 over the whole outline
   * - ``dnr_slow.lib``, ``dnr_fast.lib``
     - timing views at SS and FF of mode ``func``, each written in a session
       of its own on the sign-off's parasitics, with the derates in every
       arc and in the clock latency
   * - ``dnr.v``
     - the signed-off netlist, without taps, fill and decap cells
   * - ``dnr.spef``
     - parasitics of the final layout, the sign-off's own extraction
   * - ``dnr_func.sdc``, ``dnr_shift.sdc``
     - the block's constraints, written from the final database, with every
       port budget as a number against one register's clock pin

The timing views and the SPEF are written from the sign-off's own
extraction of the final layout, so flat timing of the delivered netlist on
the delivered SPEF reads what the sign-off read. ``make check-handoff``
reads every port of both views back in a plain timer against the sign-off,
and fails a port whose slack in a view is more than 2 ps better or 10 ps
worse, for setup and hold (run record handoff-03). Each input but
``core_clk`` has a buffer at its pin, and the clock tree's root buffer
stands at the ``core_clk`` pin, so a pin's load in the views is one buffer
input and a short wire. The top's clock tree should take the view's
``core_clk`` capacitance, about 3 fF. There is no typical-corner view and
no view of mode ``shift``.

Speed grades
------------

The block comes in two speed grades, built from the same RTL, constraints
and layout scripts. Each is a drop-in for the same slot of the floorplan:
the outline, the pins and their order, the supply pins, the macro places
and the spare cells are the same, and so is the abstract LEF, byte for
byte (run records handoff-04 and handoff-05). Both grades carry the cell name ``dnr``, so
a top takes one grade for all four instances. It picks the grade by the
build it takes the views from, ``make signoff`` for 1.125 GHz or ``make
signoff GRADE=1250`` for 1.25 GHz, and clocks ``core_clk`` at that grade's
period. Both keep the 16-cycle pixel interval and the 15-line latency, so
the 1.25 GHz grade takes 78.1 Mpixel/s against 70.3.

Each grade has its own netlist, layout, GDS, SPEF, timing views and
constraints. For the top they differ in the figures below.

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Figure
     - 1.125 GHz
     - 1.25 GHz
   * - ``core_clk`` period
     - 889 ps
     - 800 ps
   * - north budget (``rst_n``, ``scan_*``), 40% of the period
     - 355.6 ps
     - 320.0 ps
   * - setup slack at SS, hold slack at FF
     - +11.6 ps, +8.9 ps
     - +12.0 ps, +8.5 ps
   * - clock insertion at the registers and RAMs, SS
     - 272.2 to 311.8 ps
     - 261.2 to 306.6 ps
   * - clock insertion at the registers and RAMs, FF
     - 165.1 to 199.1 ps
     - 155.6 to 186.5 ps
   * - ``core_clk`` pin in the views, SS and FF
     - 2.70 fF, 3.16 fF
     - 2.94 fF, 3.40 fF
   * - power at the workload, typical corner
     - 42.2 mW
     - 44.6 mW (release 1.4's layout)
   * - static IR drop inside the block
     - 0.39%
     - 0.40%
   * - SLVT cells
     - 2.4%
     - 5.9%

The slack, power and IR drop are the sign-off's, the insertion delay is
timed on the sign-off's parasitics (run record release-1.4, section Clock
figures), the pin capacitance is the views' (run record handoff-05), and
the SLVT share comes from ``make vt-by-unit`` on each build's new layout
(run record scan-enable-01), whose scan-enable tree keeps the SLVT cells
that the repair gave it. The new layouts' function-mode slacks equal
release 1.4's.

The west input delay of 400 ps and the east output delay of 356 ps are the
same in both grades, in picoseconds, so the block's own part of an input
or output path is 89 ps shorter at 1.25 GHz.

Outline and pins
----------------

The die is 329.40 um west to east and 164.70 um south to north, and the core
sits 1.08 um inside it on every side. The block was placed, routed and
timed unturned (orientation R0). It can be placed mirrored, but its pin
edges then move with it, and the data flow of the ISP runs west to east
through it as drawn. Signal pins are on the tracks of their layer and 24 nm
wide. The table gives each group's edge, layer and span, in um from the
die's lower left corner. Release 1.1's pins on the east and north edges
differ from release 1.0's, and release 1.2 kept release 1.1's. From
release 1.3 the layout flow places every pin of both grades from a table
of release 1.2's pins, and ``make check-pins`` compares each grade's final
layout with the table below.

.. list-table::
   :header-rows: 1
   :widths: 26 10 10 54

   * - Pins
     - Edge
     - Layer
     - Position
   * - ``in_valid``, ``in_ctrl``, ``in_data[9:0]``
     - west
     - M4
     - y from 76.524 to 77.580, 0.096 apart
   * - ``out_data[9:0]``
     - east
     - M4
     - y from 87.276 to 88.812, in the order 1, 5, 0, 8, 6, 2, 9, 4, 3, 7
       from the south
   * - ``out_valid``, ``out_ctrl``, ``out_err``
     - east
     - M4
     - y = 90.828, 90.924 and 92.268
   * - ``core_clk``
     - north
     - M5
     - x = 180.876
   * - ``rst_n``
     - north
     - M5
     - x = 201.324
   * - ``scan_en``
     - north
     - M5
     - x = 168.684
   * - ``scan_in[15:0]``, ``scan_out[15:0]``
     - north
     - M5
     - x from 21.324 to 303.660, each chain's pair near its flops
   * - ``VDD``, ``VSS``
     - top
     - M9, M8
     - 15 vertical M9 straps each, 1.6 um wide at a 21.6 um pitch over the
       core, and 8 horizontal M8 straps each over the core

Signals route on M2 to M7 inside the block, and M8 and M9 carry only the
supply. The top can route over the block on M8 and M9 between the
straps.

Derivative
----------

The compact derivative is the 1.125 GHz block on a smaller outline. It is
built from the same RTL, constraints and layout scripts by ``make signoff
GRADE=compact``, in ``build/compact``, with ``core_clk`` at 889 ps. Its die
is 278.64 um west to east and 139.32 um south to north, 2:1 like the
standard one, and the core sits 1.08 um inside it on every side. The
abstract and the GDS carry the cell name ``dnr`` here too, so a top uses
either the standard or the compact block for all its instances, never both.

For the top level, the derivative keeps these from the default grade:

* the ports, their layers and the order of the pins along each edge
* the ``core_clk`` period, the port budgets and the 16 scan chains of the
  sections Port budgets and Scan
* the supply pins on the M8 and M9 straps, at the same width and pitch,
  which the top joins as the section Power describes
* the spare cells: release 1.1's 116 groups of the same cells and
  connections, 1,392 spare cells and 232 tie cells, one group near the
  centre of each tile of a 16 x 8 grid over the core

The tiles of that grid are 17.28 x 17.15 um here, and the RAMs with their
halos leave no room in 19 of them. Each of those, in grid order, takes its
group from a box one tile larger on every side until the count is 116, so
seven groups stand beside a RAM rather than at a tile's centre.

What differs for the top is the size, the pin positions and every view.
The west pins moved down about 25.4 um with the north line-buffer RAM and
the east pins kept their y, while the north pins kept their share of the
core's width. Each pin stands on a track of its layer. The derivative has
its own abstract LEF, GDS, netlist, SPEF, timing views and constraints,
because it is placed and routed on its own. Its slack,
clock insertion delay, ``core_clk`` pin load, power and IR drop therefore
come from its own sign-off, and the figures of the other sections, which
are the standard outline's, do not apply to it. ``make check-pins
GRADE=compact`` compares the derivative's final layout with the table
below.

.. list-table::
   :header-rows: 1
   :widths: 26 10 10 54

   * - Pins
     - Edge
     - Layer
     - Position
   * - ``in_valid``, ``in_ctrl``, ``in_data[9:0]``
     - west
     - M4
     - y from 51.132 to 52.188, 0.096 apart
   * - ``out_data[9:0]``
     - east
     - M4
     - y from 87.276 to 88.812, in the order 1, 5, 0, 8, 6, 2, 9, 4, 3, 7
       from the south
   * - ``out_valid``, ``out_ctrl``, ``out_err``
     - east
     - M4
     - y = 90.828, 90.924 and 92.268
   * - ``core_clk``
     - north
     - M5
     - x = 152.988
   * - ``rst_n``
     - north
     - M5
     - x = 170.268
   * - ``scan_en``
     - north
     - M5
     - x = 142.668
   * - ``scan_in[15:0]``, ``scan_out[15:0]``
     - north
     - M5
     - x from 18.204 to 256.716, each chain's pair near its flops
   * - ``VDD``, ``VSS``
     - top
     - M9, M8
     - 13 vertical M9 straps each, 1.6 um wide at a 21.6 um pitch over the
       core, and 7 horizontal M8 straps each over the core

The derivative's own figures for the top: slack, power and IR drop from
its clean-checkout sign-off, insertion delay on the sign-off's parasitics
and the SLVT share from the same build (run record release-1.4), and the
pin capacitance and port figures from its views (run record handoff-05):

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Figure
     - compact
   * - setup slack at SS, hold slack at FF
     - +13.9 ps, +8.9 ps
   * - clock insertion at the registers and RAMs, SS
     - 285.7 to 322.4 ps
   * - clock insertion at the registers and RAMs, FF
     - 171.8 to 196.8 ps
   * - ``core_clk`` pin capacitance at SS, FF
     - 3.33 fF, 3.79 fF
   * - west inputs' setup and hold slack at SS (view)
     - +147.0 ps, +111.1 ps
   * - clock to output, max at SS, min at FF (slack, view)
     - +300.9 ps, +57.8 ps
   * - power at the workload, typical corner
     - 41.4 mW
   * - static IR drop inside the block
     - 0.43%
   * - SLVT cells
     - 1.3%

Power
-----

The block has one supply, ``VDD`` at 0.7 V, and ground ``VSS``. Its grid has
rails on M1 and M2, straps on M5 to M9, and the block's pins on the M8 and
M9 straps. The top's grid joins the pins from above or on the same layers.
Straps of the top on M9 at the block's pitch of 21.6 um, or a macro grid
that connects the top's straps to the block's M8 and M9 pins, both serve.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - 1.125 GHz
     - 1.25 GHz
     - compact
   * - static IR drop inside the block
     - 0.39% of VDD (2.7 mV)
     - 0.40% of VDD (2.8 mV)
     - 0.43% of VDD (3.0 mV)
   * - share of the 2% limit left to the levels above
     - 1.61%
     - 1.60%
     - 1.57%
   * - power at the workload, typical corner
     - 42.19 mW, 20.33 mW of it in the six RAMs
     - 44.65 mW, 20.50 mW of it in the six RAMs
     - 41.41 mW, 20.33 mW of it in the six RAMs

The figures are the sign-off's, from each build's clean-checkout ``make
signoff`` of release 1.4 (run record release-1.4), and the power from
each build's clean-checkout ``make signoff`` of its new layout (run record
scan-enable-01); all are estimates.
The RAMs have a typical Liberty view only, and the drop takes
each RAM as 3 mW spread over its footprint. Release 1.0 drew 70.5 mW at
the same workload. Release 1.1 clocks each RAM through a gate that opens
only in the cycles that access it, which took most of the difference from
the RAMs' clock pins, and its other clock gates and smaller logic took the
rest. The 3 mW a RAM that the limits charge is counted in every release.
Release 1.2's drop rose from 0.59% to 0.87%, because rails that end at a
RAM's halo were fed from one side only, and the clock tree's first buffer
stood on such an end. Release 1.3 adds an M5 strap pair at each such row
end (run record ir-slvt-01). The power
figure is the sign-off's, at the switching activity of the workload run
(a 64-pixel stripe of two frames at the rated pixel interval), so a wider
stripe or a busier image will draw somewhat more. The drop assumes that
the top holds every M9 strap at the supply. With bumps or straps that feed
only some of them, the top must add the drop across its own grid.

Clock and reset
---------------

``core_clk`` has a period of 889 ps, or 800 ps in the 1.25 GHz grade. One
balanced tree inside the block drives every flop and the clock gates,
including the six that clock the RAMs only in cycles that access them, so
the top sees one clock pin with a fixed insertion delay.

.. list-table::
   :header-rows: 1
   :widths: 22 13 13 13 13 13 13

   * - Insertion delay from ``core_clk`` (ps)
     - 1.125 GHz, SS
     - 1.125 GHz, FF
     - 1.25 GHz, SS
     - 1.25 GHz, FF
     - compact, SS
     - compact, FF
   * - registers and RAMs, earliest to latest
     - 272.2 to 311.8
     - 165.1 to 199.1
     - 261.2 to 306.6
     - 155.6 to 186.5
     - 285.7 to 322.4
     - 171.8 to 196.8
   * - RAM clock pins, earliest to latest
     - 272.2 to 292.3
     - 168.7 to 182.3
     - 278.9 to 296.4
     - 165.5 to 176.4
     - 285.7 to 304.0
     - 171.8 to 184.5
   * - skew over registers and RAMs
     - 39.7
     - 34.0
     - 45.4
     - 30.8
     - 36.8
     - 24.9

The delays are timed on the sign-off's parasitics of each build, which are
the delivered SPEF: at SS by the path report of release 1.4's clean
``make signoff``, and at FF by the project's clock check at the fast
corner on the same builds (run record release-1.4, section Clock
figures). The project's own clock check, which judges the specification's
60 ps, times the flow's extraction and reads 38.9, 45.1 and 37.6 ps at SS.

The port budgets below count from the mean clock arrival at the block's
registers. The top must therefore balance the flops that face the block
against that insertion delay, or take it from the timing views, which
carry it. The ``core_clk`` pin is the input of the tree's root buffer, a
``BUFx16f_ASAP7_75t_L`` beside the pin, and reads 2.7 to 2.9 fF at SS and
3.2 to 3.4 fF at FF in the views, the table above giving each grade's.

``rst_n`` is active low and synchronous to ``core_clk``. It enters a two-flop
synchronizer inside the block, and every register resets through D, so the
top needs no reset tree of its own for the block. The pulse must last at
least two rising edges of a running ``core_clk``. A reset in mid-traffic
ends the frame: words that would leave the block from the third edge after
``rst_n`` is sampled low are lost, and the word at the second edge after it
is sampled high again is the first that the block takes. The Muntin-DNR
interface gives the exact edges in its section Reset.

Port budgets
------------

The budgets are the delays outside the block, as fractions of the period
that the block's constraints give its neighbours. Every input is registered
near the west edge and every output comes from a register near the east
edge, so the block uses little of the cycle at its ports.

.. list-table::
   :header-rows: 1
   :widths: 24 8 16 10 14 14 14

   * - Ports
     - Mode
     - Outside, setup (ps)
     - Outside, hold (ps)
     - Slack at SS, 1.125 GHz (ps)
     - Slack at SS, 1.25 GHz (ps)
     - Slack at SS, compact (ps)
   * - ``in_valid``, ``in_ctrl``, ``in_data``
     - func
     - 400
     - 0
     - 142.8
     - 86.8
     - 148.3
   * - ``out_valid``, ``out_ctrl``, ``out_data``, ``out_err``
     - func
     - 356
     - 0
     - 227.1
     - 180.0
     - 262.9
   * - ``rst_n``, ``scan_in``, ``scan_out``
     - func
     - 40% of the period: 355.6 or 320.0
     - 0
     -
     -
     -
   * - ``scan_en``
     - func
     - not timed: held at 0 by case analysis
     -
     -
     -
     -
   * - ``scan_en``, to every scan flop's scan enable and every clock gate's
       test enable
     - shift
     - 2,000 (40% of 5 ns)
     - 0
     - 2,519.2 (hold at FF +26.1)
     - 2,580.8 (hold at FF +30.7)
     - 2,542.9 (hold at FF +36.6)
   * - every other port
     - shift
     - 2,000 (40% of 5 ns)
     - 0
     -
     -
     -

Each input is driven by a ``BUFx4_ASAP7_75t_R`` and each output carries
10 fF in the block's own timing. The slack column is the block's worst at
that group, from the path reports of each build's layout in run record
scan-enable-01 (``make report-paths``), which equal release 1.4's for the
function-mode rows. In mode ``func`` the constraints hold ``scan_en`` at
0, so nothing from it is timed there. In mode ``shift`` it is timed, for
setup and hold at SS and FF, to the scan enables of all 23,342 scan flops
and the test enables of the 292 clock gates that it reaches; the report
gives the worst of each and the paths to the pins at the far end of its
tree. The delivered constraints of both modes hold it the same way.

Scan
----

Every flop but the reset synchronizer's two is a scan flop, stitched into
16 chains of 1,458 or 1,459 flops from ``scan_in[i]`` to ``scan_out[i]``. The
scan flop has an inverted output only, so each chain inverts at every
stage, and a pattern generator must be told so. ``scan_en`` must be held at
0 in function. At 1 it selects the scan input of every flop and opens every
clock gate but the six in front of the RAMs, which are on no chain. Shift runs at 200 MHz (mode ``shift``, 5 ns), and in that mode
``scan_en``'s own paths are timed against its 2,000 ps budget, so its
change after a shift edge and before a capture edge is timed at the shift
period. Capture at speed was not timed as a mode of its own, because
capture is mode ``func`` with ``scan_en`` at 0.

Spare cells
-----------

The block holds spare cells, so that a later logic fix can be made in metal
alone. They stand in 116 groups, one near the centre of each tile of a
16 x 8 grid of 20.45 x 20.32 um over the core. The 12 tiles that a RAM
fills have none. Each group holds the cells below, all RVT.

.. list-table::
   :header-rows: 1
   :widths: 38 10 52

   * - Cell
     - Count
     - Connections
   * - ``NAND2x2_ASAP7_75t_R``
     - 2
     - inputs on the group's tie-high net
   * - ``NOR2x2_ASAP7_75t_R``
     - 2
     - inputs on the group's tie-low net, as for every cell below
   * - ``INVx2_ASAP7_75t_R``
     - 2
     -
   * - ``BUFx4_ASAP7_75t_R``
     - 2
     -
   * - ``AO22x2_ASAP7_75t_R``
     - 2
     - the group's two-input multiplexer, with one of its inverters on the
       select, because the kit has no multiplexer cell
   * - ``DFFHQNx1_ASAP7_75t_R``
     - 2
     - ``D`` tied low, ``CLK`` on the ``core_clk`` tree
   * - ``TIEHIx1_ASAP7_75t_R``, ``TIELOx1_ASAP7_75t_R``
     - 1 each
     - drive the nets ``spare_xCCyRR_high`` and ``spare_xCCyRR_low``

The block thus holds 1,392 spare cells and 232 tie cells, 216.5 um2 or
1.26% of the 1.125 GHz grade's 17,209 um2 of standard cells, 1.25% of
the 1.25 GHz grade's 17,271 um2 and 1.25% of the derivative's 17,259 um2,
counted in the cell area that the sign-off measures (release 1.4's final
layouts and sign-off runs). Both grades have them at the same places; the
derivative's stand at places of its own (section Derivative). No spare output drives a net. The cells are placed
and fixed before the first global placement and kept out of every repair,
so the later stages place and route around them. The spare flops are the
exception to the repair rule, because the clock tree builder must connect
them. They are timed registers like the others, but plain flops, so a fix
that uses one adds a register outside the scan chains.

The spare flops add 232 of the tree's 23,582 clock pins at registers and
RAMs. In release 1.4's clean builds (run record release-1.4), the clock
check of ``make check-layout``, on the flow's extraction and with the
spare flops counted, reads 38.9 ps of skew and 269.8 to 308.7 ps of
insertion delay at SS in the 1.125 GHz grade, 45.1 ps and 260.1 to 305.2
ps in the 1.25 GHz grade, and 37.6 ps and 284.2 to 321.8 ps in the
derivative. A spare flop is the latest pin in all three.

A spare is named ``spare_xCCyRR_KIND_N``, where ``CC`` counts tiles from the
west and ``RR`` from the south, for example ``spare_x05y03_nand_0`` at
(113.292, 71.820) um. ``make spares`` lists every spare of the final layout
in ``build/final/spares.txt``, with its lower left corner in um from the
die's origin, its orientation and whether its output is used yet, and
finds each of them in the GDS at that place.

Stream rules
------------

The Muntin-DNR interface is the reference for the stream. The points that
the top must respect are in these of its sections:

* Words: the 10-bit word, ``in_ctrl`` for packet words, and the packet
  formats.
* Frames and Pixel slots: at most one pixel every 16 cycles, the one-word
  skid register, and the flush of 15 lines after a frame.
* Output timing: every output pixel leaves exactly 15 lines after its input
  pixel, plus 15 cycles, and the top must leave at least 15 W x 16 + 1
  cycles after a frame's last pixel before the next ``FRAME`` header.
* Errors: ``out_err`` pulses 15 cycles after the word that caused it.
* Requests that meet: a ``FRAME`` header may close a frame in any cycle;
  every slot taken before it emits its pixel and the next frame starts
  clean. The bench's abort run closes frames at each of the 32 phases of
  the block's schedule, in pixel lines with jobs of both passes in flight,
  in flush lines and with a pixel in the skid register, and every output
  word matched the model on the RTL and on both netlists of release 1.0's
  layout (run record abort-01).

There is no back-pressure, so the stage after the block must take every
output word in its cycle.

Not signed off or not checked
-----------------------------

The whole sign-off of each of release 1.4's three builds ended in SIGNOFF
PASS (run record release-1.4). So did the whole sign-off of each
build's new layout, which times ``scan_en`` in mode ``shift``, from a
clean checkout with the release bars (run record scan-enable-01). These points are open or rest on estimates:

* The outlines miss their planned starting utilization (42.9% and 42.8%
  against 50%, 60.0% against 70% in the derivative); the pending list
  gives the miss, and the die areas are fixed.

* The RAMs have a typical Liberty view only. Their arcs take a 10% derate
  at SS and FF, so every path into or out of a RAM, the power and the IR
  drop are estimates.
* The DRC deck ran on 113 of the 561 windows of the die in each grade and
  on 79 of 392 in the derivative, and 78,228 (1.125 GHz), 77,618 (1.25
  GHz) and 63,120 (compact) markers in the 15 rules (14 in the
  derivative) that stock blocks also break were not judged (release 1.4's
  sign-off runs). ASAP7 has no LVS deck here, so the GDS's metal and vias
  were traced to the cells' pins instead.
* The final netlist of each build is proved equal to its synthesized
  netlist at every compare point. Its equivalence with the RTL is a full
  proof except for 2,056 (1.125 GHz), 1,746 (1.25 GHz) and 2,065
  (compact) of 70,885 compare points, next states of the aggregation
  products, which rest on 64 random runs of 20,000 cycles without a
  difference (release 1.4's sign-off runs; run record release-1.4,
  section Equivalence, DRC and extraction).
* The clock tree's targets of 60 ps of skew and 400 ps of insertion are
  the specification's own. The requirements ask for a balanced tree only.
* Timing at the top was not run. The block's hold slack at FF is +8.9 ps
  at 1.125 GHz, +8.5 ps at 1.25 GHz and +8.9 ps in the derivative, and
  flat timing at a top can read hold inside a block a few ps worse than the
  block alone, so the top should time the instances flat with the
  delivered netlist and parasitics.
