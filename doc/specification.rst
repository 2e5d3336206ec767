Muntin-DNR specification
========================

Muntin-DNR is the noise filter of one camera pipe. It takes 10-bit luma in
stripes of up to 256 pixels and denoises it in two passes over 8x8 patches
of the discrete cosine transform. Pass 1 hard-thresholds the noisy patches
and averages them into a pilot image. Pass 2 transforms the noisy and the
pilot patch at the same place, scales each noisy coefficient by a Wiener
gain taken from the pilot, and averages the result into the output. Both
passes run at once on different lines of the same stripe and share four
transform lanes and one coefficient register file.

The block is ``dnr``, hardened flat in ASAP7 with one clock, ``core_clk``,
at 1.125 GHz (889 ps). It takes one pixel every 16 cycles (70.3 Mpixel/s)
and emits each denoised pixel exactly 15 stripe lines after the noisy pixel
at the same place. What is seen at the ports is specified in the
interface description (Muntin-DNR interface). This page gives the function,
the arithmetic, the structure behind it and the physical plan.

Operation
---------

Stripes and lines
~~~~~~~~~~~~~~~~~

A frame is one stripe of W columns and H lines, W even from 32 to 256 and H
from 16 to 4095. The upstream stage cuts the image into stripes that
overlap by 14 pixels on each side. Every output pixel depends on the input
pixels within 14 columns and 14 lines of it, and pass 1 places its patches
on every second column counted from the stripe's own column 0. For columns
14 to W - 15 of a stripe that starts at an even column of the image, the
result therefore equals the result of processing the whole image without
stripes, and the overlap is discarded downstream. Stripes of even width
whose 14-pixel overlaps start from image column 0 all start at even
columns; a stripe aligned to the image's right edge may not.

Patch geometry
~~~~~~~~~~~~~~

A patch is named by its top-left pixel (x0, y0) and covers x0 to x0 + 7 and
y0 to y0 + 7. Pass 1 places a patch on every line y0 = 0 to H - 8 and every
second column x0 = 0, 2, ... W - 8. Pass 2 places one on every line and
every column x0 = 0 to W - 8. Every pixel is covered at least once, 32
times by pass 1 and 64 times by pass 2 away from the stripe's edges.

Latency
~~~~~~~

Pass 1 can finish pilot line y once input line y + 7 has arrived, because
the last pass-1 patch covering line y starts there. Pass 2 needs pilot
lines up to y + 7 to finish output line y, so it needs input line y + 14.
The block emits output line y during input line y + 15, one line later,
which leaves a whole line for the transform pipeline and the output
divide. After the frame's last line the block runs 15 flush lines of slots
without input to emit the last 15 output lines. The latency is therefore
15 lines for any W and H, and is exactly 15 W I + D cycles at the rated
interval I = 16 with the block delay D = 15.

Throughput
~~~~~~~~~~

A 2D transform is eight row transforms and eight column transforms. Pass 1
costs a forward and an inverse 2D transform every second column, 16 one-
dimensional transforms a pixel. Pass 2 costs a noisy forward, a pilot
forward and an inverse every column, 48 a pixel. With 64 one-dimensional
transforms a pixel and four lanes that each do one a cycle, the pixel
interval is 64 / 4 = 16 cycles, 70.3 Mpixel/s at 1.125 GHz. Nine stripes of
256 pixels cover 1920 columns with their overlap, and at 1080 lines and
25 fps, with 15 flush lines a stripe, they need
9 x 256 x 1095 x 25 = 63.1 Mpixel/s.

Arithmetic
----------

Every step below is coded bit for bit in the reference model
(``model/dnr_model.py``), which is the arbiter where a sentence here is
unclear.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Format
     - Rule
   * - pixel, pilot, output
     - 10-bit unsigned
     -
   * - DCT constant C(k, n)
     - 12-bit signed
     - round(4096 c(k) cos((2n + 1) k pi / 16)), c(0) = 1/sqrt(8), c(k) = 1/2
   * - 1D forward
     - 14-bit signed
     - X(k) = sum over n of C(k, n) x(n), divided by 4096
   * - 1D inverse
     - 14-bit signed
     - x(n) = sum over k of C(k, n) X(k), divided by 4096
   * - rounding of each 1D pass
     -
     - half away from zero, then saturation to -8192 .. 8191
   * - 2D forward
     -
     - rows first, then columns
   * - 2D inverse
     -
     - columns first, then rows
   * - patch mean
     - 10 bits
     - (sum of the 64 pixels + 32) / 64, rounded down
   * - noise table
     - 64 x 14 bits
     - variance, indexed by mean / 16
   * - gain table
     - 64 x 8 bits
     - Wiener gain, 255 stands for 1
   * - lambda
     - 8 bits
     - threshold multiplier in eighths
   * - patch estimate
     - 10 bits
     - inverse result clipped to 0 .. 1023
   * - sums
     - 21 bits and 11 bits
     - weighted sum of estimates, sum of weights
   * - output divide
     - 10 bits
     - (2 sum + weights) / (2 weights), rounded down

The DC constant is 1448, and the orthonormal scaling keeps the coefficient
range within 14 bits.

Coefficient range
~~~~~~~~~~~~~~~~~

The gain unit keeps a forward coefficient in 13 bits (subsection Gain
unit), so on 10-bit pixels every AC coefficient must stay within -4096 to
4095 and DC within 0 to 8191. We take the exact range from the lane's own
arithmetic rather than from trials.

A 1D pass is a sum of constant products, rounded once at the end. The lane
splits the sum into butterflies, even and odd products and two halves of
each odd sum, but for inputs in range none of these words overflows its
width, so the pass forms exactly the sum of C(k, n) x(n) before rounding.
That sum rises with x(n) where C(k, n) is positive and falls where it is
negative. Rounding half away from zero is monotone (its bias changes at
zero, where -1 and 0 both round to 0), and so is saturation. Each
coefficient is therefore largest when every input sits at the top of its
range where C(k, n) > 0 and at the bottom where C(k, n) < 0, and smallest
the other way round.

The 2D forward transforms the rows first. Each row has its own pixels, so
pass-1 coefficient k of one row takes its range whatever the other rows
hold. Pass 2 transforms column k of the pass-1 result, so its input at
position n ranges over pass-1 coefficient k's range, and its extremes come
from the ends of that range by the same argument. Every extreme is reached
by a patch, so the ranges below are exact, not bounds.

.. list-table:: Pass 1 on pixels 0 to 1023
   :header-rows: 1

   * - coefficient k
     - 0
     - 1, 3, 5, 7
     - 2, 6
     - 4
   * - range
     - 0 to 2893
     - -1311 to 1311
     - -1337 to 1337
     - -1447 to 1447

.. list-table:: Pass 2, largest magnitude of coefficient m of column k
   :header-rows: 1
   :stub-columns: 1

   * -
     - k = 0
     - k = 1, 3, 5, 7
     - k = 2, 6
     - k = 4
   * - m = 0
     - 0 to 8182 (DC)
     - 3708
     - 3781
     - 4092
   * - m = 1, 3, 5, 7
     - 3708
     - 3361
     - 3427
     - 3709
   * - m = 2, 6
     - 3780
     - 3426
     - 3494
     - 3781
   * - m = 4
     - 4091
     - 3708
     - 3781
     - 4092

Every AC range is symmetric, so AC stays within -4092 to 4092, three codes
inside its field, and DC within 0 to 8182. The largest AC comes from
stripes two pixels wide at full swing: the row 1023, 0, 0, 1023, 1023, 0,
0, 1023 gives 4 x 1023 x 1448 / 4096 = 1446.6, rounded to 1447, and eight
such rows give 8 x 1447 x 1448 / 4096 = 4092.3 in coefficient 0 of column
4. Coefficient 2 of column 0 (3780) and coefficient 0 of column 2 (3781)
differ by one because each pass rounds.

``scripts/lane_range.py`` computes these ranges from ``rtl/dnr_lane.v``,
word by word with the RTL's widths, and fails when a word would overflow or
a coefficient leaves its field. The proof ``lane_range`` (Verification,
section Proofs) shows the lane's results within them.

Inverse range
~~~~~~~~~~~~~

The inverse takes back what the gain unit leaves of each coefficient. The
threshold keeps a coefficient or sets it to 0, and a Wiener product is
never larger than its noisy coefficient, because g + (g >> 7) is at most
256 and the product is rounded after a shift by 8. Every operand of the
column pass therefore lies between 0 and its forward coefficient. For any
14-bit operands none of the inverse's words overflows, so the lane forms
exactly the model's sum of C(k, n) X(k) and rounds and saturates it as the
model does.

Taken over the forward ranges coefficient by coefficient, the way the
forward ranges are found, the column pass reaches -10,117 to 11,561 before
saturation. The saturation can then act, every row-pass operand spans the
whole 14-bit field, and the row pass reaches -21,644 to 21,643. A patch
stays far inside these ends, because the eight coefficients of a column
come from the same eight pass-1 values. We therefore also bound the column
pass from the pass-1 ranges: each forward result lies within half a unit
of its exact sum, and each operand is any value between 0 and its forward
result, which covers both the threshold and every gain. Over all 256 ways
of keeping or zeroing the eight operands, the column pass stays within
-2,590 to 4,035 and the row pass, on those ranges, within -6,401 to 6,912.
Neither pass reaches the saturation on a legal input, and the saturation
arms stay unused.

``scripts/inverse_range.py`` computes both sets of ranges from
``rtl/dnr_lane.v`` and ``rtl/dnr_gain.v``. It checks the lane's sums
against the model's constants, its rounding and saturation against the
model's for every 16-bit value, and the gain unit's product for every gain
and coefficient. It fails when a word can overflow or a rule differs from
the model. The proof ``inverse_range`` shows on one lane that each value
before saturation stays within these ranges, for the column pass and for
both row-pass ranges, and that the saturated result equals the model's
rounding and clamp of the lane's sum. The bound of the column pass from the
pass-1 ranges is computed by the script and not proved on the RTL.

Pass 1
~~~~~~

The threshold of a patch is T = (lambda x isqrt(variance)) / 8, rounded
down, with the variance read from the noise table at the noisy patch's
mean. A coefficient is kept when its magnitude is at least T, and DC is
always kept. With N kept coefficients the patch weight is
max(1, 64 - N), from 1 to 63. The patch mean is known ahead of the forward
transform, so the look-up, the square root and the multiply run in a
pipelined side path and the comparators see a ready threshold.

Pass 2
~~~~~~

The variance is read at the pilot patch's mean. Each coefficient's gain
index comes from the pilot coefficient P by leading-one detection and
normalization, the way the thesis on a 32-bit floating-point DSP ALU
(Research on the ALU of a 32-bit Floating-point DSP Processor and its IP
Core Design, chapter 3) finds the leading one before it normalizes a sum. With
L(v) = 4 e + m, where e is the position of the leading one of v and m the
two bits below it, the index is ::

   index = clamp(2 L(|P|) - L(max(variance, 1)) + 32, 0, 63)

and 0 when P is 0. So each step of the index is a quarter octave of the
ratio P^2 / variance, and index 32 is a ratio of 1. The noisy coefficient
is multiplied by g + (g >> 7), where g is the table entry, which turns 255
into exactly 1, and is rounded half away from zero after a shift by 8. The
patch weight is max(1, 31 - (sum of the 64 gains) / 512), from 1 to 31.

Aggregation and divide
~~~~~~~~~~~~~~~~~~~~~~

Each estimate is clipped to 0 .. 1023 before it is weighted. A pixel then
collects at most 32 x 63 x 1023 = 2,062,368 in pass 1 and
64 x 31 x 1023 = 2,029,632 in pass 2, both below 2^21 = 2,097,152, and
weight sums of at most 2,016 and 1,984, below 2^11. The output divide is
a shift-and-subtract division, one quotient bit a cycle as in the
shift-and-add iterations of the thesis on exponential functions (Research
on the Algorithms and Hardware Implementation of Floating-point
Exponential Functions, chapter 3), 11 quotient bits over 11 cycles, the
last of which rounds.

Structure
---------

.. list-table::
   :header-rows: 1

   * - Instance
     - Module
     - Contents
   * - ``u_rst``
     - ``dnr_reset_sync``
     - two-flop reset synchronizer
   * - ``u_in``
     - ``dnr_input``
     - input registers, packet parser, frame state, skid register, slots
   * - ``u_cfg``
     - ``dnr_config``
     - frame registers, noise and gain tables in flops
   * - ``u_lb``
     - ``dnr_line_buffer``
     - line-buffer RAMs, pass-1 and pass-2 pixel windows, jobs
   * - ``u_core``
     - ``dnr_core``
     - the transform core: ``u_sched``, ``gen_lane[0..3].u_lane``,
       ``u_rf``, ``u_gain``
   * - ``u_agg1``, ``u_agg2``
     - ``dnr_aggregate``
     - windows of sums, ring RAMs, divider
   * - ``u_out``
     - ``dnr_output``
     - output registers and ``out_err``

The lanes, register file and gain unit sit in one module, ``dnr_core``,
because they share the 32-cycle schedule and exchange 448 bits a cycle each
way. The core's operation is given in section Transform core, and the
stream side's in section Stream side.

Memories
~~~~~~~~

All six memories are ``fakeram_256x128`` of the ASAP7 platform (16.72 x
84 um, one read-write port, no write mask). Every access goes through
``dnr_sram``, and a read is captured in the cycle after it. The platform's
Verilog model ORs a write into the old word, so the project has its own
model (``sim/fakeram_256x128.v``), in which a write replaces the word, a
disabled RAM returns X and an unknown address or write enable corrupts the
array. Every simulation and the sign-off use it. The Liberty view is typical
only, so the RAMs' timing carries a 10% derate and figures that rest on it
are estimates.

Reset
~~~~~

``rst_n`` enters a two-flop synchronizer on its D input. The synchronizer
has no asynchronous clear, so assertion and release both reach the block as
a synchronous signal, timed like any other, and no register sees reset in
one cycle while its neighbour does not. The block is in reset from edge
a + 2 through edge b + 1, as the interface's section Reset defines them, so
the minimum pulse is two cycles of a running ``core_clk``. Every
control register (valid bits, counters, state, RAM addresses and enables,
frame registers and tables) resets synchronously through D. Data registers
that valid bits guard carry no reset. The tables load from the input
unit's table value, which the first reset edge clears, so they clear at
the second. The synchronizer's two flops stay outside the scan chains.

Clock gating
~~~~~~~~~~~~

``dnr_clock_gate`` wraps ``ICGx1_ASAP7_75t_R`` with its test enable on
``scan_en``. Each lane, each register-file bank, each pixel window and
each window of sums has its own gate. A register group that loads only
now and then has a gate in place of a load enable, because the kit's flop
has no enable and each bit would otherwise need a hold multiplexer. The
configuration has one gate for each gain entry, two for each noise entry
(its low and high bits come in separate payload words) and one for the
frame registers. The input unit gates the slot position and the slot
outputs, and the line buffer each queue word, each RAM's write data, the
captures and the pass-2 staging pairs. The gates of the aggregation units
are listed in the aggregation's own section. A gated register either has
no reset or its gate is forced on while the block is in reset.

Each RAM is clocked through a gate of its own, enabled by its chip enable,
because the macro draws its clock-pin energy on every edge whether it is
enabled or not. The test enable of these six gates is tied low. The RAMs
are on no scan chain, so shift needs no edge at them.

Scan
~~~~

No ASAP7 scan flop has a reset pin, which is why every register resets
through D. After the floorplan every flop but the synchronizer's two is
swapped to ``SDFHx1``, and after a first placement they are stitched by
location into 16 chains of about equal length between ``scan_in[i]`` and
``scan_out[i]``. ``SDFHx1`` has only an inverted output, so each chain
inverts at every stage, and the scan shift test accounts for it. Shift runs
at 200 MHz with ``scan_en`` at 1, which also opens every clock gate but the
six in front of the RAMs.

Physical plan
-------------

Outline and floorplan
~~~~~~~~~~~~~~~~~~~~~

The outline is a 2:1 rectangle, long axis west to east. It was sized for
50% utilization (standard cells and macros over the core) at the start,
from release 1.0's netlist (section RTL freeze), and kept after release
1.1's area recovery. The netlist fills 42.9% of the core at the floorplan
in the 1.125 GHz grade and 42.8% in the 1.25 GHz grade, so the
requirements' 50% at the start is missed. The locked limits fix the die
area at 54,252 um2, so the outline stays: the floorplan check fails on
the miss, and the sign-off's pending list gives it as open under
floorplan-utilization. The data flow runs west to east. The two line-buffer RAMs stand at the west
end, one against the north edge and one against the south edge, offset in
x, with their pins facing east. Each pair of RAMs of sums faces its pins
across a channel that holds its window, pass 1 toward the north-east and
pass 2 toward the south-east. Input logic and pixel windows fill the space
east of the line buffer, the transform core sits in the middle, and the
output logic at the east edge. The RAMs stand unturned, because their 267
pins lie on M4, a horizontal layer, along one 84 um edge, and only a
vertical pin edge is reached by preferred-direction M4.

Release 1.1 keeps this outline, the pins, their order and the macro
places. The recovery gave no reason to move them: the breakdown of run
recovery-01 found the area in the logic, not in the floorplan. Its
standard cells take 17,192 um2 against 20,421, so the utilization falls
from 54.6% to 48.5%. The placement density stays at 0.60, and the freed
room stays as free rows around the cell groups. The worst setup paths of
the release layout run inside the gain unit (noisy staging to the product
stage) and the lanes' first stage, through about 20 cells with short
wires. The congestion map of global routing has one spot above the
router's easy fill (119%, with 0.4% of the die above 100%), over the west
edge of the pass-2 RAM ``u_agg2.u_ram0`` at the south edge of the die, and
it routes without a violation. Spreading the cells would
lengthen their wires and their power without shortening those paths.

Compact derivative
~~~~~~~~~~~~~~~~~~

The compact derivative (``make GRADE=compact``) is the same netlist at
889 ps on a 2:1 outline of 278.64 x 139.32 um (38,820 um2), with the core
1.08 um inside it (276.48 x 137.16 um). The outline was sized for 70% of
release 1.0's frozen netlist, its RAMs and tap room, the same sum that gave
the standard outline at 50%. The frozen netlist of release 1.1 fills 60.0%
of the core at the floorplan, which misses the 70% by the same cause and
is listed with the grades' miss, and 68% after routing. The pins keep their
edges and release 1.3's order on each edge. The west pins sit below the
north line-buffer RAM, the east pins above the south-east RAM at release
1.3's height, and the north pins at release 1.3's share of the core's
width (``scripts/fit_pin_places.py`` writes the table).

The RAMs keep release 1.3's arrangement and orientations, and the north
and south RAMs still overlap in height (84 um each in a 137.16 um core), so
every RAM needs its own span of x. The places below are the RAMs' lower left
corners in um from the die's lower left corner.

.. list-table::
   :header-rows: 1

   * - RAM
     - Place
     - Orientation
     - Pins face
   * - ``u_lb.u_ram0``
     - 1.08, 54.24 (north-west corner)
     - MY
     - east
   * - ``u_lb.u_ram1``
     - 23.80, 1.08 (south edge)
     - MY
     - east
   * - ``u_agg1.u_ram0``
     - 140.68, 54.24 (north edge)
     - MY
     - east
   * - ``u_agg1.u_ram1``
     - 181.40, 54.24 (north edge)
     - R0
     - west
   * - ``u_agg2.u_ram0``
     - 204.12, 1.08 (south edge)
     - MY
     - east
   * - ``u_agg2.u_ram1``
     - 260.84, 1.08 (south-east corner)
     - R0
     - west

Against release 1.3, three spans of x got narrower and one wider, so that
the transform core has 94 um of width between the line buffer and the
pass-1 pair, against 76 um with release 1.3's channels on this outline.

.. list-table::
   :header-rows: 1

   * - Span
     - Release 1.3
     - Compact
     - Reason
   * - line-buffer channel
     - 20 um
     - 6 um (the two halos)
     - the west pocket is kept empty, and the channel only carries wires
   * - pass-1 channel
     - 30 um
     - 24 um
     - the pass-1 window fits, and its channel showed no hot spot
   * - gap between the pairs
     - 20 um
     - 6 um (the two halos)
     - the gap held no cells that needed it
   * - pass-2 channel
     - 30 um
     - 40 um
     - with 24 um the pass-2 window spilled west of ``u_agg2.u_ram0``, and
       its reads crossed that RAM on M6, the one horizontal layer above
       it, which left 56 shorts after detailed routing

The corner south of ``u_lb.u_ram0`` and west of ``u_lb.u_ram1`` (the west
pocket, 19.7 x 51.2 um) is closed by the two RAMs and the die's edges.
Global placement put part of a lane in it, whose paths then crossed the
south line-buffer RAM and missed by 90 to 170 ps at global route. Global
placement therefore keeps the pocket empty behind a placement blockage,
which is taken away before legalization, so that repair and the tree can
use it. The configuration tables were tried in the pocket instead, and its
mouth overflowed.

The line-buffer logic, the register file and the gain unit fill the middle
of the core (x from about 44 to 133 um, y from 40 to 100 um), with two
lanes to the north-west of them and two to the south. The 240-bit column
words leave ``u_lb.u_ram1`` at its east edge and ``u_lb.u_ram0`` through the
6 um channel, and run 10 to 60 um east and north or south to the lanes,
crossing no RAM. The pass-1 window sits in its channel and below its pair,
which stands against the north edge, so the estimates enter the channel
from the south. The pass-2 window fills its 40 um channel and the rows
north of its pair, and the read-modify-writes of both pass-2 RAMs stay in
that channel. The configuration registers spread along the north edge and
the output logic stands near the east edge above the pass-2 pair. Run
record compact-01 gives the trials, the congestion map and the slack at
placement.

RTL freeze
~~~~~~~~~~

The RTL of release 1.1 is frozen at commit ``84371f0``, before the layout's
closure started. It takes area and power out of release 1.0's RTL, which
was frozen at commit ``54bfcc3``, without changing what the block does at
its ports (run record recovery-02). Later RTL changes need a reason from a
report, a review or a failing test. Commit ``f6b1ea0`` changed the reset
synchronizer's header comment only, and the synthesized netlist stayed
byte-equal (run record scan-enable-01). The outline, the pins and the macro
places stay those of release 1.0. The outline was fixed from release 1.0's
frozen netlist: 17,607 um2 of cells, 8,427 um2 of RAMs and room for a tap
every 25 um of each row, at 50% utilization, give a core of 327.24 x
162.54 um inside a die of 329.40 x 164.70 um (54,252 um2), with a margin of
1.08 um on each side.

Clock and power
~~~~~~~~~~~~~~~

``core_clk`` enters on the north edge, and one balanced tree serves the
flops and the clock gates, including the six in front of the RAMs. Signals route on M1 to
M7. The grid has rails on M1 and M2, straps on M5 and M6 over the core and
the macros, and the block's supply pins on an M8 and M9 mesh. The static
drop must stay within 2% of each rail with each RAM taken as 3 mW over its
footprint. Rows stop at each RAM's halo while the M5 straps keep their
5.4 um pitch, so a rail could end up to 5.4 um past its last via stack.
Each such row end that lies more than 1.5 um from a strap gets an M5
strap pair of its own 0.3 um inside the row.

The tree is held to its own targets, measured over the registers and the
six RAM clock pins together at the slow corner: at most 60 ps of skew and
400 ps of insertion delay. The RAMs hang on the register tree, because a
separate macro tree clocked them up to 45 ps late. Each RAM's clock gate
takes its clock from the net that drives the nearest register leaf buffer,
so the gate stands in for a leaf buffer and the RAM sees the clock at the
level of the registers. After the tree is built each scan chain is
regrouped by clock leaf, with its members and length unchanged, so that
fewer shift paths cross between leaves and need hold buffers.

Every input port except ``core_clk`` gets one buffer at its pin, added as
a ``BUFx4`` before timing-driven placement and sized by repair after it. On
the scan inputs, hold repair later puts its delay buffers in that place,
and shift mode has no timing view. The wire into the block is then timed inside the block, and the
timing view's pin load is one buffer input. Without the buffer the view
carried the whole input net as the pin's load, and a driver outside the
block was slower on that lumped load than on the real wire, so the view
read input hold up to 12 ps better than the flat block at SS (run record
handoff-03). For the same reason the root buffer of the clock tree is moved
to the ``core_clk`` pin once the tree is built.

Extraction
~~~~~~~~~~

The layout flow extracts the routed wires with its own extractor and the
kit's rules, for the timing ECO and the final reports.
The sign-off extracts the same DEF again with a different extractor and
the same rules. On release 1.1 the flow read 9.8% more capacitance in
total, 1.16 times the sign-off's at the median net, and 11.5 ps less setup
slack at SS. The difference was broken down on that layout by routing
layer, net length and coupling (run record extraction-01):

* Resistance agreed within 0.4% on every layer.
* The flow grounds the coupling to wires on other layers and keeps only
  same-layer neighbours as coupling, so its grounded part was 58% larger
  and its coupling part 44% smaller. Timing reads both as load, so only the
  sum matters for the timing views and the flow's timing.
* Per um of wire the flow read 23% more on M2, 7 to 10% more on M3 to M5,
  the same on M6 and 5% less on M7. The extra comes from the layers below
  and above a wire: with no such context both extractors agree to within
  a uniform 12% on M2 to M5. M2 runs over the cells' M1 pins, so short
  nets, which are mostly M2 and vias, read 19% more and nets over 200 um
  read 2% less.

The flow therefore scales the capacitance tables of each routing layer in a
copy of the rules that each layout stage writes for itself. Each factor is
the sign-off's capacitance per um of the layer over the flow's, fitted by
least squares over all nets of release 1.1 against their length on each
layer and their via count, and refined once on the scaled rules:

=====  ======
Layer  Factor
=====  ======
M2     0.806
M3     0.910
M4     0.931
M5     0.935
M6     1.004
M7     1.046
=====  ======

With the factors the flow's total capacitance on release 1.1 was 0.8% above
the sign-off's, the median net ratio 1.014, and the flow's worst setup and
hold at SS and FF within 4 ps of the sign-off's. The via term of the fit
stays 21% high and short nets 2.5% high, because no rule scales a via.
``make check-handoff`` holds it within 3% of the sign-off's in total and
at the median net. The delivered SPEF and the timing views are not taken
from it but from the sign-off's own extraction, because single nets still
differ by up to 20%, which moved input paths by up to 10 ps. Estimates
before routing keep the platform's wire values: estimates from the scaled
rules missed setup by 1.9 ps after the ECO, because global routes read
lighter than the final wires.

Size
~~~~

The block is built with four lanes, the smallest setting. The requirements
name about 50,000 cells, and the unit estimates of the plan add up to about
60,000. Trial synthesis of the full RTL at four lanes measured 128,202 cells
(run synth-01), and the frozen netlist has 123,145 (runs synth-02 and
signoff-02). The planned size is corrected to that measurement, about
125,000 cells at four lanes, with no function added or removed. The
sign-off's size check passes at this count.

The table splits the frozen netlist of run signoff-02 by unit. A flop
belongs to the unit of its instance name, and a gate to the unit of the
nearest flop, RAM or clock gate that it feeds, so a cone shared by two
units is counted once, in the nearer one. The table is written by
``scripts/cell_breakdown.py`` from the synthesized netlist. The six RAMs are
macros and are not counted.

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Unit
     - Cells
     - Flops
     - Inverters at a flop
     - Share
   * - pass-2 aggregation (``u_agg2``)
     - 25,962
     - 5,130
     - 2,833
     - 21.1%
   * - pass-1 aggregation (``u_agg1``)
     - 25,378
     - 4,928
     - 2,559
     - 20.6%
   * - four lanes (``u_core.gen_lane``)
     - 39,486
     - 3,724
     - 2,926
     - 32.1%
   * - gain unit (``u_core.u_gain``)
     - 13,479
     - 2,783
     - 423
     - 10.9%
   * - line buffer (``u_lb``)
     - 9,449
     - 3,323
     - 2,938
     - 7.7%
   * - configuration and noise tables (``u_cfg``)
     - 4,783
     - 1,437
     - 1,458
     - 3.9%
   * - coefficient register file (``u_core.u_rf``)
     - 2,254
     - 1,792
     - 452
     - 1.8%
   * - rest of the core (schedule, tags, estimate staging)
     - 1,180
     - 412
     - 84
     - 1.0%
   * - input, output, reset synchronizer and port logic
     - 1,174
     - 347
     - 153
     - 1.0%
   * - total
     - 123,145
     - 23,876
     - 13,826
     -

Three things make up most of the difference from the plan:

* Each aggregation unit keeps its window in flops and gives every window
  cell its own adder and step multiplexer, so the two units hold 42% of the
  cells, about 51,000 against the 12,000 of the unit estimates.
* Each lane carries 28-bit intermediates and 16 constant products, so the
  four lanes come to about 39,500 cells against the estimated 18,000.
* The only scan-capable flop type has an inverted output, and registers
  keep their polarity, so 13,826 inverters (11% of the cells) sit on a
  flop's D or output.

Five lanes would add about 10,000 cells and need a 64-cycle schedule that
this specification does not have, so LANES stays at 4, which gives the
16-cycle interval.

Release 1.1 takes area and power out of the block without changing its
function, outline, pins, clock or timing targets. Its goals follow from the
breakdown of release 1.0 in run recovery-01 and stand in the sign-off
configuration as goals on three figures of the sign-off run:

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 36

   * - Figure
     - Release 1.0
     - Goal
     - Derivation
   * - synthesized cells
     - 123,145
     - 104,600
     - 15% below. Shared window adders (about 9,700 cells) and clock gates
       in place of the 6,091 hold multiplexers give about 15,800. The rest
       must come from the lanes, so no lower goal is set.
   * - cell area (um2)
     - 20,421
     - 18,380
     - 10% below. Those changes take about 1,840 um2 of synthesized area,
       and the placed area was 16% above the synthesized area, so the goal
       includes the spare cells (about 1%) and leaves no further margin.
   * - power at the workload (mW)
     - 70.49
     - 58.0
     - 18% below, more than the 10% asked. Each RAM is enabled in 4.8% to
       15.3% of the workload's cycles, while its view charges clock-pin
       energy at every edge, so a clock gate opened by ``ce`` takes about
       16.6 mW at the view's figures. The goal keeps about 4 mW of that as
       margin for the gates and the estimate.

The RAM figures rest on the RAMs' typical-only view and are estimates.

Release 1.1 meets the three goals with 104,536 synthesized cells, 17,192.4 um2
of cell area, 1.26% of it spare cells, and 41.7 mW at the workload (run
record release-1.1). The RAM clock gates took 16.7 mW, as the derivation
estimated. The other clock gates, the smaller logic and the thin cells took
another 12.2 mW, 7.1 mW of it in the registers.
The unit table above is that of release 1.0's frozen netlist, and run
record recovery-02 gives release 1.1's cells by unit and cause.

Timing
~~~~~~

At the slow corner (SS, 0.63 V, 100 C) a stage has about 700 ps of logic
and wire after clock-to-output, setup, the 27 ps uncertainty and the 5%
derate. Every input is registered at the west edge and every output comes
straight from a register at the east edge, because the 400 ps input delay
leaves under 490 ps and the 356 ps output delay leaves about 530 ps.

The block also comes in a 1.25 GHz grade (``make GRADE=1250``), built from
the same RTL, constraints and layout scripts with ``core_clk`` at 800 ps.
A stage then has about 610 ps, the inputs under 400 ps and the outputs
about 440 ps. The port delays stay the same in picoseconds, and the north
budgets stay at 40% of the period. The grade synthesizes at its own period,
and like the default grade it takes release 1.2's pins from a table, so
that it fits the same slot.
After routing, in every build, each SLVT logic cell with 15 ps or more of
setup slack goes back to its LVT twin if the worst path through it keeps
15 ps in the flow's own timing. That margin is about 2% of the period at
800 ps. The recovery brings many paths close to it, and single nets still
differ from the sign-off's extraction by up to 20% (section Extraction),
so the sign-off reads the worst setup path some 6 ps below the flow (run
record speed-01). From release 1.4 the default grade and the compact
derivative run the same recovery.

Transform core
--------------

The transform core (``dnr_core``, instance ``u_core``) does all the DCT
arithmetic of the block. The stream side hands it one job per 32-cycle
period: a pass-1 patch and the two pass-2 patches A and B, which lie one
column apart. The core returns each patch's clipped estimate in two halves of
four rows, with its weight and the job's tag. Four lanes, a coefficient
register file of 16 entries and the gain unit work through a fixed table of
32 issue slots that repeats every period, so the core has no stall and no
handshake. The arithmetic is the specification's (section Arithmetic) and the
reference model is bit-exact to it.

Operation
~~~~~~~~~

A free-running phase counter (0 to 31) starts at 0 when reset ends and never
pauses. The job's valid bits and tag are sampled at the rising edge that ends
phase 31, which we call the boundary, and cycle 0 of the job is the phase 0
that follows. The windows (``p1_window``, ``p2_noisy``, ``p2_pilot``) are read
directly in the issue cycles of the forward first passes, all of which fall
within cycles 0 to 31, so the stream side must hold them stable through that
period. Because patch B lies one column to the right of patch A, each lane
picks each of its nine pass-2 window columns once (noisy or pilot, low or
high half), and element e of the lane then takes column e for patch A or
column e + 1 for patch B.

A job is eight 2D transforms. We name them as follows.

======  =====================================================
name    transform
======  =====================================================
P1F     pass-1 forward of the noisy patch
P1I     pass-1 inverse of the thresholded coefficients
PA, PB  pass-2 forward of the pilot patch A or B
NA, NB  pass-2 forward of the noisy patch A or B
IA, IB  pass-2 inverse of the Wiener coefficients of A or B
======  =====================================================

Each 2D transform is four issues of one cycle each, the first pass in two
halves (F0, F1) and the second pass in two halves (S0, S1). In every cycle all
four lanes take the same issue, lane k working on row or column k of half 0
or 4 + k of half 1. A forward transform takes rows first and an inverse takes
columns first, as in the model. The table overlaps consecutive jobs, so an
issue belongs either to the job taken at the last boundary (job 0) or to the
one before it (job 1).

Schedule
~~~~~~~~

The table is ``rtl/dnr_schedule_table.vh``. The columns below give the issue
of each phase, the job it belongs to, the bank it reads, the bank written by
the issue that leaves the lanes in that phase, the column in the index stage
of the Wiener path, and the number of live register-file entries (an entry
is live from the cycle it is written through its last read).

=====  ======  ===  ====  =====  ======  ====
phase  issue   job  read  write  Wiener  live
=====  ======  ===  ====  =====  ======  ====
0      PA F0   0          P1I 1          8
1      PA F1   0          IA 0           12
2      NA F0   0          IA 0   B0      16
3      IA S0   1    0            B1      16
4      IA S1   1    0            B2      16
5      P1I S0  1    1     PA 0   B3      12
6      P1I S1  1    1     PA 0   B4      16
7      NA F1   0          NA 1   B5      12
8      PA S0   0    0            B6      12
9      PA S1   0    0            B7      12
10     P1F F0  0                         4
11     P1F F1  0                         4
12     IB F0   1          NA 1           8
13     IB F1   1                         8
14     NA S0   0    1                    8
15     NA S1   0    1     P1F 0          12
16     PB F0   0          P1F 0          8
17     PB F1   0          IB 1           12
18     NB F0   0          IB 1   A0      16
19     IB S0   1    1            A1      16
20     IB S1   1    1            A2      16
21     P1F S0  0    0     PB 1   A3      12
22     P1F S1  0    0     PB 1   A4      16
23     NB F1   0          NB 0   A5      12
24     PB S0   0    1            A6      12
25     PB S1   0    1            A7      12
26     P1I F0  0                         4
27     P1I F1  0                         4
28     IA F0   0          NB 0           8
29     IA F1   0                         8
30     NB S0   0    0                    8
31     NB S1   0    0     P1I 1          12
=====  ======  ===  ====  =====  ======  ====

Patch B repeats patch A exactly 16 cycles later, and pass 1 fills the slots
between them. The sources of an issue are fixed by its kind. A forward first
pass reads rows of its window, a second pass reads the register file, P1I's
first pass takes the thresholded columns straight from the lane outputs, and
IA and IB's first passes read the gained columns that the Wiener path has
staged.

The bank map follows from the table. A transform holds its bank from its
first write to its last read.

====  ===========================================================
bank  transforms and the cycles they hold it
====  ===========================================================
0     PA 5 to 9, P1F 15 to 22, NB 23 to 31, IA 33 to 36
1     NA 7 to 15, PB 21 to 25, P1I 31 to 38, IB 49 to 52
====  ===========================================================

The plan ran each patch's noisy and pilot second passes back to back. We
found no table with the five-cycle lane latency in which patch B repeats
patch A and the second passes run back to back, so the noisy second pass
follows the pilot one by six cycles. The Wiener path starts with the pilot column alone (it only needs the
noisy coefficient two stages later), which keeps the staging within the plan.

Estimates leave the core in these cycles after the boundary that took the
job.

==========  ======  ==========================
estimate    cycles  phase of the next period
==========  ======  ==========================
pass 2, A   41, 42  9 (half 0), 10 (half 1)
pass 1      43, 44  11, 12
pass 2, B   57, 58  25, 26
==========  ======  ==========================

Every estimate of a job arrives within 58 cycles of its boundary and all of
them within 18 cycles of each other, so jobs never overtake.

Why the table meets every rule
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The script ``scripts/check_schedule.py`` reads the table from the RTL and
checks each rule below. It exits non-zero and names the rule when one is
broken. ``tests/cases/schedule_broken.vh`` is a copy with IA moved into bank
1, where it meets P1I, and
``scripts/check_schedule.py tests/cases/schedule_broken.vh --expect-failure``
shows that the script catches it.

* Every phase issues exactly one half pass, so the lanes never idle, and each
  of the 32 issues of a job appears once.
* A second pass reads at least one cycle after the last write of its first
  pass (issue plus 5), so every read sees a committed entry without a bypass.
  The tightest cases are IA and IB, which read in the cycle right after their
  last write (IA writes its second half in cycle 34 and reads it from cycle
  35).
* Each bank holds one transform at a time (see the bank map). Since a
  transform fills a whole bank, at most 16 entries are live, and the live
  column shows the count.
* Each cycle has at most one issue and one write-back, so at most four
  entries are written and four read.
* The forward first passes read their windows in cycles 0 to 31.
* P1I's halves issue exactly when P1F's thresholded columns leave the lanes
  (cycles 26 and 27).
* The Wiener path takes one column per cycle (16 of the 32 phases) and each
  of its columns finds its pilot column staged, its noisy column staged two
  cycles later, and its variance ready. IA and IB issue their first-pass
  halves in consecutive cycles after their last gained column is ready.
* No staging column is written by one patch before the other patch has read
  it (see the occupancy below).
* The pass-1 threshold, the variance codes and the weights are each ready
  before their first use and held until their last, before the next job's
  value replaces them.
* Every issue leaves the lanes before cycle 64, because the core holds the
  valid bits and tags of two jobs only.

Gain unit occupancy
~~~~~~~~~~~~~~~~~~~

The Wiener path is four stages long. A column enters the index stage in the
phase given in the table, its gains are looked up one cycle later, the noisy
column is multiplied two cycles later and the saturated result is written
into the gained staging three cycles later.

=============  ============================  ============================
staging        patch A (cycles)              patch B (cycles)
=============  ============================  ============================
pilot codes    14 to 21 (half 0),            30 to 37, 31 to 41
               15 to 25 (half 1)
noisy          20 to 23, 21 to 27            36 to 39, 37 to 43
gained         22 to 28, 26 to 29            38 to 44, 42 to 45
=============  ============================  ============================

A staging column is busy from the cycle after it is written through the
cycle of its last read. The ranges above are the widest over the four
columns of each half, and A's and B's ranges never meet modulo 32.

Lanes
~~~~~

A lane (``dnr_lane``) computes one 8-point forward or inverse DCT per cycle.
The operand register is loaded in the issue cycle and the result is in the
output register five cycles later, where it is written into the register
file, staged in the gain unit, thresholded or sent out as an estimate. The
lane has four stages of logic.

=====  ==============================================================
stage  work
=====  ==============================================================
1      forward: butterflies x(n) +- x(7-n), then the even part's two
       further butterflies. inverse: y0 +- y4
2      products with the 12-bit constants and the first half of each
       odd sum
3      the odd sums, and for an inverse the even butterflies
4      for an inverse the output butterflies, then rounding half away
       from zero and saturation to 14 bits
=====  ==============================================================

Each odd sum is split in stage 2 into the terms of 1703 and 400 and those of
2009 and 1138, because the full sum of four products does not fit one cycle
at the slow corner. Every odd input meets all four odd constants, so we form
its multiples 9x, 25x and 27x once, and each product adds two or three
shifted terms of them (1703x is 64 (27x) - 25x, for example). Forward and
inverse share the multipliers. The even part of both reduces to
c4 (a + b), c4 (a - b), c2 c + c6 d and c6 c - c2 d, and the odd 4 x 4 matrix
of the constants is symmetric, so the inverse uses it unchanged. A rounded
sum of at most 28 bits fits every intermediate value, and the registers
leave out the bits that no value uses. The even products of stage 2 are kept
without the low zero bits of their constants (1448 is 8 x 181, 1892 and 784
are multiples of 4), the even terms of stage 3 in units of 4, and each half
of an odd sum, which stays within 3147 x 16384, in 27 bits. The inverse flag
selects every bit of stages 1, 3 and 4, so each stage keeps a copy of it for
each of its outputs (eight, four and eight flops) to keep its fan-out low.
The four lanes share one enable and each has its own clock gate, open while
any issue is in flight. The parameter ``LANES`` must stay 4, since the table, the register
file and the gain unit are laid out for four lanes.

The operand and result registers hold the complement of their values
(``stage0_stored`` and ``stage4_stored``), and the lane inverts them again
where they are read, so the port ``result`` is the true value. Because the
flops have only a QN output, the register file entries and the gain unit's
noisy staging, which copy the result, then take QN straight to D instead of
through an inverter on every bit. The complemented operands save no
inverters of their own, but synthesis builds the lane's adders from them in
about 760 fewer cells.

Register file
~~~~~~~~~~~~~

``dnr_coef_rf`` holds two banks of eight entries of eight 14-bit
coefficients (1,792 flops). Because the lanes move in lockstep, lane k only
ever writes entry k or 4 + k of a bank and only reads coefficient k or 4 + k
of the eight entries. Each entry therefore has one write source and no write
multiplexer, and each read port selects among four coefficients per element
(two banks, two halves) rather than the 16 of the plan. The four groups of
four entries (bank, half) each have a clock gate, opened only in the cycle
their group is written. A write in one cycle is seen by every read port in
the next, with no bypass, no multicycle path and no false path. The path from
an entry through the read selection and the lane's source selection into the
operand register is a single cycle, as is the path from the lane output
register into an entry.

Gain unit
~~~~~~~~~

``dnr_gain`` holds the pass-1 threshold path, the Wiener path, both weights,
the staging and the side path.

Pass-1 threshold. When P1F's second-pass halves leave the lanes, 32
comparators keep each coefficient whose magnitude reaches the threshold T
(and always DC, coefficient 0 of column 0). A negative coefficient is
compared with -T, which a register forms one cycle after T, so no negation
stands between the lane output and the kept count. The kept columns go straight to
the lane operands for P1I, and a population count over two cycles gives the
kept count N and the weight max(1, 64 - N).

Wiener path. The staging and pipeline registers use these formats.

===================  =========  ============================================
item                 bits       format
===================  =========  ============================================
pilot staging        8 x 7      per coefficient a nonzero flag and the log
                     per col    code L(abs P) (0 to 52), eight columns
noisy staging        8 x 13     noisy coefficients, eight columns, bit 13
                                restored from bit 12 (zero for DC)
variance code        6          L(max(variance, 1)), one per patch
gain index           8 x 6      clamp(2 L(abs P) - L(var) + 32, 0, 63), 0
                                when P is 0
gain                 8 x 8      gain_table entry
product              14 + 7     (N (g + g >> 7) + 128 - s) >> 8, where s
                     x 13       is 1 when the product is negative
gained staging       8 x 13     product, eight columns, bit 13 restored
                                from bit 12 (zero for DC)
column gain sum      11         sum of the column's eight gains
gain sum             14         running sum of a patch's gains
===================  =========  ============================================

L(v) is four times the position of the leading one of v plus the two bits
that follow it, as in the model. Storing the pilot column as its code rather
than its value halves the pilot staging (448 flops instead of 896) and moves
the leading-one detection off the index stage. A forward coefficient of
10-bit pixels lies within -4092 to 4092, and DC within 0 to 8182
(subsection Coefficient range), so the noisy staging keeps 13 bits of each
coefficient. The sign of a product is
known from its inputs (a negative N and a nonzero g), so the rounding bias
joins the product's own sum in the multiply stage. Because g + (g >> 7) is
at most 256, a rounded product is never larger than its noisy coefficient,
so it needs no saturation and keeps the coefficient's width: 14 bits for
element 0, which carries DC in column 0, and 13 for the others. The gained
staging keeps 13 bits of each product for the same reason. The noisy column is chosen by a one-hot select that the look-up
stage registers, one copy for each element. The column gain sum is
registered beside the products and added into the running sum in the last
stage. Patches A and B never use the path at the same time, so one running
sum serves both. The weight is max(1, 31 - (gain sum >> 9)), formed in the
last stage from the running sum of columns 0 to 6 plus the sum of column 7,
so it is ready four cycles after the last column's index stage as before.

Side path. The patch sums do not use the windows. The first stage of a
forward transform forms even_a, the sum of the eight pixels of its row, so
two cycles after each first-pass issue of P1F, PA and PB the four lanes hold
the sums of four rows of the patch. The side path adds those four sums and
needs no adder tree of its own. The pipeline after the second half is as
follows.

=====================  ========================================================
cycle after F1 issue   step
=====================  ========================================================
1                      row sums formed in the lanes' first stage
2                      patch sum S (both halves), from the four row sums
3                      variance = noise_table[(S + 32) >> 10]
4                      pass 2: variance code. pass 1: square root, first four
                       bits
5                      pass 1: square root, last three bits
6                      pass 1: T = (lambda x isqrt(variance)) >> 3
=====================  ========================================================

(S + 32) >> 10 is the top six bits of the rounded mean (S + 32) >> 6. The
threshold is ready in cycle 18, its negated copy in cycle 19, and both are
first used in cycle 26. The variance codes
of A and B are ready in cycles 6 and 22 and first used in cycles 18 and 34.

Ports
~~~~~

All outputs come from registers. Cycles are counted from the boundary that
took the job, as in the schedule.

==============================  ===  ====  ==========================================
port                            dir  bits  timing and meaning
==============================  ===  ====  ==========================================
clk                             in   1     core_clk
rst                             in   1     synchronous reset, active high
scan_en                         in   1     test enable of the clock gates
phase                           out  5     phase of the current cycle
job_p1_valid                    in   1     sampled at the boundary
job_p2a_valid, job_p2b_valid    in   1     sampled at the boundary
job_tag                         in   16    sampled at the boundary, returned with the
                                           job's estimates
p1_window                       in   640   pixel (r, c) at [(8 r + c) 10 +: 10],
                                           read in cycles 10 and 11
p2_noisy                        in   720   pixel (r, c) at [(9 r + c) 10 +: 10],
                                           read in cycles 2, 7, 18 and 23
p2_pilot                        in   720   same layout, read in cycles 0, 1, 16, 17
noise_table                     in   896   entry i at [14 i +: 14]
gain_table                      in   512   entry i at [8 i +: 8]
lambda                          in   8     threshold multiplier in eighths
est1_valid                      out  1     cycles 43 and 44
est1_half                       out  1     0 in cycle 43, 1 in cycle 44
est1_data                       out  320   pixel (4 half + r, c) at [(8 r + c) 10 +: 10]
est1_weight                     out  6     1 to 63
est1_tag                        out  16    the job's tag
est2_valid                      out  1     cycles 41, 42 (A) and 57, 58 (B)
est2_patch                      out  1     0 for A, 1 for B
est2_half                       out  1     half of the estimate
est2_data                       out  320   as est1_data
est2_weight                     out  5     1 to 31
est2_tag                        out  16    the job's tag
==============================  ===  ====  ==========================================

The tables must not change while a job that uses them is in flight. A job
whose valid bit is 0 issues nothing into the lanes, writes nothing and
produces no estimate. ``est1_data`` and ``est2_data`` come from one register,
since the two never carry an estimate in the same cycle, and each is only
meaningful while its valid is asserted.

Reset
~~~~~

The core resets synchronously. The first boundary after reset is the edge
that ends phase 31, 32 cycles after reset ends, and no estimate appears
before the first job's. Flops behind a clock gate have no reset, and every
gate's enable comes from reset registers, so they hold still during reset.

======================================  ====================================
register                                value after reset
======================================  ====================================
phase counter                           0
issue and Wiener rows                   the rows of phase 0
job valid bits (two jobs in flight)     0
issue valid bits along the lanes        0
Wiener, count and side-path valid bits  0
est1_valid, est2_valid, est1_half,      0
est2_half, est2_patch
======================================  ====================================

The tags, weights, thresholds, sums and all datapath registers carry no
reset, because a valid bit guards each of them.

Stream side
-----------

The stream side turns the pixel stream into jobs for the transform core and
the core's estimates back into pixels. The input unit (``u_in``) parses the
stream and makes one slot for every pixel and flush position. The line
buffer (``u_lb``) keeps the last 16 noisy lines and 8 pilot lines, and at
every second slot hands the core one job: a pass-1 patch and two pass-2
patches. The two aggregation units (``u_agg1``, ``u_agg2``) add the weighted
estimates into sums, divide the finished pixels and write pass-1 results
back into the line buffer as pilot. The output unit (``u_out``) delays every
event by 15 cycles and puts the denoised pixel into each slot that emits one.

Cycles below are counted from the rising edge at which the input register
takes the word of a slot (edge n). A register "at n + k" is loaded by edge
n + k. The core's phase counts 0 to 31, and the edge that ends phase 31 is a
boundary.

Slots and pairs
~~~~~~~~~~~~~~~

A slot is the cycle in which a pixel is taken, or a flush position comes up.
Slot k of a frame stands for column k mod W of line k div W, and lines H to
H + 14 are the flush lines. Two slots make a pair: columns x - 1 and x, with
x odd. The job of the pair at (x, y) holds these patches.

.. list-table::
   :header-rows: 1

   * - Patch
     - Columns x0
     - Lines y0
     - Valid when
   * - pass 1
     - x - 7
     - y - 7
     - x0 >= 0 and 0 <= y0 <= H - 8
   * - pass 2, A
     - x - 21, or x - 21 + W if that is negative
     - y - 14, or y - 15 with the added W
     - x0 <= W - 8 and 0 <= y0 <= H - 8
   * - pass 2, B
     - A plus 1
     - as A
     - as A

The lag of 20 columns (parameter ``LAG``) lets the pilot pixels that the
pass-2 patches need be finished first (see Latency budget). At each line
change the pairs x = 1, 3 and 5 have no pass-1 patch and the pairs x = 15, 17
and 19 have no pass-2 patch, and the pair x = 13 has only A. The aggregation
units use these gaps to empty and refill their windows.

Every pair makes a job, even one without a valid patch, because the pixel
windows shift by two columns at every job. The job is taken at the first
boundary at which both of its pass-1 columns are in the line buffer's
column queue (see Jobs). So the core takes at most one job each 32 cycles
and any gap between pixels leaves the results unchanged.

Line buffer
~~~~~~~~~~~

Word layout
^^^^^^^^^^^

Each RAM holds one word per column x (address x). Noisy line y is kept in
slot y mod 16, and pilot line y in slot y mod 8.

.. list-table::
   :header-rows: 1

   * - Bits
     - ``u_lb.u_ram0``
     - ``u_lb.u_ram1``
   * - ``[10s+9:10s]``, s = 0 to 7
     - noisy slot s
     - noisy slot 8 + s
   * - ``[80+10p+9:80+10p]``, p = 0 to 3
     - pilot slot p
     - pilot slot 4 + p
   * - ``[127:120]``
     - 0
     - 0

Accesses
^^^^^^^^

The RAMs have no write mask, so every write is a read-modify-write of the
whole word. The sequencer runs three kinds of access on the RAM pair.

.. list-table::
   :header-rows: 1

   * - Access
     - When
     - RAMs
     - Purpose
   * - slot update
     - once for every pixel slot
     - read both, write the one with slot y mod 16
     - puts pixel (x, y) into its slot and gives the pass-1 column x, lines
       y - 7 to y
   * - pass-2 read
     - phases 26 and 27 of every period
     - read both
     - the two columns that enter the pass-2 windows at the next boundary
   * - pilot update
     - once for every pilot pixel from ``u_agg1``
     - read and write the one with pilot slot y mod 8
     - puts pilot pixel (x, y) into its slot

A read-modify-write takes four cycles of the port: the read, two cycles
until the word is in the capture register beside the RAM, and the write.
Only one read-modify-write is in progress at a time, so two of them never
interleave on one word. A slot update wins over a pilot update. Neither may
start where its read or its write would take the port in phase 26 or 27,
which belong to the pass-2 reads, so none starts in phases 22, 23, 25 and
26. At the rated interval a period carries two slot
updates, two pilot updates and two pass-2 reads, 18 port cycles of 32, and
at most five accesses a slot on each RAM.

A flush slot has no pixel, so it makes no access and puts an empty column
into the queue.

Jobs
^^^^

The pass-1 columns go into a queue of four columns in slot order. Two
columns, x - 1 and x, make the pair. At phase 30 the line buffer decides
whether the next pair is complete, and if so it drives ``job_p1_valid``,
``job_p2a_valid``, ``job_p2b_valid`` and ``job_tag`` through phase 31. At
the boundary the core takes the job, and in the same edge the pass-1
window shifts by two columns and takes the two queued columns, and both
pass-2 windows shift by two columns and take the two columns read at
phases 26 and 27. The windows then hold, for the whole period, exactly the
pixels of the job. The next pair's first column can reach the queue before
that boundary, which is why the queue holds four columns.

The pass-2 read of a column selects the eight noisy and eight pilot lines
of its own line set, because at a line change one window holds columns of
two line sets: columns of the previous line's tail (lines y - 15 to y - 8)
beside columns of the new line (lines y - 14 to y - 7). Rows of the window
are in line order, so the noisy slots are rotated by y0 mod 16 and the
pilot slots by y0 mod 8. A patch is valid only when all its lines lie in the
frame, and every such line was written in this frame, so no patch is
formed from lines of another frame.

.. list-table:: Job tag
   :header-rows: 1

   * - Bits
     - Meaning
   * - ``[7:0]``
     - column x of the pair
   * - ``[8]``
     - pass-2 A valid
   * - ``[9]``
     - pass-2 B valid
   * - ``[10]``
     - last pass-1 patch of its line (x0 = W - 8)
   * - ``[11]``
     - last pass-2 patch of its line (A at x0 = W - 8)
   * - ``[15:12]``
     - 0

Window registers
^^^^^^^^^^^^^^^^

The windows leave the line buffer as true pixel values, but some of their
columns are stored as the complement. Every flop of the kit has only a QN
output, so a register that copies a register of the same polarity needs an
inverter on each bit, while a copy from a register of the opposite polarity
takes QN straight to D. The complemented columns are chosen so that every
copy of the two-column step, and every load from the queue or the staging
columns, goes between opposite polarities. For example, column 2 of the
pass-1 window is stored inverted and moves to column 0, which is stored
true, so the D pin of column 0 takes the QN of column 2. The ports invert
the complemented columns again.

.. list-table::
   :header-rows: 1

   * - Register
     - Port
     - Columns stored as complement
   * - ``p1_window_stored``
     - ``p1_window``
     - 2, 3, 6, 7
   * - ``p2_noisy_stored``
     - ``p2_noisy``
     - 0, 3, 4, 7, 8
   * - ``p2_pilot_stored``
     - ``p2_pilot``
     - 0, 3, 4, 7, 8

Aggregation
~~~~~~~~~~~

Ring layout
^^^^^^^^^^^

Each aggregation unit keeps eight lines of sums in its RAM pair, line y in
ring slot y mod 8, one word per column. A slot holds the 21-bit sum in its
low bits and the 11-bit weight sum above it.

.. list-table::
   :header-rows: 1

   * - Bits
     - ``u_ram0``
     - ``u_ram1``
   * - ``[32k+20:32k]``, k = 0 to 3
     - sum, ring slot k
     - sum, ring slot 4 + k
   * - ``[32k+31:32k+21]``
     - weight sum, ring slot k
     - weight sum, ring slot 4 + k

Window
^^^^^^

The window holds the sums of eight lines in flops, eight columns for pass 1
and nine for pass 2, where patches A and B land one column apart. Window
rows are in line order, so a column is rotated by y0 mod 8 on its way in
and out. Each window column carries its address and line, so writes go to
the right place at line changes. Two staging columns hold the next two
columns to enter.

An estimate half is registered where it enters the unit. In the next cycle
its 32 pixels are multiplied by the patch weight into a product register,
and in the cycle after that the products and the weight are added into the
window. The product register already holds one product for each window
column (pass 2 moves patch B one column to the right there), and the same
edge registers an add enable for every window cell. The window's adders
therefore start from registers alone. For the same reason the estimate
register keeps the weight once for each pixel. A product is at
most 63 x 1023 = 64,449 in pass 1 and 31 x 1023 = 31,713 in pass 2, so the
product register keeps 16 bits a product in pass 1 and 15 in pass 2.

A half of an estimate adds into rows 0 to 3 or rows 4 to 7, never both, so
rows r and r + 4 of a column share one adder. A register copy of the half
picks the adder's operand from the two cells as they stand, and the add
enables choose between the sum and the shifted cell. The adder has no path
from the shifted cells, because no half adds in the cycle of a step (see
below). Each half of a window column has its own clock gate, enabled when
that half adds or the window steps, so a cell that does neither keeps its
value with no hold multiplexer.

The window follows the estimates, and the tag tells it how many
halves a job brings (two for pass 1, two for each valid pass-2 patch). In
the cycle after a job's last half is added the window steps: it shifts left
by two columns, the two staging columns enter on the right, and the two
columns that leave are written back to the ring in that cycle and the
next. After the step the staging columns are read from the ring for the
step that follows. A job's estimates may have any fixed latency and spread,
as long as they come in job order and the next job's first half does not
follow a job's last half in the very next cycle, which would add into the
window in the cycle of the step. In the schedule the next job's first half
comes at least 15 cycles after a job's last half, and a frame header discards estimates for 128 cycles, longer
than any job of the closed frame takes to leave the lanes, while the new
frame's first job needs lines of input. The testbench checks on every run
that no window cell is hit in the cycle of a step.

At the end of a line (the job whose tag marks its last patch) the step is
followed by three more steps for pass 1 and four for pass 2, with no
estimates. Each of these steps is decided a cycle ahead, when the staging
columns are in and, in pass 1, both dividers are free. They write back the rest of the line and bring in the first
columns of the next line. The pass-2 sequence of entering columns has one
empty column before column 0, so that patch A at x0 = 0 finds its nine
columns in place. When a frame opens, the window makes the same steps from
empty to load the first line.

A column entering the window is read from the ring, and a line that enters
the window for the first time (row 7 of the window, or any row at the
frame's first line) is taken as zero. So sums from before the frame or from
before reset never count. Row 7 of a staging column is therefore zero in
every fetch, and each staging column keeps only rows 0 to 6 in flops (224
bits). A staging read still in flight when a frame opens
or closes is dropped, so that it cannot land as a column of the new frame.

Finished pixels
^^^^^^^^^^^^^^^

In pass 1 the top row of each column that leaves the window is final. It
goes to one of two dividers, and the quotient goes to the line buffer as a
pilot pixel. At the end of a line the extra steps wait for the dividers.
Pass 1 has no patches on the last seven lines (H - 7 to H - 1), which
become final together at the frame's last pass-1 line. They stay in the
ring, and a third divider reads them one pixel a slot during flush lines 0
to 6 (line y - 7 in the slot of line y), at the pace at which the pass-2
reads need them.

In pass 2 a column that leaves the window keeps its final top row in the
ring slot, and the output reader fetches it. At each slot the reader reads
the pixel that the next slot will emit, divides it and holds the quotient
until the output delay line picks it up. The ring slot is overwritten only
when the next line's window writes that column back, well after the read.

Divider
^^^^^^^

The divider computes (2 sum + weights) / (2 weights) rounded down, a 10-bit
quotient, which is the model's rounded divide. The top 12 bits of the
dividend are always below the divisor, so the divider loads them as the
first remainder and finds one quotient bit a cycle with a 13-bit subtract.
The quotient is complete ten cycles after the load, and a done pulse
follows in the next cycle.

Output
~~~~~~

The output delay line has 14 stages. Stage 1 is loaded by the input unit at
n + 1 with the event of the word or slot of edge n: a forwarded word, a
pixel slot that emits, and ``out_err``. Stage 8 of a pixel slot takes the
quotient held by ``u_agg2``. The reader fetched it after the slot before,
at least 16 cycles earlier, and replaces it no earlier than 15 cycles after
this slot, so stage 8 always finds it stable. Stage 14 is the output
register, loaded at n + 14, so the downstream stage samples it at edge
n + 15. Events already in the line still leave after an abort, which is why
slots taken before a ``FRAME`` header still emit their pixels.

Latency budget
~~~~~~~~~~~~~~

The stream side gives the model's results as long as the core's estimates
arrive early enough for the two paths below. Let L1 and L2 be the cycle,
counted from the boundary as the core counts it (cycle 0 is the phase 0
after the boundary), in which the last half of a job's pass-1 estimate and
of its pass-2 estimates leaves the core. At the rated interval the
boundaries of two pairs k pairs apart are 32 k cycles apart.

Pilot path. The pass-1 job of pair P finishes pilot column P - 7. The
pass-2 job of pair P + 6 (for ``LAG`` = 20) reads it at phase 26 before its
boundary, which is 96 cycles after the boundary of pair P, less five. From
the cycle of the last half, the pilot word reaches the RAM after three
cycles into the window and the step, 12 to divide and hand over, up to
nine to win the RAM, and four for the read-modify-write, 28 cycles. So L1
must be at most 62. Two more columns of lag add 32 cycles to this limit.

Output path. The pass-2 job of pair Q finishes column Q - 21, whose pixel is
emitted in the slot of the same column in the next line, W - 21 slots
later, and read after the slot before it. A pair waits up to about 40
cycles for its boundary, and its first column reaches the ring five cycles
after the last half. So L2 must be at most about 16 (W - 22) - 42, which is
118 for W = 32. Two more columns of lag take 32 cycles from this limit, and
each column of width adds 16.

Both limits share one line time, so no lag serves a core whose L1 and L2
are both 96 at W = 32. The core as built has L1 = 44 and L2 = 58, which
leaves 18 and about 60 cycles. The lag is a parameter of the line buffer
alone.

Requests that meet
~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - slot update and pilot update pending together
     - the slot update goes first
   * - pass-2 read at phase 26 or 27 and a read-modify-write
     - no read-modify-write starts whose read or write would fall on those
       phases
   * - pilot update and pass-2 read of the same column
     - the write is in the RAM before the read when the latency budget
       holds
   * - write-back and a ring read in ``u_agg1`` or ``u_agg2``
     - the write-back goes first, then the output or drain read, then the
       staging read
   * - output read and write-back of the same ring slot
     - the read comes one line before the next write of that slot
   * - next job's first half added in the cycle of a step
     - it adds into the shifted window
   * - a pair complete while the previous job waits for its boundary
     - it waits in the column queue and takes the next boundary

Frame start, abort and reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every ``FRAME`` header stops the frame's slots and clears the column queue
and the pending job. Both aggregation units then drop all estimates for 128
cycles, which covers the jobs that the core still has, because no job of a
new frame is valid before its eighth line. When a frame opens, the position
counters restart and each aggregation unit loads the first line of its
window. Events already in the output delay line are not affected.

Reset clears every control register, the tables and the delay line. The
RAM contents stay as they are and are never used before being rewritten,
by the zero rule above. The RAM address and write enable registers are
reset, so they are never unknown.

Clock gating
~~~~~~~~~~~~

Each window has its own ``dnr_clock_gate`` with its test enable on
``scan_en``. The pass-1 and pass-2 pixel windows are enabled at the
boundary that takes a job. A window of sums has one gate for each half of
each column (16 in pass 1, 18 in pass 2), enabled in the cycles in which
that half adds or the window steps, which never fall in the same cycle.
In each aggregation unit the estimate register and the product register
have a gate too, enabled by the accepted estimate and by
its valid one cycle later. A load enable there would put one signal in
front of about a thousand multiplexers. The other registers of the unit
that load as a group have gates of their own for the same reason, in
place of a load enable and its hold multiplexers.

.. list-table::
   :header-rows: 1

   * - Registers
     - Gate enabled by
   * - each staging column
     - a skip of its fetch, or its fetch landing
   * - column tags and the retire register
     - ``step_now``
   * - RAM write data
     - a write-back in this cycle or the last (``~port_free``)
   * - capture registers
     - ``capture_read``
   * - staging address and line
     - a wanted fetch of the first column
   * - reader column and line, and their copies for the divide and drain
     - ``slot_valid``, ``reader_grant``, ``reader_start``, ``reader_done``
   * - pilot lane column and line
     - the lane's divider start
   * - divider remainder and shifter, divisor
     - start or count not zero, start

Flops behind these gates have no reset.
