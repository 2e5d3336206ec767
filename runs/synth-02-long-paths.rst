synth-02: long paths at synthesis
=================================

Runs: ``make synth`` after each step, from commit ``bba93c4`` to commit
``f957ea6``. Slow corner, RVT and LVT cells, no SLVT. All bench runs passed
after every step.

Synthesis gives two figures. Its layout estimate counts the buffers that
layout will put on high-fanout nets and settles near zero, because spare
time on a path is traded for area. The ideal-clock report leaves those
nets unbuffered and shows where fanout, not logic, sets the delay.

Cause
-----

Every one of the worst ideal-clock paths was fanout. In each aggregation
unit one step-select bit drove 256 or 288 window bits through an inverter
with a fanout of 68 and a buffer with 149, 300 ps before the adder. The
add enables steered every cell's addend, and one weight register fed eight
multipliers. In the gain unit a 3-bit column index chose the noisy column
with a fanout of 76 in front of the multipliers. In the lanes one inverse
flag selected a whole stage with a fanout of 132. ::

   Endpoint u_agg1.window[1876]$_DFF_P_/D, slack -157.0923
     141.0741   239.5231 ^     68    74.7317   291.6645  INVx3_ASAP7_75t_L
     155.9780   395.5011 ^    149     7.1105    29.3834  BUFx24_ASAP7_75t_R
   Endpoint u_core.u_gain.product_stage[40]$_DFF_P_/D, slack -140.7000
      44.0877   184.9589 ^     76    65.8552    78.8923  INVx11_ASAP7_75t_L

Fix
---

No cycle at a port or in the schedule table moved.

* Aggregation: one product per window column, a registered add enable and
  step select for each window cell, the weight kept per pixel and per row,
  and the estimate and product registers behind clock gates instead of
  load enables (about 1,000 multiplexers fewer per unit).
* Gain unit: a one-hot column select registered per element, the rounding
  bias inside the product, a registered column gain sum, and negative
  coefficients compared with a registered -T.
* Lanes: a copy of the inverse flag for each output group.
* Noise level: the patch sum adds the four forward lanes' row sums in the
  cycle where the old 32-pixel adder tree ended, so that tree is gone.

Figures
-------

=======================================  ========  =======  ========  ===========  ============
Step                                     Cells     Flops    Area um2  Estimate ps  Ideal ps
=======================================  ========  =======  ========  ===========  ============
start (``bba93c4``)                      128,202   23,099   26,213    +24          -157
aggregation window and products          125,864   23,807   26,146    +12          -164
clock gates, gain unit, lane flags       121,829   23,878   25,739    +3           -140
negated threshold                        120,702   23,892   25,597    -51          -165
row sums from the lanes (``f957ea6``)    125,618   23,876   26,015    +11          -143
=======================================  ========  =======  ========  ===========  ============

The -51 ps of the fourth step was the old 32-pixel adder, which had +25 ps
on the same RTL at the start. Small edits redraw the cell choice by about
4,000 cells either way. The east output paths stay at +35 to +41 ps in every
run, since they already come straight from flops.

Open
----

The ideal-clock report still shows -143 ps, on nets that synthesis leaves to
layout and on the lanes' adders, so the placed timing decides. Gate-level
simulation and the equivalence proof were not run on these netlists alone;
the layout flow runs them.
