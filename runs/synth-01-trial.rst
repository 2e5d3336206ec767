synth-01: trial synthesis and the cell count
============================================

Run: ``make synth`` on commit ``bba93c4`` (full RTL, four lanes), slow
corner, RVT and LVT cells, registers kept with their names and polarity.

Result
------

=========================  ==========================  ===================
Figure                     Plan                        Measured
=========================  ==========================  ===================
cells                      50,000                      128,202
flip-flops                 about 17,000                23,099
area                       about 19,000 um2 with RAMs  26,213 um2 with RAMs
estimated setup slack      --                          +24 ps
worst path, ideal clock    --                          -157 ps
=========================  ==========================  ===================

The count is 2.6 times the planned 50,000 cells and 2.1 times the
architecture's own estimate of 60,000. It is under the sign-off ceiling of
1.5 times the locked 100,000 cells. Nothing was added to reach a size and
nothing was cut to leave one.

Where the cells are
-------------------

The same RTL was synthesized once with its hierarchy kept (totals equal to
the flat run) after the long-path fixes of run synth-02:

==============================  ========  =======  ==========
Unit                            Cells     Flops    Estimate
==============================  ========  =======  ==========
``u_agg2``                      25,860    5,091    6,000
``u_agg1``                      25,300    4,811    6,000
four lanes                      39,326    3,724    18,000
``u_lb``                        9,469     3,323    4,500
``u_cfg``                       4,389     1,437    3,500
``u_gain``                      13,311    2,783    12,000
``u_rf``                        1,794     1,792    7,500
four dividers                   1,230     156      (in aggregation)
==============================  ========  =======  ==========

Three causes stand out. Every flop of ASAP7 that synthesis may use here
has an inverted output only (``DFFHQN``, because only it has a scan twin),
and registers keep their polarity for the equivalence proof, so about
23,700 inverters (19% of the cells) come with the flops. Each of the 64 or
72 cells of an aggregation window has its own 32-bit adder and step
multiplexer, although only half the rows add in any cycle. The lanes carry
28-bit intermediate registers and 16 constant products each. The register
file is small in this table because synthesis moved its read selection into
the lanes.

LANES decision
--------------

The block stays at four lanes. Four lanes give the 16-cycle pixel interval
that the throughput target needs, and a fifth lane would add about 10,000
cells and move the count further from the plan. Five lanes would also need
a 64-cycle schedule over five pixel slots that the specification does not
have. The planned size is therefore corrected to the measured count, as the
architecture allows, and the README lists the cell count as off plan.

Not done
--------

Sharing one adder between window rows r and r + 4 of each aggregation unit
would roughly halve those adders. It is a change of structure that was not
made before the trial layout.
