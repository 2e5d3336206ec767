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
pixels within 14 columns and 14 lines of it, so for columns 14 to W - 15
the result equals whole-image processing, and the overlap is discarded
downstream.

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
range within 14 bits: the largest DC value is 8 x 1023 = 8184.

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
two bits below it, the index is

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
stream side in section Stream side.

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
one cycle while its neighbour does not. The block is in reset from the
second edge that samples ``rst_n`` low until the second edge that samples
it high, so the minimum pulse is two cycles of a running ``core_clk``. Every
control register (valid bits, counters, state, RAM addresses and enables,
frame registers and tables) resets synchronously through D. Data registers
that valid bits guard carry no reset. The synchronizer's two flops stay
outside the scan chains.

Clock gating
~~~~~~~~~~~~

``dnr_clock_gate`` wraps ``ICGx1_ASAP7_75t_R`` with its test enable on
``scan_en``. Each lane, each register-file bank, each pixel window and
each window of sums has its own gate. A gated register either has no reset
or its gate is forced on while the block is in reset.

Scan
~~~~

No ASAP7 scan flop has a reset pin, which is why every register resets
through D. After the floorplan every flop but the synchronizer's two is
swapped to ``SDFHx1``, and after a first placement they are stitched by
location into 16 chains of about equal length between ``scan_in[i]`` and
``scan_out[i]``. ``SDFHx1`` has only an inverted output, so each chain
inverts at every stage, and the scan shift test accounts for it. Shift runs
at 200 MHz with ``scan_en`` at 1, which also opens every clock gate.

Physical plan
-------------

Outline and floorplan
~~~~~~~~~~~~~~~~~~~~~

The outline is a 2:1 rectangle, long axis west to east, sized for 50%
utilization (standard cells and macros over the core) at the start. The
data flow runs west to east. The two line-buffer RAMs stand at the west
end, one against the north edge and one against the south edge, offset in
x, with their pins facing east. Each pair of RAMs of sums faces its pins
across a channel that holds its window, pass 1 toward the north-east and
pass 2 toward the south-east. Input logic and pixel windows fill the space
east of the line buffer, the transform core sits in the middle, and the
output logic at the east edge. The RAMs stand unturned, because their 267
pins lie on M4, a horizontal layer, along one 84 um edge, and only a
vertical pin edge is reached by preferred-direction M4.

Clock and power
~~~~~~~~~~~~~~~

``core_clk`` enters on the north edge, and one balanced tree serves the
flops, the clock gates and the six RAM clock pins. Signals route on M1 to
M7. The grid has rails on M1 and M2, straps on M5 and M6 over the core and
the macros, and the block's supply pins on an M8 and M9 mesh. The static
drop must stay within 2% of each rail with each RAM taken as 3 mW over its
footprint.

Timing
~~~~~~

At the slow corner (SS, 0.63 V, 100 C) a stage has about 700 ps of logic
and wire after clock-to-output, setup, the 27 ps uncertainty and the 5%
derate. Every input is registered at the west edge and every output comes
straight from a register at the east edge, because the 400 ps input delay
leaves under 490 ps and the 356 ps output delay leaves about 530 ps.
