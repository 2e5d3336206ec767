Muntin-DNR integration notes
============================

The ``dnr`` block is a hard macro of 329.40 x 164.70 um in ASAP7, one per
camera pipe, so the ISP holds four instances. Each instance has its own
``core_clk`` at 1.125 GHz, its own reset, its own 16 scan chains and its own
stream ports, and the instances share nothing. This page gives what the top
level needs to place, supply, clock, time and test an instance. The
figures come from the whole sign-off of release 1.2, commit ``e65dcbc``,
from a clean checkout (run record release-1.2), and from its path report
(``make report-paths``).

Views
-----

``make signoff`` builds the block from a clean checkout and signs it off,
and ``make handoff`` writes the views below into ``build/handoff``.
``make check-handoff`` reads each one back in plain tools (run record
handoff-03).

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

Outline and pins
----------------

The die is 329.40 um west to east and 164.70 um south to north, and the core
sits 1.08 um inside it on every side. The block was placed, routed and
timed unturned (orientation R0). It can be placed mirrored, but its pin
edges then move with it, and the data flow of the ISP runs west to east
through it as drawn. Signal pins are on the tracks of their layer and 24 nm
wide. The table gives each group's edge, layer and span, in um from the
die's lower left corner. The layout flow places the pins again after the
first placement, near the registers that they serve, so release 1.1's pins
on the east and north edges differ from release 1.0's. Release 1.2 keeps
release 1.1's pins.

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

Power
-----

The block has one supply, ``VDD`` at 0.7 V, and ground ``VSS``. Its grid has
rails on M1 and M2, straps on M5 to M9, and the block's pins on the M8 and
M9 straps. The top's grid joins the pins from above or on the same layers.
Straps of the top on M9 at the block's pitch of 21.6 um, or a macro grid
that connects the top's straps to the block's M8 and M9 pins, both serve.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Figure
     - Value
   * - static IR drop inside the block
     - 0.87% of VDD (6.1 mV), with the supply held at every M9 strap
   * - share of the 2% limit left to the levels above
     - 1.13%
   * - power at the workload, typical corner
     - 41.6 mW, of which 20.3 mW in the six RAMs

Both figures are estimates. The RAMs have a typical Liberty view only, and
the drop takes each RAM as 3 mW spread over its footprint. Release 1.0
drew 70.5 mW at the same workload. Release 1.1 clocks each RAM through a
gate that opens only in the cycles that access it, which took most of the
difference from the RAMs' clock pins, and its other clock gates and
smaller logic took the rest. The 3 mW a RAM that the limits charge is
counted in every release. Release 1.2 draws 0.1 mW less than release 1.1,
and its drop rose from 0.59% to 0.87% for a reason that was not looked
into. The power
figure is the sign-off's, at the switching activity of the workload run
(a 64-pixel stripe of two frames at the rated pixel interval), so a wider
stripe or a busier image will draw somewhat more. The drop assumes that
the top holds every M9 strap at the supply. With bumps or straps that feed
only some of them, the top must add the drop across its own grid.

Clock and reset
---------------

``core_clk`` has a period of 889 ps. One balanced tree inside the block
drives every flop and the clock gates, including the six that clock the
RAMs only in cycles that access them, so the top sees one clock pin with a
fixed insertion delay.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Insertion delay from ``core_clk`` (ps)
     - SS
     - FF
   * - registers, earliest to latest
     - 271 to 308
     - 161 to 190
   * - RAM clock pins, earliest to latest
     - 268 to 306
     - 157 to 179
   * - skew over registers and RAMs
     - 40.4
     - 32.4

The port budgets below count from the mean clock arrival at the block's
registers. The top must therefore balance the flops that face the block
against that insertion delay, about 290 ps at SS and 175 ps at FF, or take
it from the timing views, which carry it. The ``core_clk`` pin is the input
of the tree's root buffer, a ``BUFx16f_ASAP7_75t_L`` beside the pin, and
reads 2.9 fF at SS and 3.4 fF at FF in the views.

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
   :widths: 28 12 20 20 20

   * - Ports
     - Mode
     - Outside, setup (ps)
     - Outside, hold (ps)
     - Slack left at SS (ps)
   * - ``in_valid``, ``in_ctrl``, ``in_data``
     - func
     - 400
     - 0
     - 138
   * - ``out_valid``, ``out_ctrl``, ``out_data``, ``out_err``
     - func
     - 356
     - 0
     - 265
   * - ``rst_n``, ``scan_en``, ``scan_in``, ``scan_out``
     - func
     - 355.6 (40%)
     - 0
     -
   * - every port
     - shift
     - 2,000 (40% of 5 ns)
     - 0
     -

Each input is driven by a ``BUFx4_ASAP7_75t_R`` and each output carries
10 fF in the block's own timing. The slack column is the block's worst at
that group, from the path report of the run.

Scan
----

Every flop but the reset synchronizer's two is a scan flop, stitched into
16 chains of 1,458 or 1,459 flops from ``scan_in[i]`` to ``scan_out[i]``. The
scan flop has an inverted output only, so each chain inverts at every
stage, and a pattern generator must be told so. ``scan_en`` must be held at
0 in function. At 1 it selects the scan input of every flop and opens every
clock gate but the six in front of the RAMs, which are on no chain. Shift runs at 200 MHz (mode ``shift``, 5 ns). Capture at speed
was not timed as a mode of its own, because capture is mode ``func`` with
``scan_en`` at 0.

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
1.25% of its 17,277 um2 of standard cells, counted in the cell area that
the sign-off measures. No spare output drives a net. The cells are placed
and fixed before the first global placement and kept out of every repair,
so the later stages place and route around them. The spare flops are the
exception to the repair rule, because the clock tree builder must connect
them. They are timed registers like the others, but plain flops, so a fix
that uses one adds a register outside the scan chains.

The spare flops add 232 of the tree's 23,582 clock pins at registers and
RAMs. The clock check of ``make check-layout`` reads 40.5 ps of skew over
them and 263.9 to 304.3 ps of insertion delay at SS.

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

The whole sign-off ended in SIGNOFF PASS, with nothing in the pending list.
These points are open or rest on estimates:

* The RAMs have a typical Liberty view only. Their arcs take a 10% derate
  at SS and FF, so every path into or out of a RAM, the power and the IR
  drop are estimates.
* The DRC deck ran on 113 of the 561 windows of the die, and 74,473
  markers in 15 rules that stock blocks also break were not judged. ASAP7
  has no LVS deck here, so the GDS's metal and vias were traced to the
  cells' pins instead.
* Equivalence of the final netlist with the RTL is a full proof except for
  2,069 of 70,885 compare points in the aggregation products, which rest
  on 20,000 random cycles.
* The clock tree's targets of 60 ps of skew and 400 ps of insertion are
  the specification's own. The requirements ask for a balanced tree only.
* Timing at the top was not run. The block's hold slack at FF is 7.1 ps, and
  flat timing at a top can read hold inside a block a few ps worse than the
  block alone, so the top should time the instances flat with the
  delivered netlist and parasitics.
