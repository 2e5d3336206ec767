Stream side
===========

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
---------------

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
-----------

Word layout
~~~~~~~~~~~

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
~~~~~~~~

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
~~~~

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

Aggregation
-----------

Ring layout
~~~~~~~~~~~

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
~~~~~~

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
register keeps the weight once for each pixel, and the step select is kept
once for each window cell (64 flops in pass 1, 72 in pass 2). The window follows the estimates, and the tag tells it how many
halves a job brings (two for pass 1, two for each valid pass-2 patch). In
the cycle after a job's last half is added the window steps: it shifts left
by two columns, the two staging columns enter on the right, and the two
columns that leave are written back to the ring in that cycle and the
next. The first half of the next job may be added in that very cycle,
since it adds into the shifted window. After the step the staging columns
are read from the ring for the step that follows. So a job's estimates may
have any fixed latency and spread, as long as they come in job order.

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
before reset never count. A staging read still in flight when a frame opens
or closes is dropped, so that it cannot land as a column of the new frame.

Finished pixels
~~~~~~~~~~~~~~~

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
~~~~~~~

The divider computes (2 sum + weights) / (2 weights) rounded down, a 10-bit
quotient, which is the model's rounded divide. The top 12 bits of the
dividend are always below the divisor, so the divider loads them as the
first remainder and finds one quotient bit a cycle with a 13-bit subtract.
The quotient is complete ten cycles after the load, and a done pulse
follows in the next cycle.

Output
------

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
--------------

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
------------------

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
----------------------------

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
------------

Each window has its own ``dnr_clock_gate`` with its test enable on
``scan_en``. The pass-1 and pass-2 pixel windows are enabled at the
boundary that takes a job, and each window of sums in the cycles in which
it adds or steps. In each aggregation unit the estimate register and the
product register have a gate too, enabled by the accepted estimate and by
its valid one cycle later. A load enable there would put one signal in
front of about a thousand multiplexers. Flops behind these gates have no
reset.
