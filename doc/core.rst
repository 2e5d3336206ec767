Transform core
==============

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
---------

A free-running phase counter (0 to 31) starts at 0 when reset ends and never
pauses. The job's valid bits and tag are sampled at the rising edge that ends
phase 31, which we call the boundary, and cycle 0 of the job is the phase 0
that follows. The windows (``p1_window``, ``p2_noisy``, ``p2_pilot``) are read
directly in the issue cycles of the forward first passes, all of which fall
within cycles 0 to 31, so the stream side must hold them stable through that
period.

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
--------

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
------------------------------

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
-------------------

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
-----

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
2009 and 1138, about eight partial products each, because the full sum of
four products does not fit one cycle at the slow corner. Forward and inverse
share the multipliers. The even part of both reduces to
c4 (a + b), c4 (a - b), c2 c + c6 d and c6 c - c2 d, and the odd 4 x 4 matrix
of the constants is symmetric, so the inverse uses it unchanged. A rounded
sum of at most 28 bits fits every intermediate value. The inverse flag
selects every bit of stages 1, 3 and 4, so each stage keeps a copy of it for
each of its outputs (eight, four and eight flops) to keep its fan-out low.
The four lanes share one enable and each has its own clock gate, open while
any issue is in flight. The parameter ``LANES`` must stay 4, since the table, the register
file and the gain unit are laid out for four lanes.

Register file
-------------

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
---------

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
noisy staging        8 x 14     noisy coefficients, eight columns
variance code        6          L(max(variance, 1)), one per patch
gain index           8 x 6      clamp(2 L(abs P) - L(var) + 32, 0, 63), 0
                                when P is 0
gain                 8 x 8      gain_table entry
product              8 x 16     (N (g + g >> 7) + 128 - s) >> 8, where s
                                is 1 when the product is negative
gained staging       8 x 14     product saturated to 14 bits, eight columns
column gain sum      11         sum of the column's eight gains
gain sum             14         running sum of a patch's gains
===================  =========  ============================================

L(v) is four times the position of the leading one of v plus the two bits
that follow it, as in the model. Storing the pilot column as its code rather
than its value halves the pilot staging (448 flops instead of 896) and moves
the leading-one detection off the index stage. The sign of a product is
known from its inputs (a negative N and a nonzero g), so the rounding bias
joins the product's own sum in the multiply stage and the last stage only
saturates. The noisy column is chosen by a one-hot select that the look-up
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
-----

All outputs come from registers. Cycles are counted from the boundary that
took the job, as in the schedule.

==============================  ===  ====  ==========================================
port                            dir  bits  timing and meaning
==============================  ===  ====  ==========================================
clk                             in   1     core_clk
rst                             in   1     synchronous reset, active high
scan_en                         in   1     test enable of every clock gate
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
-----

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
